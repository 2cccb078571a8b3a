name,figure,value
cpc,bench_ctu_cycles,13273
cpc,bench_mac_columns,3
cpc,cell_area_um2,7942.15
cpc,core_area_um2,26868.5
cpc,ctu_column_cycles,39819
cpc,die_area_um2,28334.2
cpc,die_aspect_ratio,1.5002
cpc,excepted_endpoints,0
cpc,exceptions,2
cpc,hold_slack_ns,0.010792
cpc,period_ns,0.889
cpc,power_mw,39.0053
cpc,setup_slack_ns,0.013104
cpc,synth_cells,34513
cpc,timed_endpoints,45788
cpc,wire_length_um,312108
