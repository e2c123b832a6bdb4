ECO patches
===========

An ECO on a routed release keeps that release's ``rtl/`` and ``tb/`` as they
are, so that make still rebuilds its database. The ECO's own RTL and testbench
changes are kept here as patches, which make applies to a copy of the
checkout under ``build/``, beside the make rules of the ECO stage
(``eco/*.mk``, which the Makefile includes).

No ECO is open. ``metal.mk`` defines the rules of a metal-only fix on a
routed top once (``$(call metal_fix,LEVEL,START_DIR,PATCHES,RUNS)``): the
patched copy under ``build/LEVEL/src``, the testbench on it, its synthesis for
the equivalence proof, the stage ``flow/LEVEL/rewire.tcl`` with the tables,
tie pair moves, route, checks and final files that ``flow/metal_fix.tcl``
shares, the GDS and the four-state reset of the final netlist. A fix names
its start database, its patches in order and its runs, and brings its own
stage, settings (``flow/LEVEL.tcl``), sign-off configuration and project
checks.

Release 2.1 was a metal-only fix of the routed release 2.0 top: revision 0x21
and ``apb_pready`` and ``upd_ready`` each ANDed with the synchronized reset of
the logic behind it, ``upd_ready`` with ``front_rst_n``. Release 3.0 folds it
into ``rtl/``: ``rtl/`` equals release 2.1's patched copy but for the
revision, which reads 0x30 (base revision 3). The testbench's directed reset
runs (ready_apb and ready_update) were folded into the locked ``tb/`` before
it. The fix's patches, its stage (``make eco2``), its testbench rules (``make
sim-eco-bench``), its design file and its sign-off configuration
``clt_top_eco2`` can be seen at commit fc5cc4d, which rebuilds release 2.1.
``make sim-ready-selftest`` (``tb/sim.mk``) now shows each ready test failing
on a copy of the RTL without its port's gate, as ``make
sim-eco-bench-release20`` showed both failing on release 2.0's RTL.

Release 1.1's counter clear was a functional ECO of this kind. Its
patches are part of ``rtl/``, ``tb/`` and ``model/`` since release 2.0, and
its stage can be seen at commit 3bb8cc4. ``scripts/eco/cone_patch.py`` stayed
for the next functional ECO (Project checks, section ECO cone patch).
Release 2.0's three metal-only trials, which were not released, are rebuilt
by commit f371924 (``make metal``, ``make metal2``, ``make metal3``).
