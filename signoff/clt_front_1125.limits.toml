# Front partition, 1.125 GHz grade: tunnel strip, key and the four hashes.
kind = "block"
kit = "asap7"
cells = 38000                  # twice the specification's estimate of 19,000

[limits]
ir_drop_pct = 1.0              # this level's share of the 3% on VDD; the top takes 2.0

[routing]
top_layer = "M6"               # partitions route M1 to M6
top_supply_layer = "M6"

[timing]

# Core clock of the 1.125 GHz grade, rounded to 888 ps; scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 50.112 x 57.24 um, at 50% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 2869
