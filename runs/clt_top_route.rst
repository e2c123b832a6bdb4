Top clock tree and routing (top-r1 to top-r8)
=============================================

The top is taken from placement to GDS by ``make backend-clt_top``: clock
trees and repair, global route with repair, fill and detailed route, an ECO
on the routed database, the final database, DEF, netlist and SPEF, and the
GDS merged with the partitions' GDS. It reads the routed partitions' own
abstracts and timing views (``build/clt_way``, ``build/clt_front``), written
with the slow corner's view and one corner a session, so every figure that
crosses a partition pin rests on those views. Paths through the SRAMs rest on
their typical view and are estimates. The whole back end of the top takes
about four minutes on four threads.

.. image:: clt_top_route.png

Flow figures are the router's own, on estimated wires up to global route and
on extracted wires after. Setup is at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock tree WNS (ps)
     - routed WNS (ps)
     - hold (ps)
     - overflow
     - DRC
   * - top-r1
     - first tree, RVT buffers, result FIFO entries spread over the east end
     - -214.9
     - not routed
     - +3.6
     - not routed
     - not routed
   * - top-r2
     - each result FIFO entry in a strip of its own
     - -201.2
     - not extracted
     - not kept
     - 1 edge
     - 4,805
   * - top-r3
     - LVT tree buffers, clock gates ICGx4, rows and pins clear of the grid
     - -16.4
     - +17.1
     - +8.4
     - 1 edge
     - 1
   * - top-r4
     - M9 joints west of the front taken out, output stage at 35%
     - not kept
     - -2.1
     - +6.7
     - 1 edge
     - 0
   * - top-r5
     - a buffer at every scan output, output stage at 25%
     - -21.0
     - +16.1
     - +5.4
     - 7 tracks
     - 0
   * - top-r6
     - skew bound of 90 ps, output stage at 18%
     - -43.2
     - +11.2
     - +6.8
     - 1 edge
     - 0
   * - top-r7
     - the monitor's clock net on the default rule
     - -43.2
     - +6.3
     - +7.5
     - 13 tracks
     - 0
   * - top-r8
     - top-r7 with the ECO stage
     - -43.2
     - +19.9
     - +10.0
     - 13 tracks
     - 0

Overflow counts the gcell edges (or tracks) whose wires exceed the global
router's capacity after its 25% adjustment. From top-r5 on, no edge exceeds
the tracks that are really there (``GRT-9010 ... all have free tracks``), and
detailed routing closes with no violation.

Clock tree
----------

``clk`` enters on the west edge and ``pclk`` on the north edge. Each
partition's clock pin is a sink whose insertion delay the tree builder takes
from the partition's view (``max_clock_tree_path``), so it feeds each
partition early by that much. The monitor's clock pin is a sink on ``pclk``.

The first tree (top-r1) had 400 to 717 ps of latency and missed setup by
215 ps, all on the result FIFO's clock gates:

::

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_result_fifo.g_entry[16].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
   CTS-0927 clk reaches a clock gate or divider 457.8 ps before its last register.
                                                  -214.9   slack (VIOLATED)

The input delay of ``res_ready`` counts from the registers' mean arrival
(751 ps), while each entry's clock gate stands a whole subtree ahead of its
registers, since the entries were spread over the east end. Two changes
followed:

- Each of the 23 entries is held in a strip of its own across the east end
  ("Top-level floorplan", Unit regions), so that its gate's subtree is short. In top-r2 this
  halved the tree's wire, but the gates still stood 413 ps ahead.
- The tree is built from LVT buffers and the 74 clock gates are sized up from
  ICGx1 to ICGx4 before the tree, so that a gate drives its subtree's first
  level itself. In top-r3 the latency fell to 270 to 520 ps, the gates stood
  251 ps ahead and setup missed by 16 ps after the tree.

The enable still comes from ``res_ready`` through the FIFO's push logic (the
bypass when the FIFO is empty), so the path keeps little margin. Writing an
entry on every valid descriptor, whether or not it is bypassed, would take
``res_ready`` out of the gates' enables; that is a change of the RTL.

The builder counts the partitions' early feed as skew on purpose and keeps
about 80 ps back for it. Under the partitions' bound of 25 ps it gave up
balancing (registers 257 ps apart in top-r5); under 90 ps they lie 247 ps
apart, most of it in the clock gates' subtrees. Hold repair then adds about
10,600 buffers, most on scan paths between gated and free registers in the
shift mode and on inputs whose minimum delay is 0 at the mean arrival.

.. list-table:: Clock of top-r8, final database
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - latency of ``clk``, earliest to latest register pin
     - 192 to 473 ps
     - 128 to 314 ps
   * - mean register arrival of ``clk``, after the tree
     - 455.1 ps
     - 291.7 ps
   * - latency of ``pclk``
     - 147 to 183 ps
     -
   * - clock buffers
     - 641 on ``clk`` in 11 levels, 12 on ``pclk`` in 4
     -

Skew between the levels is read as the partition's own registers (its clock
pin's arrival plus the insertion delay that its view gives at that pin's
slew) against the mean arrival of the top's port registers in the strip
beside it:

.. list-table:: Skew between levels, top-r8 (partition minus top port registers)
   :header-rows: 1

   * - partition
     - SS (ps)
     - FF (ps)
   * - ``u_front``
     - -24.3
     - -15.4
   * - ``u_way0``
     - -18.0
     - -6.5
   * - ``u_way1``
     - -28.3
     - -14.1
   * - ``u_way2``
     - -3.3
     - -10.2
   * - ``u_way3``
     - -6.2
     - -11.2

Every mean lies within the 30 ps that the partitions' budgets allow. The
front's strip spreads from 40 ps before its mean to 5 ps after it, so a few of
its port registers see more than 30 ps.

Routing
-------

Signals and clocks use M2 to M7 with a 25% adjustment on every layer; M8 and
M9 carry only the grid, and routing blockages keep M1 to M7 off the monitor
and its halo except for the bay above its pins.

top-r2 ended detailed routing with 4,805 violations:

::

   4802 violation type: Short   (net:VDD/VSS inst:u_way0..3, u_front, M1 and M2)
      2 violation type: Lef58EolKeepOut   (apb_pwdata[16], apb_paddr[0] against VSS, M5)
      1 violation type: Metal Spacing   (VDD against VSS, M9, x 3.58 to 4.10 um)

The rows ran up to the partitions' edges, so their rails touched the
partitions' obstructions. They now stop two sites short. The APB pins stood
beside the M5 rail straps, which run to the north edge, and pins now keep off
each strap pair. Extraction also stopped on the two pins (``RCX-0577``). The
M9 marker is a pair of joints that the grid builder adds west of the front,
which the grid stage now takes out ("Top-level floorplan", Power grid). top-r4 routed
with no violation.

The last overflowed edges lay beside the result ports, where the result
FIFO's 23-to-1 read multiplexer was packed with the output register: 106% of
the routable tracks at (417, 106) um in top-r3 at a density of 45%. At 18% the
tightest gcell is at 97%. In top-r6 one vertical edge was left at the
monitor's pin bay (271.3, 118.0) um, where the ``pclk`` leaf to the monitor
took three tracks of two under the tree's non-default rule. That net now
keeps the default rule.

ECO
---

The first sign-off run of top-r7 missed setup at SS by 4.0 ps on seven
endpoints, all input paths of the update link that carry hold buffers:

::

   fail setup/func/SS: -0.003997 ns (at least 0), upd_data[72] to
   u_cmd_fifo.arrival_data[72]$_DFF_P_/D; 7 of 23346 endpoints miss, by 0.0118 ns in all

The flow's own extraction read the same layout at +6.3 ps. The ECO stage
(``make eco-clt_top``, on ``5_2_detail_route.odb``) repairs setup and hold on extracted parasitics
with a 20 ps setup margin, takes fill out, routes the changed nets again and
fills the rows anew. In top-r8 it
resized 113 cells and added 151 hold buffers. Detailed routing of the
changed nets closed with no violation, and the final check found none.

Checks
------

The flow's layout check (``make check-clt_top``) now passes on the placed
top. It had failed on three things that are not faults, and judges them by
their causes instead:

- The grid is solved from the bump pads, each a source over the M9 straps of
  its net, since the top has no supply pins. All shapes of VDD, VSS and VDDA
  are connected.
- A block input held constant passes only if a tie cell drives it and the
  level lists it (the ways' ``way_index``), or if a port under case analysis
  drives it (``scan_en``), and only if the timer's count of tied pins equals
  the check's own.
- An unconstrained endpoint passes only if its driver is a pin that a
  ``set_max_delay`` bounds, as the monitor's alarm into its synchronizer.

On the first stitched top it failed as it should, on the gates that now end
the scan chains, which were not yet on the supplies:

::

   CHECK FAIL supply: scan_out_gate_12/VDD is not connected

The stitch now connects them. The
floorplan check (``scripts/check_floorplan.py``) passes the top and the way
on every item but one, ``every chain ends on a scan_out port``, because it
follows a chain's end through buffers and inverters and not through the AND
with ``scan_en`` that now ends each chain.

Cells and area
--------------

top-r8 has 46,972 cells besides taps and fill (39,526 RVT, 7,446 LVT, no
SLVT), of which 35,295 were placed before the tree; the tree added 653 clock
buffers and repair about 10,800 hold buffers. Cells, taps and macros
take 63,688.8 um2, 57.1% of the core.

Not checked
-----------

- Flat timing across the levels with every level's extracted parasitics.
  The figures above use the partitions' views.
- Static IR drop: sign-off needs the bump sources in its configuration.
