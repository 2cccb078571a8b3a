name,figure,value
cpc,bench_ctu_cycles,13273
cpc,bench_mac_columns,3
cpc,cell_area_um2,8106.17
cpc,core_area_um2,26868.5
cpc,ctu_column_cycles,39819
cpc,die_area_um2,28334.2
cpc,die_aspect_ratio,1.5002
cpc,excepted_endpoints,0
cpc,exceptions,2
cpc,hold_slack_ns,0.010423
cpc,period_ns,0.889
cpc,power_mw,38.8786
cpc,setup_slack_ns,0.031454
cpc,synth_cells,35246
cpc,timed_endpoints,45688
cpc,wire_length_um,320615
cpc_1g25,bench_ctu_cycles,13273
cpc_1g25,bench_mac_columns,3
cpc_1g25,cell_area_um2,8106.17
cpc_1g25,core_area_um2,26868.5
cpc_1g25,ctu_column_cycles,39819
cpc_1g25,die_area_um2,28334.2
cpc_1g25,die_aspect_ratio,1.5002
cpc_1g25,excepted_endpoints,0
cpc_1g25,exceptions,2
cpc_1g25,hold_slack_ns,0.010423
cpc_1g25,period_ns,0.8
cpc_1g25,power_mw,43.1199
cpc_1g25,setup_slack_ns,0.002454
cpc_1g25,synth_cells,35246
cpc_1g25,timed_endpoints,45688
cpc_1g25,wire_length_um,320615
cpc_compact,bench_ctu_cycles,13273
cpc_compact,bench_mac_columns,3
cpc_compact,cell_area_um2,7986.71
cpc_compact,core_area_um2,25474.2
cpc_compact,ctu_column_cycles,39819
cpc_compact,die_area_um2,26901.8
cpc_compact,die_aspect_ratio,1.5
cpc_compact,excepted_endpoints,0
cpc_compact,exceptions,2
cpc_compact,hold_slack_ns,0.01069
cpc_compact,period_ns,0.889
cpc_compact,power_mw,39.417
cpc_compact,setup_slack_ns,0.008545
cpc_compact,synth_cells,34580
cpc_compact,timed_endpoints,45776
cpc_compact,wire_length_um,320210
cpc_w256,bench_ctu_cycles,13273
cpc_w256,bench_mac_columns,3
cpc_w256,cell_area_um2,8129.02
cpc_w256,core_area_um2,25474.2
cpc_w256,ctu_column_cycles,39819
cpc_w256,die_area_um2,26901.8
cpc_w256,die_aspect_ratio,1.5
cpc_w256,excepted_endpoints,0
cpc_w256,exceptions,2
cpc_w256,hold_slack_ns,0.011165
cpc_w256,period_ns,0.889
cpc_w256,power_mw,38.3234
cpc_w256,setup_slack_ns,0.007522
cpc_w256,synth_cells,35227
cpc_w256,timed_endpoints,45582
cpc_w256,wire_length_um,326015
