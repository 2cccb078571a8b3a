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
cpc_eco,bench_ctu_cycles,13273
cpc_eco,bench_mac_columns,3
cpc_eco,cell_area_um2,7942.15
cpc_eco,core_area_um2,26868.5
cpc_eco,ctu_column_cycles,39819
cpc_eco,die_area_um2,28334.2
cpc_eco,die_aspect_ratio,1.5002
cpc_eco,excepted_endpoints,0
cpc_eco,exceptions,2
cpc_eco,hold_slack_ns,0.010792
cpc_eco,period_ns,0.889
cpc_eco,power_mw,39.0055
cpc_eco,setup_slack_ns,0.013104
cpc_eco,synth_cells,34707
cpc_eco,timed_endpoints,45790
cpc_eco,wire_length_um,312430
