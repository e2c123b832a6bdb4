ECO patches
===========

An ECO on a routed release keeps that release's ``rtl/`` and ``tb/`` as they
are, so that make still rebuilds its database. The ECO's own RTL and testbench
changes are kept here as patches, which make applies to a copy of the
checkout under ``build/``, beside the make rules of the ECO stage
(``eco/*.mk``, which the Makefile includes).

The metal-only trials on the routed release 2.0 top are open and will not be
released. ``metal.mk`` defines the rules of a trial once and names each
trial with its start database and its patches, applied in order. For each it
builds the patched copy under ``build/LEVEL/src``, runs the testbench on it
(``make sim-LEVEL``), synthesizes it for the equivalence proof, and runs the
trial's stage ``flow/LEVEL/rewire.tcl``, whose tables, tie pair move, route,
checks and final files are shared in ``flow/metal_fix.tcl``.

- ``clt_top_metal1`` (``make metal``): ``revision.patch`` sets the revision
  to 0x21, and ``revision_tb.patch`` makes the model expect it (ID
  0x434C5421). The stage moves revision bit 0 of ``build/clt_top/6_final.odb``
  from its tie-low cell to its tie-high cell and routes that one net again
  (run record "Metal-only trial: revision 0x21").
- ``clt_top_metal2`` (``make metal2``): ``alarm.patch`` follows
  ``revision.patch``, sets the revision to 0x22 and holds ``mon_alarm`` high
  until software clears ALARM (``alarm_level | alarm_sticky``).
  ``alarm_tb.patch`` follows ``revision_tb.patch``, makes the model expect ID
  0x434C5422 and checks the held alarm. The stage starts from the first
  trial's final database, moves revision bits 0 and 1, and builds the OR from
  the NOR2 and the inverter of the top's spare group nearest the alarm nets
  and the port (run record "Metal-only trial 2: revision 0x22 and a held
  alarm").
- ``clt_top_metal3`` (``make metal3``): ``retime.patch`` follows
  ``alarm.patch``, sets the revision to 0x23 and registers the held alarm on
  ``pclk``, cleared by the APB domain's synchronized reset, so that
  ``mon_alarm`` comes from a flop. ``retime_tb.patch`` follows
  ``alarm_tb.patch``, makes the model expect ID 0x434C5423 and checks that
  the port follows an alarm at the third ``pclk`` edge and stays low in and
  after ``presetn``. The stage starts from the second trial's final database,
  moves revision bit 0, opens the clock gate of a top ``pclk`` spare group
  for good, feeds a spare flop of the group from a spare NAND2 of the held
  alarm and ``rst_n``, and gives the flop's QN to the port's own output
  buffer (run record "Metal-only trial 3: revision 0x23 and a registered
  alarm"). ``make xreset-clt_top_metal3`` runs the four-state reset
  simulation on its final netlist.

Release 2.1 gates ``apb_pready`` and ``upd_ready`` with the synchronized
reset of the logic behind them (``ready.patch``, after ``revision.patch``).
Its testbench patch ``ready_tb.patch`` follows ``revision_tb.patch`` and adds
the tests ready_apb and ready_update. ``bench.mk`` runs the patched testbench
on its own copies under ``build/eco_bench``: ``make sim-eco-bench`` on the
release 2.1 RTL, where every run of ``ECO_TB_RUNS`` must pass, and ``make
sim-eco-bench-release20`` on the release 2.0 RTL with only the revision
raised, where both tests must fail (Verification notes, section Release 2.1).

Release 1.1's counter clear was a functional ECO of this kind. Its
patches are part of ``rtl/``, ``tb/`` and ``model/`` since release 2.0, and
its stage can be seen at commit 3bb8cc4. ``scripts/eco/cone_patch.py`` stayed
for the next functional ECO (Project checks, section ECO cone patch).
