source flow/setup.tcl
read_stage 3_2_scan_stitch

# Every port gets its own buffer, which the repairs then leave in place.
# scan_en and test_mode are held by case analysis in functional mode, so
# their nets are repaired by name too, or scan_en keeps every SE pin as a load.
buffer_ports -buffer_cell $port_buffer_master
estimate_parasitics -placement
repair_design -case_ports

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage 3_3_repair
