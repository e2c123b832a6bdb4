# VIEWS
# Abstracts and timing views of the routed partitions and of the monitor.
# Stages that time several corners read each corner's views.
set partitions {clt_front clt_way}
set monitor_lef views/procmon/procmon.lef
proc level_corner_libraries {corner} {
  global partitions
  set files {}
  foreach partition $partitions {
    lappend files build/$partition/${partition}_$corner.lib
  }
  lappend files views/procmon/procmon_[string tolower $corner].lib
  return $files
}
set level_libraries [level_corner_libraries SS]
set level_lefs [list $monitor_lef]
foreach partition $partitions {
  lappend level_lefs build/$partition/$partition.lef
}

# SYNTHESIS
# The partitions stay black boxes here, and the monitor is a library cell.
set top_module clt_top
set rtl_files {rtl/clt_pkg.sv rtl/common/*.sv rtl/top/*.sv rtl/front/*.sv rtl/way/*.sv}
set black_boxes {clt_front clt_way}

# OUTLINE
# 1.6:1. The height is set by the monitor and the south way row, and both
# sizes put the monitor's centre exactly on the 0.192 um grid.
set die_width 424.32
set die_height 265.68                 ;# 984 rows
set core_margin_x 2.16                ;# west and east, for the pins; rows reach the north and south edges
set x_grid 0.432                      ;# sites and M5 tracks
set y_grid 2.16

# PARTITIONS
# Rows run west to east. The ways are mirrored in the north row, so that the
# pin edge of every way faces the band between the rows.
set front_instance u_front
set north_ways {u_way0 u_way2}
set south_ways {u_way1 u_way3}
set front_buffer_column 4.32          ;# header port buffers, west of the front
set north_gap 17.28                   ;# APB and monitor interface, under the APB ports
set south_gap 4.32

# MONITOR
set monitor_instance u_procmon
set monitor_centre {0.65 0.40}        ;# share of die width and height
set monitor_grid 0.192                ;# M4 to M7 tracks meet every 0.192 um
set monitor_halo 4.0
set monitor_blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set monitor_pin_layers {M4 M5}
set monitor_pin_clearance 2.0         ;# way pins stay this far outside the keep-out's span

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_edge_clearance 2.16           ;# from a partition's edge

# PORT REGISTERS
set port_strip_depth 8.64             ;# flops stay within 10 um of their partition pin
set port_net_sinks 8
# The credit return is registered once, from res_ready on the east edge, and
# goes to the front at the west end. Its flop stays by the result ports, where
# the port's budget leaves the least time, and the wire to the front takes a
# whole cycle.
set strip_exceptions {u_result_fifo.credit_return*}

# ROWS AND TAPS
# Rows run up to the partitions' west and east edges, whose own margins keep
# their pins free.
set macro_pin_halo 0.108              ;# two sites, so that the M1 and M2 rails stop short of the partitions' obstructions
set row_halo_y 0.27

# TIED BLOCK PINS
# Each way learns its index from two pins tied in the top. Logic inside the
# way that they feed is constant per copy, which its view cannot show.
set tied_block_pins {u_way*/way_index*}

# POWER GRID
# Straps on M8 and M9 come in pairs at the mesh pitch, VDD then VSS, with the
# bump rows and columns in the gaps between them. VDDA takes a gap of its own.
set mesh_pitch 10.0
set mesh_width 2.0                    ;# M8 and M9 allow 2 um at most
set mesh_spacing 3.0                  ;# room for a 1 um strap at the 1 um spacing of wide wires
set mesh_wide_spacing 1.0
set vdda_width 1.0

# M5 rail straps over the top's own rows. At 10.8 um, the rows beside the
# front's east edge were 10.6 um from a strap and drew their clock leaf
# buffers' current through the 18 nm rails. The offset puts a pair in the
# column west of the front, in the channel between the south ways and 0.35 um
# from the front's east edge.
set rail_strap_pitch 5.4
set rail_strap_width 0.12
set rail_strap_offset 0.84
set rail_strap_spacing 0.072
set rail_stack_rows 7                 ;# M6 pads of the M5 to M8 stacks stay under 0.64 um

# Partition supply bars and the M8 straps between their pairs
set bar_pitch 5.4
set partition_strap_width 2.0
set bar_stack_columns 2               ;# 0.288 um V6 cuts at 0.34 um: M7 pads 0.628 um wide
# Sign-off draws each partition's current where its bars cross the partition's
# centre line, and the bars alone carried it to stacks 5 um away (u_way1 2.12%
# on VDD, u_way3 2.15% on VSS). M7 straps in every gap of the M9 mesh take the
# bars up to the M8 straps every 5 um.
set partition_m7_width 0.544

# Joints west of the front
set vdd_joint_width 1.2
set vss_joint_width 1.8
set joint_clearance 0.32

# The grid's default via arrays break the cut spacing of V6 to V8. The bar
# stacks take the wide V6 cuts at 0.34 um across and V8's pitch along.
set cut_pitch_v6 0.078
set cut_pitch_v7 0.078
set cut_pitch_v8 0.114
set cut_pitch_bars {0.34 0.114}

# PLACEMENT
# The placer raises each packed region to the density its cells need. The
# cells left free and the result FIFO's entries are spread thinly, so that
# they cover the band and the row ends east of the ways.
set place_density 0.05

# UNIT REGIONS
# Flop patterns of the units that the floorplan holds in regions. The stash
# and the merge are packed at the given density, the others fill their part
# of the band.
set stash_units {u_stash.*}
set stash_density 0.55                ;# cells' area over the region's
set engine_units {u_cmd_fifo.* u_engine.* u_ecc_encode.* u_inject.*}
set engine_density 0.55
set merge_units {u_merge.* u_counters.*}
set merge_density 0.50
set result_storage_units {u_result_fifo.g_entry*}
set result_entry_pattern {u_result_fifo.g_entry\\\[INDEX\\\].*}   ;# names keep the backslash before each bracket
set max_plain_channel 12.0
set result_units {u_result_fifo.*}
set result_density 0.18                ;# denser, its read multiplexer overflowed the routing beside the result ports
set apb_units {u_apb_regs.* u_monitor_if.* u_apb_reset.* u_core_bridge.*}
set max_region_utilization 0.70

# CLOCK TREE
# Each partition's clock pin is fed early by the insertion delay that its
# view gives, so paths between levels stay within the 30 ps of skew that the
# partitions' budgets allow. Registers at the ports must lie within 5% of the
# period (47 ps) of the mean arrival.
# The tree spans the whole die. In RVT its registers' mean arrival was
# 751 ps at SS, and every clock gate, which stands a subtree ahead of its
# registers, took that much out of its enable's port budget. LVT buffers and
# clock gates sized to drive their subtree directly shorten both.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_gate_pattern {^ICGx1_ASAP7_75t_[RL]$}
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_cluster_size 40
# The spare groups stand among the stash's registers, and a leaf of 40 sinks
# spread over 36 by 39 um there reached 67 ps of slew at TT. A leaf is held to
# a smaller span.
set clock_cluster_diameter 35         ;# um
# At a bound of 90 ps the top's own registers lie 75 to 90 ps apart at SS.
# A bound of 40 ps left them 98 ps apart, since the builder then keeps 54 ps
# back for what legalizing and routing may add, and a bound of 25 ps gave up
# balancing (top-r5).
set clock_max_skew 90                 ;# ps
set clock_max_slew 60                 ;# ps at the slow corner, under the 60 ps limit at typical

# Each partition's registers, and each leaf's input port registers, should
# meet the top's mean arrival at SS. A clock input fed late moves to an
# earlier branch of the tree through a feed buffer, and one fed early gets
# delay buffers.
set partition_feed_buffer BUFx4_ASAP7_75t_L
set partition_feed_delay 45           ;# ps, of that buffer and its load, from the branch
set partition_feed_wire_delay 0.4     ;# ps per um from the branch to the pin
set partition_feed_reach 100          ;# um
set partition_feed_tries 6
set partition_delay_buffer BUFx2_ASAP7_75t_L
set partition_delay_limit 4
set partition_delay_step 25           ;# ps of one delay buffer at SS
set partition_feed_tolerance 10       ;# ps
set partition_facing_window 10        ;# ps, of the 30 that the levels allow, for the tolerance and the routed tree
set partition_clock_slew 30           ;# ps at the pin, for the views' insertion delay

# TIMING REPAIR
# The sign-off read 356 ps of slew on a scan_en branch 140 um long, which
# the flow's repairs after placement never saw, since case analysis holds
# scan_en in both modes. After the tree and on global routes, slew is
# repaired to 15% under the limit and on the held nets as well.
set repair_slew_margin 15             ;# percent
set eco_slew_margin 30                ;# percent, on the routed top's extracted wires
set scan_enable_span 100.0            ;# um, widest branch of scan_en left on its own driver
set scan_enable_buffer BUFx12f_ASAP7_75t_R

# SCAN ENABLE TREE
# scan_en reaches about 3,000 scan pins. Left to the repairs it became chains
# of small buffers, one of which drove 310 um of wire and read 343 ps of slew
# at sign-off (trial 2 at 888 ps). The tree is built at placement instead,
# level by level over square tiles, each buffer at the centre of its loads,
# so that no net of it spans much more than its tile.
set scan_enable_tiles {12 36 108 324 648}  ;# um, leaf level first, about 26 scan pins a leaf
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set setup_margin 10                   ;# ps
set hold_margin 15                    ;# ps
set hold_buffer_percent 40

# ECO
# Repair reads sign-off's extraction. One session of both corners still
# read setup 1.8 ps better than sign-off on top-r8, because its port budgets
# count from a register that suits SS and FF together, so the margin covers
# that and the nets that the ECO routes anew.
set eco_setup_margin 5                ;# ps
set eco_hold_margin 10                ;# ps

# Hold buffers go from ends that are this short of setup at SS while their
# hold at FF keeps the guard beyond the buffers' own delay. Hold repair
# then brings any end under its margin back to it.
set hold_trim_setup_slack 40          ;# ps
set hold_trim_guard 5                 ;# ps

# SPARE CELLS
# A 40 by 44 um grid over the band, the east column and the north logic, with
# its rows centred on the two halves of the band. Finer grids cover the engine
# and merge registers, and the stash and result FIFO, whose stages have the
# least slack. Registers that the grids leave beyond 36 um from a group of
# their own clock get groups of their own.
set spare_pitch {40 44}
set spare_origin {42.16 22.7}
set spare_dense_grids {
  {20 {u_engine.* u_merge.*}}
  {30 {u_stash.* u_result_fifo.*}}
}
set spare_cover_distance 36.0

# ROUTING
# Signals stay under the power meshes on M8 and M9.
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25

# SCAN
# The partitions' chains 0 to 11 pass through the top on their own ports.
# The top's clk flops take chains 12 to 22 and its pclk flops chain 23.
set scan_chains {clk {12 13 14 15 16 17 18 19 20 21 22} pclk {23}}
set spare_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11}}  ;# spare flops on clk join the partitions' chains
set max_chain_length 1000
set scan_port_edges {left right}      ;# scan ports follow their chains' ends there
