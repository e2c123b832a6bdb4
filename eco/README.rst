ECO patches
===========

An ECO on a routed release keeps that release's ``rtl/`` and ``tb/`` as they
are, so that make still rebuilds its database. The ECO's own RTL and testbench
changes are kept here as patches, which make applies to a copy of the
checkout under ``build/``, beside the make rules of the ECO stage
(``eco/*.mk``, which the Makefile includes).

The metal-only trial on the routed release 2.0 top is open and will not be
released. ``revision.patch`` sets the revision to 0x21, and
``revision_tb.patch`` makes the model expect it (ID 0x434C5421).
``metal.mk`` applies both to ``build/clt_top_metal1/src``, synthesizes that
copy for the equivalence proof, and runs ``flow/clt_top_metal1/rewire.tcl``
on ``build/clt_top/6_final.odb``, which moves revision bit 0 from its tie-low
cell to its tie-high cell and routes that one net again (``make metal``; run
record "Metal-only trial: revision 0x21").

Release 1.1's counter clear was a functional ECO of this kind. Its
patches are part of ``rtl/``, ``tb/`` and ``model/`` since release 2.0, and
its stage can be seen at commit 3bb8cc4. ``scripts/eco/cone_patch.py`` stayed
for the next functional ECO (Project checks, section ECO cone patch).
