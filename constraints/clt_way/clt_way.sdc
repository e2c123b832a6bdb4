# CLOCK
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, which serves at every corner, so it gets twice the usual margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# LOADS AND DRIVERS
set_load 4 [all_outputs]

# The partition's timing views are written with ::partition_views set, because an abstract would
# count the driving cell into every arc.
if {![info exists ::partition_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
# Every port is a flop within 10 um of its pin on both sides, so 70% of the period is left to the
# top-level route and the far side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {round(0.7 * $clk_period)}]
set request_ports [get_ports {rst_n way_index[*] req_op[*] req_loc[*] req_word[*] req_bucket[*]}]
set result_ports [get_ports {lkp_entry[*] lkp_hit lkp_slot lkp_corrected lkp_uncorrectable init_done}]
set_input_delay {*}$outside -max $port_budget $request_ports
set_input_delay {*}$outside -min 0 $request_ports
set_output_delay {*}$outside -max $port_budget $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# SCAN PORTS
# They face the top's scan ports, which leave 40% of the period outside the top, across a route of
# up to 174 ps at SS, so 65% of the period is outside.
set scan_budget [expr {round(0.65 * $clk_period)}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
