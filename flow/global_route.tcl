source flow/corners.tcl
set ::clock_tree_built 1
read_stage 4_cts

set report_dir $build_dir/reports
file mkdir $report_dir

# LAYERS
# Signals and clocks stay on M2 to M6, under the top's M7. The supply pins are
# the M6 straps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
set repair_options {}
if {[info exists repair_slew_margin]} {
  lappend repair_options -slew_margin $repair_slew_margin -case_ports
}
repair_design {*}$repair_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# New and resized cells are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
write_stage 5_1_global_route

# REPORTS
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/global_route_setup.rpt
foreach scene [sta::scenes] {
  report_checks -path_delay min -scenes [$scene name] -group_path_count 10 -digits 1 > $report_dir/global_route_hold_[$scene name].rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt
write_summary global_route
