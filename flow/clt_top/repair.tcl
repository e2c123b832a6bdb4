source flow/setup.tcl
read_stage 3_2_scan_stitch

# Every port gets its own buffer, and the nets of ports under case analysis
# are repaired by name, as in the partitions.
buffer_ports -buffer_cell $port_buffer_master
estimate_parasitics -placement
repair_design -case_ports

# SETUP REPAIR
# The merge and the ECC encoder are long cones at the end of long routes, so
# the top repairs setup already at placement. Its last pass would touch the
# clock, which is still ideal here, and is left out.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage 3_3_repair
