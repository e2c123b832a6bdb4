# Usage: gatesyn tools/synth.tcl LEVEL SDC OUT_DIR [THREADS]

lassign $argv level sdc_file out_dir threads
if {$threads eq ""} {
  set threads 4
}
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
cd $repo_dir
source flow/kit.tcl
source flow/$level.tcl
file mkdir $out_dir/reports

set_thread_count $threads

# LIBRARIES
foreach library [corner_libraries SS] {
  read_liberty $library
}
foreach library [concat $macro_libraries $level_libraries] {
  read_liberty $library
}
set_dont_use $dont_use_cells

# DESIGN
# Registers keep their names and polarity, so that scan, the equivalence
# proof and the RTL checks of sign-off can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set rtl_options {}
foreach module $black_boxes {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top_module {*}$rtl_options {*}$rtl_files
link_design $top_module

# CONSTRAINTS
# The constraints source the sign-off helper that counts port budgets from
# the mean clock arrival.
read_sdc -read_dir /opt/signoff $sdc_file
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# The revision's tie pairs stay whole: without dont_touch the unused cell of
# each pair goes, and a metal fix would have nothing to connect to.
set revision_ties [get_cells -hierarchical -quiet {*u_tie_high *u_tie_low}]
if {[llength $revision_ties] > 0} {
  set_dont_touch $revision_ties
}

# SYNTHESIS
file delete -force $out_dir/synth_stages
synthesize -stages $out_dir/synth_stages
report_results
report_cell_usage > $out_dir/reports/synth_cells.rpt
report_checks -path_count 5 > $out_dir/reports/synth_timing.rpt
write_netlist $out_dir/1_synth.v
