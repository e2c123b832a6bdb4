Release 2.0 sign-off run
========================

Release 2.0 is commit 18c3616. Its sign-off run is ``make signoff`` at
commit 7d99297, which adds only documents, run records and recorded figures
to 18c3616, in a fresh clone with ``build/`` linked to an empty folder and an
empty ``HOME``, with 4 threads. It built every level from the RTL, ran the
sign-off command's whole run on ``clt_way``, ``clt_front`` and ``clt_top`` in
turn with ``--record``, then the project's checks, the floorplan and scan
check on every placed and final layout, the layout checks and the hand-off
with its check. It took 64 minutes.

::

   SIGNOFF PASS clt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_front: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   SIGN-OFF SUMMARY
   PASS  build-clt_way
   PASS  signoff-clt_way
   PASS  build-clt_front
   PASS  signoff-clt_front
   PASS  build-clt_top
   PASS  signoff-clt_top
   PASS  checks
   PASS  floorplan-clt_way
   PASS  floorplan-final-clt_way
   PASS  floorplan-clt_front
   PASS  floorplan-final-clt_front
   PASS  floorplan-clt_top
   PASS  floorplan-final-clt_top
   PASS  layout-checks
   PASS  handoff (from build/clt_top)
   PASS  handoff-check (from build/clt_top)

Every step passed: the checks (scan shift of 24 chains, SLVT share,
four-state reset, assertions), the floorplan and scan check of each level,
the layout checks (flat timing, clocks and the skew between levels, monitor
interface, VDDA, IR; clock path slew N/A, since no SDC sets a clock-path
limit of its own and sign-off ``clocks`` measures it) and the hand-off. The
recorded figures in ``runs/signoff.csv`` came out unchanged.

The synthesized netlist, the final netlist and the final DEF of every level
are byte for byte those of the earlier run below at 18c3616 (compared with
``cmp``), so the figures of both runs are the same.

A second ``make signoff``, at commit 73242b8 in a fresh clone with an empty
build folder, checked the later make rules (content stamps for the GDS,
pictures, hand-off views and planted-fault builds, the smoke tests and the
placed-design check's self-test) against the same release. It gave the same
three verdicts and passed every step in 64 minutes, and the synthesized
netlist, final netlist, final DEF and GDS of every level are byte for byte
those of the release run.

Four runs led there:

.. list-table::
   :header-rows: 1

   * - commit
     - build
     - outcome
   * - 945508f
     - clean checkout, empty ``build/``, 61 minutes
     - SIGNOFF PASS at every level; ``layout-clocks`` failed on the skew
       between levels (``u_way3`` +34.1 ps as the check then read it, +39.0
       ps with the spare flops left out)
   * - b718616
     - clean checkout, empty ``build/``
     - the top's sign-off stopped at once (SIGNOFF ERROR): a row of
       ``signoff/pending`` named a check that the sign-off command does not
       have; the partitions passed
   * - 18c3616
     - the checkout of the b718616 run, its ``build/`` kept, 57 minutes
     - every level and step passed; the two commits differ only in
       ``signoff/pending``, which no build stage reads, so no level was
       rebuilt
   * - 7d99297
     - fresh clone, empty ``build/``, 64 minutes
     - the release run above

From the reports of the release run (7d99297):

.. list-table::
   :header-rows: 1

   * - figure
     - ``clt_way``
     - ``clt_front``
     - ``clt_top``
   * - setup at SS, hold at FF (ps)
     - +61.3, +12.9
     - +34.6, +10.9
     - +23.5, +14.7
   * - clock slew at TT (ps)
     - 38.4
     - 39.6
     - 54.5
   * - worst slew at SS (ps, limit 320)
     - 221.5
     - 179.9
     - 307.7 (a ``scan_en`` pin)
   * - VDD drop
     - 0.58%
     - 0.30%
     - 1.80% (2.37% over the levels); VDDA 0.005%
   * - DRC outside the stock rules (stock markers)
     - 0 (10,475)
     - 0 (11,425)
     - 0 (94,877)
   * - power at the workload, TT
     - 27.06 mW
     - 7.29 mW
     - 128.72 mW

Flat timing: +23.5 ps setup at SS and +13.0 ps hold at FF, +31.2 and +16.3
ps across a boundary. Skew between levels: -4.6 to +16.3 ps at SS and -6.0
to +1.4 ps at FF. Monitor interface: +3,095.4 ps setup and +95.2 ps hold at
their worst. Mutants 86.7% (control 85%), coverage 100% of lines and 99.6%
of branches.

After the run, the metal-only trial's whole sign-off on this top, in the same
build folder with ``--record``, gave SIGNOFF PASS clt_top_metal1 (30 checks;
run record "Metal-only trial: revision 0x21").
