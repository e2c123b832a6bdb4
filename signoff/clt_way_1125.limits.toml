# Way partition, 1.125 GHz grade: one cuckoo way in four 256x128 SRAMs, 1,024 slots.
kind = "block"
kit = "asap7"
cells = 42000                  # twice the specification's estimate of 21,000

[limits]
ir_drop_pct = 1.0              # this level's share of the 3% on VDD; the top takes 2.0

[power]
macro_mw.fakeram_256x128 = 3.18 # 3 mW at 1.0625 GHz, scaled to the grade's clock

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

# Outline at RTL freeze: 148.608 x 88.56 um, one SRAM high at 52% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 13161
