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

# FLOPS BY CLOCK AND EDGE
array set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master_name -> edge]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    fail "no clock port found for [$inst getName]"
  }
  if {![dict exists $scan_chains $clock]} {
    fail "flop [$inst getName] on clock $clock, which has no scan chains"
  }
  lappend flops($clock,$edge) $inst
}

# ORDER BY LOCATION
# Bands of 20 rows, walked west to east and back. Falling-edge flops come
# first in their clock's order, so that every flop shifts once a cycle.
set band_height [expr {20 * $row_height * $dbu}]
proc snake {insts} {
  global band_height
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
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
  global block dbu scan_port_edges horizontal_pin_layers vertical_pin_layers
  lassign [$inst getLocation] x y
  set die [$block getDieArea]
  set best {}
  foreach edge $scan_port_edges {
    foreach span [free_spans $edge] {
      lassign $span low high
      switch $edge {
        left   { set point [list [$die xMin] [expr {min(max($y, $low), $high)}]] }
        right  { set point [list [$die xMax] [expr {min(max($y, $low), $high)}]] }
        bottom { set point [list [expr {min(max($x, $low), $high)}] [$die yMin]] }
        top    { set point [list [expr {min(max($x, $low), $high)}] [$die yMax]] }
      }
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $edge {*}$point]
      }
    }
  }
  lassign $best distance edge point_x point_y
  set layer [lindex [expr {$edge in {left right} ? $horizontal_pin_layers : $vertical_pin_layers}] 0]
  place_pin -pin_name [$bterm getName] -layer $layer -force_to_die_boundary \
    -location [list [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}]]
}

# STITCH
set stitched 0
set report [open $build_dir/scan_chains.txt w]
dict for {clock chain_numbers} $scan_chains {
  set order {}
  foreach edge {L H} {
    if {[info exists flops($clock,$edge)]} {
      lappend order {*}[snake $flops($clock,$edge)]
    }
  }
  set total [llength $order]
  set chain_count [llength $chain_numbers]
  if {$total > $chain_count * $max_chain_length} {
    fail "$total flops on $clock need more than $chain_count chains of $max_chain_length"
  }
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

    set scan_in [$block findBTerm "scan_in\[$chain_number\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "no scan ports for chain $chain_number"
    }
    set previous [net_of $scan_in]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN]]
    }

    # The RTL ties scan_out low. The port moves to the last flop's output, and
    # the tie cell goes once it drives nothing else.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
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
      move_port_near $scan_out [lindex $chain end]
    }

    puts $report "chain $chain_number clock $clock length [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    puts "Scan chain $chain_number: clock $clock, [llength $chain] flops"
    incr stitched
  }
}
close $report

set listed [llength [concat {*}[dict values $scan_chains]]]
if {$stitched != $listed} {
  fail "$stitched scan chains stitched of the $listed that the settings list"
}

write_stage 3_2_scan_stitch
