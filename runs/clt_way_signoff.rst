Way sign-off (way-r1 to way-r3)
===============================

``make signoff-clt_way`` runs the whole sign-off of the routed way, both modes
at every corner. The last run, on way-r3, ends with:

::

   SIGNOFF FAIL clt_way (not signed off): 20 passed; failed: bench, coverage,
   mutants, gatesim, structure, power, ir

Every layout and timing check passes. The failures are the checks that run
the top's testbench, which does not build yet, and one structural item of the
netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - way-r3
     - figure or reason
   * - slack
     - pass
     - setup +55.3 ps (SS), hold +7.9 ps (FF), shift mode the same hold
   * - clocks
     - pass
     - skew 11.2 ps, port registers 5.6 ps, clock pin slew 37.3 ps at typical
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     -
   * - placement, grid, macros, routing, lvs
     - pass
     - 0 router violations, 59,972 um of signal wire
   * - drc
     - pass
     - 0 violations, 10,570 markers in rules that stock blocks break
   * - equiv, rtl, size, crossings, design, lock
     - pass
     - rtl rests on random cycles for 235 of 3,527 compare points
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - structure
     - fail
     - ``req_loc[3]`` and ``req_loc[4]`` are unread inputs
   * - bench, coverage, mutants, gatesim
     - error
     - ``tb/clt_tb.sv:86:3: Reference to 'clt_bench' before declaration``
   * - power, ir
     - error
     - the workload needs the same testbench

The unread request bits are the way's own location field, which the way does
not decode. Whether they are listed under the configuration's allowances or
kept out of the way's ports is for the RTL and the configuration, not the
layout.

Power and static IR drop are not measured, because both run on the
testbench's workload. The way's share of the drop on VDD (1.0%) is therefore
unchecked.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - failed besides the testbench checks
   * - way-r1
     - +55.6
     - +6.4
     - sdc (no port budgets in the limits yet), rtl (``test_mode`` only in
       the netlist), structure, record (no row in ``signoff.csv``)
   * - way-r2
     - +67.7
     - +12.0
     - structure and constrained: 475 SI pins of the unstitched chain 1
   * - way-r3
     - +55.3
     - +7.9
     - structure (``req_loc[3]``, ``req_loc[4]``)

The sdc and rtl items of way-r1 passed from way-r2 on, once the configuration
gave every port a budget entry and ``test_mode`` was dropped from the
partitions. way-r2 and way-r3 wrote their figures to
``signoff.csv`` with ``--record``.

Whole run after the configuration fixes (way-r3, commit 6a503ef)
----------------------------------------------------------------

The way's configuration then ran every testbench run where the way is tested
(before, only the workload ran, so the ECC and slot-choice mutants survived),
and gained the SRAM's and the monitor's models and views that the top's
testbench needs. The same layout, rebuilt at the RTL freeze, then gave:

::

   SIGNOFF PASS clt_way: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (SS)
     - +43.1 ps
   * - hold slack (FF)
     - +12.0 ps
   * - clock skew, mean insertion
     - 6.8 ps, 187.6 ps
   * - static drop of VDD
     - 0.58% (the partition's share is 1.0%)
   * - power on the workload
     - 27.0 mW, an estimate on the SRAM's typical-only view
   * - DRC, router violations
     - 0, 0
   * - cells after synthesis, placed
     - 3,006, 3,871

The run was made with ``--record``, so its figures stand in
``runs/signoff.csv``.
