source flow/corners.tcl
read_stage 3_4_detail_place

# CLOCK TREE
# The SRAM clock pins stay on the clock net, so the tree builder clusters them
# with the flops of their logic strip and they get the registers' latency.
set tree_options [list \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size \
  -max_slew $clock_max_slew]
run_hook clock_tree
clock_tree_synthesis {*}$tree_options

# TIMING AGAINST THE TREE
# Port delays count from the registers' mean clock arrival once the tree is
# there, so the constraints are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
# Every input of the front takes its hold buffers, far over the 20% of
# cells at which the repair stops by default.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage 4_cts

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
report_cts -out_file $report_dir/cts_tree.rpt
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == clk"]
foreach corner $corners {
  set file $report_dir/cts_clock_$corner.rpt
  report_clock_latency -scenes $corner -digits 1 > $file
  report_clock_skew -scenes $corner -digits 1 >> $file
  foreach pin $sram_pins {
    report_arrival -scene $corner -digits 1 $pin >> $file
  }
  set channel [open $file a]
  puts $channel "mean register arrival [format %.1f [mean_clock_arrival clk $corner]]"
  close $channel
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
foreach scene [sta::scenes] {
  report_checks -path_delay min -scenes [$scene name] -group_path_count 10 -digits 1 > $report_dir/cts_hold_[$scene name].rpt
}
write_summary cts
