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

# SPARE CELLS
# One column of groups on each logic strip, three groups high, about 2% of
# the way's cells. The aim of 36 um leaves room under the 40 um limit for
# legalization.
set spare_pitch {71.87 28.08}         ;# strip centres 71.87 um apart
set spare_origin {38.1 16.2}          ;# centre of the west strip, one row of groups up
set spare_cover_distance 36.0

# SCAN
# Chain numbers per clock; chain N uses scan_in[N] and scan_out[N].
set scan_chains {clk {0 1}}
set max_chain_length 1000
# Scan ports have no load at the floorplan, so the pin placer leaves them at
# a corner. Stitching moves them to the band-facing edge beside their chains.
set scan_port_edges {top}
set pin_edge_clearance 2.16

# CLOCK TREE
# Registers at the ports must lie within 5% of the period (47 ps) of the
# mean arrival, so the tree is held to 25 ps of skew.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_cluster_size 40
set clock_max_skew 25                 ;# ps
set clock_max_slew 60                 ;# ps at the slow corner, under the 60 ps limit at typical

# TIMING REPAIR
# Hold is padded past zero because flat timing at the top reads hold inside a
# partition a few ps worse than the partition alone.
set setup_margin 10                   ;# ps
set hold_margin 15                    ;# ps
set hold_buffer_percent 40

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25
