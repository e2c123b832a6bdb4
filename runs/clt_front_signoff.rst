Front sign-off (front-r1, front-r2)
===================================

``make signoff-clt_front`` runs the whole sign-off of the routed front, both
modes at every corner. The run on front-r2 ends with:

::

   SIGNOFF FAIL clt_front (not signed off): 19 passed; failed: bench,
   coverage, mutants, gatesim, structure, power, ir

As on the way, every layout and timing check passes, and the failures are the
testbench's checks and one structural item.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - front-r2
     - figure or reason
   * - slack
     - pass
     - setup +22.3 ps (SS, ``inj_valid`` to ``hdr_ready``), hold +9.6 ps (FF)
   * - clocks
     - pass
     - skew 4.9 ps, port registers 2.0 ps of the 47 ps allowed, clock pin
       slew 36.4 ps of 60 ps at typical
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     -
   * - placement, grid, routing, lvs
     - pass
     - 0 router violations, 32,129 um of signal wire
   * - drc
     - pass
     - 0 violations, 10,404 markers in rules that stock blocks break
   * - equiv, rtl, size, crossings, design, lock
     - pass
     - rtl proves 2,143 of 2,172 registers and takes the rest over random
       cycles
   * - macros, antenna
     - not applicable
     - no macro, no antenna rules in the kit
   * - structure
     - fail
     - 73 unread inputs, ``hdr_data[400]`` to ``hdr_data[404]`` and 68 more
   * - bench, coverage, mutants, gatesim
     - error
     - ``tb/clt_tb.sv:86:3: Reference to 'clt_bench' before declaration``
   * - power, ir
     - error
     - the workload needs the same testbench

The unread header bits are parts of the 512-bit window that the parser never
selects. They are inputs of the design, not of the layout, and need either an
allowance in the configuration or a narrower port.

Power and static IR drop are not measured, so the front's 1.0% share of the
drop on VDD is unchecked.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - failed besides the testbench checks
   * - front-r1
     - +35.0
     - +9.9
     - structure (73 unread header bits)
   * - front-r2
     - +22.3
     - +9.6
     - structure (73 unread header bits)

Both runs wrote their figures to ``signoff.csv`` with ``--record``, front-r2
last.

Whole run after the configuration fixes (front, commit 6a503ef)
---------------------------------------------------------------

The front was rebuilt with the injection flip input and the RTL freeze, and its
configuration gained every testbench run and the SRAM's and the monitor's
models and views that the top's testbench needs. It then gave:

::

   SIGNOFF PASS clt_front: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (SS)
     - +49.5 ps
   * - hold slack (FF)
     - +12.0 ps
   * - clock skew, mean insertion
     - 5.0 ps, 149.4 ps
   * - static drop of VDD
     - 0.35% (the partition's share is 1.0%)
   * - power on the workload
     - 7.2 mW
   * - DRC, router violations
     - 0, 0
   * - cells after synthesis, placed
     - 5,315, 8,114

The run was made with ``--record``, so its figures stand in
``runs/signoff.csv``.
