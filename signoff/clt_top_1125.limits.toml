# Top level, 1.125 GHz grade: stash, merge, update engine, APB registers and the monitor, around one front and four ways.
kind = "block"
kit = "asap7"
cells = 26000                  # the top's own cells: twice the specification's estimate of 13,000

[limits]
ir_drop_pct = 2.0              # VDDA's 2%, and this level's share of the 3% on VDD (partitions take 1.0)

[routing]
top_layer = "M7"               # the top routes signals up to M7
top_supply_layer = "M9"        # M8 and M9 carry power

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

# APB and monitor clock, 100 MHz in both modes.
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Header link; the parser abuts.
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Result link.
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Update link from the management CPU.
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB.
[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Workload run: FIGURE lookups_per_clock and FIGURE latency_cycles.
[[goal]]
figure = "bench_lookups_per_clock"
min = 0.95

[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline at RTL freeze: 424.32 x 265.68 um, height set by the monitor's position over a way row.
[[goal]]
figure = "die_area_um2"
max = 112734
