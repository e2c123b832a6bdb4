source flow/setup.tcl
source flow/clt_top/bumps.tcl
read_stage 2_2_taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# SUPPLIES
# VDDA reaches the monitor's own supply pins and nothing else.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern "^${monitor_instance}\$" -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# CORE GRID
# Rails under the top's own rows, M5 straps over them, and the M8 and M9
# mesh over the whole die. The first bump column and row sit in the gap of a
# VDD and VSS pair, so every bump has straps of its own net under its pad.
# Strap offsets are to the strap's centre.
lassign [lindex $bumps 0] first_net first_x first_y
set offset_m9 [expr {fmod($first_x - ($mesh_spacing + $mesh_width) / 2 - $core_x0, $mesh_pitch)}]
set offset_m8 [expr {fmod($first_y - ($mesh_spacing + $mesh_width) / 2 - $core_y0, $mesh_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing $rail_strap_spacing -pitch $rail_strap_pitch \
  -offset $rail_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
  -offset $offset_m8 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
  -offset $offset_m9 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_v6 -max_rows $rail_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# PARTITION GRIDS
# The partitions' supply pins are M6 bars across their width, in VSS and VDD
# pairs. Via stacks from the M9 straps, which cross them, reach them through
# M7 and M8, two cuts wide so that each M7 pad stays under 0.64 um. M8 straps
# in the gaps between the pairs, VDD and VSS in turn, join the M9 straps over
# the partitions, which have no other cross connection.
set way_master [[ord::get_db] findMaster clt_way]
foreach master [list $way_master [[ord::get_db] findMaster clt_front]] {
  set bars {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend bars [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set bars [lsort -integer -index 0 $bars]
  lassign [lindex $bars 0] pair_bottom
  lassign [lindex $bars 1] - pair_top
  set phase [expr {fmod(double($pair_bottom) / $dbu, $bar_pitch)}]
  if {[info exists bar_phase] && abs($phase - $bar_phase) > 0.001} {
    fail "[$master getName] has its supply bars at another phase than clt_way"
  }
  set bar_phase $phase
  set pair_height [expr {double($pair_top - $pair_bottom) / $dbu}]
}
set gap_centre [expr {$bar_phase + $pair_height + ($bar_pitch - $pair_height) / 2}]
set way_height [expr {double([$way_master getHeight]) / $dbu}]
set partition_offsets [dict create R0 $gap_centre MX [expr {fmod($way_height - $gap_centre, $bar_pitch)}]]

# The M7 straps stand in the gaps between the M9 straps, clear of the stacks
# under them, so each partition takes its own offset.
set m9_gap [expr {$core_x0 + $offset_m9 + $mesh_pitch / 2 - ($mesh_spacing + $mesh_width) / 2}]
foreach inst_name [concat $front_instance $north_ways $south_ways] {
  set inst [$block findInst $inst_name]
  set inst_x0 [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set m7_offset [expr {fmod(fmod($m9_gap - $inst_x0, $mesh_pitch) + $mesh_pitch, $mesh_pitch)}]
  if {$m7_offset < $partition_m7_width} {
    set m7_offset [expr {$m7_offset + $mesh_pitch / 2}]
  }
  define_pdn_grid -name partition_$inst_name -voltage_domains CORE -macro -instances "^${inst_name}\$" -halo 0
  add_pdn_stripe -grid partition_$inst_name -layer M7 -width $partition_m7_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2 - $partition_m7_width}] -offset $m7_offset -nets {VDD VSS}
  add_pdn_stripe -grid partition_$inst_name -layer M8 -width $partition_strap_width -pitch [expr {2 * $bar_pitch}] \
    -spacing [expr {$bar_pitch - $partition_strap_width}] -offset [dict get $partition_offsets [$inst getOrient]] \
    -nets {VDD VSS}
  add_pdn_connect -grid partition_$inst_name -layers {M6 M9} -cut_pitch $cut_pitch_bars -max_columns $bar_stack_columns
  add_pdn_connect -grid partition_$inst_name -layers {M6 M7} -cut_pitch $cut_pitch_bars -max_columns $bar_stack_columns
  add_pdn_connect -grid partition_$inst_name -layers {M7 M8} -cut_pitch $cut_pitch_v7
  add_pdn_connect -grid partition_$inst_name -layers {M8 M9} -cut_pitch $cut_pitch_v8
}

# VDDA
# VDDA runs from its two bumps down one M9 strap in a gap of the mesh, then
# along one M8 strap over the monitor. The monitor's own grid replaces the
# mesh's M8 over it with that strap and VSS straps in the mesh's places, and
# these take its M7 supply pins up to M8.
set vdda_bumps {}
foreach bump $bumps {
  lassign $bump net x y
  if {$net eq "VDDA"} {
    lappend vdda_bumps [list $x $y]
  }
}
lassign [lindex $vdda_bumps 0] vdda_x vdda_y0
lassign [lindex $vdda_bumps 1] vdda_x1 vdda_y1
if {[llength $vdda_bumps] != 2 || $vdda_x != $vdda_x1} {
  fail "VDDA needs two bumps in one column: $vdda_bumps"
}
set monitor_box [[$block findInst $monitor_instance] getBBox]
set monitor_x0 [expr {double([$monitor_box xMin]) / $dbu}]
set monitor_y0 [expr {double([$monitor_box yMin]) / $dbu}]
set monitor_x1 [expr {double([$monitor_box xMax]) / $dbu}]
set monitor_y1 [expr {double([$monitor_box yMax]) / $dbu}]
if {$vdda_x < $monitor_x0 || $vdda_x > $monitor_x1} {
  fail "the VDDA bumps' column misses the monitor"
}

# Each VDDA strap takes the mesh gap nearest the monitor's centre. The M9
# strap must still lie under the pads.
set monitor_centre_x [expr {($monitor_x0 + $monitor_x1) / 2}]
set monitor_centre_y [expr {($monitor_y0 + $monitor_y1) / 2}]
set vdda_strap_x [expr {$first_x + round(($monitor_centre_x - $first_x) / ($mesh_pitch / 2)) * ($mesh_pitch / 2)}]
if {abs($vdda_strap_x - $vdda_x) > ($bump_pad - $vdda_width) / 2} {
  fail "the VDDA strap at $vdda_strap_x um misses the pads at $vdda_x um"
}
set vdda_bottom [expr {min($vdda_y0, $vdda_y1) - $bump_pad / 2}]
set vdda_top [expr {max(max($vdda_y0, $vdda_y1) + $bump_pad / 2, $monitor_y1)}]
set vdda_wire [odb::dbSWire_create [$block findNet VDDA] ROUTED]
odb::dbSBox_create $vdda_wire [[ord::get_db_tech] findLayer M9] \
  [expr {round(($vdda_strap_x - $vdda_width / 2) * $dbu)}] [expr {round($vdda_bottom * $dbu)}] \
  [expr {round(($vdda_strap_x + $vdda_width / 2) * $dbu)}] [expr {round($vdda_top * $dbu)}] STRIPE
define_pdn_grid -name vdda -existing
set vdda_y [expr {$first_y + round(($monitor_centre_y - $first_y) / ($mesh_pitch / 2)) * ($mesh_pitch / 2)}]
set vss_offset [expr {fmod($first_y + ($mesh_spacing + $mesh_width) / 2 - $monitor_y0, $mesh_pitch)}]
if {$vss_offset < 0} {
  set vss_offset [expr {$vss_offset + $mesh_pitch}]
}
define_pdn_grid -name monitor -voltage_domains CORE -macro -instances "^${monitor_instance}\$" -halo 0
add_pdn_stripe -grid monitor -layer M8 -nets VDDA -width $vdda_width -pitch $die_height \
  -offset [expr {$vdda_y - $monitor_y0}] -number_of_straps 1
add_pdn_stripe -grid monitor -layer M8 -nets VSS -width $mesh_width -pitch $mesh_pitch -offset $vss_offset
add_pdn_connect -grid monitor -layers {M7 M8} -cut_pitch $cut_pitch_v7
add_pdn_connect -grid monitor -layers {M8 M9} -cut_pitch $cut_pitch_v8

# JOINTS WEST OF THE FRONT
# The column of rows west of the front lies under no mesh strap, and the M8
# straps over it are cut at the front. Two M9 joints, VDD at the core's edge
# and VSS short of the front, join those pieces across the band from the
# south ways to the north ways, 1 um apart as wide M9 needs. The VSS joint
# stops short of the front so that the M8 pieces trimmed to it keep clear of
# the front's own M8 straps.
set front_box [[$block findInst $front_instance] getBBox]
set front_x0 [expr {double([$front_box xMin]) / $dbu}]
set band_y0 0
set band_y1 $die_height
foreach way [concat $north_ways $south_ways] {
  set box [[$block findInst $way] getBBox]
  if {[$box xMin] / $dbu > $front_x0} {
    continue
  }
  if {$way in $south_ways} {
    set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu)}]
  } else {
    set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu)}]
  }
}
set vss_joint_x1 [expr {$front_x0 - $joint_clearance}]
set joints [list VDD $core_x0 [expr {$core_x0 + $vdd_joint_width}] \
  VSS [expr {$vss_joint_x1 - $vss_joint_width}] $vss_joint_x1]
if {[lindex $joints 4] - [lindex $joints 2] < $mesh_wide_spacing} {
  fail "the joints west of the front are closer than $mesh_wide_spacing um"
}
foreach {net_name x0 x1} $joints {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M9] [expr {round($x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($band_y1 * $dbu)}] STRIPE
}
define_pdn_grid -name joints -existing

pdngen

write_stage 2_3_pdn
write_def $build_dir/2_3_pdn.def
