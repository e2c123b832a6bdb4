source flow/corners.tcl
set ::clock_tree_built 1
read_stage 5_2_detail_route

set report_dir $build_dir/reports
file mkdir $report_dir

# TIMING ON EXTRACTED WIRES
# Sign-off read the routed top a few ps worse than the flow's estimates, on
# input paths that carry hold buffers, so the last misses are repaired here
# on extracted parasitics, with a margin for the difference.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1

# REPAIR
# Cells change in place between the routed wires. Fill comes out first and
# goes back once the changed nets are routed again.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
check_placement -verbose

detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1

set fill_cells {}
foreach vt $vt_flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 5_3_eco

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_summary eco
