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

# ALARM NETS
# The port's driver is its output buffer, whose input net carries alarm_level.
set port [$block findBTerm $alarm_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no port $alarm_port with a net"
}
set port_net [$port getNet]
set port_name [$port_net getName]
set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
if {[llength $drivers] != 1} {
  fail "net $port_name has [llength $drivers] drivers"
}
set old_driver [lindex $drivers 0]
set buffer [$old_driver getInst]
set buffer_inputs [signal_pins $buffer in]
if {![string match BUF* [[$buffer getMaster] getName]] || [llength $buffer_inputs] != 1} {
  fail "$alarm_port is driven by [pin_name $old_driver], which is not a buffer"
}
set level_net [[lindex $buffer_inputs 0] getNet]

# The sticky register has QN alone, so alarm_sticky is the net of the one
# inverter on QN.
set registers [lmap inst [$block getInsts] {
  expr {[string match $sticky_register [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]
if {[llength $registers] != 1} {
  fail "[llength $registers] registers match $sticky_register"
}
set register [lindex $registers 0]
set inverted_sticky [[$register findITerm QN] getNet]
set sticky_inverters [lmap iterm [$inverted_sticky getITerms] {
  expr {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
}]
if {[llength $sticky_inverters] != 1} {
  fail "[llength $sticky_inverters] inverters on QN of [$register getName]"
}
set sticky_net [[lindex [signal_pins [lindex $sticky_inverters 0] out] 0] getNet]
puts "alarm_level on [$level_net getName], alarm_sticky on [$sticky_net getName], port net $port_name from [pin_name $old_driver]"

# SPARE GROUP
# Of the top's groups whose NOR2 and inverter are still free (inputs on the
# group's own tie cells, outputs open), the one whose NOR2 lies nearest the
# two alarm nets and whose inverter lies nearest the port, in Manhattan
# distance to the boxes of the nets' pins.
set level_box [box_of_net $level_net]
set sticky_box [box_of_net $sticky_net]
set port_box [box_of_net $port_net]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp "^(spare_.+)_$spare_nor\$" [$inst getName] -> group]} {
    continue
  }
  set inverter [$block findInst ${group}_$spare_inverter]
  if {$inverter eq "NULL" || ![spare_is_free $block $group $inst] || ![spare_is_free $block $group $inverter]} {
    continue
  }
  set distance [expr {([distance_to $inst $level_box] + [distance_to $inst $sticky_box]
    + [distance_to $inverter $port_box]) / $units}]
  lappend candidates [list $distance $group $inst $inverter]
}
if {[llength $candidates] == 0} {
  fail "no spare group has a free $spare_nor and $spare_inverter"
}
set candidates [lsort -real -index 0 $candidates]
lassign [lindex $candidates 0] group_distance group nor inverter
lassign [lindex $candidates 1] next_distance next_group
puts "Spare group $group, [format %.1f $group_distance] um from the alarm nets and the port (next $next_group, [format %.1f $next_distance] um)"

set nor_inputs [signal_pins $nor in]
set nor_output [lindex [signal_pins $nor out] 0]
set inverter_input [lindex [signal_pins $inverter in] 0]
set inverter_output [lindex [signal_pins $inverter out] 0]
set tie_nets [lsort -unique [lmap iterm [concat $nor_inputs $inverter_input] {$iterm getNet}]]

# Wires of the nets that change, before the fix
set routed_nets [concat [lmap pair $pairs {lindex $pair 2}] [list $level_net $sticky_net $port_net] $tie_nets]
set before [dict create]
foreach net $routed_nets {
  dict set before [$net getName] [list [wire_um $block $net] [wire_layers $net]]
}

# REWIRE
# The NOR2 takes both alarm nets and drives the inverter on a new net. The
# inverter takes over the port's net, and the old buffer keeps a new open net.
# Spare gates and their tie nets are dont_touch, which holds for edits too, so
# that is lifted meanwhile.
global_route -start_incremental
foreach pair $pairs {
  swap_tie_pair {*}$pair
}

set edited [concat [list $nor $inverter $buffer $level_net $sticky_net $port_net] $tie_nets]
set held [lmap cell $edited {$cell isDoNotTouch}]
foreach cell $edited {
  $cell setDoNotTouch 0
}
foreach iterm $nor_inputs net [list $level_net $sticky_net] {
  $iterm disconnect
  $iterm connect $net
}
set inverted_net [odb::dbNet_create $block ${alarm_port}_n]
dict set before [$inverted_net getName] {0.000 {}}
$nor_output connect $inverted_net
$inverter_input disconnect
$inverter_input connect $inverted_net
set open_net [odb::dbNet_create $block ${alarm_port}_open]
$old_driver disconnect
$old_driver connect $open_net
$inverter_output connect $port_net
foreach cell $edited dont_touch $held {
  $cell setDoNotTouch $dont_touch
}

foreach net $routed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The changed nets are routed first, so that the router keeps off their
# neighbours. Without that it moved a via of a net beside the new branch of
# alarm_level.
route_changed_nets $report_dir -first_nets [lmap net [concat $routed_nets [list $inverted_net]] {$net getName}]

# CHECK
foreach pair $pairs {
  lassign $pair old_pin new_pin read_net pair_open_net
  if {[$read_net getWire] eq "NULL" || [$new_pin getNet] ne $read_net || [$old_pin getNet] ne $pair_open_net} {
    fail "net [$read_net getName] is not routed from [pin_name $new_pin] alone"
  }
}
foreach net [concat $routed_nets [list $inverted_net]] {
  if {[$net getWire] eq "NULL"} {
    fail "net [$net getName] has no wire after routing"
  }
}
if {[$port_net getITerms] ne [list $inverter_output] || [$open_net getITerms] ne [list $old_driver]
    || [$open_net getWire] ne "NULL" || [$inverted_net getITerms] eq ""
    || [lsort [lmap iterm [$inverted_net getITerms] {pin_name $iterm}]] ne [lsort [list [pin_name $nor_output] [pin_name $inverter_input]]]} {
  fail "the port, the inverter and the old buffer are not wired as the fix gives"
}

set changed_nets [concat [lmap net $routed_nets {$net getName}] [lmap pair $pairs {[lindex $pair 3] getName}] \
  [list [$inverted_net getName] [$open_net getName]]]
lassign [check_unchanged $block $cells_before $nets_before $changed_nets] cells_changed nets_changed

write_final $report_dir

# RECORD
set record [open $report_dir/rewire.txt w]
puts $record "spare_group $group"
puts $record "spare_distance_um [format %.1f $group_distance]"
puts $record "next_group $next_group [format %.1f $next_distance]"
puts $record "spare_gates [$nor getName] [$inverter getName]"
puts $record "old_driver [pin_name $old_driver] on [$open_net getName]"
foreach net [concat $routed_nets [list $inverted_net]] {
  lassign [dict get $before [$net getName]] length layers
  puts $record "net [$net getName] wire_um $length [wire_um $block $net] layers [join $layers ,] [join [wire_layers $net] ,]"
}
puts $record "cells_changed $cells_changed"
puts $record "other_nets_changed $nets_changed"
puts $record "runtime_s [expr {[clock seconds] - $start_time}]"
close $record
