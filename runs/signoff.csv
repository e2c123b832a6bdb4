name,figure,value
clt_front,bench_latency_cycles,14
clt_front,bench_lookups_per_clock,0.966
clt_front,cell_area_um2,1364.85
clt_front,core_area_um2,2423.31
clt_front,die_area_um2,2868.41
clt_front,excepted_endpoints,0
clt_front,exceptions,2
clt_front,hold_slack_ns,0.010902
clt_front,period_ns,0.941
clt_front,power_mw,7.28764
clt_front,setup_slack_ns,0.034628
clt_front,synth_cells,5315
clt_front,timed_endpoints,9568
clt_front,wire_length_um,36747.1
clt_top,bench_latency_cycles,14
clt_top,bench_lookups_per_clock,0.966
clt_top,cell_area_um2,6840.53
clt_top,core_area_um2,111574
clt_top,die_area_um2,112733
clt_top,excepted_endpoints,378
clt_top,exceptions,13
clt_top,hold_slack_ns,0.014676
clt_top,max_delays_ns,10.941
clt_top,period_ns,0.941
clt_top,power_mw,128.717
clt_top,setup_slack_ns,0.023485
clt_top,synth_cells,22862
clt_top,timed_endpoints,47243
clt_top,wire_length_um,741140
clt_top_eco2,bench_latency_cycles,14
clt_top_eco2,bench_lookups_per_clock,0.966
clt_top_eco2,cell_area_um2,6840.53
clt_top_eco2,core_area_um2,111574
clt_top_eco2,die_area_um2,112733
clt_top_eco2,excepted_endpoints,378
clt_top_eco2,exceptions,13
clt_top_eco2,hold_slack_ns,0.014671
clt_top_eco2,max_delays_ns,10.941
clt_top_eco2,period_ns,0.941
clt_top_eco2,power_mw,128.717
clt_top_eco2,setup_slack_ns,0.023479
clt_top_eco2,synth_cells,22760
clt_top_eco2,timed_endpoints,47243
clt_top_eco2,wire_length_um,741208
clt_way,bench_latency_cycles,14
clt_way,bench_lookups_per_clock,0.966
clt_way,cell_area_um2,673.756
clt_way,core_area_um2,8925.06
clt_way,die_area_um2,13160.7
clt_way,excepted_endpoints,0
clt_way,exceptions,2
clt_way,hold_slack_ns,0.012877
clt_way,period_ns,0.941
clt_way,power_mw,27.0589
clt_way,setup_slack_ns,0.061341
clt_way,synth_cells,3006
clt_way,timed_endpoints,5128
clt_way,wire_length_um,60517.2
