Metal-only trial: revision 0x21
===============================

The trial changes the revision field of the routed release 2.0 top from 0x20
to 0x21 in metal alone, and is not released. Bit 0 of the revision reads the
tie-low cell of its pair (``u_apb_regs.g_revision[0].u_bit``), and the fix
moves the read net to the tie-high cell beside it. ``make metal`` applies
``eco/revision.patch`` (RTL) and ``eco/revision_tb.patch`` (the model's metal
fix field, ID 0x434C5421) to a copy under ``build/clt_top_metal1/src``,
synthesizes that copy for the equivalence proof, and runs one stage,
``flow/clt_top_metal1/rewire.tcl``, on ``build/clt_top/6_final.odb``:

- the pair is found by name, and the stage fails unless the read net hangs on
  the tie-low cell and the tie-high cell drives an open net without wires;
- the two cells swap nets, so the read net starts at the tie-high cell and
  the tie-low cell keeps the open net;
- only the read net loses its wires, and it is routed again by an incremental
  global route and a detailed route;
- every cell (fill included) is compared by master, place, orientation and
  status, and every other net by its pins and wire encoding, before and
  after, and the stage fails on any difference.

The stage then writes the final database, DEF, netlist and SPEF, times them
on the sign-off's extraction, and make streams the GDS as for the top.

Runs
----

We ran the trial twice (rows metal-t1 and metal-t2 of the table of runs).

metal-t1 started from the top of commit 52e8488. The stage destroyed the
tie-high cell's open net and left the tie-low cell with no net at all. The
router changed nothing but the read net, yet sign-off counted one cell as
removed, because the netlist written from the layout then lists the tie-low
cell without a single connection:

::

   fail cells_removed: 1 (at most 0)

``equiv`` failed as well, on 12 partition scan inputs and 13 spare flops
that it could not decide. The release top of that commit fails the same way
(``signoff run signoff/clt_top.toml --only equiv``), so this came from the
spare chains and not from the trial.

For metal-t2 the two cells swap nets instead, so every tie cell of the top
keeps a net, as in the synthesized netlist. We also merged main, whose spare
flops close every chain behind a gate with ``scan_en`` (commit f2da56d), and
rebuilt all three levels (``make backend-clt_top``, commit 8461866). The
fast sign-off groups then passed:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  frozen       5 of 5 items passed, 73 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PARTIAL clt_top_metal1 (not signed off): 7 passed

``bench`` and ``placement`` are in the run because the top's limits hold goals
on the workload's rate and latency and on the die area, which only those
groups measure.

Figures
-------

metal-t2 against its start, ``build/clt_top`` of commit 8461866. The frozen
figures are the sign-off's, the wire figures the stage's own record
(``reports/rewire.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - nets rerouted (sign-off ``frozen``)
     - 1 (``_12648_``, the read net of bit 0)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - other nets changed (stage's check)
     - 0
   * - read net before
     - 0.054 um of M2 between two V1 vias, from ``u_tie_low/L``
   * - read net after
     - 0.216 um of M2 between two V1 vias, from ``u_tie_high/H``
   * - masks changed (XOR of the two GDS, 30 um around the pair)
     - V1 and M2 only
   * - router violations
     - 0
   * - run time of the stage, with extraction and timing
     - 33 s (detailed route 2.6 s)
   * - run time of ``make metal`` from the routed top
     - 47 s

The via landing pads on M1 lie inside the cells' M1 pins, so the M1 mask is
unchanged. Apart from the read net and the open net, the DEF of the trial
equals the release's line for line. The GDS comparison was made with a
scratch KLayout script and is not part of the project.

Timing
------

Sign-off's own timing (``--only slack``, 5% derates, worst of each mode and
corner) on the release top and on the trial, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func SS
     - +29.0
     - +29.0
     - +30.1
     - +30.1
   * - func FF
     - +226.2
     - +226.2
     - +14.5
     - +14.5
   * - shift SS
     - +744.6
     - +744.6
     - +30.2
     - +30.2
   * - shift FF
     - +841.6
     - +841.6
     - +14.5
     - +14.5

Of the 36 items of the check, only the shift-mode output setup of
``apb_prdata[3]`` moved, by 0.1 ps at SS and FF, since the new wire adds a
little capacitance beside its cone. The read net starts at a tie cell and
carries no timing. The stage's own figures on the same extraction (setup SS
+29.1, hold FF +14.5) are equal before and after as well.

Checks of the stage
-------------------

Each check of the stage was seen to fail once, from a scratch settings file
outside the commit:

- bit 5, which reads its tie-high cell, given as a 0 to 1 fix: ``net _23444_
  of u_apb_regs.g_revision\[5\].u_bit.u_tie_low/L has no load``;
- the AO21 that reads bit 0 moved by one site after routing: ``1 cells added,
  removed or moved (first: _24444_)``;
- the wires of a neighbouring net destroyed after routing: ``1 other nets
  changed (first: _12712_)``.

Without ``eco/revision_tb.patch``, the testbench on the patched RTL fails
``apb`` and ``core_reset`` on every ID read (``seen 434c5421 ... expected
434c5420``).

Whole sign-off
--------------

The trial was made again (row metal-t3) on a routed top identical, DEF for
DEF, to the release 2.0 run's (commit 945508f), and the sign-off command's
whole run of ``clt_top_metal1`` took 37 minutes:

::

   SIGNOFF FAIL clt_top_metal1 (not signed off): 29 passed; failed: levels, record

Every check of the design passed: ``frozen`` (base layers, ports, pins, pin
order and outline unchanged), the goals (0 cells added, removed, resized or
moved; 1 net rerouted), ``equiv`` against the RTL with revision 0x21 (11,034
registers), DRC with no marker outside the stock rules, setup +33.7 ps and
hold +12.6 ps, as the release. ``levels`` failed because that build folder
held no sign-off run of the partitions' own GDS, and ``record`` because the
trial was not run with ``--record``; neither is a fault of the layout, and
neither was run again.

On the release top (commit 18c3616), in the release run's build folder with
the partitions' own sign-off runs, the whole run with ``--record`` passed:

::

   SIGNOFF PASS clt_top_metal1: 30 passed; not applicable: antenna, rebuilt, faults, record

Not run or not checked
----------------------

- The stage's check of the router's violation report was not seen to fail.
- The floorplan check with ``--frozen signoff/clt_top_metal1.toml`` ran on
  an earlier trial's layout and passed with no spare used; it is not part of
  a recorded run.
- The router moved no neighbour here, so the hold of other wires from a DEF
  session was not needed and is not in the stage.
