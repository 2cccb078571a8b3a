name,figure,value
cpc,bench_ctu_cycles,13273
cpc,bench_mac_columns,3
cpc,cell_area_um2,7652.76
cpc,core_area_um2,26868.5
cpc,ctu_column_cycles,39819
cpc,die_area_um2,28334.2
cpc,die_aspect_ratio,1.5002
cpc,excepted_endpoints,0
cpc,exceptions,2
cpc,hold_slack_ns,0.010517
cpc,period_ns,0.889
cpc,power_mw,38.3513
cpc,setup_slack_ns,0.020965
cpc,synth_cells,34249
cpc,timed_endpoints,45334
cpc,wire_length_um,319188
