source flow/setup.tcl
read_stage 3_3_repair

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 3_4_detail_place
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# PLACED TIMING
# Slow corner, ideal clocks with the SDC's uncertainty and derates.
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set instance_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set summary [open $report_dir/place_summary.txt w]
foreach {name value} [list \
  setup_wns_ps [format %.1f [sta::worst_slack -max]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
  hold_wns_ps [format %.1f [sta::worst_slack -min]] \
  cells $cells \
  instance_area_um2 [format %.1f $instance_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [format %.1f [expr {100.0 * $instance_area / $core_area}]]] {
  puts $summary "$name $value"
  puts "$name $value"
}
close $summary
