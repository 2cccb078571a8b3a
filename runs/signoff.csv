name,figure,value
cpc,bench_ctu_cycles,13273
cpc,bench_mac_columns,3
cpc,cell_area_um2,8108.38
cpc,core_area_um2,26868.5
cpc,ctu_column_cycles,39819
cpc,die_area_um2,28334.2
cpc,die_aspect_ratio,1.5002
cpc,excepted_endpoints,0
cpc,exceptions,2
cpc,hold_slack_ns,0.009949
cpc,period_ns,0.889
cpc,power_mw,38.9243
cpc,setup_slack_ns,0.04055
cpc,synth_cells,35333
cpc,timed_endpoints,45624
cpc,wire_length_um,308654
cpc_1g25,bench_ctu_cycles,13273
cpc_1g25,bench_mac_columns,3
cpc_1g25,cell_area_um2,8108.38
cpc_1g25,core_area_um2,26868.5
cpc_1g25,ctu_column_cycles,39819
cpc_1g25,die_area_um2,28334.2
cpc_1g25,die_aspect_ratio,1.5002
cpc_1g25,excepted_endpoints,0
cpc_1g25,exceptions,2
cpc_1g25,hold_slack_ns,0.009949
cpc_1g25,period_ns,0.8
cpc_1g25,power_mw,43.1707
cpc_1g25,setup_slack_ns,0.01155
cpc_1g25,synth_cells,35333
cpc_1g25,timed_endpoints,45624
cpc_1g25,wire_length_um,308654
cpc_compact,bench_ctu_cycles,13273
cpc_compact,bench_mac_columns,3
cpc_compact,cell_area_um2,8069.8
cpc_compact,core_area_um2,25474.2
cpc_compact,ctu_column_cycles,39819
cpc_compact,die_area_um2,26901.8
cpc_compact,die_aspect_ratio,1.5
cpc_compact,excepted_endpoints,0
cpc_compact,exceptions,2
cpc_compact,hold_slack_ns,0.01037
cpc_compact,period_ns,0.889
cpc_compact,power_mw,39.687
cpc_compact,setup_slack_ns,0.025727
cpc_compact,synth_cells,34707
cpc_compact,timed_endpoints,45716
cpc_compact,wire_length_um,322082
cpc_w256,bench_ctu_cycles,13273
cpc_w256,bench_mac_columns,3
cpc_w256,cell_area_um2,8113.57
cpc_w256,core_area_um2,25474.2
cpc_w256,ctu_column_cycles,39819
cpc_w256,die_area_um2,26901.8
cpc_w256,die_aspect_ratio,1.5
cpc_w256,excepted_endpoints,0
cpc_w256,exceptions,2
cpc_w256,hold_slack_ns,0.009875
cpc_w256,period_ns,0.889
cpc_w256,power_mw,37.575
cpc_w256,setup_slack_ns,0.009606
cpc_w256,synth_cells,35145
cpc_w256,timed_endpoints,45576
cpc_w256,wire_length_um,326644
