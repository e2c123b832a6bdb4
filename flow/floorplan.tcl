source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $top_module
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Ports of one edge, by the level's pin regions in order.
proc pins_of_region {wanted_edge} {
  global block pin_regions
  set result {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach region $pin_regions {
      lassign $region patterns edge
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set hit 1
        }
      }
      if {$hit} {
        if {$edge eq $wanted_edge} {
          lappend result $bterm
        }
        break
      }
    }
  }
  return $result
}

# AREA
# Standard cells are counted with their scan twins, which the scan swap puts
# in before placement, and with the buffer that each signal port gets in
# repair. Macros count by their LEF outline.
set port_buffer [$db findMaster $port_buffer_master]
set port_buffer_area [expr {double([$port_buffer getWidth]) * [$port_buffer getHeight] / $dbu / $dbu}]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND CLOCK}} {
    incr signal_ports
  }
}
set cell_area [expr {$signal_ports * $port_buffer_area}]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp $scan_twin_pattern [$master getName] -> edge size vt]} {
    set twin [$db findMaster [format $scan_twin_format $edge $size $vt]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The core is as high as the tallest macro, rounded up to whole rows, and as
# wide as the target utilization needs. Taps depend on the width, so the width
# is found in a few rounds.
set macro_height 0.0
set macro_width 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
}
if {$core_height_source eq "macro"} {
  set core_height [expr {ceil($macro_height / $row_height - 1e-6) * $row_height}]
} else {
  # As high as the pins of one edge need: each horizontal pin layer takes a
  # pin every second track, and the pins fill only part of the edge.
  set edge_pins [pins_of_region $core_height_source]
  set pins_per_um 0.0
  foreach layer_name $horizontal_pin_layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set pins_per_um [expr {$pins_per_um + double($dbu) / (2 * [$layer getPitch])}]
  }
  set edge_length [expr {[llength $edge_pins] / $pins_per_um / $pin_fill}]
  set core_height [expr {ceil($edge_length / $row_height) * $row_height}]
}
set row_count [expr {round($core_height / $row_height)}]
set tap_master_object [$db findMaster $tap_master]
set tap_area [expr {double([$tap_master_object getWidth]) * [$tap_master_object getHeight] / $dbu / $dbu}]
set x_grid 0.432                      ;# sites, M3 and M5 tracks line up every 0.432 um
set core_width 10.0
for {set round 0} {$round < 5} {incr round} {
  set row_pieces [expr {max(1, [llength $macro_pairs])}]
  set taps_per_row [expr {ceil($core_width / $tap_distance) + 2 * $row_pieces}]
  set total_tap_area [expr {$row_count * $taps_per_row * $tap_area}]
  set needed [expr {($cell_area + $macro_area + $total_tap_area) / $target_utilization}]
  set core_width [expr {ceil($needed / $core_height / $x_grid) * $x_grid}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, taps %.1f um2; core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $total_tap_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Pairs stand west to east. Within a pair the logic strip takes the width
# that the macros leave, shared equally between the pairs.
set pair_count [llength $macro_pairs]
if {$pair_count > 0} {
  set strip_width [expr {($core_width - [llength $macros] * $macro_width) / $pair_count}]
  set strip_width [expr {floor($strip_width / $x_grid) * $x_grid}]
  set x $core_margin
  set placed 0
  foreach pattern $macro_pairs {
    set pair [lsort [get_cells -filter "ref_name == $sram_master" $pattern]]
    if {[llength $pair] != 2} {
      fail "macro pair $pattern matches [llength $pair] macros"
    }
    lassign $pair west east
    place_macro -macro_name [get_full_name $west] -location [list $x $core_margin] -orientation MY
    set x [expr {$x + $macro_width + $strip_width}]
    place_macro -macro_name [get_full_name $east] -location [list $x $core_margin] -orientation R0
    set x [expr {$x + $macro_width}]
    incr placed 2
  }
  if {$placed != [llength $macros]} {
    fail "[llength $macros] macros, of which the pairs place $placed"
  }
  foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %s at %.3f %.3f %s" [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}

# PINS
# Each port goes to the edge of the first region whose patterns it matches.
foreach region $pin_regions {
  lassign $region patterns edge
  set names {}
  foreach bterm [pins_of_region $edge] {
    lappend names [$bterm getName]
  }
  set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers

write_stage 2_1_floorplan
