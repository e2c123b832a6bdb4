source flow/corners.tcl
set ::clock_tree_built 1
set start_time [clock seconds]

set report_dir $build_dir/reports
file mkdir $report_dir

# RELEASE DATABASE
read_db $::env(RELEASE_DIR)/6_final.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# LAYOUT TABLES
# Every cell with its master, place and orientation, and every net with its
# pins and the encoding of its wires, to compare before and after the fix.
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

set cells_before [cell_table $block]
set nets_before [net_table $block]

# TIE PAIR
lassign $tie_high high_master high_pin
lassign $tie_low low_master low_pin
set high_cell [$block findInst $revision_bit.u_tie_high]
set low_cell [$block findInst $revision_bit.u_tie_low]
if {$high_cell eq "NULL" || [[$high_cell getMaster] getName] ne $high_master} {
  fail "no $high_master named $revision_bit.u_tie_high in the release"
}
if {$low_cell eq "NULL" || [[$low_cell getMaster] getName] ne $low_master} {
  fail "no $low_master named $revision_bit.u_tie_low in the release"
}
if {$revision_value} {
  set old_pin [$low_cell findITerm $low_pin]
  set new_pin [$high_cell findITerm $high_pin]
} else {
  set old_pin [$high_cell findITerm $high_pin]
  set new_pin [$low_cell findITerm $low_pin]
}
set old_pin_name [[$old_pin getInst] getName]/[[$old_pin getMTerm] getName]
set new_pin_name [[$new_pin getInst] getName]/[[$new_pin getMTerm] getName]

# The read logic must hang on the cell of the old value, and the other cell
# of the pair must drive an open net.
set read_net [$old_pin getNet]
if {$read_net eq "NULL"} {
  fail "$old_pin_name drives no net, so bit $revision_bit does not read it"
}
set read_name [$read_net getName]
set loads [lmap iterm [$read_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] == 0 && [llength [$read_net getBTerms]] == 0} {
  fail "net $read_name of $old_pin_name has no load"
}
set open_net [$new_pin getNet]
if {$open_net eq "NULL"} {
  fail "$new_pin_name has no net of its own"
}
set open_name [$open_net getName]
if {[llength [$open_net getITerms]] > 1 || [llength [$open_net getBTerms]] > 0 || [$open_net getWire] ne "NULL"} {
  fail "net $open_name of $new_pin_name has loads or wires, so the pair is not free to change"
}
set length_before [[$read_net getWire] getLength]
set layers_before [wire_layers $read_net]
puts "Read net $read_name: $old_pin_name to $new_pin_name, [llength $loads] loads"

# REWIRE
# The two cells swap nets: the read net moves to the cell of the new value,
# and the open net, which has no wire, to the cell of the old value. A tie
# cell left with no net at all is counted as removed by the frozen check.
# The pair is dont_touch, which holds for edits too, so that is lifted
# meanwhile.
global_route -start_incremental
$high_cell setDoNotTouch 0
$low_cell setDoNotTouch 0
$old_pin disconnect
$new_pin disconnect
$new_pin connect $read_net
$old_pin connect $open_net
$high_cell setDoNotTouch 1
$low_cell setDoNotTouch 1
odb::dbWire_destroy [$read_net getWire]
global_route -end_incremental

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/rewire_drc.rpt \
  -verbose 1
if {[file size $report_dir/rewire_drc.rpt] > 0} {
  fail "routing left violations, see $report_dir/rewire_drc.rpt"
}
check_antennas -report_file $report_dir/rewire_antenna.rpt

# CHECK
# Every cell, fill included, keeps its master, place and orientation, and
# every other net keeps its pins and wires.
if {[$read_net getWire] eq "NULL" || [$new_pin getNet] ne $read_net || [$old_pin getNet] ne $open_net} {
  fail "net $read_name is not routed from $new_pin_name alone"
}

set cells_after [cell_table $block]
set changed_cells {}
foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
  if {![dict exists $cells_before $name] || ![dict exists $cells_after $name]
      || [dict get $cells_before $name] ne [dict get $cells_after $name]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] > 0} {
  fail "[llength $changed_cells] cells added, removed or moved (first: [lrange $changed_cells 0 9])"
}

set nets_after [net_table $block]
set changed_nets {}
foreach name [lsort -unique [concat [dict keys $nets_before] [dict keys $nets_after]]] {
  if {$name eq $read_name || $name eq $open_name} {
    continue
  }
  if {![dict exists $nets_before $name] || ![dict exists $nets_after $name]
      || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
    lappend changed_nets $name
  }
}
if {[llength $changed_nets] > 0} {
  fail "[llength $changed_nets] other nets changed (first: [lrange $changed_nets 0 9])"
}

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
write_summary rewire

# RECORD
set record [open $report_dir/rewire.txt w]
puts $record "net $read_name"
puts $record "driver_before $old_pin_name"
puts $record "driver_after $new_pin_name"
puts $record "open_net $open_name"
puts $record "wire_um_before [format %.3f [expr {$length_before / double([$block getDbUnitsPerMicron])}]]"
puts $record "wire_um_after [format %.3f [expr {[[$read_net getWire] getLength] / double([$block getDbUnitsPerMicron])}]]"
puts $record "layers_before $layers_before"
puts $record "layers_after [wire_layers $read_net]"
puts $record "cells_changed [llength $changed_cells]"
puts $record "other_nets_changed [llength $changed_nets]"
puts $record "runtime_s [expr {[clock seconds] - $start_time}]"
close $record
