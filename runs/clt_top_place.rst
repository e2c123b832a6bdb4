Top placement (top-p1 to top-p12)
=================================

The top now runs through the flow from synthesis to detailed placement with
``make place-clt_top``, against the placed partitions' abstracts and timing
views written from them (``make views-clt_top``). The views have ideal clocks
and placement parasitics, so every figure here that crosses a partition pin is
an estimate. The constraints are the top's functional SDC as it stood in the
checkout, not yet committed. Timing is at SS with 5% derates, 30 ps of setup
and 8 ps of hold uncertainty, and ideal clocks.

.. image:: clt_top_place.png

Units placed by the data flow
-----------------------------

The first top run had failed by 275 ps on the stash compares, with the stash
spread over the band at a density of 0.12. top-p1 held each unit's flops in a
region of its own and made it worse:

::

   u_request_reg.entry[107]$_DFF_P_  ->  u_stash.compare_match[17]$_DFF_P_   -759.8
   10 buffers from 140 to 926 ps, XOR2x2 at (293.9, 172.5)

The placer keeps every cell that is not in a group out of all regions, so the
compare logic of the stash landed east of the band, 230 um from both of its
inputs. From top-p2 on, a region's group also takes the logic that only its
unit's flops read, found by walking back from the flops. The worst slack came
to -222 ps, and the top's cells fell from 47,895 to 28,134, since far fewer
buffers were needed.

The failing paths of top-p2 to top-p5 each had one cause:

- ``scan_in[22]`` to its chain's first flop (-222 ps). The scan ports stood
  where the pin placer had put them. Stitching now moves each of the top's scan
  ports to the west or east edge beside its chain's end.
- Engine to injection stage through the ECC encoder (-120 ps). The injection
  flops drive the front through an inverter, which the port strips did not
  follow, and the encoder's logic was left free. The strips now follow one
  inverter or buffer, and the engine's region takes the encoder.
- ``res_ready`` to the result FIFO's output register (-57 ps in top-p4). The
  FIFO was spread over 126 x 88 um. Its output stage is now packed at the east
  edge, and the result ports keep to the band's span.
- ``res_ready`` to the credit-return flop (-169 ps in top-p5). The strip rule
  put that flop by the front's pin, 360 um from the port. It now stays by the
  result ports.

Legalization
------------

In top-p3 legalization moved 577 header port buffers by up to 144 um, since
they had been put at their ports inside the front, which abuts the west core
edge. The front now stands 4.32 um in from that edge, and the buffers fit in
the column of rows before it.

Repair puts new buffers into the group of their driver wherever it places
them, and leaves those it places inside a region outside the group. Either
way legalization then moves them to their group's region or out of a region,
by up to 257 um in top-p8, where ``u_merge.desc_meta[40]`` to the result
FIFO went from +22 ps before legalization to -343 ps after it. Before each database is saved, a cell
inside a region now joins its group and a grouped cell outside its region
leaves it. The largest move fell to 44 um.

The RTL changed between top-p6 and top-p7: the stash now returns the newer of
two copies of a key. top-p7 also stitched all twelve chains for the first
time, after a fault in the stitch script had left ten of them open in top-p6.
Its worst paths were the merge's, from way 2's result strip (-104 ps, 16
levels of logic). The top's repair stage has run setup repair since top-p8.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
   * - top-p1
     - unit flops in regions
     - -759.8
     - -107,873.0
     - +45.6
     - 47,895
   * - top-p2
     - regions take their logic
     - -222.4
     - -6,220.5
     - +43.4
     - 28,134
   * - top-p4
     - scan ports, strips through inverters, front 4.32 um in
     - -57.0
     - -116.6
     - +21.4
     - 27,598
   * - top-p7
     - new stash RTL, all chains stitched
     - -103.7
     - -3,369.8
     - +14.5
     - 28,720
   * - top-p9
     - setup repair, buffers kept in or out of regions
     - +17.7
     - 0
     - +16.2
     - 28,643
   * - top-p10
     - result FIFO entries over the east end
     - -27.2
     - -202.6
     - +17.1
     - 31,826
   * - top-p11
     - views of the rebuilt partitions
     - +0.6
     - 0
     - +16.4
     - 31,866
   * - top-p12
     - free cells and FIFO entries at a density of 0.05
     - -33.0
     - -115.2
     - +20.5
     - 35,173

In top-p10 the result FIFO's entries spread over the band east of the
keep-out and the row ends east of the ways. At the placer's density of 0.12
they formed a wedge toward the output stage and left the outer corners of the
row ends empty.

top-p11 places the same top against views of the partitions as they were
rebuilt with all their scan chains stitched, and meets setup by 0.6 ps.
top-p12 lowers the density of the cells outside the packed regions to 0.05,
and the entries then cover the whole east end, corners included. The packed
regions keep their own density, which the placer raises to what their cells
need (0.56 to 0.64). We keep top-p12, which leaves no row end without cells,
at a cost of 34 ps.

The worst path of top-p12 is the engine's, through the ECC encoder to the
injection stage:

::

   u_engine.slot_entry[54]$_DFF_P_ -> u_inject.inj_word[123]$_DFF_P_
   14 XOR, XNOR and full-adder cells, 690 ps of logic         -33.0 (VIOLATED)

The stash's select stage follows at -9 ps:

::

   u_stash.g_entry[6].data_q[113]$_DFF_P_ -> u_stash.stash_fields[2]$_DFF_P_
   about 24 cells, no load above 17 fF                          -9.3 (VIOLATED)

Both are logic, not wire. Synthesis builds each check bit of the encoder as a
chain of 12 or more levels, and the stash's select stage reduces 32 hits by
version in index order, a chain that a tree would shorten. Setup repair with
the cones kept as synthesized (no pin swaps or rebuilt logic) left the stash at
-105 ps, so the top's repair may rebuild logic.

top-p12 has 35,173 cells besides taps, 10,752 of them scan flops and 3,319
LVT, with none SLVT. Its cells take 6,383 um2, and utilization counted as
cells, taps and macros over the core is 56.0%. Hold at SS is +20.5 ps.

Checks
------

On top-p12 the floorplan check passes its floorplan targets: routing up to M7, pins on
their edges, outline 1.60, way orientations, the monitor at 65% and 40% with
no cell in its halo and routing blocked on M1 to M7, the south ways below
0.40 H - 16 um, and no empty channel over 12 um between partitions. It fails
two scan items:

::

   FAIL  every chain ends on a scan_out port
   FAIL  every scan flop is on a chain (4817 off)

Repair split some flops' output nets into two buffered branches, one to the
next scan input and one to the functional loads, and the check follows only
one buffer of a net. Traced through every branch, the twelve chains hold
969 or 970 flops (chain 23: 90) and end on their ports, and no scan flop is
off a chain.

The early sign-off run on top-p12's ``3_place.def`` gives SIGNOFF PARTIAL,
with lock, placement (taps), constrained, exceptions and sdc passing:

::

   PASS  constrained  19 of 19 items passed, 91 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   SIGNOFF PARTIAL clt_top (not signed off): 5 passed

On top-p10 the same run had also noted seven scan outputs of the partitions
without a driver, since those partitions had been built while the stitch fault
left all but their first chain open.

The flow's own layout check fails on the top for three reasons:
``check_power_grid`` finds no terminals on VDD and VSS, which the top feeds from
bump sources and not from pins; a warning about the ways' tied ``way_index``
pins counts as a fault; and ``u_monitor_if.u_alarm_sync.first_stage`` has an
unconstrained D pin, since the monitor's alarm pin has no timing arc.

The scan swap's group count and the stitch's chain count were each seen to
fail on a faulty copy of their scripts:

::

   ERROR: 21995 instances in groups before the swap, 11253 after
   ERROR: 2 scan chains stitched of the 12 that the settings list

Not run: clock tree, routing and congestion, hold at FF, timing against the
partitions' routed views, IR drop and DRC.
