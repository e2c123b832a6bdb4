ECO patches
===========

An ECO on a routed release keeps that release's ``rtl/`` and ``tb/`` as they
are, so that make still rebuilds its database. The ECO's own RTL and testbench
changes are kept here as patches, which make applies to a copy of the
checkout under ``build/``, beside the make rules of the ECO stage
(``eco/*.mk``, which the Makefile includes).

Release 2.1 is a metal-only fix of the routed release 2.0 top.
``metal.mk`` defines the rules of such a fix once and names it with its start
database and its patches, applied in order. It builds the patched copy under
``build/clt_top_eco2/src``, runs the testbench on it (``make
sim-clt_top_eco2``), synthesizes it for the equivalence proof, and runs the
stage ``flow/clt_top_eco2/rewire.tcl``, whose tables, tie pair move, route,
checks and final files are shared in ``flow/metal_fix.tcl``. ``make eco2``
builds the fix's netlists and GDS, and ``make xreset-clt_top_eco2`` runs the
four-state reset simulation on its final netlist.

- ``revision.patch`` sets the revision to 0x21, and ``revision_tb.patch``
  makes the model expect it (ID 0x434C5421).
- ``ready.patch`` holds ``apb_pready`` low while the APB logic's
  synchronized reset is asserted, and ``upd_ready`` while the core logic's
  is: each port is its ready register ANDed with that reset. ``upd_ready``
  takes ``front_rst_n``, which equals the core logic reset in every cycle and
  sits near the port, because the core logic reset's own tree reaches the
  west edge too late (run record "Release 2.1: the ready gates in metal").
- ``ready_tb.patch`` adds the directed reset runs (verification notes,
  section Release 2.1 directed runs).

The stage moves revision bit 0 of ``build/clt_top/6_final.odb`` from its
tie-low cell to its tie-high cell. For each port it puts the NAND2 and
inverter of a top spare group between the ready net and the port's output
buffer, with the NAND2's second input on the reset branch nearest to it. The
group is the one nearest the output buffer for ``apb_pready`` and nearest the
ready register for ``upd_ready``. The stage fails unless the sign-off
configuration's frozen table names exactly the cells that it rewires.

Release 2.0 had three metal-only trials on the same database, which were
not released: revision 0x21 alone, a held alarm from spare gates (0x22), and
that alarm registered in a spare flop (0x23). Their run records stay in
``runs/``, and commit f371924 rebuilds them (``make metal``, ``make
metal2``, ``make metal3``).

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
