# CLOCKS
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs inside the ways have a typical view only, which serves at every corner, so they get
# twice the usual margin when the partitions are timed flat with the top.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# The monitor's code and done may change from 0 ns and are valid 3.0 ns after pclk, while its views
# give 3.0 ns at every corner. Early paths therefore take none of that delay, and late ones take
# 10% more, as for a view with typical timing only.
set_timing_derate -cell_delay -early 0.0 [get_lib_cells */procmon]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */procmon]

# LOADS AND DRIVERS
set_load 4 [all_outputs]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# HEADER LINK
set_input_delay {*}$outside -max 375 [get_ports {hdr_valid hdr_data[*] hdr_meta[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data[*] hdr_meta[*]}]
set_output_delay {*}$outside -max 375 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# RESULT LINK
set_input_delay {*}$outside -max 425 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 425 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# UPDATE LINK
set_input_delay {*}$outside -max 515 [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$outside -max 515 [get_ports {upd_credit upd_ready}]
set_output_delay {*}$outside -min 0 [get_ports {upd_credit upd_ready}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# MONITOR
# mon_alarm leaves the pclk synchronizer, and the pin beside the APB ports gets the APB budget.
set_output_delay {*}$apb_outside -max 4000 [get_ports mon_alarm]
set_output_delay {*}$apb_outside -min 0 [get_ports mon_alarm]

# start and sel leave falling-edge flops, so the monitor's setup and hold from its Liberty each
# have about half a pclk period of margin.

# The alarm pin has no timing arc and enters a two-flop synchronizer on pclk. Bound its wire to
# one pclk period. The pin starts no clocked path, so there is no hold check to remove, and the
# timer warns that the pin is not a startpoint although it applies the bound.
set_max_delay -ignore_clock_latency $pclk_period -from [get_pins u_procmon/alarm]

# SCAN PORTS
# Chain 23 holds the pclk flops and the others clk flops. 40% of the period is outside.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {round(0.4 * $clk_period)}]
set_input_delay {*}$outside -max $scan_budget [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set pclk_scan_budget [expr {round(0.4 * $pclk_period)}]
set_input_delay {*}$apb_outside -max $pclk_scan_budget [get_ports {scan_in[23]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb_outside -max $pclk_scan_budget [get_ports {scan_out[23]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[23]}]

# RESETS
# rst_n and presetn are asynchronous and enter two-flop synchronizers only. Bound each wire, so the
# change is seen within a known number of edges, and drop hold, which has no meaning for an
# asynchronous edge. The input delays only give the bounds a start.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is bounded to 150 ps, not one pclk period, because the ECC_INJECT figure under presetn
# counts this wire and the toggle's crossing below into its edges, in every mode.
set_max_delay -ignore_clock_latency 150 -from [get_ports presetn] -to [get_cells {u_apb_reset.u_sync.first_stage*}]
set_false_path -hold -from [get_ports presetn] -to [get_cells {u_apb_reset.u_sync.first_stage*}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing ends in a synchronizer, or in held data that a
# synchronized handshake qualifies, so hold does not apply. The delay is bounded to the shorter
# period, so that held data settles before the handshake that follows it can be seen.
set crossing_bound [expr {min($clk_period, $pclk_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ECC INJECT TOGGLE
# Its crossing is bounded to 300 ps, well under the period, for the ECC_INJECT figure under presetn,
# together with presetn's 150 ps. Hold is dropped as for every crossing.
set_max_delay -ignore_clock_latency 300 -from [get_cells {u_apb_regs.inject_toggle*}] -to [get_cells {u_core_bridge.u_toggle_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_apb_regs.inject_toggle*}] -to [get_cells {u_core_bridge.u_toggle_sync.first_stage*}]
