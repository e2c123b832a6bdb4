# CLOCK
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# MODE
# Scan shift: every scan flop takes its scan input. The reset arrives from the
# top, whose synchronizer holds it released in test mode.
set_case_analysis 1 [get_ports scan_en]

source constraints/clt_way/clt_way.sdc
