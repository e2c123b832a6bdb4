name,figure,value
clt_front,bench_latency_cycles,14
clt_front,bench_lookups_per_clock,0.966
clt_front,cell_area_um2,1335.44
clt_front,core_area_um2,2423.31
clt_front,die_area_um2,2868.41
clt_front,excepted_endpoints,0
clt_front,exceptions,2
clt_front,hold_slack_ns,0.011965
clt_front,period_ns,0.941
clt_front,power_mw,7.20736
clt_front,setup_slack_ns,0.049508
clt_front,synth_cells,5315
clt_front,timed_endpoints,9544
clt_front,wire_length_um,36261.2
clt_top,bench_latency_cycles,14
clt_top,bench_lookups_per_clock,0.966
clt_top,cell_area_um2,6660.35
clt_top,core_area_um2,111574
clt_top,die_area_um2,112733
clt_top,excepted_endpoints,350
clt_top,exceptions,13
clt_top,hold_slack_ns,0.012558
clt_top,max_delays_ns,10.941
clt_top,period_ns,0.941
clt_top,power_mw,128.09
clt_top,setup_slack_ns,0.019942
clt_top,synth_cells,22565
clt_top,timed_endpoints,47045
clt_top,wire_length_um,715353
clt_top_eco1,bench_latency_cycles,14
clt_top_eco1,bench_lookups_per_clock,0.966
clt_top_eco1,cell_area_um2,6677.51
clt_top_eco1,core_area_um2,111574
clt_top_eco1,die_area_um2,112733
clt_top_eco1,excepted_endpoints,378
clt_top_eco1,exceptions,13
clt_top_eco1,hold_slack_ns,0.014955
clt_top_eco1,max_delays_ns,10.941
clt_top_eco1,period_ns,0.941
clt_top_eco1,power_mw,128.11
clt_top_eco1,setup_slack_ns,0.017436
clt_top_eco1,synth_cells,22502
clt_top_eco1,timed_endpoints,47101
clt_top_eco1,wire_length_um,726453
clt_way,bench_latency_cycles,14
clt_way,bench_lookups_per_clock,0.966
clt_way,cell_area_um2,658.36
clt_way,core_area_um2,8925.06
clt_way,die_area_um2,13160.7
clt_way,excepted_endpoints,0
clt_way,exceptions,2
clt_way,hold_slack_ns,0.012
clt_way,period_ns,0.941
clt_way,power_mw,27.0373
clt_way,setup_slack_ns,0.043117
clt_way,synth_cells,3006
clt_way,timed_endpoints,5116
clt_way,wire_length_um,59734.5
