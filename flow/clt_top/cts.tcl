source flow/corners.tcl
read_stage 3_4_detail_place
run_hook top_repair

# CLOCK GATES
set db [ord::get_db]
set gate_master [$db findMaster $clock_gate_master]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $clock_gate_pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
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
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_max_slew]
run_hook clock_tree
clock_tree_synthesis {*}$tree_options

# The monitor's clock pin lies in a bay two tracks wide, which the tree's
# wider spacing could not enter (one overflowed gcell edge in top-r6), so its
# net keeps the default rule.
set monitor_clock [[[ord::get_db_block] findInst $monitor_instance] findITerm clk]
[$monitor_clock getNet] setNonDefaultRule NULL

# PCLK LEAVES
# The builder left the pclk leaf buffers at the foot of the channel under the
# APB ports, 80 um below their registers, and one leaf net reached 77.6 ps of
# clock slew at TT against 60. Each leaf buffer is moved to the centre of its
# registers before the tree's legalization, in the group of the region that
# it then stands in, since the legalizer keeps other cells out of a region.
set region_boxes {}
foreach region [[ord::get_db_block] getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet_leaf_*_pclk [$net getName]]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    continue
  }
  set centre_x [expr {round([::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks]))}]
  set centre_y [expr {round([::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  $driver setLocation $centre_x $centre_y
  foreach box $region_boxes {
    lassign $box x0 y0 x1 y1 group
    if {$group ne "" && $centre_x >= $x0 && $centre_x < $x1 && $centre_y >= $y0 && $centre_y < $y1} {
      $group addInst $driver
      break
    }
  }
  puts "pclk leaf [$driver getName] moved to ([expr {$centre_x / 1000.0}], [expr {$centre_y / 1000.0}])"
}

# SCAN ORDER BY LEAF
# Chains are stitched by clock gate before the tree exists. Within a gate's
# subtree the flops of one leaf net now follow each other, since a step
# between two leaves still carried their skew onto a path without logic. The
# chains keep their flops, ends and ports. Buffers that repair put on a scan
# net are passed through, and go once they drive nothing.
proc clock_leaf {inst} {
  [[[$inst findITerm CLK] getNet] getFirstOutput] getInst
}

proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# True where a net reaches a pin through buffers alone.
proc reaches {net target} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$iterm eq $target} {
      return 1
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [reaches [[$inst findITerm Y] getNet] $target]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set reordered 0
foreach chain_number [dict get $scan_chains clk] {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain_number\]"] getNet]
  while {[set si [scan_successor $net]] ne ""} {
    lappend flops [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }

  # Spare flops stand on the partitions' chains, each behind a function flop.
  # Ordered by leaf here, the two flops of a group would follow each other,
  # and the second could no longer serve a metal fix.
  foreach inst $flops {
    if {[string match spare_* [$inst getName]]} {
      fail "spare flop [$inst getName] on scan chain $chain_number, which is ordered by leaf"
    }
  }

  set gate [$block findInst scan_out_gate_$chain_number]
  if {[llength $flops] < 3 || $gate eq "NULL" || ![reaches $net [$gate findITerm A]]} {
    fail "scan chain $chain_number does not reach scan_out_gate_$chain_number"
  }

  # The first and last flops keep their place and their links to the ports.
  # The others take a stable order by the first place of each leaf on the
  # chain, so that subtrees and their walk over the die stay as stitched.
  set first {}
  set keyed {}
  set position 0
  foreach inst [lrange $flops 1 end-1] {
    set leaf [[clock_leaf $inst] getName]
    if {![dict exists $first $leaf]} {
      dict set first $leaf $position
    }
    lappend keyed [list [dict get $first $leaf] $position $inst]
    incr position
  }
  set order [list [lindex $flops 0]]
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  lappend order [lindex $flops end]

  set previous [[[lindex $order 0] findITerm QN] getNet]
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      remove_idle_buffers $old
      incr reordered
    }
    set previous [[$inst findITerm QN] getNet]
  }
}
puts "Scan inputs moved by leaf: $reordered"

# TIMING AGAINST THE TREE
# Port delays count from the registers' mean clock arrival once the tree is
# there, so the constraints are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# PARTITION FEED
# A partition's registers see its clock pin's arrival plus the insertion
# delay that its view gives, and should meet the top's registers' mean at
# SS. The builder's own feed missed that by 20 to 40 ps either way. Fed
# early, the header link lost its setup budget into the front. Fed late, the
# header's 577 inputs, whose minimum delay is 0 at the mean, took 1,700 hold
# buffers. Each pin is therefore moved to the tree where it lies within the
# tolerance of its target.
proc clock_arrival_at {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clk arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Insertion delay of a block's clock pin at a slew, read from its view: the
# mean of the earliest and latest clock tree path of a rising edge.
proc view_insertion {library pin_name slew} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  if {![regexp {index_1\("([^"]+)"\)} [string range $text [string first "lu_table_template(template_2)" $text] end] -> index]} {
    fail "no slew index in $library"
  }
  set index [split $index ,]
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    fail "no pin $pin_name in $library"
  }
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp {cell_rise\([^)]*\) \{\s*values\("([^"]+)"\)} [string range $text $at end] -> values]} {
      fail "no $kind on $pin_name in $library"
    }
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      if {$slew <= $x1 || $i == [llength $index] - 1} {
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  expr {$total / 2.0}
}

# A buffer of the tree that clk reaches through buffers alone.
proc free_branch {inst} {
  global clock_net
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# An input of the tree that arrives late moves to an earlier free branch
# within reach, through a feed buffer of its own beside that branch. The
# time is measured at a pin at or behind that input. Branches are tried, the
# latest first of those that the estimate puts before the target, until the
# pin is neither late nor earlier than the lowest time, or the input stays
# where it was. A buffer left driving nothing goes.
proc feed_from_branch {iterm measured target lowest name} {
  global block dbu clock_buffers partition_feed_buffer partition_feed_reach partition_feed_tries \
    partition_feed_delay partition_feed_wire_delay partition_feed_tolerance
  set moved_inst [$iterm getInst]
  set offset [expr {[clock_arrival_at $measured SS] - [clock_arrival_at [$moved_inst getName]/[[$iterm getMTerm] getName] SS]}]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {$inst eq $moved_inst || [lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0 || ![free_branch $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $partition_feed_reach} {
      continue
    }
    set arrival [clock_arrival_at [$inst getName]/Y SS]
    set estimate [expr {$arrival + $partition_feed_delay + $partition_feed_wire_delay * $distance + $offset}]
    if {$estimate <= $target} {
      lappend candidates [list $estimate $inst $arrival $distance]
    }
  }
  if {[llength $candidates] == 0} {
    puts "Clock feed $name: no free branch within $partition_feed_reach um arrives early enough"
    return 0
  }

  set old_net [$iterm getNet]
  $iterm disconnect
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $partition_feed_buffer] ${name}_clock_feed]
  set feed_net [odb::dbNet_create $block ${name}_clock_feed_net]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  $iterm connect $feed_net
  $feed setPlacementStatus PLACED
  set tries 0
  set placed 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate estimate branch arrival distance
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect [[$branch findITerm Y] getNet]
    $feed setLocation {*}[$branch getLocation]
    estimate_parasitics -placement
    incr tries
    set time [clock_arrival_at $measured SS]
    if {$time <= $target + $partition_feed_tolerance} {
      set placed [expr {$time >= $lowest}]
      break
    }
    if {$tries == $partition_feed_tries} {
      break
    }
  }
  if {!$placed} {
    $iterm disconnect
    $iterm connect $old_net
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
    estimate_parasitics -placement
    puts "Clock feed $name: left in place after $tries tries"
    return 0
  }
  set loads 0
  foreach other [$old_net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy [[$old_net getFirstOutput] getInst]
    odb::dbNet_destroy $old_net
  }
  puts [format "Clock feed %s: from %s at %.1f ps, %.1f um away, after %d tries, %.1f ps against %.1f" \
    $name [$branch getName] $arrival $distance $tries [clock_arrival_at $measured SS] $target]
  return 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set mean_arrival [mean_clock_arrival clk SS]
# Delay buffers before a pin make up an early feed, as measured at a pin at
# or behind it. Returns their count.
# A delay buffer that leaves the pin further from its target than before is
# taken out again: one added 52 ps at the front, against the 25 of a step.
proc delay_until {pin measured target name} {
  global partition_delay_buffer partition_delay_limit partition_feed_tolerance block
  for {set added 0} {$added < $partition_delay_limit} {incr added} {
    set before [clock_arrival_at $measured SS]
    if {$target - $before < $partition_feed_tolerance} {
      break
    }
    insert_buffer -buffer_cell $partition_delay_buffer -load_pins [list [get_pins $pin]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    detailed_placement
    estimate_parasitics -placement
    # A buffer that overshoots the target by more than the tolerance comes
    # off again. The routed tree adds 10 to 28 ps at the partitions' pins,
    # and u_way3, fed 11 ps late here, ended 39 ps after its facing
    # registers in the first release 2.0 run.
    set after [clock_arrival_at $measured SS]
    if {abs($after - $target) > abs($before - $target) || $after - $target > $partition_feed_tolerance} {
      set iterm [[$block findInst $name] findITerm clk]
      set delay_net [$iterm getNet]
      set buffer [[$delay_net getFirstOutput] getInst]
      set feed_net [[$buffer findITerm A] getNet]
      $iterm disconnect
      $iterm connect $feed_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      break
    }
  }
  return $added
}

# The registers that launch into a partition or capture from it must stay
# within 30 ps of its own registers. Where they lie away from the mean, the
# partition is fed toward them, to within partition_facing_window.
proc facing_arrival {name} {
  set registers {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach cell [concat \
    [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
    [get_fanout -from $outputs -endpoints_only -flat -only_cells]] {
    # Spare flops reach a partition only through its scan input, and
    # their clock gate is shut in functional mode.
    if {[regexp {^SDF} [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  if {[dict size $registers] == 0} {
    fail "no register of the top faces $name"
  }
  set total 0.0
  foreach register [dict keys $registers] {
    set total [expr {$total + [clock_arrival_at $register/CLK SS]}]
  }
  expr {$total / [dict size $registers]}
}

# PORT REGISTER LEAVES
# Input delays count from the registers' mean arrival with a minimum of 0,
# so an input port register clocked after the mean needs that much more
# delay on its input, and took up to eight hold buffers a bit on the update
# link. A leaf of the tree whose input port registers lie later than the
# tolerance after the mean at SS is fed from an earlier branch. The
# partitions' outputs count as inputs here. This comes before the
# partitions' own feed, which aims at the registers that face each
# partition: done after it, it moved those registers 20 to 30 ps earlier and
# left u_way2's registers 36.4 ps after them at SS (trial 4), against 30.
proc port_register {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {![regexp {^BUF} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaf_registers {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]] || ![port_register $inst]} {
    continue
  }
  set leaf [clock_leaf $inst]
  if {[lsearch -exact $clock_buffers [[$leaf getMaster] getName]] >= 0 && [free_branch $leaf]} {
    dict lappend leaf_registers [$leaf getName] [$inst getName]
  }
}
set mean_arrival [mean_clock_arrival clk SS]
set fed 0
dict for {leaf registers} $leaf_registers {
  set latest [lindex $registers 0]
  foreach register $registers {
    if {[clock_arrival_at $register/CLK SS] > [clock_arrival_at $latest/CLK SS]} {
      set latest $register
    }
  }
  if {[clock_arrival_at $latest/CLK SS] > $mean_arrival + $partition_feed_tolerance} {
    if {[feed_from_branch [[$block findInst $leaf] findITerm A] $latest/CLK $mean_arrival \
        [expr {$mean_arrival - $partition_delay_limit * $partition_delay_step}] $leaf]} {
      detailed_placement
      estimate_parasitics -placement
      delay_until $leaf/A $latest/CLK $mean_arrival $leaf
      incr fed
    }
  }
}
puts "Port register leaves fed earlier: $fed of [dict size $leaf_registers]"

# The partitions then meet their facing registers where these now stand.
set mean_arrival [mean_clock_arrival clk SS]
foreach pin [get_pins -of_objects [get_cells {u_way* u_front}] -filter "name == clk"] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set master [get_property [get_cells $name] ref_name]
  set library [lindex [level_corner_libraries SS] [lsearch $partitions $master]]
  set facing [facing_arrival $name]
  set registers_target [expr {min(max($mean_arrival, $facing - $partition_facing_window), $facing + $partition_facing_window)}]
  puts [format "Partition feed %s: top registers' mean %.1f ps, facing registers' %.1f, target %.1f" \
    $name $mean_arrival $facing $registers_target]
  set target [expr {$registers_target - [view_insertion $library clk $partition_clock_slew]}]
  set before [clock_arrival_at $pin SS]
  if {$before > $target + $partition_feed_tolerance} {
    feed_from_branch [[$block findInst $name] findITerm clk] $name/clk $target \
      [expr {$target - $partition_delay_limit * $partition_delay_step}] $name
    detailed_placement
    estimate_parasitics -placement
  } elseif {$before < $target - $partition_feed_tolerance} {
    # An early pin first looks for a later branch, which comes closer than a
    # whole delay buffer
    feed_from_branch [[$block findInst $name] findITerm clk] $name/clk $target \
      [expr {$before + $partition_feed_tolerance}] $name
    detailed_placement
    estimate_parasitics -placement
  }
  set added [delay_until $name/clk $name/clk $target $name]
  puts [format "Partition feed %s: clock pin at %.1f ps, then %.1f with %d delay buffers, against %.1f" \
    $name $before [clock_arrival_at $pin SS] $added $target]
}

repair_design -slew_margin $repair_slew_margin -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
# Feed and delay buffers added after the tree need their supplies too
global_connect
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
