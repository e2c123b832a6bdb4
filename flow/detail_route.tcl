source flow/corners.tcl
set ::clock_tree_built 1
read_stage 5_1_global_route

set report_dir $build_dir/reports
file mkdir $report_dir

# FILL
# Decap and filler cells close every row before routing. Put in after the
# router, decap cells can break spacing to its wires.
# Each Vt flavour has its own implant, so each gets its own fill.
set fill_cells {}
foreach vt $vt_flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1

write_stage 5_2_detail_route

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this must find nothing.
check_antennas -report_file $report_dir/antenna.rpt
