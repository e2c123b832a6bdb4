source flow/setup.tcl
read_stage 2_4_scan_swap

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

source flow/spares.tcl

write_stage 3_1_global_place
