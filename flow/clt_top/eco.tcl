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
# PARTITION FEEDS ON EXTRACTED WIRES
# The tree stage aims each partition's registers at the top registers that
# face it, on estimated wires, to within partition_facing_window. Routed,
# the top's registers came out about 85 ps earlier at SS and the partitions'
# pins about 55 ps earlier, which left u_way1 to u_way3 34 to 44 ps after
# their facing registers, against the 30 ps that the levels allow. A
# partition that lies later than the window after them loses the delay
# buffers of its feed, one at a time, while it lies more than
# facing_skew_limit after them, which keeps 10 ps of the 30 for the wires
# that the ECO routes again. The arrivals are measured as the tree stage
# measures them, with copies of its procs.
#
# A delay buffer stands beside the partition's pin, and the feed buffer
# beside the branch that it comes from, up to partition_feed_reach away.
# Without the delay buffer, the feed buffer drives the pin over that whole
# wire, into the partition's own pin capacitance, and a BUFx4 read 94 ps at
# SS over 85 um on estimated wires. Each partition's clock pin is therefore
# held to the tree's own bound, clock_max_slew at SS, which keeps it under
# the 60 ps limit at TT. A partition fed without delay buffers can also lie
# more than facing_skew_limit after its facing registers with none left to
# remove. In either case the driver of the pin's own net takes the first of
# the drivers below that brings the pin under the bound and its registers
# within facing_skew_limit of their facing registers, and the stage stops
# where none does. A driver that also drives other loads is left alone, and
# the stage stops if the pin's slew is over. A net that the timer reads
# anew (the pin joined to the feed net) is timed on estimated wires.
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

# Worst slew at a pin over both edges and every scene, which is SS.
proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Mean arrival of the top registers that launch into a partition or
# capture from it.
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

set facing_skew_limit 20.0            ;# ps
# Drivers tried on a partition's clock pin whose slew is over the bound,
# weakest first.
set partition_pin_drivers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set block [ord::get_db_block]
foreach pin [get_pins -of_objects [get_cells {u_way* u_front}] -filter "name == clk"] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set master [get_property [get_cells $name] ref_name]
  set library [lindex [level_corner_libraries SS] [lsearch $partitions $master]]
  set insertion [view_insertion $library clk $partition_clock_slew]
  set facing [facing_arrival $name]
  set skew [expr {[clock_arrival_at $pin SS] + $insertion - $facing}]
  set removed 0
  while {$skew > $facing_skew_limit} {
    set iterm [[$block findInst $name] findITerm clk]
    set delay_net [$iterm getNet]
    set buffer [[$delay_net getFirstOutput] getInst]
    if {![string match ${name}_clock_delay* [$buffer getName]]} {
      break
    }
    set feed_net [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $feed_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
    set after [expr {[clock_arrival_at $pin SS] + $insertion - $facing}]
    incr removed
    puts [format "Partition feed %s: registers %+.1f ps from their facing registers, %+.1f without a delay buffer" \
      $name $skew $after]
    set skew $after
  }
  puts [format "Partition feed %s: registers %+.1f ps from their facing registers after %d delay buffers removed" \
    $name $skew $removed]

  set slew [pin_slew $pin]
  set pin_net [[[$block findInst $name] findITerm clk] getNet]
  set driver [[$pin_net getFirstOutput] getInst]
  set own_net [expr {[llength [$pin_net getITerms]] == 2 && [llength [$pin_net getBTerms]] == 0}]
  if {$slew > $clock_max_slew && !$own_net} {
    fail [format "%s/clk has %.1f ps of slew at SS, and its driver %s drives other loads too" \
      $name $slew [$driver getName]]
  }
  if {$skew > $facing_skew_limit && !$own_net} {
    puts [format "Partition feed %s: registers %+.1f ps from their facing registers, and the pin's driver %s drives other loads too" \
      $name $skew [$driver getName]]
  }
  if {$own_net && ($slew > $clock_max_slew || $skew > $facing_skew_limit)} {
    set before [[$driver getMaster] getName]
    set chosen ""
    foreach candidate $partition_pin_drivers {
      $driver swapMaster [[ord::get_db] findMaster $candidate]
      set slew [pin_slew $pin]
      set skew [expr {[clock_arrival_at $pin SS] + $insertion - $facing}]
      puts [format "Partition feed %s: %s as the pin's driver gives %.1f ps of slew and registers %+.1f ps" \
        $name $candidate $slew $skew]
      if {$slew <= $clock_max_slew && abs($skew) <= $facing_skew_limit} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq ""} {
      fail "no buffer of partition_pin_drivers holds $name/clk under $clock_max_slew ps at SS and its registers within $facing_skew_limit ps"
    }
    puts [format "Partition feed %s: pin driver %s resized from %s to %s, %.1f ps of slew at SS, registers %+.1f ps" \
      $name [$driver getName] $before $chosen $slew $skew]
  }
  puts [format "Partition feed %s: clock pin at %.1f ps of slew at SS" $name $slew]
}

# SCAN ENABLE BRANCHES
# Case analysis holds scan_en in both modes, so the repairs read its nets'
# slew far under the sign-off's, and they shrink the tree's buffers freely:
# one branch of 21 loads over 138 um read 339 ps at sign-off against 320, and
# a BUFx2 left with nine loads over 72 by 76 um read 412 ps. The driver of a
# branch whose loads span more than scan_enable_span, counted in x and y
# together, takes the strongest buffer in its place. Splitting the branch at
# placement moved the whole top's tree instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branches [list [[$block findBTerm scan_en] getNet]]
set seen {}
set resized 0
while {[llength $branches] > 0} {
  set net [lindex $branches 0]
  set branches [lrange $branches 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend branches [[$inst findITerm Y] getNet]
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set driver [$net getFirstOutput]
  if {[llength $xs] < 2 || $driver eq "NULL" || [$driver getInst] eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $scan_enable_span * $dbu && [regexp {^BUF} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $scan_enable_buffer]
    incr resized
  }
}
puts "Scan enable branch drivers resized: $resized"

# Nets that case analysis or the revision ties hold constant get no slew
# from the timer, and repair passes them by. A driver of size 1 with loads
# spread wider than scan_enable_span takes a stronger twin: the sign-off read
# 321 ps on a revision net that an INVx1 drove over 138 um.
set upsized 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set inst [$driver getInst]
  if {$inst eq "NULL" || [$inst isDoNotTouch]
      || ![regexp {^(INV|BUF)x1_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> kind vt]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$reach > $scan_enable_span * $dbu} {
    set twin [[ord::get_db] findMaster [expr {$kind eq "INV" ? "INVx4_ASAP7_75t_$vt" : "BUFx4_ASAP7_75t_$vt"}]]
    $inst swapMaster $twin
    incr upsized
  }
}
puts "Long nets with drivers of size 1 upsized: $upsized"

# HOLD BUFFER TRIM
# Hold buffers that were placed at the tree and at global route, on estimated
# wires, left the update link's inputs up to 59 ps over their hold margin at
# FF on extracted wires (11 buffers on upd_data[44]) with under 5 ps of setup
# at SS. On each register or partition input short of setup, buffers of its
# hold chain go, the slowest first, while the end's hold slack at FF less
# their delay keeps the guard. Hold repair below then pads only the ends that
# miss its margin, with the least delay, since by default it also pads ends
# that meet it (98 buffers back on trial 3, the update link at +10.6 ps).
set ends [get_pins -hierarchical */D]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ends [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set trimmed {}
foreach pin $ends {
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack eq "" || $setup_slack > $hold_trim_setup_slack} {
    continue
  }
  set hold_slack [get_property $pin slack_min]
  set paths [find_timing_paths -to $pin -path_delay min]
  if {$hold_slack eq "" || [llength $paths] == 0} {
    continue
  }
  set room [expr {$hold_slack - $hold_trim_guard}]
  if {$room <= 0} {
    continue
  }
  set chain {}
  set previous ""
  foreach point [get_property [lindex $paths 0] points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $name -> buffer] && $previous ne ""} {
      lappend chain [list [expr {$arrival - $previous}] $buffer]
    }
    set previous $arrival
  }
  foreach link [lsort -real -decreasing -index 0 $chain] {
    lassign $link delay buffer
    set load_net [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet]
    if {$delay > $room || [llength [$load_net getITerms]] != 2 || [lsearch -exact $trimmed $buffer] >= 0} {
      continue
    }
    lappend trimmed $buffer
    set room [expr {$room - $delay}]
  }
}
puts "Hold buffers trimmed on ends short of setup: [llength $trimmed]"
if {[llength $trimmed] > 0} {
  remove_buffers {*}$trimmed
}

# Slew on the extracted wires, with a wider margin than the earlier
# repairs, since the sign-off read three pins 1 ps over the limit on a net
# that the flow read under 85% of it.
repair_design -slew_margin $eco_slew_margin -case_ports

# STASH CAPTURE CLOCK
# The stash compare launches from the entries' registers behind their clock
# gates, which the tree clocks up to 60 ps after the free-running registers
# that capture the compare, and setup repair stopped 3 ps short there with
# every cell of the path already sized. The capture registers' own paths keep
# over 500 ps. A stash register short of the setup margin whose own paths
# keep skew_room therefore takes its clock through one more buffer, one
# buffer a leaf net, and hold repair below pads whatever that costs at FF.
set skew_buffer BUFx4_ASAP7_75t_L
set skew_room 100.0                   ;# ps of setup slack on the register's own paths
set late_leaves {}
foreach clock_pin [get_pins -hierarchical {u_stash.*/CLK}] {
  regsub {/CLK$} [get_full_name $clock_pin] {} register
  set data_pin [get_pins -quiet $register/D]
  set output_pin [get_pins -quiet $register/QN]
  if {[llength $data_pin] == 0 || [llength $output_pin] == 0} {
    continue
  }
  set data_slack [get_property $data_pin slack_max]
  set output_slack [get_property $output_pin slack_max]
  if {$data_slack eq "" || $output_slack eq ""
      || $data_slack >= $eco_setup_margin || $output_slack < $skew_room} {
    continue
  }
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend late_leaves $leaf $clock_pin
}
set late_count 0
dict for {leaf pins} $late_leaves {
  insert_buffer -buffer_cell $skew_buffer -load_pins $pins \
    -buffer_name stash_clock_delay_$late_count -net_name stash_clock_delay_$late_count
  incr late_count
}
puts "Stash capture registers clocked later: [llength [concat {*}[dict values $late_leaves]]] on $late_count leaf nets"

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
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
