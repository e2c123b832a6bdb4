source flow/setup.tcl
read_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF A FLOP
# Follows the clock pin back through buffers, inverters and clock gates to
# the input port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
        break
      }
    }
    set net $next
  }
  return ""
}

set new_nets 0
proc net_of {term} {
  global block new_nets
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_[incr new_nets]"]
    $term connect $net
  }
  return $net
}

# CLOCK GATE OF A FLOP
# The first clock gate on the way back from the clock pin names the subtree
# that the tree builder will hang the flop on. Free flops return "".
proc clock_gate_of {iterm} {
  global clock_gate_pattern
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        if {[regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
          return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
        break
      }
    }
    set net $next
  }
  return ""
}

# FLOPS BY CLOCK, EDGE AND CLOCK GATE
array set subtrees {}
array set spare_flops {}
array set tail_spares {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master_name -> edge]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    fail "no clock port found for [$inst getName]"
  }
  if {[string match spare_* [$inst getName]] && [dict exists $spare_chains $clock]} {
    dict lappend spare_flops($clock) [clock_gate_of [$inst findITerm CLK]] $inst
    continue
  }
  if {![dict exists $scan_chains $clock]} {
    fail "flop [$inst getName] on clock $clock, which has no scan chains"
  }
  if {[string match spare_* [$inst getName]]} {
    dict lappend tail_spares($clock) [clock_gate_of [$inst findITerm CLK]] $inst
    continue
  }
  dict lappend subtrees($clock,$edge) [clock_gate_of [$inst findITerm CLK]] $inst
}

# ORDER BY SUBTREE, THEN BY LOCATION
# A chain that steps between registers of two clock gates sees the skew
# between their subtrees on a path with no logic, and in shift mode every
# such step took hold buffers. The flops of one gate therefore stay together
# and are walked in bands of 20 rows, west to east and back. The subtrees
# follow each other in the same walk over their centres. Falling-edge flops
# come first in their clock's order, so that every flop shifts once a cycle.
set band_height [expr {20 * $row_height * $dbu}]
proc snake {items} {
  global band_height
  set keyed {}
  foreach item $items {
    lassign $item x y name
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $name $item]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc subtree_order {groups} {
  set centres {}
  dict for {gate insts} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set items {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend items [list $x $y [$inst getName] $inst]
    }
    set count [llength $insts]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $gate $items]
  }
  set ordered {}
  foreach centre [snake $centres] {
    foreach item [snake [lindex $centre 3]] {
      lappend ordered [lindex $item 3]
    }
  }
  return $ordered
}

# SCAN PORTS BY THE CHAINS
# Where a level lets its scan ports float, each moves to the nearest point of
# its allowed edges beside the chain's first or last flop. An edge span that
# a macro touches is left out, with the pin clearance on both sides.
proc free_spans {edge} {
  global block dbu pin_edge_clearance
  set die [$block getDieArea]
  if {$edge in {left right}} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set reach [expr {round($pin_edge_clearance * $dbu)}]
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      left   { set touches [expr {[$box xMin] - [$die xMin] < 2 * $reach}] }
      right  { set touches [expr {[$die xMax] - [$box xMax] < 2 * $reach}] }
      bottom { set touches [expr {[$box yMin] - [$die yMin] < 2 * $reach}] }
      top    { set touches [expr {[$die yMax] - [$box yMax] < 2 * $reach}] }
    }
    if {$touches} {
      if {$edge in {left right}} {
        lappend taken [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
      } else {
        lappend taken [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
      }
    }
  }
  set spans {}
  set start [expr {$low + $reach}]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span taken_low taken_high
    if {$taken_low > $start} {
      lappend spans [list $start $taken_low]
    }
    set start [expr {max($start, $taken_high)}]
  }
  if {$start < $high - $reach} {
    lappend spans [list $start [expr {$high - $reach}]]
  }
  return $spans
}

proc move_port_near {bterm inst} {
  lassign [$inst getLocation] x y
  move_port_to $bterm $x $y
}

# The pin goes to the nearest track of the allowed edges that is two tracks
# clear of every other pin on its layer, since the placer alone may put two
# pins on one track. It stays within the span of the edge's connected pins,
# which the parent's floorplan plans for.
proc pins_on_edge {edge layer exclude} {
  global block
  set die [$block getDieArea]
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set vertical_edge [expr {$edge in {left right}}]
  set taken {}
  set connected {}
  foreach other [$block getBTerms] {
    if {[$other getName] eq $exclude} {
      continue
    }
    foreach bpin [$other getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        switch $edge {
          left   { set on_edge [expr {[$box xMin] <= [$die xMin] + $pitch}] }
          right  { set on_edge [expr {[$box xMax] >= [$die xMax] - $pitch}] }
          bottom { set on_edge [expr {[$box yMin] <= [$die yMin] + $pitch}] }
          top    { set on_edge [expr {[$box yMax] >= [$die yMax] - $pitch}] }
        }
        if {!$on_edge} {
          continue
        }
        set centre [expr {$vertical_edge ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        lappend taken $centre
        if {[$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 0} {
          lappend connected $centre
        }
      }
    }
  }
  return [list $taken $connected]
}

proc move_port_to {bterm x y} {
  global block dbu scan_port_edges horizontal_pin_layers vertical_pin_layers
  set die [$block getDieArea]
  set best {}
  foreach edge $scan_port_edges {
    set vertical_edge [expr {$edge in {left right}}]
    set layer [lindex [expr {$vertical_edge ? $horizontal_pin_layers : $vertical_pin_layers}] 0]
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    lassign [pins_on_edge $edge $layer [$bterm getName]] taken connected
    set wanted [expr {$vertical_edge ? $y : $x}]
    set across [expr {$vertical_edge ? abs(($edge eq "left" ? [$die xMin] : [$die xMax]) - $x) \
      : abs(($edge eq "bottom" ? [$die yMin] : [$die yMax]) - $y)}]
    foreach span [free_spans $edge] {
      lassign $span low high
      if {[llength $connected] > 0} {
        set low [expr {max($low, [tcl::mathfunc::min {*}$connected])}]
        set high [expr {min($high, [tcl::mathfunc::max {*}$connected])}]
      }
      set track [expr {[llength $taken] > 0 ? [lindex $taken 0] : $low}]
      set position [expr {$track + ceil(double($low - $track) / $pitch) * $pitch}]
      for {} {$position <= $high} {set position [expr {$position + $pitch}]} {
        set distance [expr {abs($position - $wanted) + $across}]
        if {$best ne "" && $distance >= [lindex $best 0]} {
          continue
        }
        set clear 1
        foreach other $taken {
          if {abs($position - $other) < 2 * $pitch} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $distance $edge $layer $position]
        }
      }
    }
  }
  if {$best eq ""} {
    fail "no free track for [$bterm getName] on the edges $scan_port_edges"
  }
  lassign $best distance edge layer position
  switch $edge {
    left   { set point [list [$die xMin] $position] }
    right  { set point [list [$die xMax] $position] }
    bottom { set point [list $position [$die yMin]] }
    top    { set point [list $position [$die yMax]] }
  }
  place_pin -pin_name [$bterm getName] -layer $layer -force_to_die_boundary \
    -location [list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
}

# The partition pin that drives a port, through the buffers that timing-driven
# placement may have put on the way
proc partition_pin {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# SPARE FLOPS ON THE PARTITIONS' CHAINS
# The top's own clk chains are nearly full, so its spare flops join the
# partitions' chains, between the partition's scan_out pin and the port,
# behind the same gate with scan_en as the top's chains. Each group goes
# whole to the nearest chain that has room, so the chains of a partition
# differ by at most one group, and each chain walks its groups from the pin.
array unset spare_walk
dict for {clock chain_numbers} $spare_chains {
  if {![info exists spare_flops($clock)]} {
    continue
  }
  set entries {}
  foreach chain_number $chain_numbers {
    set scan_out [$block findBTerm "scan_out\[$chain_number\]"]
    set pin [partition_pin [$scan_out getNet]]
    if {$pin eq ""} {
      fail "scan_out\[$chain_number\] is driven by no partition pin"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    lappend entries [list $chain_number $scan_out $pin $pin_x $pin_y]
  }
  set groups [dict values $spare_flops($clock)]
  set ranked {}
  foreach group $groups {
    lassign [[lindex $group 0] getLocation] x y
    foreach entry $entries {
      lassign $entry chain_number scan_out pin pin_x pin_y
      lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $chain_number $group]
    }
  }
  set ranked [lsort -integer -index 0 $ranked]

  # Every chain first takes its floor share of the nearest groups, then the
  # rest go one more to a chain.
  array unset assigned
  array unset taken
  set floor_share [expr {[llength $groups] / [llength $entries]}]
  foreach share [list $floor_share [expr {$floor_share + 1}]] {
    foreach item $ranked {
      lassign $item distance chain_number group
      set key [lindex $group 0]
      if {[info exists taken($key)]} {
        continue
      }
      if {[info exists assigned($chain_number)] && [llength $assigned($chain_number)] >= $share} {
        continue
      }
      lappend assigned($chain_number) $group
      set taken($key) 1
    }
  }

  # Function flops between spare flops
  # A metal fix can use a spare flop only where its scan input comes from a
  # register of the synthesized netlist, a port or a partition pin. After
  # the first spare flop of a chain, each one therefore follows the
  # rising-edge function flop nearest the spare flop ahead of it, which
  # leaves the top's own chains for this one.
  set candidates {}
  if {[info exists subtrees($clock,H)]} {
    foreach inst [concat {*}[dict values $subtrees($clock,H)]] {
      if {![string match $synchronizer_first_stage [$inst getName]]} {
        lappend candidates $inst
      }
    }
  }
  array unset interleaved
  foreach entry $entries {
    lassign $entry chain_number scan_out pin x y
    if {![info exists assigned($chain_number)]} {
      continue
    }
    set remaining $assigned($chain_number)
    set walk {}
    while {[llength $remaining] > 0} {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $remaining]} {incr index} {
        lassign [[lindex [lindex $remaining $index] 0] getLocation] group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set group [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      lassign [[lindex $group 0] getLocation] x y
      lappend walk {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group]
    }

    set sequence {}
    foreach spare $walk {
      if {[llength $sequence] > 0} {
        lassign [[lindex $sequence end] getLocation] spare_x spare_y
        set nearest ""
        set nearest_distance ""
        foreach inst $candidates {
          if {[info exists interleaved([$inst getName])]} {
            continue
          }
          lassign [$inst getLocation] flop_x flop_y
          set distance [expr {abs($flop_x - $spare_x) + abs($flop_y - $spare_y)}]
          if {$nearest_distance eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
          }
        }
        if {$nearest eq ""} {
          fail "no function flop on $clock left to feed [$spare getName]"
        }
        set interleaved([$nearest getName]) 1
        lappend sequence $nearest
      }
      lappend sequence $spare
    }
    set spare_walk($chain_number) [list $clock $scan_out $pin $sequence]
  }

  # The flops taken leave their subtrees, and a subtree left empty goes.
  if {[info exists subtrees($clock,H)]} {
    set kept {}
    dict for {gate insts} $subtrees($clock,H) {
      foreach inst $insts {
        if {![info exists interleaved([$inst getName])]} {
          dict lappend kept $gate $inst
        }
      }
    }
    set subtrees($clock,H) $kept
  }
  puts "Function flops of $clock between spare flops: [array size interleaved]"
}

# STITCH
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# A spare flop's clock is shut in functional mode. The flop after it takes
# its scan input through an AND with scan_en, which holds that input at 0
# there, so timing has no unclocked start on it and equivalence never meets
# the spare flop in a register's fan-in.
proc spare_gate {inst input} {
  global block db scan_out_gate scan_enable
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_gate_[$inst getName]]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $scan_enable
  $gate setLocation {*}[$inst getLocation]
  $gate setPlacementStatus PLACED
  set output [odb::dbNet_create $block scan_gated_[$inst getName]]
  [$gate findITerm Y] connect $output
  return $output
}

set stitched 0
set report [open $build_dir/scan_chains.txt w]
dict for {clock chain_numbers} $scan_chains {
  set order {}
  foreach edge {L H} {
    if {[info exists subtrees($clock,$edge)]} {
      lappend order {*}[subtree_order $subtrees($clock,$edge)]
    }
  }
  set total [llength $order]
  set chain_count [llength $chain_numbers]
  set spare_order {}
  if {[info exists tail_spares($clock)]} {
    set spare_order [subtree_order $tail_spares($clock)]
  }
  set spare_total [llength $spare_order]
  if {$total + $spare_total > $chain_count * $max_chain_length} {
    fail "$total flops and $spare_total spares on $clock need more than $chain_count chains of $max_chain_length"
  }
  # Function flops by chain
  array unset chain_flops
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain_number [lindex $chain_numbers $index]
    set end [expr {($index + 1) * $total / $chain_count}]
    set chain [lrange $order $start [expr {$end - 1}]]
    set start $end
    if {[llength $chain] == 0} {
      fail "scan chain $chain_number is empty"
    }

    # A chain must not end on a synchronizer's first stage, so the last flop
    # that is none moves to the end. Synchronizers often stand side by side.
    set last [expr {[llength $chain] - 1}]
    set tail $last
    while {$tail > 0 && [string match $synchronizer_first_stage [[lindex $chain $tail] getName]]} {
      incr tail -1
    }
    if {$tail < $last} {
      set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    }
    if {[string match $synchronizer_first_stage [[lindex $chain end] getName]]} {
      fail "scan chain $chain_number ends on [[lindex $chain end] getName]"
    }
    set chain_flops($index) $chain
  }

  # Spare flops after function flops
  # A metal fix can use a spare flop only where its scan input comes from a
  # register of the synthesized netlist or a port, so each spare flop goes
  # behind the nearest function flop that no other spare follows. The
  # chains take equal shares, and no spare follows a synchronizer's first
  # stage.
  array unset spare_after
  array unset spare_count
  set spare_share [expr {($spare_total + $chain_count - 1) / $chain_count}]
  foreach spare $spare_order {
    lassign [$spare getLocation] spare_x spare_y
    set best ""
    for {set index 0} {$index < $chain_count} {incr index} {
      if {[info exists spare_count($index)] && $spare_count($index) >= $spare_share} {
        continue
      }
      foreach inst $chain_flops($index) {
        if {[info exists spare_after([$inst getName])] || [string match $synchronizer_first_stage [$inst getName]]} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index [$inst getName]]
        }
      }
    }
    if {$best eq ""} {
      fail "no function flop on $clock left to feed [$spare getName]"
    }
    lassign $best distance index name
    set spare_after($name) $spare
    incr spare_count($index)
  }

  for {set index 0} {$index < $chain_count} {incr index} {
    set chain_number [lindex $chain_numbers $index]
    set chain {}
    foreach inst $chain_flops($index) {
      lappend chain $inst
      if {[info exists spare_after([$inst getName])]} {
        lappend chain $spare_after([$inst getName])
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain_number\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "no scan ports for chain $chain_number"
    }

    set previous [net_of $scan_in]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN]]
      if {[string match spare_* [$inst getName]] && $inst ne [lindex $chain end]} {
        set previous [spare_gate $inst $previous]
      }
    }

    # The last flop of a chain may hold data that reset never loads, which
    # would leave scan_out unknown after reset. The chain ends in an AND with
    # scan_en instead, so the port stays 0 outside shift, as the RTL's tie.
    set last_flop [lindex $chain end]
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$chain_number]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    $gate setLocation {*}[$last_flop getLocation]
    $gate setPlacementStatus PLACED

    # The gate is constant in functional mode, where port buffering passes
    # it by, so it drives the port through a buffer of its own.
    set gated [odb::dbNet_create $block scan_out_gated_$chain_number]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] scan_out_buffer_$chain_number]
    [$buffer findITerm A] connect $gated
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block scan_out_buffered_$chain_number]
    [$buffer findITerm Y] connect $buffered

    # The RTL ties scan_out low. The port moves to the buffer's output, and
    # the tie cell goes once it drives nothing else.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $buffered
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }

    if {[info exists scan_port_edges]} {
      move_port_near $scan_in [lindex $chain 0]
      move_port_near $scan_out $last_flop
    }

    puts $report "chain $chain_number clock $clock length [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    puts "Scan chain $chain_number: clock $clock, [llength $chain] flops"
    incr stitched
  }
}

# STITCH OF THE PARTITIONS' CHAINS
foreach chain_number [lsort -integer [array names spare_walk]] {
  lassign $spare_walk($chain_number) clock scan_out pin sequence

  # The port keeps its net, which is named after it, so that the netlist
  # and parasitics name no second driver of the port. The partition's
  # driver moves to a net of its own at the head of the spares.
  set port_net [$scan_out getNet]
  set driver [$port_net getFirstOutput]
  set previous [odb::dbNet_create $block scan_spare_head_$chain_number]
  $driver disconnect
  $driver connect $previous
  foreach inst $sequence {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
    if {[string match spare_* [$inst getName]] && $inst ne [lindex $sequence end]} {
      set previous [spare_gate $inst $previous]
    }
  }
  set last_flop [lindex $sequence end]
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$chain_number]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  $gate setLocation {*}[$last_flop getLocation]
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block scan_out_gated_$chain_number]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] scan_out_buffer_$chain_number]
  [$buffer findITerm A] connect $gated
  $buffer setLocation {*}[$last_flop getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $port_net

  set spares_on_chain [llength [lsearch -all -glob [lmap inst $sequence {$inst getName}] spare_*]]
  puts $report "chain $chain_number clock $clock spares $spares_on_chain after [[$pin getInst] getName]"
  foreach inst $sequence {
    puts $report "  [$inst getName]"
  }
  puts "Scan chain $chain_number: $spares_on_chain spare flops and [expr {[llength $sequence] - $spares_on_chain}] function flops after [[$pin getInst] getName]"
}

close $report
global_connect

set listed [llength [concat {*}[dict values $scan_chains]]]
if {$stitched != $listed} {
  fail "$stitched scan chains stitched of the $listed that the settings list"
}

# SCAN ENABLE PORT
# The pin placer put scan_en anywhere, since nothing loaded it at the
# floorplan. It moves to the allowed edges beside the centre of its loads.
if {[info exists scan_port_edges]} {
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$scan_enable getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {$loads == 0} {
    fail "scan_en drives nothing"
  }
  move_port_to [$block findBTerm scan_en] [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
}

write_stage 3_2_scan_stitch
