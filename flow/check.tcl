source flow/setup.tcl
read_db $build_dir/$::env(CHECK_STAGE).odb
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc report_fault {kind text} {
  global faults
  puts "CHECK FAIL $kind: $text"
  incr faults
}

proc report_note {kind text} {
  puts "CHECK NOTE $kind: $text"
}

# CONSTRAINTS THAT MATCH NOTHING
# A set_max_delay from a pin without a timing arc is kept as the bound of
# the paths that begin there, and the timer names the pin.
tee -variable sdc_messages [list read_sdc $sdc_file]
set bounded_pins {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    report_fault constraints $line
  }
  if {[regexp {set_max_delay: paths start at '([^']+)'} $line -> pin]} {
    lappend bounded_pins $pin
  }
}

# DRIVER OF A PIN
# Follows a load back through buffers and inverters to the pin that drives
# it, as INSTANCE/PIN or the port's name.
proc source_pin {inst_name pin_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm $pin_name]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# TIED PINS OF BLOCKS
# A block input held constant passes if a port that the mode holds by case
# analysis drives it, or if the level lists it and a tie cell drives it.
set case_ports {}
set channel [open $sdc_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> ports]} {
    lappend case_ports {*}$ports
  }
}
close $channel

proc tied_by_cell {pin} {
  global block tied_block_pins case_ports
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
  if {[source_pin $inst_name $pin_name] in $case_ports} {
    return 1
  }
  set listed 0
  foreach pattern $tied_block_pins {
    if {[string match $pattern $pin]} {
      set listed 1
    }
  }
  if {!$listed} {
    return 0
  }
  set driver [source_pin $inst_name $pin_name]
  if {$driver eq ""} {
    return 0
  }
  set driver_inst [$block findInst [lindex [split $driver /] 0]]
  return [expr {$driver_inst ne "NULL" && [string match TIE* [[$driver_inst getMaster] getName]]}]
}
if {![info exists tied_block_pins]} {
  set tied_block_pins {}
}

# Every block input that a tie cell or a held port drives. The timer's
# warning names a few of them and counts the rest.
set held_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set driver [source_pin [$inst getName] [[$iterm getMTerm] getName]]
    set driver_inst [$block findInst [lindex [split $driver /] 0]]
    if {$driver in $case_ports || ($driver_inst ne "NULL" && [string match TIE* [[$driver_inst getMaster] getName]])} {
      lappend held_pins $pin
    }
  }
}

# UNCONSTRAINED ENDPOINTS AND OTHER GAPS
# An endpoint passes only if its driver is a pin that a set_max_delay bounds.
tee -variable setup_messages {check_setup -verbose}
set in_endpoints 0
foreach line [split [string cat $sdc_messages "\n" $setup_messages] "\n"] {
  if {[regexp {STA-3793\] tied pins [^:]*: (.*)\.$} $line -> pins]} {
    set more 0
    regexp {^(.*) and ([0-9]+) more$} $pins -> pins more
    set named [split [string map {", " ","} $pins] ","]
    foreach pin $named {
      if {$pin ni $held_pins || ![tied_by_cell $pin]} {
        report_fault tied_pin $pin
      }
    }
    set total [expr {[llength $named] + $more}]
    if {$total != [llength $held_pins]} {
      report_fault tied_pin "the timer counts $total tied pins, of which the check finds [llength $held_pins] held"
    } else {
      report_note tied_pin "$total block pins held by tie cells or case analysis: [join $held_pins {, }]"
    }
    continue
  }
  if {[lsearch -exact [split $sdc_messages "\n"] $line] >= 0} {
    continue
  }
  if {[regexp {unconstrained endpoint} $line]} {
    set in_endpoints 1
    continue
  }

  # Spare flops sit behind a spare clock gate that is shut outside shift, so
  # in functional mode their clock pins are unclocked and their scan inputs
  # unconstrained. Each pin is still listed, and no other flop passes so.
  if {[regexp {There are [0-9]+ unclocked register/latch pins} $line]} {
    set in_endpoints 2
    continue
  }
  if {$in_endpoints && [regexp {^\s+(spare_[0-9]+_flop[01])/(CLK|SI|D)$} $line -> inst_name pin_name]} {
    report_note timing_setup "$inst_name/$pin_name of a spare flop, whose clock gate is shut in functional mode"
    continue
  }
  if {$in_endpoints == 2 && [regexp {^\s+(\S+)$} $line -> pin]} {
    report_fault timing_setup "unclocked register pin $pin"
    continue
  }
  if {$in_endpoints == 1 && [regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} {
    set driver [source_pin $inst_name $pin_name]
    if {$driver ne "" && [lsearch -exact $bounded_pins $driver] >= 0} {
      report_note timing_setup "$inst_name/$pin_name is bounded by set_max_delay from $driver"
    } else {
      report_fault timing_setup "unconstrained endpoint $inst_name/$pin_name"
    }
    continue
  }
  set in_endpoints 0
  if {[string trim $line] ne ""} {
    report_fault timing_setup $line
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  report_fault placement $message
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    report_fault placement "[$inst getName] is not placed"
  }
}

# MACROS
# Inside the core, on the manufacturing grid, fixed and clear of each other.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    report_fault macro "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    report_fault macro "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    report_fault macro "$name is not fixed ([$inst getPlacementStatus])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      report_fault macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      report_fault supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# A level fed from bumps has no supply pins. Its grid is solved from the
# feed points that make sources-LEVEL writes, with the sign-off's layer
# resistances and an equivalent of the workload's power, so that a grid can
# be judged before routing. The worst drop at the top's own cells and at the
# partitions' pins is held to the level's share.
if {[file exists flow/$level/bumps.tcl]} {
  # The kit gives M8 and M9 no resistance, so the check takes the sign-off's
  # sheet and cut resistances for every layer, and solves at the sign-off's
  # power corner (TT, 0.7 V).
  set grid_resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
  }
  set grid_volts 0.7
  set grid_drop_limit 2.0                 ;# percent, the top's share

  # The header link toggles 0.48 times a cycle in the workload. The timer
  # gives a gated clock the whole clock's rate, where the workload opens
  # the gates seldom: the cells behind them drew a tenth of that power in
  # the workload's run on top-r8, and the others as much as a rate of 0.3.
  set grid_input_activity 0.48
  set grid_activity 0.3
  set gated_share 0.1

  set sources_file $build_dir/power_sources.toml
  if {![file exists $sources_file] || [file mtime $sources_file] < [file mtime $build_dir/2_3_pdn.odb]} {
    report_fault supply "$sources_file is missing or older than the grid: run make sources-$level"
    set feed_points {}
  } else {
    set channel [open $sources_file]
    set feed_points [read $channel]
    close $channel
  }
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} $grid_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }

  # PARTITION POWER
  # Each partition takes the power of its own sign-off run.
  set partition_power {}
  set channel [open runs/signoff.csv]
  foreach line [split [read $channel] "\n"] {
    lassign [split $line ,] name figure value
    if {$figure eq "power_mw"} {
      dict set partition_power $name $value
    }
  }
  close $channel
  set partition_instances {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $partitions} {
      continue
    }
    lappend partition_instances [$inst getName]
    if {![dict exists $partition_power $master]} {
      report_fault supply "runs/signoff.csv gives no power_mw for $master"
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $partition_power $master] / 1000.0}]
  }

  # CELL POWER
  set_power_activity -input -activity $grid_input_activity
  set_power_activity -global -activity $grid_activity
  set gated {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm GCLK] getNet]
    }
  }
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend gated [$inst getName]
      if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set gated [lsort -unique $gated]
  set power_file $build_dir/reports/gated_power.json
  report_power -instances [get_cells $gated] -format json > $power_file
  set channel [open $power_file]
  set scaled 0
  foreach {- name total} [regexp -all -inline {"name": "((?:[^"\\]|\\.)*)",[^\}]*"total": ([0-9.eE+-]+)} [read $channel]] {
    set_pdnsim_inst_power -inst [string map {\\\\ \\} $name] -power [expr {$total * $gated_share}]
    incr scaled
  }
  close $channel
  if {$scaled != [llength $gated]} {
    report_fault supply "$scaled of [llength $gated] cells behind clock gates have a power from the timer"
  }

  # DROP
  foreach net {VDD VSS VDDA} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0 : $grid_volts}]
  }
  foreach net {VDD VSS VDDA} {
    set source_file $build_dir/reports/$net.vsrc
    set voltage_file $build_dir/reports/$net.voltage.csv
    set channel [open $source_file w]
    set count 0
    if {[regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]\n" $feed_points -> list]} {
      foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
        puts $channel "$x, $y, $mesh_width, $grid_volts"
        incr count
      }
    }
    close $channel
    if {$count == 0} {
      report_fault supply "$net: no feed points in $sources_file"
      continue
    }
    file delete $voltage_file
    if {[catch {analyze_power_grid -net $net -vsrc $source_file -error_file $build_dir/reports/$net.grid.rpt \
        -voltage_file $voltage_file} message]} {
      report_fault supply "$net: $message"
      continue
    }

    # The solver takes every source at the supply's voltage, so a ground
    # net's drop is its rise above it.
    set worst {cells {0 none} partitions {0 none}}
    set channel [open $voltage_file]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] name - - x y volts
      if {![string is double -strict $volts]} {
        report_fault supply "$net: unread line in $voltage_file: $line"
        break
      }
      set percent [expr {abs($grid_volts - $volts) / $grid_volts * 100}]
      set kind [expr {$name in $partition_instances ? "partitions" : "cells"}]
      if {$percent > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $percent "$name ($x, $y)"]
      }
    }
    close $channel
    if {$net eq "VDDA"} {
      dict unset worst partitions
    }
    dict for {kind figure} $worst {
      lassign $figure percent place
      set text [format "%s drops %.2f%% at the %s, worst at %s, from %d feed points (at most %.1f%%)" \
        $net $percent $kind $place $count $grid_drop_limit]
      if {$place eq "none"} {
        report_fault supply "$net: no $kind in $voltage_file"
      } elseif {$percent > $grid_drop_limit} {
        report_fault supply $text
      } else {
        report_note supply $text
      }
    }
  }
} else {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      report_fault supply "$net: $message"
    }
  }
}

if {$faults > 0} {
  puts "CHECK FAIL: $faults faults"
  exit 1
}
puts "CHECK PASS: constraints, placement, macros and supplies"
