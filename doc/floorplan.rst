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
     - 148.176
     - 88.56
     - 2.16, 177.12
     - MX
   * - ``u_way2``
     - 148.176
     - 88.56
     - 167.616, 177.12
     - MX
   * - ``u_way1``
     - 148.176
     - 88.56
     - 2.16, 0
     - R0
   * - ``u_way3``
     - 148.176
     - 88.56
     - 154.656, 0
     - R0
   * - ``u_front`` (estimate)
     - 60.048
     - 64.8
     - 2.16, 99.36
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

The way's size is that of its first floorplan. The front's size is an estimate
from a trial synthesis (4,856 cells, 863 um2) with its 578 header pins on one
edge. Both are recomputed when the partitions' abstracts exist.

Area
----

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - die
     - 112,733
   * - four ways
     - 52,490
   * - front (estimate)
     - 3,891
   * - monitor with its keep-out
     - 1,024
   * - rows free for the top's own logic
     - 52,391
   * - top's own cells after the scan swap and placement
     - 5,010

The top's own cells fill under a tenth of the rows that the partitions leave.
Utilization counted as cells, taps and macros over the core is about 56%. The
outline cannot shrink, since both its height and its aspect ratio are fixed, so
the free area is top-logic area: placement spreads the top's cells over it at a
target density of 0.12.

Rows and channels
-----------------

Ways 0 and 1 stand against the west core edge, and the front sits between them
in the band. Ways 2 and 3 follow to the east:

- The north gap between ways 0 and 2 is 17.28 um wide. It holds the APB
  registers and the monitor interface, under the APB ports.
- The south gap between ways 1 and 3 is 4.32 um wide.
- The band between the rows is 88.56 um high. The front leaves 10.8 um below it
  and 12.96 um above it.
- The north row ends at 315.8 um and the south row at 302.8 um. The row ends
  east of them hold the stash, merge and result FIFO, next to the result ports.

Every space between partitions holds rows, so no channel is closed to the top's
logic. The only area without rows is the monitor's keep-out. One row is left
free above and below each partition, so that no rail lies on a partition's
edge.

The way's pins lie within its west 97 um. Way 3 is placed so that its east end,
which has no pins, lies under the keep-out: a pin under the keep-out could only
leave sideways through the 1.7 um between the way and the keep-out. The
floorplan stage stops if any south way's pin lies within 2 um of the keep-out's
span.

Port registers
--------------

Each top flop that meets a partition pin is held in a strip 8.64 um deep beside
that edge of the partition, spanning the pins that it serves. The strips keep
these flops within the 10 um that the partition budgets allow for:

.. list-table::
   :header-rows: 1

   * - strip
     - flops
     - serves
   * - east of ``u_front``
     - 186
     - request register and context
   * - south of ``u_way0`` and ``u_way2``
     - 55 each
     - way result registers
   * - north of ``u_way1`` and ``u_way3``
     - 55 each
     - way result registers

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
     - along the front, 99.4 to 164.2
   * - ``upd_*``, ``clk``, ``rst_n``
     - west
     - the band, 90.7 to 175.0
   * - ``res_*``
     - east
     - anywhere
   * - ``apb_*``, ``pclk``, ``presetn``, ``mon_alarm``
     - north
     - the gap between ways 0 and 2, 152.5 to 165.5
   * - ``scan_*``, ``test_mode``
     - any
     - where their chains are shortest

No pin is placed along the span of a way that touches an edge. Pins use M4 and
M6 on the west and east edges and M5 and M7 on the north and south edges.

Power grid
----------

The top's rows have M1 and M2 rails and M5 straps (0.12 um wide, pairs every
10.8 um). VDD and VSS meshes on M8 (horizontal) and M9 (vertical) cover the die:
straps 2 um wide, the widest that both layers allow, in VDD and VSS pairs every
10 um with 3 um between them. The 3 um leaves room for a 1 um strap at the 1 um
spacing that wide wires need. The M5 straps join the M8 mesh through via
stacks, and the partitions' M6 supply bars join the M9 mesh through stacks from
M6 to M9.

We assume a flip-chip bump array at a 40 um pitch in both directions, with
16 um pads, VDD and VSS alternating in both directions. The first column lies at
32.16 um and the first row at 32.84 um, centring the array on the die. Each bump
column and row lies in the gap of a VDD and VSS pair, so every pad has two straps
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

Via arrays use a cut pitch of 0.078 um on V6 and V7 and 0.114 um on V8, because
the grid's default arrays break the kit's cut spacing there.

What is not checked yet
-----------------------

- The partitions' real abstracts. The way's is written from its first
  floorplan and the front's is an estimate.
- Static IR drop of VDD, VSS and VDDA. The mesh has been checked for
  connectivity only.
- DRC of the grid's via stacks.
