# SYNTHESIS
set top_module clt_way
set rtl_files {rtl/clt_pkg.sv rtl/common/*.sv rtl/way/*.sv}
set black_boxes {}
set level_libraries {}
set level_lefs {}

# FLOORPLAN
# One SRAM high. The width follows from the area at the target utilization,
# counted as cells, taps and macros over the core.
set target_utilization 0.52
set core_height_source macro
set core_margin 2.16                  ;# row and M4 track grids meet every 2.16 um

# PINS
# All signal pins face the band between the rows of ways at the top level.
set pin_regions {{* top}}

# MACROS
# Each pattern names one facing pair: its first SRAM is mirrored with its pins
# to the east, the second faces it from the other side of the logic strip.
# Slot 0 of both banks shares a strip, so its decoder reads from both sides.
set macro_pairs {*slot0* *slot1*}
set macro_pin_halo 2.16               ;# free space on the pin edge for access
set macro_back_halo 0.0

# POWER GRID
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4

# PLACEMENT
set place_density 0.60

# SCAN
# Chain numbers per clock; chain N uses scan_in[N] and scan_out[N].
set scan_chains {clk {0 1}}
set max_chain_length 1000
