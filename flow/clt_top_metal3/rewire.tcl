source flow/corners.tcl
source flow/metal_fix.tcl
set ::clock_tree_built 1
set start_time [clock seconds]

set report_dir $build_dir/reports
file mkdir $report_dir

# START DATABASE
read_db $::env(START_DIR)/6_final.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set cells_before [cell_table $block]
set nets_before [net_table $block]

# TIE PAIRS
set pairs {}
foreach {bit value} $revision_moves {
  lappend pairs [tie_pair $block $bit $value]
}

# PORT AND HELD ALARM
# The second trial drives the port from a spare inverter, whose output is the
# held alarm, and leaves the port's own output buffer on an open net.
set port [$block findBTerm $alarm_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no port $alarm_port with a net"
}
set port_net [$port getNet]
set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
if {[llength $drivers] != 1 || [[lindex $drivers 0] getInst] ne [$block findInst $held_driver]
    || [llength [$port_net getITerms]] != 1} {
  fail "net [$port_net getName] of $alarm_port is not driven by $held_driver alone"
}
set held_output [lindex $drivers 0]

set open_net [$block findNet ${alarm_port}_open]
if {$open_net eq "NULL" || [llength [$open_net getITerms]] != 1 || [llength [$open_net getBTerms]] > 0
    || [$open_net getWire] ne "NULL"} {
  fail "no open net ${alarm_port}_open with one pin and no wire"
}
set buffer_output [lindex [$open_net getITerms] 0]
set buffer [$buffer_output getInst]
set buffer_inputs [signal_pins $buffer in]
if {![string match BUF* [[$buffer getMaster] getName]] || [llength $buffer_inputs] != 1} {
  fail "[pin_name $buffer_output] on ${alarm_port}_open is not a buffer's output"
}
set buffer_input [lindex $buffer_inputs 0]
set level_net [$buffer_input getNet]

# APB RESET
# QN of the synchronizer's last flop is the inverted synchronized reset, and
# the AND2 with the inverted test_mode gives the active-high reset of the
# domain. Each inverter on it gives rst_n, which buffers carry on.
set registers [lmap inst [$block getInsts] {
  expr {[string match $apb_reset_register [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]
if {[llength $registers] != 1} {
  fail "[llength $registers] registers match $apb_reset_register"
}
set gates [lmap iterm [[[[lindex $registers 0] findITerm QN] getNet] getITerms] {
  expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] ? [$iterm getInst] : [continue]}
}]
if {[llength $gates] != 1 || ![string match AND2* [[[lindex $gates 0] getMaster] getName]]} {
  fail "QN of [[lindex $registers 0] getName] does not feed one AND2"
}
set in_reset_net [[lindex [signal_pins [lindex $gates 0] out] 0] getNet]

proc loads_of_kind {net pattern} {
  return [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }]
}

set reset_nets {}
set queue [lmap inverter [loads_of_kind $in_reset_net INV*] {[lindex [signal_pins $inverter out] 0] getNet}]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  lappend reset_nets $net
  foreach repeater [loads_of_kind $net BUF*] {
    lappend queue [[lindex [signal_pins $repeater out] 0] getNet]
  }
}
if {[llength $reset_nets] == 0} {
  fail "no inverter on the APB reset net [$in_reset_net getName]"
}

# SPARE GROUP
# A group serves if its clock gate's CLK comes from pclk, ENA and SE share the
# scan_en net, a NAND2 is free, and a flop's D is on the group's tie-low net
# while its QN feeds one scan input and nothing else. The flop's own scan
# input must not come from another spare flop: that flop would stand unmatched
# in the fan-in of a live register, and the equivalence check leaves it
# undecided. Of those, the flop nearest the port and the NAND2 nearest the
# held alarm's driver are taken.
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs [signal_pins [$driver getInst] in]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc chain_load {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [$net getITerms]] != 2 || [[[lindex $loads 0] getMTerm] getName] ne "SI"} {
    return ""
  }
  return [lindex $loads 0]
}

proc chain_source {flop} {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  return [$net getFirstOutput]
}

proc box_edges {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set port_box [box_edges [$buffer getBBox]]
set held_box [box_edges [[$held_output getInst] getBBox]]
set candidates {}
foreach gate [$block getInsts] {
  if {![regexp "^(spare_.+)_$spare_clock_gate\$" [$gate getName] -> group]} {
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  if {[clock_root [[$gate findITerm CLK] getNet]] ne "pclk" || $enable eq "NULL"
      || $enable ne [[$gate findITerm SE] getNet]} {
    continue
  }
  set low_net [[[$block findInst ${group}_tie_low] findITerm L] getNet]
  foreach role $spare_flops {
    set flop [$block findInst ${group}_$role]
    if {$flop eq "NULL" || [[$flop findITerm D] getNet] ne $low_net || [chain_load $flop] eq ""
        || [chain_source $flop] eq "" || [string match spare_* [[[chain_source $flop] getInst] getName]]} {
      continue
    }
    foreach nand_role $spare_nands {
      set nand [$block findInst ${group}_$nand_role]
      if {$nand eq "NULL" || ![spare_is_free $block $group $nand]} {
        continue
      }
      set distance [expr {([distance_to $flop $port_box] + [distance_to $nand $held_box]) / $units}]
      lappend candidates [list $distance $group $gate $flop $nand]
    }
  }
}
if {[llength $candidates] == 0} {
  fail "no pclk spare group has a free flop and NAND2"
}
set candidates [lsort -real -index 0 $candidates]
lassign [lindex $candidates 0] group_distance group clock_gate flop nand
set next [lsearch -inline -not -index 1 $candidates $group]
puts "Spare group $group: [$flop getName] and [$nand getName], [format %.1f $group_distance] um from the port's buffer and the held alarm"

set scan_enable_net [[$clock_gate findITerm ENA] getNet]
set high_net [[[$block findInst ${group}_tie_high] findITerm H] getNet]
set low_net [[$flop findITerm D] getNet]
set chain_net [[$flop findITerm QN] getNet]
set next_scan_input [chain_load $flop]
set nand_inputs [signal_pins $nand in]
set nand_output [lindex [signal_pins $nand out] 0]

# Of the rst_n nets, the one nearest the NAND2 with the least wire to route
# again, counting its present wire with the distance.
set reset_candidates [lsort -real -index 0 [lmap net $reset_nets {
  list [expr {[distance_to $nand [box_of_net $net]] / $units + [wire_um $block $net]}] $net
}]]
lassign [lindex $reset_candidates 0] reset_cost reset_net
set reset_distance [expr {[distance_to $nand [box_of_net $reset_net]] / $units}]
puts "APB reset from [$reset_net getName], [format %.1f $reset_distance] um from [$nand getName]"

# Wires of the nets that change, before the fix. The scan_en branch only
# loses the clock gate's ENA, so the stage leaves its wire alone. The
# incremental global route still takes off the wires of every net whose pins
# change, and the router then wires it again from the parts that it kept.
set routed_nets [concat [lmap pair $pairs {lindex $pair 2}] \
  [list $port_net $chain_net $level_net $high_net $low_net $reset_net]]
set before [dict create]
foreach net [concat $routed_nets [list $scan_enable_net]] {
  dict set before $net [list [wire_um $block $net] [wire_layers $net]]
}
set scan_enable_wire [lindex [dict get $nets_before [$scan_enable_net getName]] 1]
set open_name [$open_net getName]

# REWIRE
# The clock gate's ENA goes to the group's tie-high net. The NAND2 takes the
# held alarm, now on a net of its own, and rst_n, and drives the flop's D on a
# new net. The port's output buffer leaves alarm_level for the flop's QN and
# drives the port again, as in the release, and the open net goes. Spare
# cells and their tie nets are dont_touch, which holds for edits too, so that
# is lifted meanwhile.
global_route -start_incremental
foreach pair $pairs {
  swap_tie_pair {*}$pair
}

set edited [list $clock_gate $flop $nand $buffer [$held_output getInst] \
  $port_net $chain_net $level_net $high_net $low_net $reset_net $scan_enable_net]
set held [lmap object $edited {$object isDoNotTouch}]
foreach object $edited {
  $object setDoNotTouch 0
}
set enable_pin [$clock_gate findITerm ENA]
$enable_pin disconnect
$enable_pin connect $high_net
set held_net [odb::dbNet_create $block ${alarm_port}_held]
dict set before $held_net {0.000 {}}
$held_output disconnect
$held_output connect $held_net
foreach iterm $nand_inputs net [list $held_net $reset_net] {
  $iterm disconnect
  $iterm connect $net
}
set data_net [odb::dbNet_create $block ${alarm_port}_next]
dict set before $data_net {0.000 {}}
$nand_output connect $data_net
set data_pin [$flop findITerm D]
$data_pin disconnect
$data_pin connect $data_net
$buffer_input disconnect
$buffer_input connect $chain_net
$buffer_output disconnect
$buffer_output connect $port_net
odb::dbNet_destroy $open_net
foreach object $edited dont_touch $held {
  $object setDoNotTouch $dont_touch
}

foreach net $routed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The changed nets are routed first, so that the router keeps off their
# neighbours.
lappend routed_nets $held_net $data_net $scan_enable_net
route_changed_nets $report_dir -first_nets [lmap net $routed_nets {$net getName}]

# CHECK
foreach pair $pairs {
  lassign $pair old_pin new_pin read_net pair_open_net
  if {[$read_net getWire] eq "NULL" || [$new_pin getNet] ne $read_net || [$old_pin getNet] ne $pair_open_net} {
    fail "net [$read_net getName] is not routed from [pin_name $new_pin] alone"
  }
}
foreach net $routed_nets {
  if {[$net getWire] eq "NULL"} {
    fail "net [$net getName] has no wire after routing"
  }
}

proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {pin_name $iterm}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set expected [list \
  $port_net [lsort [list [pin_name $buffer_output] $alarm_port]] \
  $chain_net [lsort [list [pin_name [$flop findITerm QN]] [pin_name $next_scan_input] [pin_name $buffer_input]]] \
  $held_net [lsort [list [pin_name $held_output] [pin_name [lindex $nand_inputs 0]]]] \
  $data_net [lsort [list [pin_name $nand_output] [pin_name $data_pin]]]]
foreach {net pins} $expected {
  if {[net_pins $net] ne $pins} {
    fail "net [$net getName] has [net_pins $net], the fix gives $pins"
  }
}
if {[$enable_pin getNet] ne $high_net || [[lindex $nand_inputs 1] getNet] ne $reset_net
    || [[$clock_gate findITerm SE] getNet] ne $scan_enable_net} {
  fail "the clock gate or the NAND2 is not wired as the fix gives"
}

set scan_enable_kept [expr {[lindex [dict get [net_table $block] [$scan_enable_net getName]] 1] eq $scan_enable_wire}]

set changed_nets [concat [lmap net $routed_nets {$net getName}] [lmap pair $pairs {[lindex $pair 3] getName}] \
  [list $open_name]]
lassign [check_unchanged $block $cells_before $nets_before $changed_nets] cells_changed nets_changed

write_final $report_dir

# ALARM PATHS
report_checks -path_delay max -to [get_ports $alarm_port] -format full_clock_expanded -digits 1 > $report_dir/alarm_port.rpt
report_checks -path_delay max -to [get_pins [pin_name $data_pin]] -format full_clock_expanded -digits 1 > $report_dir/alarm_register.rpt
foreach scene [sta::scenes] {
  report_checks -path_delay min -scenes [$scene name] -to [get_ports $alarm_port] -format full_clock_expanded -digits 1 \
    >> $report_dir/alarm_port.rpt
  report_checks -path_delay min -scenes [$scene name] -to [get_pins [pin_name $data_pin]] -format full_clock_expanded \
    -digits 1 >> $report_dir/alarm_register.rpt
}

# RECORD
set record [open $report_dir/rewire.txt w]
puts $record "spare_group $group"
puts $record "spare_distance_um [format %.1f $group_distance]"
if {$next ne ""} {
  puts $record "next_group [lindex $next 1] [format %.1f [lindex $next 0]]"
}
puts $record "spare_cells [$clock_gate getName] [$flop getName] [$nand getName]"
puts $record "scan_input_from [pin_name [chain_source $flop]]"
puts $record "next_scan_input [pin_name $next_scan_input]"
puts $record "apb_reset [$reset_net getName] [format %.1f $reset_distance]"
puts $record "port_buffer [$buffer getName] from [$level_net getName] to [$chain_net getName]"
foreach net $routed_nets {
  lassign [dict get $before $net] length layers
  puts $record "net [$net getName] wire_um $length [wire_um $block $net] layers [join $layers ,] [join [wire_layers $net] ,]"
}
puts $record "scan_enable_wire_kept $scan_enable_kept"
puts $record "cells_changed $cells_changed"
puts $record "other_nets_changed $nets_changed"
puts $record "runtime_s [expr {[clock seconds] - $start_time}]"
close $record
