source flow/setup.tcl
read_stage 3_2_scan_stitch

# Every port gets its own buffer, which the repairs then leave in place.
buffer_ports -buffer_cell $port_buffer_master
estimate_parasitics -placement
repair_design

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage 3_3_repair
