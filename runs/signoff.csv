name,figure,value
cpc,bench_ctu_cycles,13273
cpc,bench_mac_columns,3
cpc,cell_area_um2,8040.83
cpc,core_area_um2,26868.5
cpc,ctu_column_cycles,39819
cpc,die_area_um2,28334.2
cpc,die_aspect_ratio,1.5002
cpc,excepted_endpoints,0
cpc,exceptions,2
cpc,hold_slack_ns,0.009641
cpc,period_ns,0.889
cpc,power_mw,38.9125
cpc,setup_slack_ns,0.031338
cpc,synth_cells,35186
cpc,timed_endpoints,45526
cpc,wire_length_um,311941
cpc_1g25,bench_ctu_cycles,13273
cpc_1g25,bench_mac_columns,3
cpc_1g25,cell_area_um2,8040.83
cpc_1g25,core_area_um2,26868.5
cpc_1g25,ctu_column_cycles,39819
cpc_1g25,die_area_um2,28334.2
cpc_1g25,die_aspect_ratio,1.5002
cpc_1g25,excepted_endpoints,0
cpc_1g25,exceptions,2
cpc_1g25,hold_slack_ns,0.009641
cpc_1g25,period_ns,0.8
cpc_1g25,power_mw,43.1573
cpc_1g25,setup_slack_ns,0.002338
cpc_1g25,synth_cells,35186
cpc_1g25,timed_endpoints,45526
cpc_1g25,wire_length_um,311941
cpc_compact,bench_ctu_cycles,13273
cpc_compact,bench_mac_columns,3
cpc_compact,cell_area_um2,8020.31
cpc_compact,core_area_um2,25474.2
cpc_compact,ctu_column_cycles,39819
cpc_compact,die_area_um2,26901.8
cpc_compact,die_aspect_ratio,1.5
cpc_compact,excepted_endpoints,0
cpc_compact,exceptions,2
cpc_compact,hold_slack_ns,0.010887
cpc_compact,period_ns,0.889
cpc_compact,power_mw,39.7724
cpc_compact,setup_slack_ns,0.030941
cpc_compact,synth_cells,34844
cpc_compact,timed_endpoints,45692
cpc_compact,wire_length_um,318970
cpc_w256,bench_ctu_cycles,13273
cpc_w256,bench_mac_columns,3
cpc_w256,cell_area_um2,8075.48
cpc_w256,core_area_um2,25474.2
cpc_w256,ctu_column_cycles,39819
cpc_w256,die_area_um2,26901.8
cpc_w256,die_aspect_ratio,1.5
cpc_w256,excepted_endpoints,0
cpc_w256,exceptions,2
cpc_w256,hold_slack_ns,0.007931
cpc_w256,period_ns,0.889
cpc_w256,power_mw,37.8735
cpc_w256,setup_slack_ns,0.013662
cpc_w256,synth_cells,35224
cpc_w256,timed_endpoints,45634
cpc_w256,wire_length_um,326455
