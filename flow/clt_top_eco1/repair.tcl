source flow/corners.tcl
set ::clock_tree_built 1
read_stage 5_1_patch 0
source $build_dir/work/patch.tcl

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
read_extracted_timing [extract_def 5_1_patch]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_summary patch

# REPAIR
# The release's cells keep their size and place: they are untouchable for
# repair, which sizes and buffers the new logic, and locked when it is
# legalized. The new registers keep their synthesized size as well.
set release_status [dict create]
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]]} {
    dict set release_status [$inst getName] [$inst getPlacementStatus]
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco1_*]
foreach inst [$block getInsts] {
  if {[dict exists $release_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# The tree stays as released: repair leaves out its last pass, which may
# change clock buffers.
remove_fillers
global_route -start_incremental
run_hook eco_repair
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_status $name]} {
    $inst setPlacementStatus [dict get $release_status $name]
  }
}
global_route -end_incremental
check_placement -verbose

detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1

# FILL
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
