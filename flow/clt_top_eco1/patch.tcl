source flow/corners.tcl
set ::clock_tree_built 1

set report_dir $build_dir/reports
file mkdir $report_dir

# RELEASE DATABASE
set release_dir $::env(RELEASE_DIR)
read_db $release_dir/6_final.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_modes
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
source $build_dir/work/patch.tcl

# Cells of the release, and how each is placed, before the patch
set release_status [dict create]
foreach inst [$block getInsts] {
  dict set release_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# NETS
# New nets and cells take the prefix of the ECO, since the synthesized
# names of the patched netlist repeat those of the release.
set eco_prefix eco1_
set new_insts {}
set touched_nets [dict create]

proc eco_name {kind name} {
  global eco_prefix
  return $eco_prefix$kind[regsub -all {[^A-Za-z0-9]} $name {}]
}

proc new_net {name} {
  global block
  set net_name [eco_name n $name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  return $net
}

proc tie_net {value load_name} {
  global block db tie_low tie_high
  lassign [expr {$value eq "0" ? $tie_low : $tie_high}] master_name pin
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master [eco_name tie $load_name]]
  lappend ::new_insts $inst
  set net [odb::dbNet_create $block [eco_name tn $load_name]]
  [$inst findITerm $pin] connect $net
  return $net
}

# The port's own buffer drives the inside, where there is one.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name of the patch is not in the release"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc reference_net {reference load_name} {
  global block touched_nets
  set kind [lindex $reference 0]
  switch $kind {
    new {
      return [new_net [lindex $reference 1]]
    }
    const {
      return [tie_net [lindex $reference 1] $load_name]
    }
    port {
      set net [port_net [lindex $reference 1]]
    }
    pin {
      lassign $reference kind inst_name pin_name index
      if {$index ne ""} {
        fail "the patch reads block pin $inst_name/$pin_name bit $index, which this stage does not map"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        fail "cell $inst_name of the patch is not in the release database"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [eco_name n $inst_name$pin_name]]
        $iterm connect $net
      }
    }
    default {
      fail "unknown reference $reference"
    }
  }
  dict set touched_nets [$net getName] 1
  return $net
}

# NEW CELLS
foreach cell $eco_new_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [eco_name g $name]]
  lappend new_insts $inst
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [reference_net $reference [$inst getName]$pin]
  }
}

# NEW REGISTERS
# Scan twins of the synthesized flops, on the clock leaf and the scan enable
# of a nearby register of the same clock, placed later.
set new_registers {}
foreach register $eco_new_registers {
  lassign $register name master_name clock data output
  if {![regexp $scan_twin_pattern $master_name -> edge size vt]} {
    fail "new register $name is a $master_name, which has no scan twin"
  }
  set master [$db findMaster [format $scan_twin_format $edge $size $vt]]
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  lappend new_insts $inst
  lappend new_registers $inst
  [$inst findITerm D] connect [reference_net $data $name/D]
  [$inst findITerm QN] connect [reference_net $output $name/QN]
}

# CHANGED ENDPOINTS
# Each takes its new cone. The old cone's nets are swept below.
set old_nets {}
foreach endpoint $eco_changed_endpoints {
  lassign $endpoint inst_name pin_name reference
  if {$inst_name eq "port"} {
    fail "output port $pin_name changed, which this stage does not patch"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "endpoint $inst_name is not in the release database"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $reference $inst_name/$pin_name]
  if {$old_net ne "NULL"} {
    lappend old_nets [$old_net getName]
  }
}

# SWEEP
# Cells of the release that drive nothing any more go, and their inputs are
# looked at in turn. Registers, blocks, taps and ties that still drive stay.
proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_cells {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [net_has_loads $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp $scan_twin_pattern [$master getName]]
        || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_loads [$iterm getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed_cells [$driver getName]
    set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    foreach input $inputs {
      dict set touched_nets $input 1
      lappend pending $input
    }
  } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $removed_cells] removed"

# PLACEMENT
# Each new cell starts at the weighted mean of the cells that it connects to,
# found over a few passes so that cells deep in a new cone follow their
# neighbours. Loads weigh more than drivers, so a cone gathers at the
# register that it feeds, where its old cone was, rather than between its
# far sources.
set load_weight 4
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
foreach pass {1 2 3 4 5 6} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    set weights {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driving [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {!$driving && ![$other isOutputSignal]} continue
        set weight [expr {$driving ? $load_weight : 1}]
        set name [$neighbour getName]
        if {[dict exists $release_status $name]} {
          lassign [inst_centre $neighbour] x y
        } elseif {[dict exists $placed $name]} {
          lassign [dict get $placed $name] x y
        } else {
          continue
        }
        lappend xs [expr {$weight * $x}]
        lappend ys [expr {$weight * $y}]
        lappend weights $weight
      }
    }
    if {[llength $xs] > 0} {
      set total [tcl::mathop::+ {*}$weights]
      dict set placed [$inst getName] [list \
        [expr {round([tcl::mathop::+ {*}$xs] / double($total))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double($total))}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    fail "new cell [$inst getName] connects to nothing placed"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SCAN
# Each new register enters the chain just ahead of the nearest register of
# its clock, on that register's clock leaf and scan enable.
set scan_report [open $report_dir/eco_scan.txt w]
foreach inst $new_registers {
  set name [string map {\\ {}} [$inst getName]]
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 1e12
  foreach peer_name [dict get $eco_clock_peers $name] {
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL" || [$peer findITerm SI] eq "NULL"} continue
    lassign [inst_centre $peer] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no scan register of the same clock near $name"
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
  set peer_si [$best findITerm SI]
  set chain_net [$peer_si getNet]
  $peer_si disconnect
  [$inst findITerm SI] connect $chain_net
  $peer_si connect [[$inst findITerm QN] getNet]
  dict set touched_nets [$chain_net getName] 1
  puts $scan_report "$name before [$best getName] ([format %.1f [expr {$best_distance / 1000.0}]] um)"
}
close $scan_report

# LEGALIZE
# Only the new cells move: the release's cells are locked meanwhile.
foreach inst [$block getInsts] {
  if {[dict exists $release_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_status $name]} {
    $inst setPlacementStatus [dict get $release_status $name]
  }
}
check_placement -verbose

# ROUTING
# Nets whose pins changed lose their wires and are routed again.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
global_connect

detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/patch_drc.rpt \
  -verbose 1

# RECORD
set record [open $report_dir/eco_patch.txt w]
puts $record "cells_added [llength $new_insts]"
puts $record "cells_removed [llength $removed_cells]"
puts $record "nets_touched $rerouted"
foreach name [lsort $removed_cells] {
  puts $record "removed $name"
}
close $record

write_stage 5_1_patch
write_def $build_dir/5_1_patch.def
