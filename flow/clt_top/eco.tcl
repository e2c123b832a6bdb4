source flow/corners.tcl
set ::clock_tree_built 1
read_stage 5_2_detail_route 0

set report_dir $build_dir/reports
file mkdir $report_dir

# TIMING ON EXTRACTED WIRES
write_def $build_dir/5_2_detail_route.def
read_extracted_timing [extract_def 5_2_detail_route]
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
write_def $build_dir/5_3_eco.def

read_parasitics [extract_def 5_3_eco]
write_summary eco
