ECO patches
===========

An ECO on a routed release keeps that release's ``rtl/`` and ``tb/`` as they
are, so that make still rebuilds its database. The ECO's own RTL and testbench
changes are kept here as patches, which make applies to a copy of the
checkout under ``build/``, beside the make rules of the ECO stage
(``eco/*.mk``, which the Makefile includes).

No ECO is open. Release 1.1's counter clear was an ECO of this kind. Its
patches are part of ``rtl/``, ``tb/`` and ``model/`` since release 2.0, and
its stage can be seen at commit 3bb8cc4. ``scripts/eco/cone_patch.py`` stayed
for the next functional ECO (Project checks, section ECO cone patch).
