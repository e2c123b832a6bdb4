# CLOCKS
# The 1.125 GHz grade's period, or the one that a sign-off mode sets in
# CLK_PERIOD (ps), so that one layout is timed at both clocks.
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  set clk_period 888
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# MODE
# Functional mode: scan shift is off and the synchronized resets follow their ports.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/clt_top/clt_top.sdc
