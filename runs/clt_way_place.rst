Way placement (way-p1 to way-p4)
================================

The way holds four SRAMs of 16.72 x 84 um with their pins on the left edge.
They stand in two facing pairs across two logic strips: slot 0 of both banks
faces the west strip and slot 1 the east strip, so each decoder reads from
its own strip. The mirrored SRAM of each pair (MY) is on the west side and
the back edges of the two pairs meet in the middle.

.. image:: clt_way_place.png

Outline
-------

The core is one SRAM high, 312 rows (84.24 um), and its width comes from the
area at 52%. With 2.16 um margins the SRAMs sit on the M4 track grid, since
2.16 um is a whole number of rows and of M4 pitches.

.. list-table::
   :header-rows: 1

   * - run
     - counted cell area (um2)
     - SRAMs (um2)
     - taps, estimate (um2)
     - core (um)
     - die (um)
   * - way-p1
     - 584.1
     - 5,617.9
     - 91.0
     - 143.856 x 84.24
     - 148.176 x 88.56
   * - way-p2, way-p3
     - 607.9
     - 5,617.9
     - 91.0
     - 144.288 x 84.24
     - 148.608 x 88.56

way-p2 adds a BUFx3 for each signal port to the counted area, because repair
puts one on every port. The logic strips stay 38.448 um wide, and the extra
0.432 um is left at the east end. Each strip has about 2,870 um2 of rows
outside the SRAM halos, and the cells of both strips take 621 um2 in way-p3,
so the five hold buffers that each SRAM input
may need later (138 inputs a SRAM, 5 x 0.087 um2 each, 60 um2 a SRAM) fit
beside the pins.

The 272 signal pins are on M5 along the north edge, which faces the band
between the way rows at the top. They fall between 0.8 and 97 um from the
west end.

Scan enable path (way-p2)
-------------------------

way-p2 missed setup by 10.3 ps, all on paths from ``scan_en`` to the SE pins
of the 950 scan flops:

::

   400.0  400.0 ^ input external delay
    16.4  416.4 ^ scan_en (in)
   137.0  723.8 ^ load_slew638/Y (BUFx3_ASAP7_75t_R)
   119.5  843.3 ^ rebuffer348/Y (BUFx3_ASAP7_75t_R)
     2.0  845.3 ^ read_word1[64]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                 -10.3   slack (VIOLATED)

The provisional SDC had given ``scan_en`` the same 400 ps input delay as the
request bus. In functional mode ``scan_en`` and ``test_mode`` are held at 0,
as sign-off's functional mode holds them, so the provisional SDC now sets case
analysis on both. Shift timing at 100 MHz is left to the shift constraints.

Held at a constant, ``scan_en`` then lost its buffer tree in way-p3: repair
leaves the net of a port under case analysis alone, and the SDC gave that port
no driving cell, so it drove all 950 SE pins. way-p4 gives every input but the
clock the BUFx2 driver and repairs the case-analysis ports too, and
``scan_en`` now drives four buffers.

In way-p3 the worst path is the slot 1 correction, from the read register
through the syndrome tree to the corrected entry:

::

   111.9  111.9 ^ read_word1[87]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    48.7  567.8 ^ _4301_/Y (XOR2x1_ASAP7_75t_R)
    52.2  816.9 ^ _4675_/Y (XOR2x2_ASAP7_75t_R)
                  870.1   data required time
                   53.1   slack (MET)

In way-p4 it is the same correction in slot 0, from ``read_word0[73]`` to
``checked_entry0[49]``, with 73.8 ps to spare.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - utilization
   * - way-p1
     - +18.7
     - 0
     - +13.0
     - 3,536
     - 51.9%
   * - way-p2
     - -10.3
     - -202.2
     - +19.2
     - 3,504
     - 51.7%
   * - way-p3
     - +53.1
     - 0
     - +19.3
     - 3,456
     - 51.7%
   * - way-p4
     - +73.8
     - 0
     - +19.4
     - 3,527
     - 51.8%

Synthesis gives 3,093 cells, 950 of them flops, against the specification's
estimate of 21,000 for the way. Of the placed cells in way-p4, 110 are LVT and
none SLVT.

Not checked
-----------

- The constraints are provisional: 400 ps input and output delays on every
  data port, a BUFx2 driver and a 4 fF load.
- Clocks are ideal, and hold is read only at the slow corner.
- The placement is not routed, so congestion over the SRAMs and at the pin
  edge is unknown.
