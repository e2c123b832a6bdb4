source flow/setup.tcl
read_stage 3_2_scan_stitch

# Every port gets its own buffer, and the nets of ports under case analysis
# are repaired by name, as in the partitions.
buffer_ports -buffer_cell $port_buffer_master

# SCAN ENABLE TREE
# scan_en arrives here behind the placer's buffers, and the spare cells load
# its port net directly. Every load is taken off those buffers, which go,
# and grouped by tile, and each group gets a buffer at its centre, a level
# for each tile size. The last tile spans the die, so the port buffer, which
# takes the strongest buffer, drives one load, and repair buffers that net by
# its length. The timer gives the held nets below it no slew, so no repair
# would see them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set nets [list $port_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
# The spare cells are dont_touch, which also guards their pins. It is lifted
# while their enable pins move, and restored after.
set guarded {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend guarded $inst
  }
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Scan enable: [llength $old_buffers] buffers removed, [llength $sinks] loads"

set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] scan_enable_port]
set root_net [odb::dbNet_create $block scan_enable_root]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$port_buffer setLocation [$box xMin] [$box yMin]
$port_buffer setPlacementStatus PLACED
foreach iterm $sinks {
  $iterm connect $root_net
}

set level 0
foreach tile $scan_enable_tiles {
  set master [[ord::get_db] findMaster [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_buffer}]]
  set groups {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [expr {int($x / ($tile * $dbu))}],[expr {int($y / ($tile * $dbu))}] [list $iterm $x $y]
  }
  set next {}
  set index 0
  dict for {key members} $groups {
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $root_net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr index
  }
  puts "Scan enable level $level: [dict size $groups] buffers on $tile um tiles for [llength $sinks] loads"
  set sinks $next
  incr level
}
foreach inst $guarded {
  $inst setDoNotTouch 1
}
global_connect

estimate_parasitics -placement
repair_design -case_ports

# SETUP REPAIR
# The merge and the ECC encoder are long cones at the end of long routes, so
# the top repairs setup already at placement. Its last pass would touch the
# clock, which is still ideal here, and is left out.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage 3_3_repair
