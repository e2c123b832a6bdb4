Release 4.0 sign-off run
========================

Release 4.0 is commit 6cc2b1c. Its sign-off run is ``make signoff`` at that
commit, in a fresh clone beside the locked limits, with ``build/`` linked to
an empty folder, an empty ``HOME`` and 4 threads. It built every level from
the RTL, ran the sign-off command's whole run with ``--record`` on the
statement's configuration and then on the grade's for each level, one at a
time, and then the project's steps. It took 155 minutes.

::

   SIGNOFF PASS clt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_way_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_front: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_front_1125: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS clt_top_1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

::

   SIGN-OFF SUMMARY
   PASS  build-clt_way
   PASS  signoff-clt_way
   PASS  signoff-clt_way_1125
   PASS  build-clt_front
   PASS  signoff-clt_front
   PASS  signoff-clt_front_1125
   PASS  build-clt_top
   PASS  signoff-clt_top
   PASS  signoff-clt_top_1125
   PASS  checks
   PASS  sim-ready-selftest
   PASS  spare-plan-check
   PASS  floorplan-clt_way
   PASS  floorplan-final-clt_way
   PASS  floorplan-clt_front
   PASS  floorplan-final-clt_front
   PASS  floorplan-clt_top
   PASS  floorplan-final-clt_top
   PASS  layout-checks (941 ps)
   PASS  layout-checks-1125 (888 ps)
   PASS  handoff (from build/clt_top)
   PASS  handoff-check (from build/clt_top)

Every step passed. The layout checks read flat timing of +7.0 ps setup and
+8.9 ps hold at 888 ps (+15.7 / +17.2 ps across a boundary) and +60.0 /
+8.9 ps at 941 ps, the partitions' registers +3.4 to +16.4 ps from the top
registers that face them at SS and -6.5 to +3.3 ps at FF, and 2.56% of VDD
drop over the levels at 888 ps (2.42% at 941 ps). The hand-off check
compared 1,817 port arcs at each corner with flat timing and found no output
with an arc from ``presetn`` or ``rst_n``.

The clock slew of the partitions' pins at TT is no step of the run. Read
afterwards on the release build (``scripts/layout_checks/timing.py clocks
--corners TT``, 888 ps), ``u_way1/clk`` has 74.3 ps against the 60 ps that
the specification allows at every pin of the tree, and the other four 40.3
to 45.6 ps. Sign-off's ``clocks`` check reads register pins only (50.0 ps at
worst). The ECO removed the delay buffer in front of that pin, so the feed
buffer now drives it over a longer wire. This is listed as a miss of
release 4.0.

The three final DEFs are byte for byte those of trial r4-t4 (run record
"Release 4.0: ECC_INJECT across the core reset"), from whose grade slack run
the plan's timing-room tables were made, and ``make spare-plan-check`` held
them to this run's own slack. The structure check of ``clt_way``,
``clt_way_1125``, ``clt_front`` and ``clt_front_1125`` passed with the
allowances that name their bits (2 unread inputs listed in the way, 73 in
the front). The top's mutants check caught 26 of 30 and 17 of 20 at both
clocks, with survivors 10, 21, 24 and 25, and 92, 97 and 106. The design's
own testbench alone caught 25 of 30, which a ``--release`` run would count.
The run wrote its figures into ``runs/signoff.csv``. At the release commit
that file held the ``clt_top`` rows of trial r4-t3's whole run, which a
commit had taken in by mistake, and the release run rewrote them with the
top's rows at both clocks; the partitions' rows did not change.

Against release 3.0
-------------------

Release 3.0's figures are those of its sign-off run (``make signoff`` at
919f24f). Slack is setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 at 888 ps
     - release 4.0 at 888 ps
     - release 4.0 at 941 ps
   * - top setup / hold
     - +3.8 / +10.7
     - +7.0 / +8.4
     - +60.0 / +8.4
   * - way setup / hold
     - +53.3 / +10.3
     - +53.3 / +10.3
     - +69.3 / +10.3
   * - front setup / hold
     - +27.0 / +13.2
     - +27.0 / +13.2
     - +58.2 / +13.2
   * - flat setup / hold over the levels
     - +3.8 / +8.7
     - +7.0 / +8.9
     - +60.0 / +8.9
   * - worst class at the top
     - stash compare (+3.8), header link into the front (+14.4)
     - stash compare (+7.0), header link into the front (+18.1)
     - stash compare (+60.0)
   * - skew between levels at SS / FF
     - -11.4 to +14.7 / -11.5 to +5.1
     - +3.4 to +16.4 / -6.5 to +3.3
     - the same layout
   * - top power, partitions included (mW)
     - 136.8
     - 136.7
     - 129.0
   * - drop, worst of VDD and VSS: top / way / front
     - 1.91% / 0.66% / 0.32%
     - 1.91% / 0.66% / 0.32%
     - 1.80% / 0.62% / 0.30%
   * - VDD drop over the levels
     - 2.56%
     - 2.56%
     - 2.42%
   * - clock slew at TT: top / way / front (ps)
     - 48.8 / 42.3 / 38.5
     - 50.0 / 42.3 / 38.5
     - the same layout
   * - LVT share: top / way / front
     - 20.4% / 14.4% / 3.1%
     - 19.0% / 14.4% / 3.1%
     - the same layout
   * - hold buffers: top / way / front
     - 2,960 / 418 / 1,948
     - 2,121 / 418 / 1,948
     - the same layout
   * - placed cells: top / way / front
     - 41,576 / 3,984 / 8,665
     - 40,368 / 3,984 / 8,665
     - the same layout
   * - spare groups at the top, farthest register (um)
     - 78, 35.4
     - 81, 36.2
     - the same layout
   * - top mutants caught (all / control)
     - 26 of 30 / 16 of 20
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20

The top lost 839 hold buffers against release 3.0, since its partitions' feeds
now follow the routed tree, and its worst setup rose by 3.2 ps at 888 ps. The
partitions did not change.

What was not run or stays open: the DRC deck ran on 233 of the top's 1,161
windows. The open items of the README's section Release 4.0 stand.
