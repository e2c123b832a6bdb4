Top-level floorplan
===================

The top ``clt_top`` holds four ways in two rows along its north and south edges,
the front at the west end of the band between the rows, and the monitor in the
band at 65% of the width and 40% of the height. The top's own logic fills the
band and the row ends. Top-level wires may cross a partition only on M7, which
runs north to south, so every east-west bus stays in the band.

Outline
-------

The height is set by the monitor, not by area. Its centre lies at 0.40 H, its
keep-out reaches 16 um below the centre (half the 24 um monitor and the 4 um
halo), and a way row lies under the keep-out. With the way's abstract 88.56 um
high, the height must be at least

   H >= (88.56 + 16) / 0.40 = 261.4 um.

We take H = 265.68 um, which is a whole number of rows (984 of 0.27 um) and puts
the monitor's lower edge, 0.40 H - 12 = 94.272 um, on the 0.192 um grid where
the M4 to M7 tracks meet. The south ways then end 1.71 um below the keep-out.

The width follows from the 1.6:1 aspect ratio, 1.6 x 265.68 = 425.1 um. We take
W = 424.32 um, the nearest width that puts the monitor's left edge,
0.65 W - 12 = 263.808 um, on the same grid. The ratio is 1.597, and the monitor's
centre lies exactly at 65% and 40%.

Neither size depends on the partitions' widths. The placed way (148.608 x
88.56 um) and front (47.088 x 57.24 um) only set where the rows end and how
wide the channels are. A row of two ways and the 17.28 um gap between them takes
314.5 um of the 420 um core, so the ways fit with room to spare.

The west and east core margins are 2.16 um, for the pins. The rows reach the
north and south edges, because the way rows lie flush with them.

.. list-table:: Sizes and positions (um)
   :header-rows: 1

   * - item
     - width
     - height
     - lower-left corner
     - orientation
   * - die
     - 424.32
     - 265.68
     - 0, 0
     -
   * - ``u_way0``
     - 148.608
     - 88.56
     - 2.16, 177.12
     - MX
   * - ``u_way2``
     - 148.608
     - 88.56
     - 168.048, 177.12
     - MX
   * - ``u_way1``
     - 148.608
     - 88.56
     - 2.16, 0
     - R0
   * - ``u_way3``
     - 148.608
     - 88.56
     - 155.088, 0
     - R0
   * - ``u_front``
     - 47.088
     - 57.24
     - 6.48, 103.68
     - R0
   * - ``u_procmon``
     - 24
     - 24
     - 263.808, 94.272
     - R0
   * - keep-out
     - 32
     - 32
     - 259.808, 90.272
     -

Both partition sizes are those of their placed abstracts. The front stands
4.32 um in from the west core edge. That column of rows holds the buffers of
the 578 header ports, which have no other room, since the front's header pins
face the die edge.

Area
----

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - die
     - 112,733
   * - four ways
     - 52,643
   * - front
     - 2,695
   * - monitor with its keep-out
     - 1,024
   * - top's own cells after the scan swap, repair and placement
     - 6,383
   * - taps and end caps
     - 223

The top's own cells fill about a tenth of the rows that the partitions leave.
Utilization counted as cells, taps and macros over the core is 56.0%. The
outline cannot shrink, since both its height and its aspect ratio are fixed, so
the free area is top-logic area.

Rows and channels
-----------------

Ways 0 and 1 stand against the west core edge, and the front sits between them
in the band. Ways 2 and 3 follow to the east:

- The north gap between ways 0 and 2 is 17.28 um wide. It holds the APB
  registers, the monitor interface and the core side of the register
  crossings, under the APB ports.
- The south gap between ways 1 and 3 is 4.32 um wide.
- The band between the rows is 88.56 um high. The front leaves 15.12 um below
  it and 16.2 um above it, and both hold the command FIFO and the engine.
- The north row ends at 316.66 um and the south row at 303.70 um. The row ends
  east of them hold the result FIFO's entries.

Every space between partitions holds rows. The only area without rows is the
monitor's keep-out. One row is left free above and below each partition, and
rows stop two sites (0.108 um) short of a partition's west and east edges, so
that no rail touches a partition's obstruction. Rows that ended on the edge
gave 4,802 shorts between the M1 and M2 rails and the partitions in top-r2
(run record "Top clock tree and routing").

The way's pins lie between 49 and 148 um from its west end. Way 3 is placed so
that none lies within 2 um of the keep-out's span: its pins end at 302.3 um,
east of the keep-out, and the rest lie west of 252 um. A pin under the keep-out
could only leave sideways through the 1.7 um between the way and the keep-out,
so the floorplan stage stops if any south way's pin lies within 2 um of the
keep-out's span.

Port registers
--------------

Each top flop that meets a partition pin is held in a strip 8.64 um deep beside
that edge of the partition, spanning the pins that it serves. The strips keep
these flops within the 10 um that the partition budgets allow for. Where
synthesis put an inverter between a flop's QN and the partition pin, the
inverter is held in the strip with its flop.

.. list-table::
   :header-rows: 1

   * - strip
     - cells
     - serves
   * - east of ``u_front``
     - 460
     - request register, context, injection stage and their inverters
   * - south of ``u_way0`` and ``u_way2``
     - 58 and 57
     - way result registers
   * - north of ``u_way1`` and ``u_way3``
     - 57 each
     - way result registers

The credit return is the one exception. It is registered once from
``res_ready``, which arrives 425 ps into the cycle on the east edge, and
drives the front's pin at the west end. Its flop therefore stays by the
result ports, and the wire to the front takes the whole next cycle. This
breaks the 10 um rule for one signal. The RTL needs a register at each end of
that route to keep it.

Unit regions
------------

The top's units stand where the data flow puts them. Each is a region whose
group holds the unit's flops and the logic that only those flops read, since
the placer keeps every other cell out of a region. Regions are sized from
their cells' area at the density in the table. The floorplan stage stops if a
region is more than 70% full.

.. list-table::
   :header-rows: 1

   * - region
     - units
     - where (um)
     - cells
     - density
   * - engine
     - command FIFO, engine, ECC encoder, injection stage
     - above and below the front, x 2.2 to 59.9, and a column east of its
       strip, x 62.2 to 66.1
     - 4,547
     - 55%
   * - stash
     - stash entries, compare and select
     - east of the engine's column, x 66.1 to 120.1, y 97.2 to 168.5
     - 9,673
     - 55%
   * - merge
     - merge, counters
     - x 138.2 to 148.6, y 97.2 to 168.5
     - 2,101
     - 49%
   * - result entries
     - the result FIFO's 23 entries, one strip each
     - across the band east of the keep-out and the row ends east of the ways
     - 125 each
     - 24%
   * - results
     - the result FIFO's output stage and read multiplexer
     - against the east edge, x 410 to 422, across the band
     - 1,799
     - 25%
   * - apb
     - APB registers, monitor interface, core side of the crossings
     - the north gap between ways 0 and 2
     - 499
     - 6%

Cells outside these regions are spread at a density of 0.05. The placer
raises the density of each packed region to what its cells need. Cell counts
are those of top-r5.

The reasons for each place:

- The stash compares the request register's 64-bit key against 32 entries in
  one cycle. The request register stands in the front's strip, so the stash
  stands right beside it. With the stash spread over the band, the compares
  missed by 275 ps (run record "Top floorplan, grid and first placement").
- The command FIFO takes the update ports within 515 ps of input delay, so it
  stays at the west edge. The ECC encoder between the engine and the injection
  stage is 12 XOR levels deep and joins the engine's region.
- The merge reads the four way result strips and the stash in one cycle,
  through about 16 levels of logic. It stands at the mean x of its five
  sources. At the east edge the paths from ways 0 and 1 missed by 87 ps in
  top-p2 (run record "Top placement").
- The output register of the result FIFO takes ``res_ready`` on all its 128
  bits, 425 ps into the cycle, so the output stage is packed at the east edge,
  and the result ports keep to the band's span of that edge. The stage holds
  the 23-to-1 read multiplexer too. Packed at 45% it overflowed the global
  routes beside the result ports, so it is packed at 25%.
- Each of the 23 entries is written through a clock gate of its own. Spread
  over the whole east end, each gate's registers needed a subtree that
  clocked the gate 450 ps ahead of them, and the gate's enable, which comes
  from ``res_ready``, missed by 215 ps. Each entry is therefore a strip across
  one of the three areas of the east end (8, 7 and 8 strips), and the strips
  are stacked evenly, so that no gap between them exceeds the 12 um of a plain
  channel. The floorplan stage stops if one would.

Cells that a later stage adds inside a region join its group, and buffers that
repair adds outside a region leave it, before each database is saved.
Otherwise legalization moves them up to 250 um to reach the region of their
group.

Monitor keep-out
----------------

The monitor's lower-left corner is snapped to the 0.192 um grid, so its pins and
its M7 supply straps lie on the top's tracks. The keep-out around it is:

- a placement blockage over the monitor and its 4 um halo, with the rows split
  around it, so that no cell, tap or filler enters;
- routing blockages on M1 to M7 over the monitor and the halo.

The halo is left open on M4 and M5 above the monitor's pins, from 271.0 to
280.7 um. That opening is a bay closed on three sides by the monitor and the
blocked halo, so the only wires that enter it end on a monitor pin. We chose
this over a blockage that admits chosen nets, which the router does not offer.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um)
   * - ``hdr_*``
     - west
     - along the front, 103.7 to 160.9
   * - ``upd_*``, ``clk``, ``rst_n``
     - west
     - the band, 90.7 to 175.0
   * - ``res_*``
     - east
     - the band, 88.6 to 177.1
   * - ``apb_*``, ``pclk``, ``presetn``, ``mon_alarm``
     - north
     - the gap between ways 0 and 2, 152.9 to 165.9
   * - ``scan_in[23:12]``, ``scan_out[23:12]``
     - west or east
     - beside the first or last flop of their chain
   * - other ``scan_*``, ``test_mode``
     - any
     - where the pin placer puts them

No pin is placed along the span of a way that touches an edge, nor beside a
pair of M5 rail straps on the north and south edges, since the straps run to
the edge and a pin beside them broke their end-of-line rule in top-r2. Pins use M4 and
M6 on the west and east edges and M5 and M7 on the north and south edges. The
top's own scan ports are moved once the chains are stitched, to the point of
the west or east edge nearest the chain's end, because their budget of 40% of
the period (355 ps at 888 ps, 376 ps at 941 ps) leaves no time for a route
across the die.

Scan chains
-----------

The top's flops are stitched by location into chains 12 to 22 on ``clk``
(969 or 970 flops each) and chain 23 on ``pclk`` (90 flops). Falling-edge
flops come first in their clock's order. A chain never ends on a
synchronizer's first stage. The partitions' chains 0 to 11 run inside them on
their own scan ports.

Power grid
----------

The top's rows have M1 and M2 rails and M5 straps (0.12 um wide, pairs every
5.4 um). VDD and VSS meshes on M8 (horizontal) and M9 (vertical) cover the die:
straps 2 um wide, the widest that both layers allow, in VDD and VSS pairs every
10 um with 3 um between them. The 3 um leaves room for a 1 um strap at the 1 um
spacing that wide wires need. The M5 straps join the M8 mesh through via
stacks, and the partitions' M6 supply bars join the M9 mesh through stacks from
M6 to M9. The M5 strap offset puts a pair in the column of rows west of the
front, in the channel between the south ways and 0.35 um from the front's east
edge, so that no row of the top is more than about 3.5 um from a strap.

The mesh's M8 straps stop over the partitions. In their place, M8 straps of
2 um run over each partition in the gaps between its bar pairs, VDD and VSS in
turn every 5.4 um and 1.36 um from the bars' stack pads, and join the M9
straps across the partition. The column west of the front lies under no mesh
strap, and two M9 joints drawn by the grid stage feed it: VDD at the core's
edge (1.2 um wide) and VSS 0.32 um short of the front (1.8 um wide), 1 um
apart, from the south ways to the north ways.

We assume flip-chip bumps with 16 um pads in two arrays of a 40 um pitch,
VDD and VSS alternating in both directions. The first array's first column
lies at 32.16 um and its first row at 32.84 um. The second array stands at the
centres of the first one's squares, from (52.16, 52.84) um, so neighbours are
28.3 um apart. It was added because the ways, fed by M9 alone, dropped over 2%
at the top with the first array (run record "Top power grid"). Each bump
column and row lies in the gap of a VDD and VSS pair, so every pad has straps
of its own net under it. The bump list is data in ``flow/clt_top/bumps.tcl``.
A bump feeds each M9 strap of its net under its pad at three points, and these
points are the sign-off's sources.

VDDA is a separate net from the two bump sites nearest the monitor, at
(272.16, 72.84) and (272.16, 112.84). It runs down one 1 um M9 strap at
x = 277.16 um, in a gap of the mesh, from 64.84 to 120.84 um, and along one 1 um
M8 strap over the monitor at y = 107.84 um, which takes both of the monitor's M7
VDDA straps. Over the monitor its own grid replaces the mesh's M8 with that
strap and VSS straps in the mesh's places, which take the monitor's M7 VSS
straps to the VSS mesh. VDDA touches nothing else.

The grid's default via arrays break the deck's cut spacing and the 0.64 um
widest pad that M6 and M7 allow, so each connection has its own:

- M5 to M8: cuts at 0.078 um, at most seven rows, so that the M6 pads are
  0.5 um tall.
- M6 bars to M9: the wide V6 cuts (0.288 um) at 0.34 um across and 0.114 um
  along, two columns, so that the M7 pads are 0.628 um wide.
- M7 to M8 over the monitor 0.078 um, and M8 to M9 0.114 um.

The flow's layout check solves VDD, VSS and VDDA from the same feed points
with the sign-off's layer resistances, each partition at its own sign-off
power and the top's cells at the workload's rates, and holds the top's cells
and the partitions' pins to the top's 2.0% share. The top has no supply pins.

Clock trees
-----------

``clk`` enters on the west edge, among the update ports, and ``pclk`` on the
north edge, among the APB ports. Each partition's clock pin is a sink whose
insertion delay the tree builder takes from the partition's timing view, so
it feeds each partition early by that much. The monitor's clock pin is a sink
of ``pclk``. The trees are built as follows:

- Buffers are LVT (BUFx4, BUFx8, BUFx12f), with clock wires estimated on M5.
  In RVT the registers' mean arrival was 751 ps at SS, which every clock gate
  enable driven from a port paid for in full.
- The 74 clock gates are sized from ICGx1 to ICGx4 before the tree, so that a
  gate drives the first level of its subtree itself.
- The skew bound is 90 ps. The builder counts the partitions' early feed as
  skew on purpose and holds about 80 ps back for it, and under a bound of
  25 ps it stopped balancing.
- The leaf net into the monitor's clock pin keeps the default routing rule,
  since the pin bay above the monitor is two tracks wide.

In top-r8 the registers of ``clk`` lie 192 to 473 ps from the port at SS
(128 to 314 ps at FF), and those of ``pclk`` 147 to 183 ps. Most of the spread
is in the clock gates' subtrees. Measured from each partition's clock pin plus
its view's insertion delay, the partitions' registers lie 3 to 28 ps ahead of
the top's port registers beside them at SS, and 6 to 15 ps at FF, within the
30 ps that the budgets allow (run record "Top clock tree and routing").

Routing
-------

Signals and clocks use M2 to M7, with a 25% adjustment of every layer at
global route. M8 and M9 carry only the grid. The tightest gcell lies in the
result FIFO's output stage at 97% of its tracks. The last setup misses are
repaired on the routed, extracted database in an ECO stage before the final
files are written.

What is not checked yet
-----------------------

- Flat timing across the levels with each level's extracted parasitics.
