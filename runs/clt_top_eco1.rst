Release 1.1 ECO: counter clear
==============================

Release 1.1 adds COUNTER_CLEAR as an ECO on the routed release 1.0 top
(``build/clt_top/6_final.odb``, rebuilt by make from the committed files).
``make eco`` applies the RTL and testbench patches of ``eco/`` to a copy,
synthesizes the copy with the release's script, and runs three stages on the
release database:

- ``patch`` (``flow/clt_top_eco1/patch.tcl``): the cone patch of
  ``scripts/eco/cone_patch.py`` goes in, the old cones' cells that drive
  nothing are swept, new cells start at the weighted mean of their
  neighbours, the 14 new registers enter the nearest chain of their clock,
  only the new cells are legalized, and the touched nets are routed again;
- ``repair`` (``flow/clt_top_eco1/repair.tcl``): setup and hold repair on the
  sign-off's extraction, with every cell of the release untouchable and
  locked, then fill;
- the top's own final stage and GDS.

The partitions, their views, the grid, the monitor's keep-out and VDDA are
not touched.

Finding the changed logic
-------------------------

Synthesis of the patched RTL gives different gates and net names all over the
top, not only in the three changed modules, so the patch cannot be read off a
difference of the two netlists. The script compares each register's,
clock gate's, block pin's and output's next-state function instead, with
registers, ports and block outputs as shared leaves:

- equal gate for gate: unchanged;
- equal on 65,536 random vectors and at most 22 leaves: enumerated over every
  combination (1,540 endpoints);
- equal on the random vectors with more leaves: taken as unchanged (279
  endpoints, all in unchanged modules) and left to sign-off's equivalence
  proof;
- otherwise changed: 274 endpoints (224 counter bits, 32 ``apb_prdata`` bits,
  ``apb_pready``, ``apb_pslverr``, ``read_pending`` and the 14 new registers).

The random vectors alone missed ``apb_pslverr``, whose function changes only
for a write to one address with the core in reset (1 in 32,768 vectors). The
enumeration of small cones was added for that reason.

First trial
-----------

The first complete ECO (eco1-t1, before the RTL fix of the review table's
row 27) copied the new cones down to any net that the release had gate for gate.

.. list-table::
   :header-rows: 1

   * - figure
     - first trial
     - final
   * - cells added (cones and registers, repair buffers)
     - 1,111 (907, 204)
     - 946 (946, 0)
   * - cells removed
     - 783
     - 817
   * - cells of the release resized or moved
     - 0
     - 0
   * - nets rerouted (sign-off ``frozen``)
     - 2,487
     - 2,365
   * - setup at SS after the patch (flow, extracted)
     - -282.4 ps, then -138.8 ps
     - -45.1 ps
   * - router violations after each detailed route
     - 0
     - 0

In the first trial, new cells first sat at the plain mean of their neighbours,
between a cone's far sources, and the counters' carry chains missed by
282 ps. Weighting loads four times as much as drivers gathers a cone at the
register that it feeds, where its old cone was (-138.8 ps), and repair then
closed it. A rebuild with the RTL fix (eco1-t2) missed by 73.6 ps after repair. Its
worst path entered the new HITS counter through four buffers of the release
and a reused inverter that stood at their far end, 170 ps from the flop that
drives it. The final ECO takes no gate of the release into a cone, so every
cone starts at its registers, and repair aims the new cones 15 ps past the
setup limit (-45.1 ps after the patch, +17.5 ps after repair).

Sign-off of the first trial (``--only logic,timing,layout,levels,goals``)
passed every check but two. ``frozen`` could not read the release database,
whose schema is newer than the sign-off's reader, so the table starts from
the release's DEF. A second run then failed only on its own pattern for fill
cells, which sign-off does not count; the pattern was dropped.

A whole sign-off run of the final ECO (eco1-t3, at commit 686553b with the
same layout) passed 30 checks and failed only ``record``, which wants the row
that the release run writes with ``--record``:

::

   SIGNOFF FAIL clt_top_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
   figures: setup_slack_ns=0.017436 hold_slack_ns=0.014955 cells_added=946 cells_removed=817
            cells_resized=0 cells_moved=0 nets_rerouted=2365 placed_cells=38778

Timing before and after
-----------------------

Flow figures on the sign-off's extraction, in ps (release 1.0 at
``build/clt_top``, release 1.1 at ``build/clt_top_eco1``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func SS
     - +20.0
     - +17.5
     - +39.5
     - +39.5
   * - func FF
     - +211.3
     - +211.3
     - +13.2
     - +15.0
   * - shift SS
     - +638.5
     - +635.4
     - +39.5
     - +39.5
   * - shift FF
     - +802.9
     - +800.9
     - +13.3
     - +15.0

Scan
----

The new registers enter the chains just ahead of the nearest register of
their clock: ``clear_mask`` on the ``pclk`` chain 23 (90 to 97 flops) and
``counter_clear`` beside the counters on chains 20 and 21 (993 to 994 and 994
to 1,000 flops). Chain 21 reaches the floorplan check's limit of 1,000 flops
exactly, which the check allows. ``make eco-checks`` shifts every chain of the
final netlist (24 chains, 2,032 bits each, no error).

Release run
-----------

The release 1.1 run rebuilt the ECO from a clean checkout of commit 0966f37
to the same final DEF, byte for byte, and its whole sign-off run gave:

::

   SIGNOFF PASS clt_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

with ``frozen`` and ``goals`` passing on cells_added 946 (at most 1,230),
nets_rerouted 2,365 (at most 2,750) and cells_resized 0 (run record
"Release 1.1 sign-off run").

