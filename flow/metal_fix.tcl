# LAYOUT TABLES
# Every cell with its master, place and orientation, and every net with its
# pins and the encoding of its wires, to compare before and after a fix.
proc cell_table {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc net_table {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
    lappend pins {*}[lsort [lmap bterm [$net getBTerms] {$bterm getName}]]
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      for {set i 0} {$i < [$wire length]} {incr i} {
        lappend shapes [$wire getOpcode $i] [$wire getData $i]
      }
    }
    dict set nets [$net getName] [list $pins $shapes]
  }
  return $nets
}

# Names in either table whose entries differ, leaving out those in skip
proc changed_entries {before after {skip {}}} {
  set changed {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {$name in $skip} {
      continue
    }
    if {![dict exists $before $name] || ![dict exists $after $name]
        || [dict get $before $name] ne [dict get $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# Metal and cut layers of a net's wires and vias
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach box [[$shape getTechVia] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc wire_um {block net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.000
  }
  return [format %.3f [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# CELL PINS AND PLACES
# Signal pins of a cell in one direction, ordered by pin name
proc signal_pins {inst direction} {
  set test [expr {$direction eq "in" ? "isInputSignal" : "isOutputSignal"}]
  return [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
    [lmap iterm [$inst getITerms] {expr {[$iterm $test] ? $iterm : [continue]}}]]
}

# Box of a net's cell and port pins, as x and y minimum and maximum
proc box_of_net {net} {
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  lappend boxes {*}[lmap bterm [$net getBTerms] {$bterm getBBox}]
  set box [lindex $boxes 0]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach box $boxes {
    lassign $edges x_min y_min x_max y_max
    set edges [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
      [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
  }
  return $edges
}

# Manhattan distance from a cell's centre to such a box
proc distance_to {inst edges} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign $edges x_min y_min x_max y_max
  return [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
}

# SPARE CELLS
# A spare cell is free while every input is on a tie cell of its own group
# and every output is open.
proc spare_is_free {block group gate} {
  set ties [list [$block findInst ${group}_tie_high] [$block findInst ${group}_tie_low]]
  foreach iterm [signal_pins $gate in] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach pin [$net getITerms] {
      if {[$pin getInst] in $ties && [$pin isOutputSignal]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  foreach iterm [signal_pins $gate out] {
    if {[$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# TIE PAIR
# The pins of a revision bit's pair that a fix to value moves: the read net
# must hang on the cell of the old value, and the other cell must drive an
# open net without wires. Returns the old pin, the new pin, the read net and
# the open net.
proc tie_pair {block bit value} {
  global tie_high tie_low
  lassign $tie_high high_master high_pin
  lassign $tie_low low_master low_pin
  set high_cell [$block findInst $bit.u_tie_high]
  set low_cell [$block findInst $bit.u_tie_low]
  if {$high_cell eq "NULL" || [[$high_cell getMaster] getName] ne $high_master} {
    fail "no $high_master named $bit.u_tie_high in the start database"
  }
  if {$low_cell eq "NULL" || [[$low_cell getMaster] getName] ne $low_master} {
    fail "no $low_master named $bit.u_tie_low in the start database"
  }
  if {$value} {
    set old_pin [$low_cell findITerm $low_pin]
    set new_pin [$high_cell findITerm $high_pin]
  } else {
    set old_pin [$high_cell findITerm $high_pin]
    set new_pin [$low_cell findITerm $low_pin]
  }

  set read_net [$old_pin getNet]
  if {$read_net eq "NULL"} {
    fail "[pin_name $old_pin] drives no net, so bit $bit does not read it"
  }
  set loads [lmap iterm [$read_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0 && [llength [$read_net getBTerms]] == 0} {
    fail "net [$read_net getName] of [pin_name $old_pin] has no load"
  }
  set open_net [$new_pin getNet]
  if {$open_net eq "NULL"} {
    fail "[pin_name $new_pin] has no net of its own"
  }
  if {[llength [$open_net getITerms]] > 1 || [llength [$open_net getBTerms]] > 0 || [$open_net getWire] ne "NULL"} {
    fail "net [$open_net getName] of [pin_name $new_pin] has loads or wires, so the pair is not free to change"
  }
  puts "Read net [$read_net getName]: [pin_name $old_pin] to [pin_name $new_pin], [llength $loads] loads"
  return [list $old_pin $new_pin $read_net $open_net]
}

# The two cells swap nets: the read net moves to the cell of the new value,
# and the open net, which has no wire, to the cell of the old value. A tie
# cell left with no net at all is counted as removed by the frozen check.
# The pair is dont_touch, which holds for edits too, so that is lifted
# meanwhile.
proc swap_tie_pair {old_pin new_pin read_net open_net} {
  set cells [list [$old_pin getInst] [$new_pin getInst]]
  foreach cell $cells {
    $cell setDoNotTouch 0
  }
  $old_pin disconnect
  $new_pin disconnect
  $new_pin connect $read_net
  $old_pin connect $open_net
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
}

# DETAILED ROUTE
# The changed nets have lost their wires and are routed again, with the
# router's check and the antenna check after it.
proc route_changed_nets {report_dir args} {
  global min_routing_layer max_routing_layer
  detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $report_dir/rewire_drc.rpt \
    -verbose 1 {*}$args
  if {[file size $report_dir/rewire_drc.rpt] > 0} {
    fail "routing left violations, see $report_dir/rewire_drc.rpt"
  }
  check_antennas -report_file $report_dir/rewire_antenna.rpt
}

# CHECK
# Every cell, fill included, keeps its master, place and orientation, and
# every net but the changed ones keeps its pins and wires.
proc check_unchanged {block cells_before nets_before changed_nets} {
  set changed_cells [changed_entries $cells_before [cell_table $block]]
  if {[llength $changed_cells] > 0} {
    fail "[llength $changed_cells] cells added, removed or moved (first: [lrange $changed_cells 0 9])"
  }
  set other_nets [changed_entries $nets_before [net_table $block] $changed_nets]
  if {[llength $other_nets] > 0} {
    fail "[llength $other_nets] other nets changed (first: [lrange $other_nets 0 9])"
  }
  return [list [llength $changed_cells] [llength $other_nets]]
}

# FINAL FILES
# The final database, DEF and netlist, then timing on the extraction that
# sign-off runs.
proc write_final {report_dir} {
  global build_dir
  write_stage 6_final
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v

  read_extracted_timing [extract_def 6_final]
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
  foreach scene [sta::scenes] {
    report_checks -path_delay min -scenes [$scene name] -group_path_count 10 -digits 1 > $report_dir/final_hold_[$scene name].rpt
  }
  write_summary rewire
}
