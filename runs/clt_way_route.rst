Way clock tree and routing (way-r1 to way-r3)
=============================================

The way is taken from its placed database to GDS by ``make backend-clt_way``:
clock tree and repair, global route with repair, fill and detailed route, the
final database, DEF, netlist, SPEF and GDS, and the views for the top. Each
stage repairs setup at the slow corner and hold at the fast one, in the
functional and the shift mode, with the SRAM's typical view at both corners.
The whole back end takes about 15 s on four threads.

.. image:: clt_way_route.png

Figures below are from way-r3 unless a row names another run. Flow figures are
the router's own, on estimated wires up to global route and on extracted wires
after. Sign-off figures are from ``make signoff-clt_way``. Paths through the
SRAM rest on its typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - overflow
     - DRC
   * - placement (ideal clock)
     - -60.7
     - -150.3
     - +19.1
     - not routed
     - not routed
   * - clock tree
     - +44.9
     - 0
     - +15.0
     - not routed
     - not routed
   * - global route
     - +33.4
     - 0
     - +15.0
     - 0
     - not routed
   * - detailed route, extracted
     - +42.6
     - 0
     - +10.4
     - 0
     - 0
   * - sign-off
     - +55.3
     - 0
     - +7.9
     - 0
     - 0

Placement misses setup only on the output ports, whose registers drive them
through the inverter that the scan flop's QN needs. The repair after the tree
sizes these. At sign-off the worst path is still such an output
(``lkp_entry[85]``, +55.3 ps), and the slot 0 correction from
``read_word0[103]`` to ``checked_entry0[19]`` follows at +59.8 ps.

Clock tree
----------

The tree is built from BUFx4, BUFx8 and BUFx12f (RVT), with the clock wires
estimated on M5 and the skew held to 25 ps. It has 34 buffers in three levels
over 954 sinks (950 flops and the four SRAMs).

The SRAM clock pins stay on the clock net while the tree is built. The builder
clusters them with the flops of their logic strip, so they are not on a macro
tree of their own and no disconnect is needed. Their mid arrivals at SS lie
from 185.8 to 199.1 ps against the registers' mean of 186.9 ps
(``reports/cts_clock_SS.rpt``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, way-r3)
     - value
   * - mean clock arrival, SS
     - 169.0 ps
   * - mean clock arrival, FF
     - 88.8 ps
   * - clock skew
     - 11.2 ps
   * - port register skew
     - 5.6 ps
   * - clock pin slew at typical
     - 37.3 ps

Hold
----

The repairs add 455 hold buffers. Most sit on the request inputs, whose
minimum input delay is 0 at the mean clock arrival, so a flop clocked later
than the mean misses hold by up to 25 ps at FF before repair. The rest are on
scan paths in the shift mode and on the SRAM inputs, which need 50 ps of hold.

The worst hold path at sign-off runs from ``scan_in[1]`` to the first flop of
its chain:

::

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: checked_key[19]$_DFF_P_ (SI)
                                           0.0079   slack (MET)

Repair pads hold by 15 ps on its own estimates. Extraction takes 4 to 5 ps
off, and sign-off a little more. way-r1 padded by 10 ps and ended at +6.4 ps.
The 15 ps of way-r3 leaves +7.9 ps, which keeps the 4 to 6 ps that flat
timing at the top is known to cost inside a partition, with little to spare.

Routing
-------

Signals and clocks use M2 to M6 with a 25% adjustment on every layer. The
first global routes overflow on 1,680 gcell edges. The extra rounds clear
them, and the final report shows no overflow at 8.8% of the tracks. Detailed routing ends with 0 violations, and the router's
check on the final database finds none either. The technology LEF has no
antenna rules, so the antenna check has nothing to find.

Decap and filler cells of both Vt flavours close every row before detailed
routing, so that no decap is put next to finished wires. Taps stay as
placed.

GDS
---

The GDS is the final DEF merged with the platform's cell layouts by KLayout,
streamed with the platform's layer map, with every cell kept as an instance.
The SRAMs have no layout and stay empty cells, which sign-off takes as black
boxes by their LEF pins. The merge stops on any other cell without a layout.
Given only the RVT cell layouts, it failed on the LVT cells as it should:

::

   ERROR: cell DECAPx10_ASAP7_75t_L has no layout
   ERROR: cell FILLERxp5_ASAP7_75t_L has no layout

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - hold (ps)
     - area (um2)
     - result
   * - way-r1
     - first back end, hold padded by 10 ps
     - +55.6
     - +6.4
     - 6,324
     - routed clean; sign-off timing passes
   * - way-r2
     - hold padded by 15 ps
     - +67.7
     - +12.0
     - 6,324
     - one scan chain of two stitched, 475 SI pins undriven
   * - way-r3
     - way-r2 rebuilt on the corrected scan stitch
     - +55.3
     - +7.9
     - 6,324
     - routed clean; sign-off timing passes

WNS and hold are sign-off's. Area counts cells, taps and SRAMs without fill,
52.0% of the floorplan's core. way-r2 was built while the scan stitch was
being changed, and stitched only chain 0. Its sign-off failed ``structure``
and ``constrained`` on the open chain, and way-r3 rebuilt the whole flow from
synthesis once the stitch was committed.

Not checked
-----------

- Static IR drop and power: both need the top's testbench, which does not
  build yet.
- The partition's hold inside flat timing at the top.
