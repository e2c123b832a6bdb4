name,figure,value
clt_front,bench_latency_cycles,14
clt_front,bench_lookups_per_clock,0.966
clt_front,cell_area_um2,1393.94
clt_front,core_area_um2,2423.31
clt_front,die_area_um2,2868.41
clt_front,excepted_endpoints,0
clt_front,exceptions,2
clt_front,hold_slack_ns,0.013155
clt_front,period_ns,0.941
clt_front,power_mw,7.38979
clt_front,setup_slack_ns,0.058177
clt_front,synth_cells,5318
clt_front,timed_endpoints,9544
clt_front,wire_length_um,37201.6
clt_front_1125,bench_latency_cycles,14
clt_front_1125,bench_lookups_per_clock,0.966
clt_front_1125,cell_area_um2,1393.94
clt_front_1125,core_area_um2,2423.31
clt_front_1125,die_area_um2,2868.41
clt_front_1125,excepted_endpoints,0
clt_front_1125,exceptions,2
clt_front_1125,hold_slack_ns,0.013155
clt_front_1125,period_ns,0.888
clt_front_1125,power_mw,7.82607
clt_front_1125,setup_slack_ns,0.027038
clt_front_1125,synth_cells,5318
clt_front_1125,timed_endpoints,9544
clt_front_1125,wire_length_um,37201.6
clt_top,bench_latency_cycles,14
clt_top,bench_lookups_per_clock,0.966
clt_top,cell_area_um2,6904.42
clt_top,core_area_um2,111574
clt_top,die_area_um2,112733
clt_top,excepted_endpoints,382
clt_top,exceptions,15
clt_top,hold_slack_ns,0.007663
clt_top,max_delays_ns,11.391
clt_top,period_ns,0.941
clt_top,power_mw,128.994
clt_top,setup_slack_ns,0.06669
clt_top,synth_cells,22886
clt_top,timed_endpoints,47101
clt_top,wire_length_um,741178
clt_top_1125,bench_latency_cycles,14
clt_top_1125,bench_lookups_per_clock,0.966
clt_top_1125,cell_area_um2,6904.42
clt_top_1125,core_area_um2,111574
clt_top_1125,die_area_um2,112733
clt_top_1125,excepted_endpoints,382
clt_top_1125,exceptions,15
clt_top_1125,hold_slack_ns,0.007663
clt_top_1125,max_delays_ns,11.338
clt_top_1125,period_ns,0.888
clt_top_1125,power_mw,136.753
clt_top_1125,setup_slack_ns,0.01369
clt_top_1125,synth_cells,22886
clt_top_1125,timed_endpoints,47101
clt_top_1125,wire_length_um,741178
clt_way,bench_latency_cycles,14
clt_way,bench_lookups_per_clock,0.966
clt_way,cell_area_um2,681.236
clt_way,core_area_um2,8925.06
clt_way,die_area_um2,13160.7
clt_way,excepted_endpoints,0
clt_way,exceptions,2
clt_way,hold_slack_ns,0.010275
clt_way,period_ns,0.941
clt_way,power_mw,27.0725
clt_way,setup_slack_ns,0.069336
clt_way,synth_cells,2992
clt_way,timed_endpoints,5116
clt_way,wire_length_um,61318.8
clt_way_1125,bench_latency_cycles,14
clt_way_1125,bench_lookups_per_clock,0.966
clt_way_1125,cell_area_um2,681.236
clt_way_1125,core_area_um2,8925.06
clt_way_1125,die_area_um2,13160.7
clt_way_1125,excepted_endpoints,0
clt_way_1125,exceptions,2
clt_way_1125,hold_slack_ns,0.010275
clt_way_1125,period_ns,0.888
clt_way_1125,power_mw,28.708
clt_way_1125,setup_slack_ns,0.053336
clt_way_1125,synth_cells,2992
clt_way_1125,timed_endpoints,5116
clt_way_1125,wire_length_um,61318.8
