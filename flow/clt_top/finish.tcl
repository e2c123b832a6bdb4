source flow/corners.tcl
set ::clock_tree_built 1
read_stage 5_3_eco 0

set report_dir $build_dir/reports
file mkdir $report_dir

# LAYOUT CHECKS
# Every row is closed by fill, taps included, and nothing is left to route.
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/final_antenna.rpt

# FINAL DATABASE
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# EXTRACTED TIMING
read_extracted_timing [extract_def 6_final]

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
foreach scene [sta::scenes] {
  report_checks -path_delay min -scenes [$scene name] -group_path_count 10 -digits 1 > $report_dir/final_hold_[$scene name].rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
foreach corner $corners {
  set file $report_dir/final_clock_$corner.rpt
  report_clock_latency -scenes $corner -digits 1 > $file
  report_clock_skew -scenes $corner -digits 1 >> $file
}
write_summary finish
