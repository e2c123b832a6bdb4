name,figure,value
clt_front,cell_area_um2,1258.44
clt_front,core_area_um2,2263.28
clt_front,die_area_um2,2695.32
clt_front,excepted_endpoints,0
clt_front,exceptions,2
clt_front,hold_slack_ns,0.009599
clt_front,period_ns,0.941
clt_front,setup_slack_ns,0.022252
clt_front,synth_cells,4858
clt_front,timed_endpoints,9164
clt_front,wire_length_um,32129.5
clt_way,cell_area_um2,660.795
clt_way,core_area_um2,8925.06
clt_way,die_area_um2,13160.7
clt_way,excepted_endpoints,0
clt_way,exceptions,2
clt_way,hold_slack_ns,0.007892
clt_way,period_ns,0.941
clt_way,setup_slack_ns,0.05526
clt_way,synth_cells,3006
clt_way,timed_endpoints,5118
clt_way,wire_length_um,59971.5
