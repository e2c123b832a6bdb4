# CLOCKS
set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# MODE
# Scan shift: every scan flop takes its scan input, and test mode holds the synchronized resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/clt_top/clt_top.sdc
