Metal-only trial 2: revision 0x22 and a held alarm
==================================================

The second metal-only trial is the next metal fix of the line that the first
trial started, and is not released. It starts from the first trial's final
database (``build/clt_top_metal1/6_final.odb``, revision 0x21) and makes two
changes in metal:

- the revision becomes 0x22;
- ``mon_alarm`` becomes the alarm interrupt held until software clears it,
  ``mon_alarm = alarm_level | alarm_sticky``, where ``alarm_sticky`` is the
  ALARM register bit. Release 2.0 drives the port from ``alarm_level`` alone.

The logic change is made with spare gates of the top only: a spare NOR2 of the
two alarm nets and a spare inverter on the port's net, both from one group.

RTL and testbench
-----------------

``eco/alarm.patch`` applies on top of ``eco/revision.patch``. It sets the
revision to 0x22, brings ``alarm_sticky`` out of ``clt_apb_regs`` and ORs it
into ``mon_alarm`` in ``clt_top``. ``eco/alarm_tb.patch`` applies on top of
``eco/revision_tb.patch``. The model's metal fix field becomes 2 (ID
0x434C5422), and the testbench's alarm check now expects the port to stay high
from an alarm until ALARM is cleared, also after the alarm is released and
after a ``presetn`` during which the alarm was high. A new case checks that
``presetn`` ends a held alarm, since it clears ALARM.

``make sim-clt_top_metal2`` builds the patched copy under
``build/clt_top_metal2/src`` and runs the testbench's 16 runs on it. All pass.
The testbenches were also crossed once, from scratch builds outside the
commit:

.. list-table::
   :header-rows: 1

   * - testbench
     - RTL
     - ``apb``
     - ``core_reset``
   * - trial 1 (0x21, alarm not held)
     - trial 2
     - fails: ``ID: seen 434c5422 ... expected 434c5421``, ``alarm
       released: mon_alarm 1, expected 0``
     - fails: ``ID during a core reset: seen 434c5422``
   * - trial 2
     - trial 1
     - fails: ``ID: seen 434c5421 ... expected 434c5422``, ``after a pulse:
       mon_alarm 0 before ALARM was cleared, expected 1``
     - fails: ``ID during a core reset: seen 434c5421``

Revision bits
-------------

The metal fix field counts in binary, so going from fix 1 to fix 2 clears bit
0 and sets bit 1. Both pairs therefore move:

- bit 0's read net ``_12648_`` goes back from the tie-high to the tie-low
  cell of ``u_apb_regs.g_revision[0].u_bit``. The router laid it exactly as
  in the release, and the open net ``_23451_`` returns to the tie-high cell;
- bit 1's read net ``_12686_`` moves from the tie-low to the tie-high cell of
  ``u_apb_regs.g_revision[1].u_bit``.

Leaving bit 0 on its tie-high cell would read 0x23, which is not the next fix.

Stage
-----

``make metal2`` runs ``flow/clt_top_metal2/rewire.tcl``. It shares the
tables, the tie pair move, the route, the checks and the final files with
the first trial's stage through ``flow/metal_fix.tcl``. After that change the
first trial rebuilt to the same final DEF, netlist and GDS byte for byte
(only the SPEF's date line differs). The stage finds everything by query:

- the port's net ``mon_alarm`` has one driver, the output buffer
  ``output13235`` (BUFx2), whose input net ``net12071`` carries
  ``alarm_level``;
- the register ``u_apb_regs.alarm_sticky`` has only QN, and the single
  inverter on QN (``_24434_``) drives ``alarm_sticky`` on ``_12660_``;
- of the top's groups whose NOR2 and inverter are still free (inputs on the
  group's own tie cells, outputs open), it takes the one with the least sum
  of Manhattan distances from the NOR2 to the boxes of the two alarm nets and
  from the inverter to the port.

.. list-table::
   :header-rows: 1

   * - group
     - NOR2 and inverter at (um)
     - distance sum (um)
   * - ``spare_9`` (used)
     - (162.6, 242.7) and (165.4, 242.7), in the north logic beside the
       ALARM register
     - 26.9
   * - ``spare_64`` (next)
     -
     - 30.4

The rewiring, inside an incremental global route:

- ``spare_9_nor0`` A moves from ``spare_9_low`` to ``net12071``
  (``alarm_level``) and B to ``_12660_`` (``alarm_sticky``);
- its output drives the new net ``mon_alarm_n`` to ``spare_9_inv0`` A,
  which leaves ``spare_9_low``;
- ``spare_9_inv0`` drives the port's net ``mon_alarm``, and ``output13235``
  keeps its place and drives the new open net ``mon_alarm_open``;
- the wires of every changed net are destroyed, and only those nets are
  routed again.

The stage then compares every cell (fill included) by master, place,
orientation and status, and every other net by its pins and wire encoding,
and fails on any difference. It writes the final database, DEF, netlist and
SPEF, and make streams the GDS as for the top.

Runs
----

We ran the stage three times, and the sign-off command's whole run on the
last result (rows metal2-t1 to metal2-t3 of the table of runs).

The first run stopped at its first edit, since the group's tie nets are
dont_touch as well as its gates:

::

   [ERROR ODB-0372] Attempt to disconnect iterm spare_9_nor0/A of dont_touch net spare_9_low

The stage now lifts dont_touch on the gates and nets that it edits and sets
it back afterwards.

metal2-t1 routed clean, but the stage's own check failed:

::

   ERROR: 1 other nets changed (first: net7600)

The router had moved a via and a jog of ``net7600`` by 0.048 um to make way
for the new branch of ``net12071`` beside it, near (161.2, 240.9) um. Seeds 1
to 5 of the router moved the same via. With the changed nets given as the
nets to route first (``-first_nets``), which keeps the router off their
neighbours, no other net changed (metal2-t2). The first trial's call is
unchanged.

On metal2-t2 the first fast run of ``frozen`` failed, because the sign-off
command wants every name under ``except`` to match a change:

::

   fail listed: 2 frozen.except names that match no change: spare_9_nor0, spare_9_inv0

With ``base_layers`` alone the spare gates show no change. The frozen table
now also keeps ``netlist``, which reports exactly four changes against the
release, and ``except`` names them: ``spare_9_nor0``, ``spare_9_inv0``, the
port ``mon_alarm`` and ``_24464_``, the gate that reads revision bit 1. The
floorplan check takes the used spares from the same list.

Figures
-------

Nets routed again on the first trial's database, from the stage's record
(``reports/rewire.txt``) of metal2-t2. Every via's M1 pad lies inside a cell
pin, so no net adds M1.

.. list-table::
   :header-rows: 1

   * - net
     - carries
     - wire before (um)
     - wire after (um)
     - layers after, above M1
   * - ``_12648_``
     - revision bit 0
     - 0.216
     - 0.054
     - V1, M2
   * - ``_12686_``
     - revision bit 1
     - 0.702
     - 0.864
     - V1, M2
   * - ``net12071``
     - ``alarm_level``
     - 40.788
     - 43.302
     - V1 to V3, M2 to M4
   * - ``_12660_``
     - ``alarm_sticky``
     - 2.214
     - 2.214
     - V1, V2, M2, M3
   * - ``mon_alarm``
     - port net
     - 0.677
     - 26.577
     - V1 to V6, M2 to M7
   * - ``spare_9_low``
     - group tie-low
     - 4.392
     - 3.852
     - V1, V2, M2, M3
   * - ``mon_alarm_n``
     - NOR2 to inverter
     - none
     - 2.286
     - V1 to V3, M2 to M4

Against the release top, the sign-off command's ``frozen`` counts 6 nets
rerouted, the rows above without ``_12648_``, and 0 cells added, removed,
resized or moved. A comparison of the trial's GDS with the release's over
the whole die (a scratch KLayout script, not part of the project) differs on
M2 to M7 and V1 to V6 only, all within 140 to 185 um in x and 210 to 266 um
in y. M1, M8, M9 and V7 to V9 are unchanged, as are all layers below M1. The
port's pin is on M7, so the new wire from the inverter reaches up to M7, as
the old one from the output buffer did.

Timing
------

Sign-off's own timing on the first trial (its whole run, run record
"Metal-only trial: revision 0x21") and on metal2-t2 (``--only timing``, equal
in metal2-t3), worst of each mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func SS
     - +23.5
     - +23.5
     - +33.3
     - +33.3
   * - func FF
     - +230.5
     - +230.5
     - +14.7
     - +14.7
   * - shift SS
     - +744.3
     - +744.3
     - +33.3
     - +33.3
   * - shift FF
     - +843.3
     - +843.3
     - +14.7
     - +14.7

Only the port's own path moved. ``alarm_sticky`` now reaches the port through
three gates, which sets the port's hold, and ``alarm_level`` passes the NOR2
and the inverter instead of the output buffer:

.. list-table::
   :header-rows: 1

   * - ``mon_alarm`` (sign-off, func)
     - before
     - after
   * - output setup, SS
     - +5505.5 (from ``alarm_level``)
     - +5484.1 (from ``alarm_level``)
   * - output hold, SS
     - +400.3 (from ``alarm_level``)
     - +140.5 (from ``alarm_sticky``)
   * - output hold, FF
     - +186.1 (from ``alarm_level``)
     - +65.4 (from ``alarm_sticky``)

The two spare gates cost 21 ps of setup on the ``alarm_level`` path at SS,
near the plan's estimate of 20 ps for one gate beside its path.

Floorplan and spare check
-------------------------

``scripts/check_floorplan.py clt_top build/clt_top_metal2/6_final.def --final
--frozen signoff/clt_top_metal2.toml``, with the partitions' LEFs and final
DEFs as ``make signoff`` gives them, passes:

::

   INFO  2 spare cells used, from the except list of signoff/clt_top_metal2.toml: spare_9_inv0, spare_9_nor0
   PASS  spare cells are 1.5% to 3% of the function cells (2.57%, 1001 of 38948; 2.56% unused, 999)
   PASS  spare gate inputs and flop D are tied by their own group (0 not)
   PASS  spare gate outputs are open (0 drive a load)
   check_floorplan clt_top: PASS

Without ``--frozen`` it fails on the used gates, as it should:

::

   FAIL  spare gate inputs and flop D are tied by their own group (3 not: spare_9_inv0/A, spare_9_nor0/A, spare_9_nor0/B)
   FAIL  spare gate outputs are open (2 drive a load: spare_9_inv0/Y on mon_alarm, spare_9_nor0/Y on mon_alarm_n)

Sign-off
--------

On metal2-t2 every group passed on its own (``--only``, each with its own
``--out``). Once no other whole sign-off was running, the sign-off command's
whole run of ``clt_top_metal2`` with ``--record`` (metal2-t3, 37 minutes,
4 threads) passed:

::

   PASS  frozen       7 of 7 items passed, 108 s
           note: netlist: frozen.except allows 4 changes
   PASS  slack        36 of 36 items passed, 263 s
   PASS  drc          3 of 3 items passed, 2219 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 94877 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS clt_top_metal2: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals read 0 cells added, removed, resized or moved and 6 nets rerouted
(at most 6). ``equiv`` proved the final netlist equal to the synthesized
patched RTL, and ``rtl`` to the patched RTL itself. The mutants are those of
the first trial: 86.7% of all and 85% of the control mutants caught, with
the survivors that the verification notes explain. In the ``--only`` run of
the function group, sign-off drew control mutant 92 instead of setting it
aside, and it survived there (80% of the control mutants). It is the result
FIFO entry that the verification notes show equivalent, not the changed
logic. The figures went to ``runs/signoff.csv`` under ``clt_top_metal2``.

Not run or not checked
----------------------

- The DRC deck ran on a sample of 233 windows of 10 um. Three of them hold
  changed wires: the port's end of ``mon_alarm``, a stretch of ``net12071``
  and ``mon_alarm`` north of the group, and the start of ``net12071``. The
  windows around ``spare_9`` and the revision pairs were not drawn, so the
  deck has not seen the wires at the NOR2, the inverter and the tie pairs.
  The router's checker, which ``routing`` runs on the whole die, found no
  marker there.
- The testbench crosses above ran from scratch builds and are not a make
  target.
- No spare flop or spare clock gate was used, so the reset recipe for a used
  spare flop is still untried.
- The GDS comparison is a scratch script and is not part of the project.
