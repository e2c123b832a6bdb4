Release 2.1 sign-off run
========================

Release 2.1 is commit fc5cc4d. Its sign-off run is ``make signoff`` at that
commit, in a fresh clone beside the locked limits, with ``build/`` linked to
an empty folder and an empty ``HOME``, with 4 threads. It built every level
of release 2.0 from the RTL, made the metal-only fix ``clt_top_eco2`` on the
routed top, ran the sign-off command's whole run on ``clt_way``,
``clt_front``, ``clt_top`` and ``clt_top_eco2`` in turn with ``--record``,
then the project's checks on both tops, the plan's timing-room check, the
floorplan and scan check on every placed and final layout, the layout checks
on both tops and the hand-off of release 2.1 with its check. It took 121
minutes.

::

   SIGNOFF PASS clt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_front: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS clt_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

::

   SIGN-OFF SUMMARY
   PASS  build-clt_way
   PASS  signoff-clt_way
   PASS  build-clt_front
   PASS  signoff-clt_front
   PASS  build-clt_top
   PASS  signoff-clt_top
   PASS  build-clt_top_eco2
   PASS  signoff-clt_top_eco2
   PASS  checks
   PASS  spare-plan-check
   PASS  floorplan-clt_way
   PASS  floorplan-final-clt_way
   PASS  floorplan-clt_front
   PASS  floorplan-final-clt_front
   PASS  floorplan-clt_top
   PASS  floorplan-final-clt_top
   PASS  floorplan-final-clt_top_eco2
   PASS  checks-clt_top_eco2
   PASS  layout-checks
   PASS  layout-checks-clt_top_eco2
   PASS  handoff (from build/clt_top_eco2)
   PASS  handoff-check (from build/clt_top_eco2)

Every step passed. The checks of the release top are release 2.0's (scan
shift of 24 chains, SLVT share, four-state reset, assertions). The checks of
the fix are the top's smoke test on the patched RTL with ID 0x434C5421, the
scan shift of its final netlist, its SLVT share, the four-state reset of its
patched RTL and of its final netlists, the twelve testbench runs on the
patched copy, and the ready tests, which fail on release 2.0's RTL as they
must (``14 as expected, 0 not``). ``spare-plan-check`` held the plan's
timing-room tables to this run's slack. The layout checks passed on both tops
(clock path slew N/A, since no SDC sets a clock-path limit of its own and
sign-off ``clocks`` measures it). The hand-off came from
``build/clt_top_eco2``, and its check found no output with an arc from
``presetn`` or ``rst_n`` at any corner.

The synthesized netlist, final netlist, final DEF and GDS of ``clt_way``,
``clt_front`` and ``clt_top`` are byte for byte those of the release 2.0 run
(compared with ``cmp`` against a build of 73242b8, which matched the release
2.0 run), and those of ``clt_top_eco2`` those of eco2-t2. The run wrote 15
rows for ``clt_top_eco2`` into ``runs/signoff.csv`` and left the other levels'
rows as they were.

The fix
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (goals: 0)
   * - nets rerouted against release 2.0
     - 13 (goal: at most 13)
   * - spare cells used
     - ``spare_64_nand0``, ``spare_64_inv0`` for ``apb_pready``;
       ``spare_38_nand0``, ``spare_38_inv0`` for ``upd_ready``
   * - masks changed
     - M1 to M7 and V1 to V6 of the top
   * - ``apb_pready``, setup at SS / hold at FF
     - +5,272.7 / +128.5 ps (release 2.0: +5,287.5 / +276.6)
   * - ``upd_ready``, setup at SS / hold at FF
     - +76.6 / +95.8 ps (release 2.0: +123.1 / +108.4)
   * - the top, setup at SS / hold at FF
     - +23.5 / +14.7 ps, as release 2.0
   * - spare share after the fix
     - 2.57% of 38,948 function cells, 2.56% unused (997 of 1,001)

The run record "Release 2.1: the ready gates in metal" gives the stage, the
trials of ``upd_ready``'s gate and the directed runs.

Not run or not checked
----------------------

- ``make handoff-selftest`` and the other self-tests are not part of ``make
  signoff``. The hand-off self-test, run afterwards on this run's build,
  failed each of its four bad inputs as it must, the new slow view with an
  arc from ``presetn`` to ``apb_pready`` among them
  (``FAIL  apb_pready has a combinational arc from presetn``). The floorplan
  self-test, with the faulty copy of the placed top whose chain 0 holds 1,001
  flops, runs in CI.
- The DRC deck ran on 233 of the top's 1,161 windows, as for release 2.0.
- The delays under the ECC_INJECT figure (design review, row 60) were not
  measured.
