# CLOCK
set clk_period 941
create_clock -name clk -period $clk_period [get_ports clk]

# MODE
# Functional mode: scan shift is off and the resets follow the core reset.
set_case_analysis 0 [get_ports scan_en]

source constraints/clt_front/clt_front.sdc
