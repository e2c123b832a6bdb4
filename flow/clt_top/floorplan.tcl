source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $level_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $top_module
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc box_um {box} {
  global dbu
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_fixed {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "Macro %-10s at %8.3f %8.3f %s" $name $x $y $orient]
}

# OUTLINE
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x 0 [expr {$die_width - $core_margin_x}] $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# Every clt_way instance must be in one of the two rows.
set ways {}
foreach cell [get_cells -filter "ref_name == clt_way"] {
  lappend ways [get_full_name $cell]
}
set ways [lsort $ways]
if {$ways ne [lsort [concat $north_ways $south_ways]]} {
  fail "ways in the netlist ($ways) differ from the rows ($north_ways, $south_ways)"
}
lassign [master_size clt_way] way_width way_height
lassign [master_size clt_front] front_width front_height

set north_y [expr {$die_height - $way_height}]
set x $core_margin_x
foreach way $north_ways {
  place_fixed $way $x $north_y MX
  set x [snap [expr {$x + $way_width + $north_gap}] $x_grid]
}
set x $core_margin_x
foreach way $south_ways {
  place_fixed $way $x 0 R0
  set x [snap [expr {$x + $way_width + $south_gap}] $x_grid]
}

# The front sits at the west end of the band, halfway between the rows.
set band_bottom $way_height
set band_top $north_y
set front_y [snap [expr {($band_bottom + $band_top - $front_height) / 2}] $y_grid]
if {$front_y < $band_bottom || $front_y + $front_height > $band_top} {
  fail "front ($front_height um high) does not fit the band between $band_bottom and $band_top um"
}
place_fixed $front_instance $core_margin_x $front_y R0

# MONITOR
lassign [master_size procmon] monitor_width monitor_height
lassign $monitor_centre share_x share_y
set monitor_x [snap [expr {$share_x * $die_width - $monitor_width / 2}] $monitor_grid]
set monitor_y [snap [expr {$share_y * $die_height - $monitor_height / 2}] $monitor_grid]
place_fixed $monitor_instance $monitor_x $monitor_y R0
puts [format "Monitor centre at %.3f %.3f um, %.4f and %.4f of the die" \
  [expr {$monitor_x + $monitor_width / 2}] [expr {$monitor_y + $monitor_height / 2}] \
  [expr {($monitor_x + $monitor_width / 2) / $die_width}] [expr {($monitor_y + $monitor_height / 2) / $die_height}]]

set keepout [list [expr {$monitor_x - $monitor_halo}] [expr {$monitor_y - $monitor_halo}] \
  [expr {$monitor_x + $monitor_width + $monitor_halo}] [expr {$monitor_y + $monitor_height + $monitor_halo}]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# KEEP-OUT AGAINST THE SOUTH ROW
# A south way's pins under the keep-out could only leave sideways through the
# gap below it, so none may lie within its span.
foreach way $south_ways {
  set inst [$block findInst $way]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$y1 >= $keepout_y0} {
    fail [format "%s reaches %.3f um, into the keep-out from %.3f um" $way $y1 $keepout_y0]
  }
  set shaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
    if {$pin_x1 > $keepout_x0 - $monitor_pin_clearance && $pin_x0 < $keepout_x1 + $monitor_pin_clearance} {
      incr shaded
    }
  }
  if {$shaded > 0} {
    fail [format "%d pins of %s lie within %.1f um of the keep-out's span %.3f to %.3f um" \
      $shaded $way $monitor_pin_clearance $keepout_x0 $keepout_x1]
  }
}

# KEEP-OUT
# No cells in the halo. Below M8 the monitor's own abstract blocks its area,
# and routing blockages close the halo ring. The ring is left open on M4 and
# M5 only above the monitor's pins. That opening is a bay closed on three
# sides, so the only wires that enter it are those that end on a monitor pin.
create_blockage -region $keepout
set pin_x0 $keepout_x1
set pin_x1 $keepout_x0
foreach iterm [[$block findInst $monitor_instance] getITerms] {
  if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
  set pin_x0 [expr {min($pin_x0, $x0)}]
  set pin_x1 [expr {max($pin_x1, $x1)}]
}
set opening [list [expr {$pin_x0 - 0.5}] [expr {$pin_x1 + 0.5}]]
lassign $opening opening_x0 opening_x1
set monitor_x1 [expr {$monitor_x + $monitor_width}]
set monitor_y1 [expr {$monitor_y + $monitor_height}]
foreach layer_name $monitor_blocked_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {[lsearch $monitor_pin_layers $layer_name] < 0} {
    set pieces [list $keepout]
  } else {
    set pieces [list \
      [list $keepout_x0 $keepout_y0 $keepout_x1 $monitor_y] \
      [list $keepout_x0 $monitor_y $monitor_x $keepout_y1] \
      [list $monitor_x1 $monitor_y $keepout_x1 $keepout_y1] \
      [list $monitor_x $monitor_y1 $opening_x0 $keepout_y1] \
      [list $opening_x1 $monitor_y1 $monitor_x1 $keepout_y1]]
  }
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    odb::dbObstruction_create $block $layer \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}
puts [format "Keep-out %.3f %.3f %.3f %.3f um, open on %s from %.3f to %.3f um" \
  {*}$keepout $monitor_pin_layers $opening_x0 $opening_x1]

# ROWS BESIDE THE PARTITIONS
# A rail on a row edge that meets a partition would lie on its obstruction,
# so one row is left free above and below every macro.
cut_rows -halo_width_x 0 -halo_width_y $row_halo_y

# ROWS UNDER THE KEEP-OUT
# Rows that cross the halo are split around it, so that taps and fillers
# stay out too.
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  if {$y1 <= $keepout_y0 || $y0 >= $keepout_y1 || $x1 <= $keepout_x0 || $x0 >= $keepout_x1} {
    continue
  }
  set site [$row getSite]
  set site_step [expr {double([$row getSpacing]) / $dbu}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set west_sites [expr {int(floor(($keepout_x0 - $x0) / $site_step))}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      $orient HORIZONTAL $west_sites [expr {round($site_step * $dbu)}]
  }
  set east_start [expr {$x0 + ceil(($keepout_x1 - $x0) / $site_step) * $site_step}]
  set east_sites [expr {int(round(($x1 - $east_start) / $site_step))}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site [expr {round($east_start * $dbu)}] [expr {round($y0 * $dbu)}] \
      $orient HORIZONTAL $east_sites [expr {round($site_step * $dbu)}]
  }
}

# PINS
# Edges that a way touches take no pins along its span.
set excluded {}
foreach way $ways {
  lassign [box_um [[$block findInst $way] getBBox]] x0 y0 x1 y1
  set span_x "[expr {max(0, $x0 - $pin_edge_clearance)}]-[expr {min($die_width, $x1 + $pin_edge_clearance)}]"
  set span_y "[expr {max(0, $y0 - $pin_edge_clearance)}]-[expr {min($die_height, $y1 + $pin_edge_clearance)}]"
  if {$y1 > $die_height - $pin_edge_clearance} {
    lappend excluded -exclude top:$span_x
  }
  if {$y0 < $pin_edge_clearance} {
    lappend excluded -exclude bottom:$span_x
  }
  if {$x0 < $core_margin_x + $pin_edge_clearance} {
    lappend excluded -exclude left:$span_y
  }
  if {$x1 > $die_width - $core_margin_x - $pin_edge_clearance} {
    lappend excluded -exclude right:$span_y
  }
}

# Header ports face the front's input register, update ports and the core
# clock and reset the band's west end. Results leave on the east edge, and
# APB and the alarm between the north ways.
lassign [box_um [[$block findInst $front_instance] getBBox]] front_x0 front_y0 front_x1 front_y1
lassign [box_um [[$block findInst [lindex $north_ways 0]] getBBox]] west_x0 west_y0 west_x1 west_y1
lassign [box_um [[$block findInst [lindex $north_ways 1]] getBBox]] east_x0 east_y0 east_x1 east_y1
set_io_pin_constraint -pin_names [get_ports {hdr_*}] -region left:$front_y0-$front_y1
set_io_pin_constraint -pin_names [get_ports {upd_* clk rst_n}] \
  -region left:[expr {$band_bottom + $pin_edge_clearance}]-[expr {$band_top - $pin_edge_clearance}]
set_io_pin_constraint -pin_names [get_ports {res_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn mon_alarm}] \
  -region top:[expr {$west_x1 + $pin_edge_clearance}]-[expr {$east_x0 - $pin_edge_clearance}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$excluded

# PORT REGISTERS
# The top's flops that meet a partition pin are held in a strip beside that
# edge of the partition, so that each stays within the reach that the
# partition's port budget allows for. A flop joins the partition that drives
# it, or the one that it drives. Nets with many sinks (clock, reset, scan
# enable) are left out.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] eq $monitor_instance} {
    continue
  }
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] macro_x0 macro_y0 macro_x1 macro_y1
  array unset members
  array unset extent
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] > $port_net_sinks} {
      continue
    }
    set flops {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {![[$other_inst getMaster] isSequential] || [dict exists $held [$other_inst getName]]} {
        continue
      }
      if {[$iterm isOutputSignal] && [$other isInputSignal] || [$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend flops $other_inst
      }
    }
    if {[llength $flops] == 0} {
      continue
    }
    lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
    set distances [list [expr {$y0 - $macro_y0}] [expr {$macro_y1 - $y1}] [expr {$x0 - $macro_x0}] [expr {$macro_x1 - $x1}]]
    set edge [lindex {bottom top left right} [lsearch $distances [tcl::mathfunc::min {*}$distances]]]
    foreach flop $flops {
      dict set held [$flop getName] 1
      lappend members($edge) $flop
    }
    if {![info exists extent($edge)]} {
      set extent($edge) [list $x0 $y0 $x1 $y1]
    }
    lassign $extent($edge) e0 f0 e1 f1
    set extent($edge) [list [expr {min($e0, $x0)}] [expr {min($f0, $y0)}] [expr {max($e1, $x1)}] [expr {max($f1, $y1)}]]
  }
  foreach edge [array names members] {
    lassign $extent($edge) x0 y0 x1 y1
    switch $edge {
      top    { set strip [list $x0 $macro_y1 $x1 [expr {$macro_y1 + $port_strip_depth}]] }
      bottom { set strip [list $x0 [expr {$macro_y0 - $port_strip_depth}] $x1 $macro_y0] }
      left   { set strip [list [expr {$macro_x0 - $port_strip_depth}] $y0 $macro_x0 $y1] }
      right  { set strip [list $macro_x1 $y0 [expr {$macro_x1 + $port_strip_depth}] $y1] }
    }
    set region [odb::dbRegion_create $block ${name}_${edge}_ports]
    $region setRegionType INCLUSIVE
    lassign $strip x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region ${name}_${edge}_ports]
    foreach flop $members($edge) {
      $group addInst $flop
    }
    puts [format "Port strip %-22s %4d flops in %.3f %.3f %.3f %.3f um" \
      ${name}_${edge}_ports [llength $members($edge)] {*}$strip]
  }
}

write_stage 2_1_floorplan
