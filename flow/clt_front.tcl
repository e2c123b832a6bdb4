# SYNTHESIS
set top_module clt_front
set rtl_files {rtl/clt_pkg.sv rtl/common/*.sv rtl/front/*.sv}
set black_boxes {}
set level_libraries {}
set level_lefs {}

# FLOORPLAN
# No macros. The height follows from the header link's pins on the west
# edge, the width from the area at the target utilization.
set target_utilization 0.50
set core_height_source left
set pin_fill 0.6
set core_margin 2.16

# PINS
# The header link abuts the die's west edge; the request bus, the engine's
# writes, credits, clock, reset and scan face the band to the east.
set pin_regions {
  {{hdr_valid hdr_data* hdr_meta* hdr_ready} left}
  {* right}
}

# MACROS
set macro_pairs {}
set macro_pin_halo 0.0

# POWER GRID
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4

# PLACEMENT
set place_density 0.60

# SPARE CELLS
# Three columns by four rows over the whole core, about 2% of the front's cells.
set spare_pitch {16 12}
set spare_cover_distance 36.0

# SCAN
set scan_chains {clk {0 1 2 3}}
set max_chain_length 1000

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
