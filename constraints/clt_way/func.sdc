# CLOCK
# The 1.125 GHz grade's period, or the one that a sign-off mode sets in
# CLK_PERIOD (ps), so that one layout is timed at both clocks.
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  set clk_period 888
}
create_clock -name clk -period $clk_period [get_ports clk]

# MODE
# Functional mode: scan shift is off and the resets follow the core reset.
set_case_analysis 0 [get_ports scan_en]

source constraints/clt_way/clt_way.sdc
