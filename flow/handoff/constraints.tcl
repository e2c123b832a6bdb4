# Both modes' constraints as the final layout reads them, with the port
# budgets resolved against its clock arrival, so that the files stand alone.
set ::clock_tree_built 1
source flow/corners.tcl
set handoff_dir $::env(HANDOFF_DIR)
read_stage 6_final

foreach mode {func shift} {
  write_sdc -mode $mode -digits 4 $handoff_dir/${level}_$mode.sdc
}
