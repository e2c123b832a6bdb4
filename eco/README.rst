ECO patches
===========

A metal fix changes a routed release without touching its base layers. The
release's ``rtl/``, ``tb/`` and scripts stay as they are, so that make still
rebuilds its database, and the fix is made in three parts:

- a stage script (``flow/LEVEL/rewire.tcl``) that reads the routed top,
  rewires spare cells and tie pins, routes only the nets that it changes, and
  writes the fix's final files into a build folder of its own;
- the fix's RTL and testbench changes, kept here as patches, which make
  applies in order to a copy of the checkout under ``build/``, for the
  testbench, the equivalence proof and the fix's own project checks;
- a sign-off configuration of its own, with the top's limits, its own goals
  and a ``[frozen]`` table that names every cell that the stage may rewire.

``metal.mk`` defines the make rules of such a fix once
(``$(call metal_fix,LEVEL,START_DIR,PATCHES,RUNS)``): the patched copy, the
testbench on it, its synthesis, the stage, the GDS and the four-state reset
of the final netlist. The stage's tables of cells and nets before and after,
its route of the changed nets, and its checks and final files are procs in
``flow/metal_fix.tcl``. The stage fails unless the frozen table names exactly
the cells that it rewires. A functional ECO of the synthesized netlist can
use ``scripts/eco/cone_patch.py`` (Project checks, section ECO cone patch).

Earlier fixes
-------------

No fix is open. We keep none in the checkout once its change is folded into
the RTL.

- Release 2.1 gated ``apb_pready`` and ``upd_ready`` with the synchronized
  reset of the logic behind each port, and set revision 0x21, on the routed
  release 2.0 top. Release 3.0 folds it into ``rtl/``. Commit fc5cc4d
  rebuilds release 2.1 with ``make signoff``. ``make sim-ready-selftest``
  now shows each ready test failing on a copy of the RTL without its port's
  gate.
- Release 2.0's three metal-only trials (revisions 0x21 to 0x23), which were
  not released, are rebuilt by commit f371924. Their run records stay in
  ``runs/``.
- Release 1.1's counter clear was a functional ECO, and its stage can be seen
  at commit 3bb8cc4.
