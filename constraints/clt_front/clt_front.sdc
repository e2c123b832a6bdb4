# CLOCK
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# LOADS AND DRIVERS
set_load 4 [all_outputs]

# The partition's timing views are written with ::partition_views set, because an abstract would
# count the driving cell into every arc.
if {![info exists ::partition_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HEADER LINK
# Wired straight to the top's ports, so each budget is the top's 375 ps plus the wire from the west
# edge, which takes up to 30 ps to hdr_valid and 75 ps to the other header pins at SS.
set_input_delay {*}$outside -max 410 [get_ports hdr_valid]
set_input_delay {*}$outside -max 475 [get_ports {hdr_data[*] hdr_meta[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data[*] hdr_meta[*]}]
set_output_delay {*}$outside -max 450 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# PARTITION PORTS
# Every port is a flop within 10 um of its pin on both sides, so 70% of the period is left to the
# top-level route and the far side. The request bus takes 75%, because its far side is a way's pin
# register, itself up to 188 ps from the way's pin, past the monitor to the east ways.
set port_budget [expr {round(0.7 * $clk_period)}]
set request_budget [expr {round(0.75 * $clk_period)}]
set engine_ports [get_ports {rst_n inj_valid inj_op[*] inj_loc[*] inj_word[*] inj_flip[*] credit_return init_done}]
set request_ports [get_ports {req_op[*] req_loc[*] req_bucket[*] req_word[*] req_meta[*] req_parse_error}]
set_input_delay {*}$outside -max $port_budget $engine_ports
set_input_delay {*}$outside -min 0 $engine_ports
set_output_delay {*}$outside -max $request_budget $request_ports
set_output_delay {*}$outside -min 0 $request_ports

# SCAN PORTS
# They face the top's scan ports, which leave 40% of the period outside the top, across a route of
# up to 101 ps at SS, so 65% of the period is outside.
set scan_budget [expr {round(0.65 * $clk_period)}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
