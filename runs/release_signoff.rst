Release 1.0 sign-off run
========================

Release 1.0 rests on one ``make signoff`` from a clean checkout of commit
297e482, with ``build/`` linked to an empty folder. The run rebuilt every
level from the RTL to GDS (synthesis, floorplan, placement, clock tree,
routing, the top's ECO stage and the partitions' views), ran the sign-off
command's whole run on ``clt_way``, ``clt_front`` and ``clt_top`` in that
order, each with ``--record``, and then the project's own scripts and the
hand-off views. It ran on the default four threads.

Verdicts
--------

::

   SIGNOFF PASS clt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_front: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 74 minutes. Its summary:

::

   PASS  build-clt_way         PASS  signoff-clt_way
   PASS  build-clt_front       PASS  signoff-clt_front
   PASS  build-clt_top         PASS  signoff-clt_top
   PASS  checks                PASS  floorplan-clt_way
   PASS  floorplan-clt_front   PASS  floorplan-clt_top
   PASS  layout-checks         PASS  handoff
   PASS  handoff-check

Not applicable at every level: ``frozen`` and ``rebuilt`` (no ECO
configuration), ``antenna`` (the ASAP7 deck has no antenna rules),
``faults`` (no project fault is listed), and ``record``, which a run with
``--record`` writes instead of comparing. ``levels`` and ``macros`` do not
apply to a partition without blocks (``clt_front``) or levels below it.

Figures
-------

Setup is the worst slack at SS and hold the worst at FF, over both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clt_way``
     - ``clt_front``
     - ``clt_top``
   * - setup slack (ps)
     - +43.1
     - +49.5
     - +19.9 (``upd_data[118]`` to ``u_cmd_fifo.arrival_data[118]``)
   * - hold slack (ps)
     - +12.0
     - +12.0
     - +12.6 (``apb_pwdata[3]`` to ``u_apb_regs.mon_sel[2]``)
   * - static IR drop (VDD, VSS)
     - 0.58%
     - 0.35%
     - 1.80% at ``u_way1``, 1.66% at ``u_way2``; VDDA 0.005%
   * - DRC markers outside the stock rules
     - 0
     - 0
     - 0 (95,224 in 15 stock rules, not judged)
   * - die area (um2), against the outline goal
     - 13,160.7 (13,161)
     - 2,868.4 (2,869)
     - 112,733.3 (112,734)
   * - placed cells
     - 3,871
     - 8,114
     - 38,649, of which 2,313 hold buffers
   * - power at the workload, TT (mW)
     - 27.0
     - 7.2
     - 128.1, the partitions included
   * - clock slew at TT, worst register pin (ps)
     - within 60
     - within 60
     - 58.8 (limit 60)
   * - lines and branches covered
     - 100%, 100%
     - 100%, 97.6%
     - 100%, 99.5%
   * - mutants killed, all and control
     - 96.7%, 90%
     - 93.3%, 100%
     - 86.7%, 75%
   * - workload
     - 0.966 lookups per clock, 14 cycles
     - the same run
     - the same run

The DRC deck ran on 233 of the top's 1,161 windows of 10 um, as the command
draws them. The power of the monitor is what its Liberty states, and paths
through the SRAMs rest on their typical-only view, so both are estimates.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - outcome
   * - ``make checks``
     - pass: scan shift through every chain of each level, four-state reset on
       RTL and netlists, SLVT 0% at every level, both assertions fire on their
       planted faults
   * - ``scripts/check_floorplan.py``
     - pass at every level (longest chain 994 flops at the top)
   * - flat timing (``layout-flat``)
     - pass: +15.9 ps setup at SS, +12.6 ps hold at FF; across a partition
       boundary +28.7 ps setup and +14.8 ps hold
   * - clocks per level (``layout-clocks``)
     - pass: each partition's registers lie +5.6 to +28.7 ps from the top
       registers that face them at SS, -7.2 to +5.5 ps at FF (under 30)
   * - monitor interface (``layout-monitor``)
     - pass: +3,060 ps setup and +75.1 ps hold at their worst (SS, FF)
   * - VDDA (``layout-vdda``)
     - pass: 11 shapes in one piece, reaching the monitor's two pins and the
       two bumps, 0.005% drop
   * - IR over the levels (``layout-ir``)
     - pass: 1.80% at the top and 0.58% in a way, 2.37% over the levels on
       VDD (at most 3%)
   * - clock path slew (``layout-clock-slew``)
     - not applicable: no SDC sets a clock-path transition limit of its own;
       the sign-off's clocks check holds the slew at 60 ps
   * - ``make handoff``, ``make handoff-check``
     - pass: 1,816 port arcs at each corner within 10 ps of flat timing
       (largest difference 5.5 ps, SS), views consistent with each other

u_way0 lies 28.7 ps from its facing registers, within 1.3 ps of the
30 ps that the partitions' budgets allow.

Changes since the closure runs
------------------------------

The first whole run of this release, at commit 44ef05b, failed four items
of the top, and the project's level check:

::

   fail crossings: u_front.scan_out, u_way*.scan_out, scan_out: matches no crossing that an earlier entry has not taken
   fail slew/func/TT 77.615 ps (at most 60), u_apb_reset.u_sync.first_stage$_DFF_P_/CLK; 20 of 11020 pins over
   fail levels: nothing fails under the pending row clt_top:levels: remove the row
   fail record: nothing fails under the pending row clt_top:record: remove the row
   FAIL  clt_top SS: u_way2/clk at 249.4 ps, ..., its registers +54.1 ps from the 57 top registers that face it (under 30 ps required)

- The scan chains are now ordered by clock gate, so no chain crosses from a
  partition's clock into another, and the crossing entry for them matched
  nothing. It was removed.
- The builder had left the pclk leaf buffers at the foot of the channel under
  the APB ports, 80 um below their registers. The tree stage now moves each
  pclk leaf buffer to the centre of its registers and into the group of the
  region that it then stands in. The worst clock slew at TT is 58.8 ps.
- The partitions' clock pins had been fed to the mean arrival of all the
  top's registers, and a delay buffer could overshoot its target by 20 ps.
  Each pin is now fed toward the mean of the top registers that launch into
  the partition or capture from it, within 10 ps of them, an early pin first
  takes a later branch of the tree, and a delay buffer that leaves the pin
  further from its target is taken out again. The partitions' registers now
  lie +5.6 to +28.7 ps from the registers that face them at SS.
- The pending rows for levels and record were removed, since nothing failed
  under them once the partitions' whole runs preceded the top's.

The run before that, at commit 2725600, was stopped when a check of the same
layout found the top's VDD drop at 2.12% with the partitions' power in place
(the grid's M7 straps over the partitions followed, see "Top power grid").
