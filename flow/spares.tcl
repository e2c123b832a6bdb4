# SPARE CELLS
# Sourced at the end of global placement, while every function cell has a
# location. Groups stand on a grid over the level's standard-cell area and
# are fixed there, so detailed placement, the clock tree, repair and fill
# work around them. A metal-only fix then finds a gate or a register within
# spare_max_distance of any function register.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The group, in the order that its cells fill the rows
set spare_cells {
  clock_gate ICGx1_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  nand0 NAND2x2_ASAP7_75t_R
  nand1 NAND2x2_ASAP7_75t_R
  nor0 NOR2x2_ASAP7_75t_R
  nor1 NOR2x2_ASAP7_75t_R
  xor XOR2x2_ASAP7_75t_R
  aoi AOI22x1_ASAP7_75t_R
  oai OAI22x1_ASAP7_75t_R
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  tie_high TIEHIx1_ASAP7_75t_R
  tie_low TIELOx1_ASAP7_75t_R
}
set spare_high_roles {nand0 nand1 xor aoi}   ;# inputs on the tie-high net; the rest tie low
set spare_row_width 4.32                      ;# um of cells per row before the next row

# FUNCTION REGISTERS AND THEIR CLOCKS
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $net]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
        break
      }
    }
    set net $next
  }
  return ""
}

set registers {}
set logic_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend logic_points [list $x $y]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      fail "no clock port found for [$inst getName]"
    }
    lappend registers [list $x $y [lindex $root 0] [$inst getName]]
  }
}
if {[llength $registers] == 0} {
  fail "no function registers to place spares among"
}

# GRID
# A grid point is kept where it lies on a row and function cells stand
# within half a pitch of it, so groups follow the logic and leave plain
# channels and macros alone. A pitch and an origin may differ in x and y,
# to centre columns on a partition's logic strips.
set die [$block getCoreArea]
proc on_row {x y} {
  global block row_index row_base row_pitch
  if {![info exists row_index]} {
    set row_index [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend row_index [$box yMin] [list [$box xMin] [$box xMax]]
      set row_pitch [$box dy]
    }
    set row_base [tcl::mathfunc::min {*}[dict keys $row_index]]
  }
  set key [expr {$y - (($y - $row_base) % $row_pitch)}]
  if {[dict exists $row_index $key]} {
    foreach span [dict get $row_index $key] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}
proc grid_points {x0 y0 x1 y1 pitch origin points} {
  global dbu
  lassign $pitch pitch_x pitch_y
  if {$pitch_y eq ""} {
    set pitch_y $pitch_x
  }
  lassign $origin origin_x origin_y
  set step_x [expr {round($pitch_x * $dbu)}]
  set step_y [expr {round($pitch_y * $dbu)}]
  set start_x [expr {$origin_x eq "" ? $x0 + $step_x / 2 : round($origin_x * $dbu)}]
  set start_y [expr {$origin_y eq "" ? $y0 + $step_y / 2 : round($origin_y * $dbu)}]
  set occupied [dict create]
  foreach point $points {
    lassign $point x y
    set column [expr {int(floor(double($x - $start_x) / $step_x + 0.5))}]
    set row [expr {int(floor(double($y - $start_y) / $step_y + 0.5))}]
    dict set occupied $column,$row 1
  }
  set kept {}
  foreach key [dict keys $occupied] {
    lassign [split $key ,] column row
    set x [expr {$start_x + $column * $step_x}]
    set y [expr {$start_y + $row * $step_y}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && [on_row $x $y]} {
      lappend kept [list $x $y]
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $kept]]
}
if {![info exists spare_origin]} {
  set spare_origin {}
}
set targets [grid_points [$die xMin] [$die yMin] [$die xMax] [$die yMax] $spare_pitch $spare_origin $logic_points]

# Stages with the least slack get finer grids over their own cells, each
# given as a pitch and the instance patterns that it covers.
if {![info exists spare_dense_grids]} {
  set spare_dense_grids {}
}
foreach grid $spare_dense_grids {
  lassign $grid dense_pitch patterns
  set dense {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && ![$inst isFixed]} {
        lappend dense [$inst getLocation]
        break
      }
    }
  }
  if {[llength $dense] == 0} {
    fail "no cells match the dense spare grid $patterns"
  }
  set xs [lmap point $dense {lindex $point 0}]
  set ys [lmap point $dense {lindex $point 1}]
  set clearance [expr {$dense_pitch * $dbu / 2.0}]
  foreach point [grid_points [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $dense_pitch {} $dense] {
    lassign $point x y
    set near 0
    foreach target $targets {
      if {abs([lindex $target 0] - $x) < $clearance && abs([lindex $target 1] - $y) < $clearance} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend targets $point
    }
  }
}

# LEGAL SLOTS
# A group fills spare_row_width of a row, then the row above. Every cell must
# lie on a row, clear of fixed cells, macros and placement blockages. Rows
# are cut around macros and their halos, so a slot inside a row is outside
# every halo.
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blocked_at [dict create]
proc block_box {x0 y0 x1 y1} {
  global blocked_at row_step
  for {set y [expr {$y0 - ($y0 % $row_step)}]} {$y < $y1} {incr y $row_step} {
    dict lappend blocked_at $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc span_free {y x0 x1} {
  global rows_at blocked_at
  if {![dict exists $rows_at $y]} {
    return ""
  }
  set orient ""
  foreach row [dict get $rows_at $y] {
    lassign $row row_x0 row_x1 row_orient
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set orient $row_orient
    }
  }
  if {$orient eq "" } {
    return ""
  }
  if {[dict exists $blocked_at $y]} {
    foreach span [dict get $blocked_at $y] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return ""
      }
    }
  }
  return $orient
}

# Rows of masters for one group, as lists of {role master width}
proc group_layout {cells} {
  global db dbu spare_row_width
  set layout {}
  set line {}
  set used 0
  foreach {role name} $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      fail "no master $name for spare role $role"
    }
    set width [$master getWidth]
    if {$used > 0 && $used + $width > $spare_row_width * $dbu} {
      lappend layout $line
      set line {}
      set used 0
    }
    lappend line [list $role $master $width]
    incr used $width
  }
  lappend layout $line
  return $layout
}

# The slot nearest the target, searched outwards by rows and sites
proc find_slot {x y layout} {
  global site_step row_step die
  set height [llength $layout]
  set base_y [expr {$y - (($y - [$die yMin]) % $row_step)}]
  set base_x [expr {$x - (($x - [$die xMin]) % $site_step)}]
  for {set reach 0} {$reach < 400} {incr reach} {
    foreach dy [list $reach [expr {-$reach}]] {
      foreach dx [list 0 [expr {$reach * 4}] [expr {-$reach * 4}]] {
        set start_y [expr {$base_y + $dy * $row_step}]
        set start_x [expr {$base_x + $dx * $site_step}]
        set places {}
        set fits 1
        for {set line 0} {$line < $height && $fits} {incr line} {
          set row_y [expr {$start_y + $line * $row_step}]
          set cell_x $start_x
          foreach cell [lindex $layout $line] {
            lassign $cell role master width
            set orient [span_free $row_y $cell_x [expr {$cell_x + $width}]]
            if {$orient eq ""} {
              set fits 0
              break
            }
            lappend places [list $role $master $cell_x $row_y $orient]
            incr cell_x $width
          }
        }
        if {$fits} {
          return $places
        }
      }
    }
  }
  return ""
}

# GROUPS
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_layout [group_layout $spare_cells]
set group_count 0
set spare_groups {}

proc nearest_register_clock {x y} {
  global registers
  set best ""
  foreach register $registers {
    lassign $register rx ry clock
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $clock]
    }
  }
  return [lindex $best 1]
}

proc add_group {x y {clock ""}} {
  global block db group_count spare_layout spare_groups blocked_at scan_enable spare_high_roles
  set places [find_slot $x $y $spare_layout]
  if {$places eq ""} {
    fail "no free slot for a spare group near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  set name spare_$group_count
  incr group_count
  if {$clock eq ""} {
    set clock [nearest_register_clock $x $y]
  }
  set clock_net [[$block findBTerm $clock] getNet]
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  set gated [odb::dbNet_create $block ${name}_gated_clock]
  foreach place $places {
    lassign $place role master cell_x cell_y orient
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    block_box $cell_x $cell_y [expr {$cell_x + [$master getWidth]}] [expr {$cell_y + [$master getHeight]}]
    switch -glob $role {
      clock_gate {
        # The enable sits on scan_en beside the test enable, not on the tie.
        # The gate opens on either, so it is shut in functional mode all
        # the same, but the timer takes a tied enable as a constant clock
        # and leaves the flops untimed in shift mode as well.
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm ENA] connect $scan_enable
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm GCLK] connect $gated
        $inst setDoNotTouch 1
      }
      flop* {
        [$inst findITerm CLK] connect $gated
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
      }
      tie_high {
        [$inst findITerm H] connect $high
        $inst setDoNotTouch 1
      }
      tie_low {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
      }
      default {
        set tie [expr {$role in $spare_high_roles ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lassign [lindex $places 0] role master cell_x cell_y
  lappend spare_groups [list $cell_x $cell_y $clock]
}

foreach target $targets {
  add_group {*}$target
}

# COVER
# Registers still farther than the aim from every group of their own clock
# get a group of their own, at the farthest first, so that a fix finds a
# spare flop on the register's clock. The aim leaves room for legalization.
set aim [expr {round($spare_cover_distance * $dbu)}]
proc farthest_register {} {
  global registers spare_groups
  set worst ""
  foreach register $registers {
    lassign $register x y clock name
    if {![on_row $x $y]} {
      continue
    }
    set nearest ""
    foreach group $spare_groups {
      if {[lindex $group 2] ne $clock} {
        continue
      }
      set distance [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      set nearest 1000000000
    }
    if {$worst eq "" || $nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y $name $clock]
    }
  }
  return $worst
}
while {1} {
  lassign [farthest_register] distance x y name clock
  if {$distance <= $aim} {
    break
  }
  puts "Spare group on $clock added for $name, [expr {$distance / double($dbu)}] um from the nearest"
  add_group $x $y $clock
}
global_connect

# REVISION TIES
# Each revision bit has a tie-high and a tie-low cell, and only one of them
# drives the read logic. Placement leaves the idle one wherever it ended,
# so it moves beside its twin, where a metal fix reaches both with one wire.
set revision_pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_tie_high $name]} {
    continue
  }
  set twin [$block findInst [string range $name 0 end-4]low]
  if {$twin eq "NULL"} {
    fail "$name has no tie-low twin"
  }
  set high_net [[$inst findITerm H] getNet]
  set used_inst [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1 ? $inst : $twin}]
  lassign [$used_inst getLocation] x y
  set layout [list [list [list high [$inst getMaster] [[$inst getMaster] getWidth]] \
    [list low [$twin getMaster] [[$twin getMaster] getWidth]]]]
  set places [find_slot $x $y $layout]
  if {$places eq ""} {
    fail "no free slot for the revision pair $name"
  }
  foreach place $places cell [list $inst $twin] {
    lassign $place role master cell_x cell_y orient
    $cell setOrient $orient
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    block_box $cell_x $cell_y [expr {$cell_x + [$master getWidth]}] [expr {$cell_y + [$master getHeight]}]
  }
  incr revision_pairs
}

# SUMMARY
set spare_instances 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_instances
  }
}
set worst [farthest_register]
puts [format "Spare groups: %d (%d cells), worst register %s at %.1f um, %d revision pairs" \
  $group_count $spare_instances [lindex $worst 3] [expr {[lindex $worst 0] / double($dbu)}] $revision_pairs]
foreach clock [lsort -unique [lmap group $spare_groups {lindex $group 2}]] {
  set count [llength [lsearch -all -index 2 $spare_groups $clock]]
  puts "Spare groups on $clock: $count"
}
