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

set cells_before [cell_table $block]
set nets_before [net_table $block]

# TIE PAIR
lassign [tie_pair $block $revision_bit $revision_value] old_pin new_pin read_net open_net
set read_name [$read_net getName]
set open_name [$open_net getName]
set old_pin_name [pin_name $old_pin]
set new_pin_name [pin_name $new_pin]
set length_before [wire_um $block $read_net]
set layers_before [wire_layers $read_net]

# REWIRE
global_route -start_incremental
swap_tie_pair $old_pin $new_pin $read_net $open_net
odb::dbWire_destroy [$read_net getWire]
global_route -end_incremental

route_changed_nets $report_dir

# CHECK
if {[$read_net getWire] eq "NULL" || [$new_pin getNet] ne $read_net || [$old_pin getNet] ne $open_net} {
  fail "net $read_name is not routed from $new_pin_name alone"
}
lassign [check_unchanged $block $cells_before $nets_before [list $read_name $open_name]] cells_changed nets_changed

write_final $report_dir

# RECORD
set record [open $report_dir/rewire.txt w]
puts $record "net $read_name"
puts $record "driver_before $old_pin_name"
puts $record "driver_after $new_pin_name"
puts $record "open_net $open_name"
puts $record "wire_um_before $length_before"
puts $record "wire_um_after [wire_um $block $read_net]"
puts $record "layers_before $layers_before"
puts $record "layers_after [wire_layers $read_net]"
puts $record "cells_changed $cells_changed"
puts $record "other_nets_changed $nets_changed"
puts $record "runtime_s [expr {[clock seconds] - $start_time}]"
close $record
