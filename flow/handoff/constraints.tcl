# Both modes' constraints as the final layout reads them, with the port
# budgets resolved against its clock arrival, so that the files stand alone.
set ::clock_tree_built 1
source flow/corners.tcl
set handoff_dir $::env(HANDOFF_DIR)
read_stage 6_final

# The writer names each library cell by the library of the corner read here.
# The derates on the SRAM and the monitor are widened to any corner's library.
foreach mode {func shift} {
  set file $handoff_dir/${level}_$mode.sdc
  write_sdc -mode $mode -digits 4 $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}
