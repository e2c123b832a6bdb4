# One corner a session, named by CORNER. The constraints leave out the input
# driving cell for views, since the model would count it into every arc.
set ::partition_views 1
set ::clock_tree_built 1
source flow/corners.tcl
read_stage 6_final
read_spef $build_dir/6_final.spef

# Scan enable is left free, so that the chains' ends keep their arcs for the
# top's shift mode. Held at 0, it would leave scan_out constant behind the
# gate that ends each chain. The top holds it at 0 in functional mode.
unset_case_analysis [get_ports scan_en]

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib

# The abstract blocks M1 to M6 over the whole partition, with the signal pins
# and the M6 supply straps as pins. It does not depend on the corner.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
