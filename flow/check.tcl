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
  if {$in_endpoints && [regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} {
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
# A level fed from bumps has no supply pins. Its grid is checked from the
# bump pads instead, each a source over the M9 straps of its net.
if {[file exists flow/$level/bumps.tcl]} {
  source flow/$level/bumps.tcl
  set_layer_rc -layer M8 -resistance $mesh_resistance(M8) -capacitance 0
  set_layer_rc -layer M9 -resistance $mesh_resistance(M9) -capacitance 0
  foreach net [dict keys $supply_volts] {
    set source_file $build_dir/reports/$net.vsrc
    set channel [open $source_file w]
    foreach bump $bumps {
      lassign $bump bump_net x y
      if {$bump_net eq $net} {
        puts $channel "$x, $y, $bump_pad, [dict get $supply_volts $net]"
      }
    }
    close $channel
    if {[catch {analyze_power_grid -net $net -vsrc $source_file -error_file $build_dir/reports/$net.grid.rpt} message]} {
      report_fault supply "$net: $message"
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
