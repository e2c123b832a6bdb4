Release 3.0 sign-off run
========================

Release 3.0 is commit 919f24f. Its sign-off run is ``make signoff`` at that
commit, in a fresh clone beside the locked limits, with ``build/`` linked to
an empty folder and an empty ``HOME``, with 4 threads. It built every level
at the grade from the RTL, ran the sign-off command's whole run with
``--record`` on the statement's configuration and then on the grade's for
each level, one at a time, and then the project's steps. It took
120 minutes.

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

Every step passed. The checks are the scan shift of every chain at each
level (2, 4 and 24 chains), the SLVT share of each level (0%), the four-state
reset of the RTL and of the synthesized netlists, and the internal
assertions against planted faults. ``make sim-ready-selftest`` showed each
ready test failing on a copy of the RTL without its port's gate. The layout
checks ran at 941 ps against the statement's runs and at 888 ps against the
grade's, each with flat timing, clocks between levels, the monitor's
interface, VDDA and the IR budget over the levels (clock path slew N/A,
since no SDC sets a clock-path limit of its own and sign-off ``clocks``
measures it). The hand-off came from ``build/clt_top``, and its check
compared 1,817 port arcs at each corner with flat timing (largest difference
2.6 ps, ``scan_en`` setup at FF) and found no output with an arc from ``presetn`` or ``rst_n``, and no
arc from ``test_mode`` at all. The checkout's ``git status`` showed only
``runs/signoff.csv`` changed after the run.

The final DEFs of the three levels are byte for byte those of trial 5 of the
closure (run record "Release 3.0: closing at 888 ps"), from which the plan's
timing-room tables were made, and ``make spare-plan-check`` held them to this
run's own slack. The run wrote the rows of ``clt_way_1125``,
``clt_front_1125`` and ``clt_top_1125`` into ``runs/signoff.csv`` and renewed
those of ``clt_way``, ``clt_front`` and ``clt_top``.

Against release 2.0
-------------------

Release 2.0's figures are those of its sign-off run at 941 ps (``make
signoff`` at 7d99297, the base of release 2.1). Slack is setup at SS and hold
at FF, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 at 941 ps
     - release 3.0 at 941 ps
     - release 3.0 at 888 ps
   * - top setup / hold
     - +23.5 / +14.7
     - +56.8 / +10.7
     - +3.8 / +10.7
   * - way setup / hold
     - +61.3 / +12.9
     - +69.3 / +10.3
     - +53.3 / +10.3
   * - front setup / hold
     - +34.6 / +10.9
     - +58.2 / +13.2
     - +27.0 / +13.2
   * - flat setup / hold over the levels
     - +23.5 / +13.0
     - +56.8 / +8.7
     - +3.8 / +8.7
   * - worst class at the top
     - stash compare
     - stash compare (+56.8)
     - stash compare (+3.8), header link into the front (+14.4)
   * - top power, partitions included (mW)
     - 128.7
     - 129.1
     - 136.8
   * - drop, worst of VDD and VSS: top / way / front
     - 1.80% / 0.62% / 0.30%
     - 1.80% / 0.62% / 0.30%
     - 1.91% / 0.66% / 0.32%
   * - VDD drop over the levels
     - 2.37%
     - 2.42%
     - 2.56%
   * - clock slew at TT: top / way / front (ps)
     - 54.5 / 38.4 / 39.6
     - 48.8 / 42.3 / 38.5
     - 48.8 / 42.3 / 38.5
   * - LVT share: top / way / front
     - 18.4% / 14.5% / 3.1%
     - 20.4% / 14.4% / 3.1%
     - the same layout
   * - SLVT share
     - 0% at every level
     - 0% at every level
     - the same layout
   * - hold buffers: top / way / front
     - 1,782 / 360 / 1,556
     - 2,960 / 418 / 1,948
     - the same layout
   * - placed cells: top / way / front
     - 40,103 / 3,972 / 8,204
     - 41,576 / 3,984 / 8,665
     - the same layout
   * - spare flops that can serve a fix: top / way / front
     - 13 of 154 / 2 of 12 / 4 of 24
     - 156 of 156 / 12 of 12 / 24 of 24
     - the same layout

The slack at 941 ps exceeds release 2.0's at every level, since synthesis and
repair aimed at 888 ps. Hold stays near the repairs' margins. The hold buffers
rise at every level: the top's by 1,178, mostly on its inputs, whose minimum
delay is 0 at the registers' mean clock arrival, and the front's by 392, on
its header inputs, whose budget now leaves the top's measured wire outside
(constraints notes, section Port budgets).

What this run did not check: the DRC deck reads a sample of the top's windows
(233 of 1,161 windows, with 98,197 markers in the 15 rules that stock blocks break too, not judged), as in release 2.x; the bench's mutants at the top are caught
26 of 30 with the test mode bench and 25 of 30 by the locked testbench alone
(verification notes, section Test mode).
