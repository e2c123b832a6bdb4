Release 1.1 sign-off run
========================

Release 1.1 rests on one ``make signoff`` from a clean checkout of commit
0966f37 (a detached worktree with ``build/`` linked to an empty folder). The
run rebuilt release 1.0 at every level from the RTL to GDS, built the ECO
(the patched copy, its synthesis, and the patch, repair and final stages on
the routed release top), ran the sign-off command's whole run on
``clt_way``, ``clt_front``, ``clt_top`` and ``clt_top_eco1`` in that order,
each with ``--record``, and then the project's own scripts on both releases
and the hand-off views of release 1.1. It ran on the default four threads and
took 119 minutes.

Verdicts
--------

::

   SIGNOFF PASS clt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_front: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS clt_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The summary of the run:

::

   PASS  build-clt_way            PASS  signoff-clt_way
   PASS  build-clt_front          PASS  signoff-clt_front
   PASS  build-clt_top            PASS  signoff-clt_top
   PASS  build-clt_top_eco1       PASS  signoff-clt_top_eco1
   PASS  checks                   PASS  eco-checks
   PASS  floorplan-clt_way        PASS  floorplan-clt_front
   PASS  floorplan-clt_top
   PASS  floorplan-clt_top_eco1 (no placement stage of its own, so the release's floorplan is checked on the ECO's final DEF)
   PASS  layout-checks            PASS  eco-layout-checks
   PASS  handoff (from build/clt_top_eco1)
   PASS  handoff-check (from build/clt_top_eco1)

The release 1.0 levels came out byte for byte as in the release 1.0 run (the
final DEF of each level is identical), so their figures below are release
1.0's. The ECO's final DEF is identical to that of the trial run in the ECO's
run record.

Figures of release 1.1's top
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``clt_top``)
     - release 1.1 (``clt_top_eco1``)
   * - setup slack at SS (ps)
     - +19.9 (``upd_data[118]``)
     - +17.4 (``u_core_bridge.counter_clear[3]`` to ``u_counters.counter[127]``)
   * - hold slack at FF (ps)
     - +12.6
     - +15.0
   * - static IR drop, VDD and VSS; VDDA
     - 1.80%, 1.66%; 0.005%
     - 1.80%, 1.66%; 0.005%
   * - DRC markers outside the stock rules
     - 0 (95,224 stock markers)
     - 0 (95,850 stock markers)
   * - placed cells
     - 38,649
     - 38,778
   * - power at the workload, TT (mW)
     - 128.1
     - 128.1
   * - clock slew at TT, worst register pin (ps)
     - 58.8 (limit 60)
     - 58.9 (limit 60)
   * - lines and branches covered
     - 100%, 99.5%
     - 100%, 99.6%
   * - mutants killed, all and control
     - 86.7%, 75%
     - 86.7%, 80%
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - 
     - 946, 817, 0, 0; 2,365

The DRC deck ran on 233 of the top's 1,161 windows, as the command draws them.
The power of the monitor is what its Liberty states, and paths through the
SRAMs rest on their typical-only view, so both are estimates.

Project scripts on release 1.1
------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - outcome
   * - ``make eco-checks``
     - pass: scan shift through all 24 chains of the ECO's netlist (chain 21
       holds 1,000 flops, chain 23 97), four-state reset on the patched RTL
       and the ECO's synthesized netlists, SLVT 0%
   * - ``scripts/check_floorplan.py`` on the ECO's DEF
     - pass, longest chain 1,000 flops (the check allows 1,000)
   * - flat timing (``eco-layout-checks``)
     - pass: +17.4 ps setup at SS, +13.6 ps hold at FF; across a partition
       boundary +33.0 ps setup and +14.8 ps hold
   * - clocks per level
     - pass: +5.6 to +28.6 ps at SS, -7.1 to +5.5 ps at FF (under 30)
   * - monitor interface
     - pass: +3,047.0 ps setup (SS), +74.2 ps hold (FF) at the worst
   * - VDDA and IR over the levels
     - pass: VDDA only on its bumps and the monitor, 0.005%; VDD 1.795% at
       the top and 0.576% in the way, 2.372% over the levels
   * - hand-off and its check
     - pass: 1,816 port arcs a corner within 10 ps of flat timing (largest
       +5.5 ps at SS, +4.8 at TT, +4.0 at FF), 975 pins in every view
