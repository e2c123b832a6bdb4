# CLOCKS
set clk_period 941
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# MODE
# Functional mode: scan shift is off and the synchronized resets follow their ports.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/clt_top/clt_top.sdc
