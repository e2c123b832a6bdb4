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

# TIE PAIR
set pair [tie_pair $block $revision_bit $revision_value]

# PORT BUFFERS
# Each ready port is driven by its own output buffer, whose input net comes
# from the ready register.
proc port_buffer {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $port_name with a net"
  }
  set port_net [$port getNet]
  set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || [llength [$port_net getITerms]] != 1} {
    fail "net [$port_net getName] of $port_name is not driven by one cell alone"
  }
  set buffer [[lindex $drivers 0] getInst]
  set inputs [signal_pins $buffer in]
  if {![string match BUF* [[$buffer getMaster] getName]] || [llength $inputs] != 1} {
    fail "$port_name is driven by [pin_name [lindex $drivers 0]], which is not a buffer"
  }
  return [list $buffer [lindex $inputs 0]]
}

# Cell and inversion count behind a net, back through buffers and inverters
proc trace_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $inversions]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
    } elseif {[string match INV* $master]} {
      incr inversions
    } else {
      if {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
        incr inversions
      }
      return [list [$cell getName] $inversions]
    }
    set net [[lindex [signal_pins $cell in] 0] getNet]
  }
  return [list "" $inversions]
}

# RESET TREES
# The walk starts on the net that is high in reset and follows buffers and
# inverters. Nets of the other polarity are the logic's synchronized rst_n,
# which a NAND2 can take as it is.
proc reset_branches {block register_name gate_pattern} {
  global test_mode_port
  set register [$block findInst $register_name]
  if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
    fail "no register $register_name"
  }
  set start [[$register findITerm QN] getNet]
  if {$gate_pattern ne ""} {
    set gates [lmap iterm [$start getITerms] {
      expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $gates] != 1 || ![string match $gate_pattern [[[lindex $gates 0] getMaster] getName]]} {
      fail "QN of $register_name does not feed one $gate_pattern"
    }
    set others [lmap iterm [signal_pins [lindex $gates 0] in] {expr {[$iterm getNet] ne $start ? [$iterm getNet] : [continue]}}]
    if {[llength $others] != 1 || [trace_source [lindex $others 0]] ne [list $test_mode_port 1]} {
      fail "the $gate_pattern after $register_name does not take the inverted $test_mode_port"
    }
    set start [[lindex [signal_pins [lindex $gates 0] out] 0] getNet]
  }

  set branches {}
  set seen [list $start]
  set queue [list $start 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net in_reset_high]
    if {!$in_reset_high} {
      lappend branches $net
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {![$iterm isInputSignal] || [string match spare_* [$cell getName]]} {
        continue
      }
      if {[string match BUF* $master]} {
        set polarity $in_reset_high
      } elseif {[string match INV* $master]} {
        set polarity [expr {!$in_reset_high}]
      } else {
        continue
      }
      set next [[lindex [signal_pins $cell out] 0] getNet]
      if {$next ne "NULL" && $next ni $seen} {
        lappend seen $next
        lappend queue $next $polarity
      }
    }
  }
  if {[llength $branches] == 0} {
    fail "no rst_n branch behind $register_name"
  }
  return $branches
}

# Manhattan distance from a cell to the nearest pin of a net
proc distance_to_pins {inst net} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [distance_to $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# SPARE GATES
# For each port, the free NAND2 and inverter of the one group nearest the
# port's output buffer or its ready register, then the rst_n branch nearest
# that NAND2.
set test_mode_port test_mode
set fixes {}
set taken {}
dict for {port_name setting} $ready_ports {
  dict with setting {}
  lassign [port_buffer $block $port_name] buffer buffer_input
  set ready_net [$buffer_input getNet]
  lassign [trace_source $ready_net] source inversions
  if {$source ne $ready_register || $inversions % 2} {
    fail "the input of [$buffer getName] is not the true output of $ready_register ($source, $inversions inversions)"
  }
  set target [expr {$near eq "buffer" ? $buffer : [$block findInst $ready_register]}]
  set target_box [$target getBBox]
  set target_edges [list [$target_box xMin] [$target_box yMin] [$target_box xMax] [$target_box yMax]]

  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_tie_high$} [$inst getName] -> group] || $group in $taken} {
      continue
    }
    set nand ""
    foreach role $spare_nands {
      set cell [$block findInst ${group}_$role]
      if {$cell ne "NULL" && [spare_is_free $block $group $cell]} {
        set nand $cell
        break
      }
    }
    set inverter ""
    foreach role $spare_inverters {
      set cell [$block findInst ${group}_$role]
      if {$cell ne "NULL" && [spare_is_free $block $group $cell]} {
        set inverter $cell
        break
      }
    }
    if {$nand eq "" || $inverter eq ""} {
      continue
    }
    lappend candidates [list [expr {[distance_to $nand $target_edges] / $units}] $group $nand $inverter]
  }
  if {[llength $candidates] == 0} {
    fail "no spare group has a free NAND2 and inverter for $port_name"
  }
  set candidates [lsort -real -index 0 $candidates]
  lassign [lindex $candidates 0] group_distance group nand inverter
  lappend taken $group

  set branches [lsort -real -index 0 [lmap net [reset_branches $block $reset_register $reset_gate] {
    list [expr {[distance_to_pins $nand $net] / $units}] $net
  }]]
  lassign [lindex $branches 0] reset_distance reset_net
  if {[llength [$reset_net getBTerms]] > 0} {
    fail "rst_n branch [$reset_net getName] is a port net"
  }

  puts "$port_name: buffer [$buffer getName] on [$ready_net getName], spare group $group\
    ([format %.1f $group_distance] um from the $near), reset [$reset_net getName] ([format %.1f $reset_distance] um,\
    [llength $branches] branches)"
  set high_net [[lindex [signal_pins $nand in] 0] getNet]
  set low_net [[lindex [signal_pins $inverter in] 0] getNet]
  dict set fixes $port_name [dict create buffer $buffer buffer_input $buffer_input ready_net $ready_net \
    group $group group_distance $group_distance near $near nand $nand inverter $inverter \
    reset_net $reset_net reset_distance $reset_distance high_net $high_net low_net $low_net \
    next_group [lrange [lindex $candidates 1] 0 1]]
}

# FROZEN TABLE
# The cells whose connections change are the spare gates, the output buffers
# and the gates that read the moved revision bit. The sign-off's except list
# must name exactly these, or its frozen check would miss or refuse them.
set rewired [lmap iterm [[lindex $pair 2] getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
dict for {port_name fix} $fixes {
  lappend rewired [[dict get $fix nand] getName] [[dict get $fix inverter] getName] [[dict get $fix buffer] getName]
}
set configuration [open $fix_configuration]
set text [read $configuration]
close $configuration
if {![regexp {\nexcept = \[([^]]*)\]} $text -> listed]} {
  fail "$fix_configuration has no except list"
}
set listed [lmap name [split $listed ,] {string trim $name " \""}]
if {[lsort $listed] ne [lsort $rewired]} {
  fail "the except list of $fix_configuration is [lsort $listed], the stage rewires [lsort $rewired]"
}

# Wires of the nets that change, before the fix
set routed_nets [list [lindex $pair 2]]
dict for {port_name fix} $fixes {
  foreach key {ready_net reset_net high_net low_net} {
    if {[dict get $fix $key] ni $routed_nets} {
      lappend routed_nets [dict get $fix $key]
    }
  }
}
set before [dict create]
foreach net $routed_nets {
  dict set before $net [list [wire_um $block $net] [wire_layers $net]]
}

# REWIRE
# The NAND2 takes the ready net and the rst_n branch, the inverter takes the
# NAND2's output, and the output buffer moves from the ready net to the
# inverter's output. Spare cells and their tie nets are dont_touch, which
# holds for edits too, so that is lifted meanwhile.
global_route -start_incremental
swap_tie_pair {*}$pair

set new_nets {}
dict for {port_name fix} $fixes {
  dict with fix {
    set nand_inputs [signal_pins $nand in]
    set edited [list $nand $inverter $buffer $ready_net $reset_net $high_net $low_net]
    set held [lmap object $edited {$object isDoNotTouch}]
    foreach object $edited {
      $object setDoNotTouch 0
    }
    foreach iterm $nand_inputs net [list $ready_net $reset_net] {
      $iterm disconnect
      $iterm connect $net
    }
    set inverted_net [odb::dbNet_create $block ${port_name}_gate_n]
    [lindex [signal_pins $nand out] 0] connect $inverted_net
    set inverter_input [lindex [signal_pins $inverter in] 0]
    $inverter_input disconnect
    $inverter_input connect $inverted_net
    set gated_net [odb::dbNet_create $block ${port_name}_gated]
    [lindex [signal_pins $inverter out] 0] connect $gated_net
    $buffer_input disconnect
    $buffer_input connect $gated_net
    foreach object $edited dont_touch $held {
      $object setDoNotTouch $dont_touch
    }
  }
  dict set fixes $port_name inverted_net $inverted_net
  dict set fixes $port_name gated_net $gated_net
  lappend new_nets $inverted_net $gated_net
  dict set before $inverted_net {0.000 {}}
  dict set before $gated_net {0.000 {}}
}

foreach net $routed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The changed nets are routed first, so that the router keeps off their
# neighbours.
set routed_nets [concat $routed_nets $new_nets]
route_changed_nets $report_dir -first_nets [lmap net $routed_nets {$net getName}]

# CHECK
proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {pin_name $iterm}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
lassign $pair old_pin new_pin read_net open_net
if {[$new_pin getNet] ne $read_net || [$old_pin getNet] ne $open_net} {
  fail "net [$read_net getName] is not driven by [pin_name $new_pin] alone"
}
foreach net $routed_nets {
  if {[$net getWire] eq "NULL"} {
    fail "net [$net getName] has no wire after routing"
  }
}
dict for {port_name fix} $fixes {
  dict with fix {
    set nand_pins [signal_pins $nand in]
    set expected [list \
      $inverted_net [lsort [list [pin_name [lindex [signal_pins $nand out] 0]] [pin_name [lindex [signal_pins $inverter in] 0]]]] \
      $gated_net [lsort [list [pin_name [lindex [signal_pins $inverter out] 0]] [pin_name $buffer_input]]]]
    foreach {net pins} $expected {
      if {[net_pins $net] ne $pins} {
        fail "net [$net getName] has [net_pins $net], the fix gives $pins"
      }
    }
    if {[[lindex $nand_pins 0] getNet] ne $ready_net || [[lindex $nand_pins 1] getNet] ne $reset_net
        || [pin_name $buffer_input] in [net_pins $ready_net]} {
      fail "the NAND2 of $port_name or its output buffer is not wired as the fix gives"
    }
  }
}

set changed_nets [concat [lmap net $routed_nets {$net getName}] [list [$open_net getName]]]
lassign [check_unchanged $block $cells_before $nets_before $changed_nets] cells_changed nets_changed

write_final $report_dir

# READY PATHS
foreach port_name [dict keys $fixes] {
  report_checks -path_delay max -to [get_ports $port_name] -format full_clock_expanded -fields {slew cap} \
    -digits 1 > $report_dir/${port_name}.rpt
  foreach scene [sta::scenes] {
    report_checks -path_delay min -scenes [$scene name] -to [get_ports $port_name] -format full_clock_expanded \
      -digits 1 >> $report_dir/${port_name}.rpt
  }
}

# RECORD
set record [open $report_dir/rewire.txt w]
puts $record "revision_net [$read_net getName] [pin_name $old_pin] to [pin_name $new_pin]"
dict for {port_name fix} $fixes {
  dict with fix {
    puts $record "$port_name spare_group $group [format %.1f $group_distance] from the $near next $next_group"
    puts $record "$port_name spare_cells [$nand getName] [$inverter getName]"
    puts $record "$port_name port_buffer [$buffer getName] from [$ready_net getName] to [$gated_net getName]"
    puts $record "$port_name reset_branch [$reset_net getName] [format %.1f $reset_distance]"
  }
}
foreach net $routed_nets {
  lassign [dict get $before $net] length layers
  puts $record "net [$net getName] wire_um $length [wire_um $block $net] layers [join $layers ,] [join [wire_layers $net] ,]"
}
puts $record "nets_routed [llength $routed_nets]"
puts $record "cells_changed $cells_changed"
puts $record "other_nets_changed $nets_changed"
puts $record "runtime_s [expr {[clock seconds] - $start_time}]"
close $record
