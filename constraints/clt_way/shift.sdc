# CLOCK
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# MODE
# Scan shift: every scan flop takes its scan input, and test mode holds the resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/clt_way/clt_way.sdc
