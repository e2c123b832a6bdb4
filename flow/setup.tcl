set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
source flow/kit.tcl
source flow/$level.tcl

# LIBRARIES AT THE SLOW CORNER
foreach library [concat [corner_libraries SS] $macro_libraries $level_libraries] {
  read_liberty $library
}

proc read_stage {name} {
  global build_dir sdc_file platform_dir dont_use_cells
  read_db $build_dir/$name.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# A cell that a stage adds inside a region joins the region's group, or
# legalization pushes it out of the region, away from the cells it serves.
# Repair gives a new buffer its driver's group wherever it places it, so a
# grouped cell outside its region leaves the group first.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] != 1} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set adopted 0
  set released 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      set region [$group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      set inside 0
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {$inside} {
        continue
      }
      $group removeInst $inst
      incr released
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "Cells joining the group of the region they stand in: $adopted, leaving a group outside its region: $released"
}

proc write_stage {name} {
  global build_dir
  adopt_region_cells
  write_db $build_dir/$name.odb
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}
