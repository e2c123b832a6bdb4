Release 5.0 sign-off run
========================

Release 5.0 is commit 6d9d95d. Its sign-off run is ``make signoff`` at that
commit, in a fresh clone beside the locked limits, with ``build/`` linked to
an empty folder, an empty ``HOME`` and 4 threads. It built every level from
the RTL, ran the sign-off command's whole run with ``--record`` on the
statement's configuration and then on the grade's for each level, one at a
time, and then the project's steps. It took 131 minutes.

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

Every step passed. Both layout-check steps now include
``layout-partition-clock-slew``, which read the partitions' clock pins at
TT::

   clt_top  TT      u_way0/clk   32.0       60          within
   clt_top  TT      u_way1/clk   38.9       60          within
   clt_top  TT      u_way2/clk   38.0       60          within
   clt_top  TT      u_way3/clk   35.9       60          within
   clt_top  TT      u_front/clk  39.0       60          within
   partition clock pin slew: PASS

The layout checks read flat timing of +15.2 ps setup and +9.2 ps hold at
888 ps (+15.2 / +12.8 ps across a boundary) and +68.2 / +9.2 ps at 941 ps,
the partitions' registers +2.2 to +19.0 ps from the top registers that face
them at SS and -6.8 to +0.4 ps at FF, and 2.56% of VDD drop over the levels
at 888 ps (2.42% at 941 ps). The hand-off check compared 1,817 port arcs at
each corner with flat timing and found no output with an arc from
``presetn`` or ``rst_n``.

The final DEFs of all three levels are byte for byte those of trial r5-t2
(run record "Release 5.0: the partitions' clock pins"), from whose grade run
the plan's spare and timing-room tables were made, and ``make
spare-plan-check`` held them to this run's own slack. The partitions' final
DEFs are also byte for byte release 4.0's. The top's mutants check caught 26
of 30 at both clocks, and 17 of 20 (941 ps) and 18 of 20 (888 ps, one
control mutant set aside by the command's rule and drawn again) of the
control draw; the design's own testbench alone caught 25 of 30, which a
``--release`` run would count. The run wrote its figures into
``runs/signoff.csv``, where only the ``clt_top`` rows changed.

The same TT session reads 68 other pins of the top's tree over 60 ps, up to
88.5 ps at the root buffer of ``pclk``: inputs of buffers behind clock
gates, clock gates' CLK pins and the ``pclk`` tree. No step holds them to a
limit (README, open items).

Against release 4.0
-------------------

Release 4.0's figures are those of its sign-off run (``make signoff`` at
6cc2b1c). Slack is setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 at 888 ps
     - release 5.0 at 888 ps
     - release 5.0 at 941 ps
   * - top setup / hold
     - +7.0 / +8.4
     - +13.7 / +7.7
     - +66.7 / +7.7
   * - way setup / hold
     - +53.3 / +10.3
     - +53.3 / +10.3
     - +69.3 / +10.3
   * - front setup / hold
     - +27.0 / +13.2
     - +27.0 / +13.2
     - +58.2 / +13.2
   * - flat setup / hold over the levels
     - +7.0 / +8.9
     - +15.2 / +9.2
     - +68.2 / +9.2
   * - worst class at the top
     - stash compare (+7.0), header link into the front (+18.1)
     - header link into the front (+13.7)
     - header link into the front (+66.7)
   * - partition clock pins at TT (ps)
     - 40.3 to 74.3
     - 32.0 to 39.0
     - the same layout
   * - skew between levels at SS / FF
     - +3.4 to +16.4 / -6.5 to +3.3
     - +2.2 to +19.0 / -6.8 to +0.4
     - the same layout
   * - top power, partitions included (mW)
     - 136.7
     - 136.8
     - 129.0
   * - drop, worst of VDD and VSS: top / way / front
     - 1.91% / 0.66% / 0.32%
     - 1.91% / 0.66% / 0.32%
     - 1.80% / 0.62% / 0.30%
   * - VDD drop over the levels
     - 2.56%
     - 2.56%
     - 2.42%
   * - clock slew at TT at the registers: top / way / front (ps)
     - 50.0 / 42.3 / 38.5
     - 52.3 / 42.3 / 38.5
     - the same layout
   * - LVT share: top / way / front
     - 19.0% / 14.4% / 3.1%
     - 20.8% / 14.4% / 3.1%
     - the same layout
   * - hold buffers: top / way / front
     - 2,121 / 418 / 1,948
     - 2,115 / 418 / 1,948
     - the same layout
   * - placed cells: top / way / front
     - 40,368 / 3,984 / 8,665
     - 40,189 / 3,984 / 8,665
     - the same layout
   * - spare groups at the top
     - 81 (79 ``clk``, 2 ``pclk``)
     - 79 (76 ``clk``, 3 ``pclk``)
     - the same layout

What was not run: the DRC deck sampled 233 of the top's 1,161 windows, as in
every release, and ``make handoff-selftest`` is no step of ``make signoff``.
CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed in 635 s at
6d9d95d.
