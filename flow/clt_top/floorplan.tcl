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

# The front sits at the west end of the band, halfway between the rows. A
# column of rows between it and the west edge holds the header ports' buffers.
set band_bottom $way_height
set band_top $north_y
set front_y [snap [expr {($band_bottom + $band_top - $front_height) / 2}] $y_grid]
if {$front_y < $band_bottom || $front_y + $front_height > $band_top} {
  fail "front ($front_height um high) does not fit the band between $band_bottom and $band_top um"
}
place_fixed $front_instance [expr {$core_margin_x + $front_buffer_column}] $front_y R0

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
cut_rows -halo_width_x $macro_pin_halo -halo_width_y $row_halo_y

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

# The M5 rail straps run up to the north and south edges, so pins on those
# edges keep clear of each pair.
set strap_pair_width [expr {2 * $rail_strap_width + $rail_strap_spacing}]
for {set x [expr {$core_margin_x + $rail_strap_offset}]} {$x < $die_width} {set x [expr {$x + $rail_strap_pitch}]} {
  set span "[expr {$x - $rail_strap_width}]-[expr {$x + $strap_pair_width + $rail_strap_width}]"
  lappend excluded -exclude top:$span -exclude bottom:$span
}

# Header ports face the front's input register, update ports and the core
# clock and reset the band's west end. Results leave on the east edge across
# the band, and APB and the alarm between the north ways.
lassign [box_um [[$block findInst $front_instance] getBBox]] front_x0 front_y0 front_x1 front_y1
lassign [box_um [[$block findInst [lindex $north_ways 0]] getBBox]] west_x0 west_y0 west_x1 west_y1
lassign [box_um [[$block findInst [lindex $north_ways 1]] getBBox]] east_x0 east_y0 east_x1 east_y1
set_io_pin_constraint -pin_names [get_ports {hdr_*}] -region left:$front_y0-$front_y1
set_io_pin_constraint -pin_names [get_ports {upd_* clk rst_n}] \
  -region left:[expr {$band_bottom + $pin_edge_clearance}]-[expr {$band_top - $pin_edge_clearance}]
set_io_pin_constraint -pin_names [get_ports {res_*}] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn mon_alarm}] \
  -region top:[expr {$west_x1 + $pin_edge_clearance}]-[expr {$east_x0 - $pin_edge_clearance}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$excluded

# PORT REGISTERS
# The top's flops that meet a partition pin are held in a strip beside that
# edge of the partition, so that each stays within the reach that the
# partition's port budget allows for. A flop joins the partition that drives
# it, or the one that it drives. Nets with many sinks (clock, reset, scan
# enable) are left out.
# Synthesis puts an inverter between a QN output and a partition input. Such
# an inverter or buffer is held in the strip with the flop that drives it
# alone.
proc single_input_driver {inst} {
  if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return [$iterm getInst]
    }
  }
  return ""
}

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
      if {[lsearch -glob $strip_exceptions [$other_inst getName]] >= 0} {
        continue
      }
      if {[$iterm isInputSignal] && [$other isOutputSignal] && [single_input_driver $other_inst] ne ""} {
        set driven [single_input_driver $other_inst]
        if {[dict exists $held [$driven getName]]} {
          continue
        }
        lappend flops $driven $other_inst
        continue
      }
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
    puts [format "Port strip %-22s %4d cells in %.3f %.3f %.3f %.3f um" \
      ${name}_${edge}_ports [llength $members($edge)] {*}$strip]
  }
}

# UNIT REGIONS
# The top's units are held where the data flow puts them. A unit's flops join
# its region unless a port strip holds them already, and the logic that only
# they read joins with them. Each region is sized from its cells' area.
set db [ord::get_db]
proc placed_area {inst} {
  global db dbu scan_twin_pattern scan_twin_format
  set master [$inst getMaster]
  if {[regexp $scan_twin_pattern [$master getName] -> edge size vt]} {
    set master [$db findMaster [format $scan_twin_format $edge $size $vt]]
  }
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# A unit's flops that a port strip holds still pull their logic in.
proc unit_cells {patterns} {
  global block
  set flops {}
  set seeds {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend seeds $inst
        if {[$inst getGroup] eq "NULL"} {
          lappend flops $inst
        }
        break
      }
    }
  }
  return [concat $flops [fanin_logic $seeds]]
}

# The placer keeps the top's free cells out of every region, so the logic
# that feeds only a unit's flops joins the unit. The cone is walked back from
# the flops and stops at flops, ports, partitions, grouped cells and cells
# that also feed something outside the unit.
proc fanin_logic {flops} {
  set members [dict create]
  foreach flop $flops {
    dict set members [$flop getName] 1
  }
  set added {}
  set pending $flops
  while {[llength $pending] > 0} {
    set next {}
    foreach inst $pending {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[dict exists $members [$source getName]] || [$master isSequential] || [$master isBlock] \
              || [$source getGroup] ne "NULL" || [string match ICG* [$master getName]]} {
            continue
          }
          set inside 1
          foreach output [$source getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]] > 0} {
              set inside 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                set inside 0
              }
            }
          }
          if {$inside} {
            dict set members [$source getName] 1
            lappend added $source
            lappend next $source
          }
        }
      }
    }
    set pending $next
  }
  return $added
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [placed_area $inst]}]
  }
  return $area
}

proc hold_in_region {name cells boxes} {
  global block dbu max_region_utilization
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set region_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set area [cell_area $cells]
  set utilization [expr {$area / $region_area}]
  puts [format "Region %-14s %5d cells, %7.1f um2 in %7.1f um2 (%.0f%%)" \
    $name [llength $cells] $area $region_area [expr {100 * $utilization}]]
  if {$utilization > $max_region_utilization} {
    fail [format "region %s is %.0f%% full" $name [expr {100 * $utilization}]]
  }
}

# The command FIFO, the engine and the ECC encoder take the band's west end
# above and below the front, next to the update ports, and a column east of
# the front's strip as wide as their area needs. They stop short of the way
# result strips. The encoder feeds the injection stage in the front's strip.
set engine_cells [unit_cells $engine_units]
set engine_x1 [expr {$front_x1 + $port_strip_depth}]
foreach region [$block getRegions] {
  if {[string match u_way* [$region getName]]} {
    foreach box [$region getBoundaries] {
      set engine_x1 [expr {min($engine_x1, double([$box xMin]) / $dbu)}]
    }
  }
}
set column_x0 [expr {$front_x1 + $port_strip_depth}]
set column_y0 [expr {$band_bottom + $port_strip_depth}]
set column_y1 [expr {$band_top - $port_strip_depth}]
set end_area [expr {($engine_x1 - $core_margin_x) * ($front_y0 - $band_bottom + $band_top - $front_y1)}]
set column_width [expr {max(0.0, [cell_area $engine_cells] / $engine_density - $end_area) / ($column_y1 - $column_y0)}]
set column_x1 [snap [expr {$column_x0 + $column_width}] $x_grid]
hold_in_region engine $engine_cells [list \
  [list $core_margin_x $band_bottom $engine_x1 $front_y0] \
  [list $core_margin_x $front_y1 $engine_x1 $band_top] \
  [list $column_x0 $column_y0 $column_x1 $column_y1]]

# The stash compares the key of the request register, which stands in the
# strip east of the front, so its entries fill the band east of the engine's
# column, between the way result strips. The width follows from the unit's
# area.
set stash_cells [unit_cells $stash_units]
set stash_area [cell_area $stash_cells]
set stash_x0 $column_x1
set stash_y0 $column_y0
set stash_y1 $column_y1
set stash_width [expr {$stash_area / $stash_density / ($stash_y1 - $stash_y0)}]
set stash_x1 [snap [expr {$stash_x0 + $stash_width}] $x_grid]
hold_in_region stash $stash_cells [list [list $stash_x0 $stash_y0 $stash_x1 $stash_y1]]

# The merge takes the four way results and the stash's in one cycle, so it
# stands where they meet, at the mean of the way result strips and the
# stash. The counters join it, since most of their events come from it.
set merge_cells [unit_cells $merge_units]
set merge_width [expr {[cell_area $merge_cells] / $merge_density / ($stash_y1 - $stash_y0)}]
set sources [list [expr {($stash_x0 + $stash_x1) / 2}]]
foreach region [$block getRegions] {
  if {[string match u_way* [$region getName]]} {
    set box [lindex [$region getBoundaries] 0]
    lappend sources [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set merge_centre [expr {[tcl::mathop::+ {*}$sources] / [llength $sources]}]
set merge_x0 [snap [expr {max($stash_x1, $merge_centre - $merge_width / 2)}] $x_grid]
set merge_x1 [snap [expr {$merge_x0 + $merge_width}] $x_grid]
hold_in_region merge $merge_cells [list [list $merge_x0 $stash_y0 $merge_x1 $stash_y1]]

# The result FIFO's output register takes res_ready on every bit, so the
# output stage is packed against the east edge, across the band, in front of
# the result ports. Its 24 entries hold no path of their own and fill the
# east end: the band beyond the keep-out and the row ends east of the ways.
set storage_cells [unit_cells $result_storage_units]
set output_area [expr {[cell_area [unit_cells $result_units]] - [cell_area $storage_cells]}]
set result_width [expr {$output_area / $result_density / ($band_top - $band_bottom)}]
set result_x1 [expr {$die_width - $core_margin_x}]
set result_x0 [snap [expr {$result_x1 - $result_width}] $x_grid]
lassign [box_um [[$block findInst [lindex $north_ways end]] getBBox]] north_end_x0 north_end_y0 north_end_x1 north_end_y1
lassign [box_um [[$block findInst [lindex $south_ways end]] getBBox]] south_end_x0 south_end_y0 south_end_x1 south_end_y1
set storage_areas [list \
  [list [expr {$keepout_x1 + $monitor_halo}] $band_bottom $result_x0 $band_top] \
  [list $north_end_x1 $band_top $result_x1 $die_height] \
  [list $south_end_x1 0 $result_x1 $band_bottom]]

# Each entry is written through a clock gate of its own. Spread over the
# whole east end, a gate's registers took a subtree that clocked the gate
# 450 ps ahead of them, and its enable missed by 215 ps. Each entry is
# therefore held in a strip of its own across one of the areas, and the
# strips are stacked evenly, so that no gap between them exceeds the 12 um
# of a plain channel.
set entry_indices {}
foreach inst $storage_cells {
  if {[regexp {g_entry\\?\[([0-9]+)\\?\]\.} [$inst getName] -> index] && $index ni $entry_indices} {
    lappend entry_indices $index
  }
}
set entry_indices [lsort -integer $entry_indices]
set total_area 0.0
foreach area $storage_areas {
  lassign $area x0 y0 x1 y1
  set total_area [expr {$total_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set next 0
foreach area $storage_areas {
  lassign $area x0 y0 x1 y1
  if {$area eq [lindex $storage_areas end]} {
    set count [expr {[llength $entry_indices] - $next}]
  } else {
    set count [expr {round([llength $entry_indices] * ($x1 - $x0) * ($y1 - $y0) / $total_area)}]
  }
  set slot [expr {($y1 - $y0) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    set index [lindex $entry_indices $next]
    incr next
    set pattern [string map [list INDEX $index] $result_entry_pattern]
    set cells [unit_cells [list $pattern]]
    set height [expr {ceil([cell_area $cells] / $result_density / ($x1 - $x0) / $row_height) * $row_height}]
    if {$slot - $height > $max_plain_channel} {
      fail [format "result FIFO strips leave %.1f um between them, over the %.1f um of a plain channel" \
        [expr {$slot - $height}] $max_plain_channel]
    }
    set strip_y0 [snap [expr {$y0 + ($k + 0.5) * $slot - $height / 2}] $row_height]
    hold_in_region result_entry_$index $cells [list [list $x0 $strip_y0 $x1 [expr {$strip_y0 + $height}]]]
  }
}
hold_in_region results [unit_cells $result_units] [list [list $result_x0 $band_bottom $result_x1 $band_top]]

# APB and the monitor interface stand in the gap between the north ways,
# under the APB ports.
hold_in_region apb [unit_cells $apb_units] [list [list $west_x1 $band_top $east_x0 $die_height]]

write_stage 2_1_floorplan
