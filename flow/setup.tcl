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

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}
