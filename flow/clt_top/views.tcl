set level $::env(LEVEL)
set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
source flow/kit.tcl
source flow/$level.tcl

# LIBRARIES OF ONE CORNER
# One corner a session, or every view takes the slow clock-to-output.
foreach library [concat [corner_libraries $corner] $macro_libraries $level_libraries] {
  read_liberty $library
}
read_db $build_dir/3_4_detail_place.odb

# CONSTRAINTS WITHOUT THE DRIVING CELL
# A driving cell on the inputs would be counted into every arc of the view,
# so its lines are dropped from the level's SDC and from the files it sources.
proc sdc_without_drivers {path} {
  set kept {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      append kept [sdc_without_drivers $inner]
    } elseif {![regexp {^\s*set_driving_cell} $line]} {
      append kept $line "\n"
    }
  }
  close $file
  return $kept
}
file mkdir $view_dir
set view_sdc $view_dir/${level}_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file [sdc_without_drivers $::env(SDC_FILE)]
close $file
set ::partition_views 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl

# TIMING VIEW
# Wires are estimated from the placement and clocks are ideal, so the view
# stands for the placed partition only.
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
