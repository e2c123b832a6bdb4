source flow/corners.tcl
read_stage 3_4_detail_place
run_hook top_repair

# CLOCK GATES
set db [ord::get_db]
set gate_master [$db findMaster $clock_gate_master]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "Clock gates resized to $clock_gate_master: $resized"
detailed_placement

# CLOCK TREES
# clk enters on the west edge and pclk on the north edge. The partitions'
# clock pins and the monitor's are sinks whose insertion delays come from
# their timing views, so the builder feeds each block early by its own.
set tree_options [list \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size \
  -max_slew $clock_max_slew]
run_hook clock_tree
clock_tree_synthesis {*}$tree_options

# The monitor's clock pin lies in a bay two tracks wide, which the tree's
# wider spacing could not enter (one overflowed gcell edge in top-r6), so its
# net keeps the default rule.
set monitor_clock [[[ord::get_db_block] findInst $monitor_instance] findITerm clk]
[$monitor_clock getNet] setNonDefaultRule NULL

# TIMING AGAINST THE TREE
# Port delays count from the registers' mean clock arrival once the tree is
# there, so the constraints are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage 4_cts

# REPORTS
# Each block's clock pin is reported with its arrival, to which its view
# adds the partition's own insertion delay.
set report_dir $build_dir/reports
file mkdir $report_dir
report_cts -out_file $report_dir/cts_tree.rpt
set block_pins [get_pins -of_objects [get_cells {u_way* u_front}] -filter "name == clk"]
foreach corner $corners {
  set file $report_dir/cts_clock_$corner.rpt
  report_clock_latency -scenes $corner -digits 1 > $file
  report_clock_skew -scenes $corner -digits 1 >> $file
  foreach pin $block_pins {
    report_arrival -scene $corner -digits 1 $pin >> $file
  }
  set channel [open $file a]
  foreach clock {clk pclk} {
    puts $channel "mean register arrival $clock [format %.1f [mean_clock_arrival $clock $corner]]"
  }
  close $channel
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
foreach scene [sta::scenes] {
  report_checks -path_delay min -scenes [$scene name] -group_path_count 10 -digits 1 > $report_dir/cts_hold_[$scene name].rpt
}
write_summary cts
