Release 2.0 sign-off run
========================

One ``make signoff`` from a clean checkout of commit 945508f, with
``build/`` linked to an empty folder and 4 threads, took 61 minutes. It
rebuilt every level, ran the sign-off command's whole run on ``clt_way``,
``clt_front`` and ``clt_top`` in turn with ``--record``, then the project's
checks, the floorplan and scan check on every placed and final layout, the
layout checks and the hand-off.

::

   SIGNOFF PASS clt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_front: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - step
     - outcome
   * - build and sign-off of every level
     - pass
   * - ``checks`` (scan shift of 24 chains, SLVT share, four-state reset,
       assertions)
     - pass
   * - floorplan and scan check, placed and final, every level
     - pass
   * - ``layout-checks``
     - **fail**: ``layout-clocks``; flat timing, monitor, VDDA and IR pass,
       clock path slew N/A (no SDC sets a clock-path slew limit)
   * - ``handoff``, ``handoff-check``
     - pass

``layout-clocks`` failed on the skew between levels: ``u_way3``'s registers
at +34.1 ps from the top registers that face them at SS, against 30. The
check then counted the spare flops, which have no clock arrival in
functional mode, as 0 ps. With them left out, on the same layout:

::

   clt_top SS: u_way0 -4.2 ps, u_way1 +4.5, u_way2 +16.0, u_way3 +39.0, u_front -5.0
   clt_top FF: u_way0 -4.5 ps, u_way1 -0.9, u_way2 +1.4, u_way3 +15.9, u_front -6.2

The cause and the fix that came after the run are in the run record
"Release 2.0: spare cells and re-closure". The release is not signed off on
this target, and ``signoff/pending`` names it.

From the top's report: setup +33.7 ps at SS (``res_ready`` to
``u_result_fifo.count[2]``), hold +12.6 ps at FF, clock slew 52.6 ps at TT,
worst slew 315.6 ps against 320 on a ``scan_en`` pin, VDD drop 1.80%, VDDA
0.005%, no DRC marker outside the 15 stock rules (95,436 inside them, on 233
of 1,161 windows), 40,006 placed cells, 128.7 mW at the workload. Mutants
86.7% (control 85%), coverage 100% of lines and 99.6% of branches.
