# One corner a session, named by CORNER.
set ::clock_tree_built 1
source flow/corners.tcl
set handoff_dir $::env(HANDOFF_DIR)
set corner [lindex $corners 0]

# The top's SDC names a driving cell on every input, which the model would
# count into every arc. The command is stubbed while the constraints are read,
# so that inputs are ideal.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_stage 6_final
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

read_spef $build_dir/6_final.spef

# Scan enable and test mode are left free, so that the chains and the reset
# bypass keep their arcs for the chip's test modes. The chip holds them at 0
# in functional mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

write_timing_model -corner $corner -library_name ${level}_$corner $handoff_dir/${level}_$corner.lib
