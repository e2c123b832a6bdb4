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

# CONSTRAINTS THAT MATCH NOTHING
tee -variable sdc_messages [list read_sdc $sdc_file]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    report_fault constraints $line
  }
}

# UNCONSTRAINED ENDPOINTS AND OTHER GAPS
tee -variable setup_messages {check_setup -verbose}
foreach line [split $setup_messages "\n"] {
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
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    report_fault supply "$net: $message"
  }
}

if {$faults > 0} {
  puts "CHECK FAIL: $faults faults"
  exit 1
}
puts "CHECK PASS: constraints, placement, macros and supplies"
