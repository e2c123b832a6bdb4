set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, both in one
# session. A view of one corner is written in a session of its own (CORNER),
# because with several corners loaded every view gets the slow clock-to-output.
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners {SS FF}
}
define_corners {*}$corners

# The SRAM has a single typical view. It serves every corner and is read after
# the cells, whose first library sets the units (ps and fF). A level whose
# blocks have a view for each corner names them by level_corner_libraries.
proc scene_libraries {corner} {
  global macro_libraries level_libraries
  set level_files $level_libraries
  if {[llength [info procs level_corner_libraries]] > 0} {
    set level_files [level_corner_libraries $corner]
  }
  return [concat [corner_libraries $corner] $macro_libraries $level_files]
}
foreach corner $corners {
  foreach library [scene_libraries $corner] {
    read_liberty -corner $corner $library
  }
}

# MODES
# Functional constraints time the corners above. Scan shift gets scenes of its
# own, so that hold is repaired on the chains as well.
set shift_sdc_file ""
if {[info exists ::env(SHIFT_SDC_FILE)]} {
  set shift_sdc_file $::env(SHIFT_SDC_FILE)
}
proc read_modes {} {
  global corners shift_sdc_file
  read_sdc -mode func $::env(SDC_FILE)
  if {$shift_sdc_file ne ""} {
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    foreach corner $corners {
      if {"shift_$corner" ni [lmap scene [sta::scenes] {$scene name}]} {
        define_scene shift_$corner -mode shift -liberty [scene_libraries $corner]
      }
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
      if {$mode eq "shift" && $shift_sdc_file eq ""} continue
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}

# Estimates of clock wires take M5, where the tree is routed, instead of the
# platform's mean of all layers (51 against 19 ohm/um). A stage that times
# extracted wires reads the constraints itself, after the parasitics.
proc read_stage {name {with_modes 1}} {
  global build_dir platform_dir dont_use_cells
  read_db $build_dir/$name.odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$with_modes} {
    read_modes
  }
  set_dont_use $dont_use_cells
}

# EXTRACTED PARASITICS
# Routed stages are timed on the extraction that sign-off runs, of their DEF,
# with its rules model and via resistance. The router's own extraction reads
# 12 to 17% more capacitance a net (median), which put the way's setup 9 ps
# below sign-off's. EXTRACTOR names the tool that runs flow/extract.tcl.
proc extract_def {name} {
  global build_dir
  if {![info exists ::env(EXTRACTOR)]} {
    fail "EXTRACTOR is not set"
  }
  set ::env(DEF_FILE) $build_dir/$name.def
  set ::env(SPEF_FILE) $build_dir/$name.spef
  file delete $build_dir/$name.spef
  file mkdir $build_dir/logs
  set log $build_dir/logs/${name}_extract.log
  if {[catch {exec $::env(EXTRACTOR) -exit -no_init -no_splash -threads 1 flow/extract.tcl > $log 2>@1} message]
      || ![file exists $build_dir/$name.spef]} {
    fail "extraction of $name failed, see $log"
  }
  return $build_dir/$name.spef
}

# Every scene, shift ones included, reads the file for itself. One read for
# all of them put the top's setup at SS 3 ps further from sign-off's.
proc read_parasitics {spef_file} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef_file
  }
}

# Port budgets count from the registers' mean clock arrival, which the
# constraints measure when they are read. They are therefore read once the
# extracted wires are in, and the wires again after them, as sign-off does.
proc read_extracted_timing {spef_file} {
  read_parasitics $spef_file
  read_modes
  read_parasitics $spef_file
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Options and steps of the tool layer, where it has any for this point.
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
    return
  }
  set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# SUMMARY
# Worst slack of each scene, with the clock's spread, for the run records.
proc write_summary {stage} {
  global build_dir
  set report_dir $build_dir/reports
  file mkdir $report_dir
  set summary [open $report_dir/${stage}_summary.txt w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {kind side} {setup max hold min} {
      set line "${kind}_wns_ps_$name [format %.1f [sta::worst_slack -$side -scene $name]]"
      puts $summary $line
      puts $line
    }
  }
  set line "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $summary $line
  puts $line
  close $summary
}
