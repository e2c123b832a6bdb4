Metal-only trial 3: revision 0x23 and a registered alarm
=========================================================

The third metal-only trial is the next metal fix of the line that the first
two trials started, and is not released. It starts from the second trial's
final database (``build/clt_top_metal2/6_final.odb``, revision 0x22) and makes
two changes in metal:

- the revision becomes 0x23;
- ``mon_alarm`` is registered on ``pclk``: a register of the APB domain takes
  the held alarm ``alarm_level | alarm_sticky`` of the second trial, is
  cleared by the domain's synchronized reset, and drives the port through the
  port's own output buffer, with no logic between.

It is the first fix that uses a spare flop and a spare clock gate.

RTL and testbench
-----------------

``eco/retime.patch`` applies on top of ``eco/alarm.patch``. It sets the
revision to 0x23 and adds the register ``alarm_output`` to ``clt_top``, on
``pclk`` with the synchronous reset ``apb_rst_n`` as the other ``pclk``
registers have, and ``mon_alarm = alarm_output``. ``eco/retime_tb.patch``
applies on top of ``eco/alarm_tb.patch``. The model's metal fix field becomes
3 (ID 0x434C5423), and the testbench's alarm check changes in three places:

- an alarm raised between two ``pclk`` edges must reach the port exactly at
  the third edge, two in the monitor's synchronizer and one in the register;
- while ``presetn`` is low, the port must be low from the third edge on (two
  in the APB reset synchronizer, one in the register), also with the alarm
  high, and stay low for two edges after the release;
- a held alarm that ``presetn`` clears must keep the port low through the
  reset and for eight edges after it.

``make sim-clt_top_metal3`` builds the patched copy under
``build/clt_top_metal3/src`` and runs the testbench's 16 runs on it. All pass.
The testbenches were crossed once, from scratch builds outside the commit,
on the ``apb`` run:

.. list-table::
   :header-rows: 1

   * - testbench
     - RTL
     - ``apb``
   * - trial 2
     - trial 3
     - fails: ``ID: seen 434c5423 ... expected 434c5422``, ``alarm during
       presetn: mon_alarm 0, expected 1``
   * - trial 3
     - trial 2
     - fails: ``ID: seen 434c5422 ... expected 434c5423``, ``mon_alarm 1 at
       pclk edge 2 after the alarm, expected 0``, ``alarm during presetn:
       mon_alarm 1 at a pclk edge in or after presetn, expected 0``

Spare cells
-----------

The flop has no reset and only a QN output, so the integration notes' reset
recipe is used in its short form. The register has no enable, so the clock
gate's ENA moves from ``scan_en`` to the group's tie-high net and the gate
passes every ``pclk`` edge, also in reset. D is the NAND2 of the held alarm
and ``rst_n`` of the APB domain, so the flop holds the complement, and QN
gives the held alarm one ``pclk`` later, or 0 after a reset edge. SE stays
on ``scan_en``, and SI and QN stay on chain 23, so the chain and the clock
tree do not change.

.. list-table::
   :header-rows: 1

   * - cell
     - at (um)
     - connected after the fix
   * - ``spare_8_clock_gate`` (ICGx1)
     - (162.1, 198.5)
     - ENA on ``spare_8_high``, SE on ``scan_en``'s branch ``net13387``, CLK
       on ``clknet_leaf_0_pclk`` as before
   * - ``spare_8_flop0`` (SDFHx1)
     - (163.1, 198.5)
     - D on ``mon_alarm_next``, QN on ``scan_net_1`` to ``spare_8_flop1/SI``
       as before and to the port's buffer
   * - ``spare_8_nand0`` (NAND2x2)
     - (165.8, 198.5)
     - A on ``mon_alarm_held``, B on ``net9240`` (``rst_n`` of the APB
       domain), Y on ``mon_alarm_next``
   * - ``spare_9_nor0``, ``spare_9_inv0``
     - (162.6, 242.7), (165.4, 242.7)
     - the second trial's held alarm; the inverter now drives
       ``mon_alarm_held``
   * - ``output13235`` (BUFx2, the port's own)
     - (161.5, 264.9)
     - A on ``scan_net_1``, Y on ``mon_alarm`` to the port, as in the release

The stage finds every cell by query. Both ``pclk`` groups (``spare_8`` and
``spare_9``, whose clock gates hang on ``clknet_leaf_0_pclk``) were candidates.
Group ``spare_9`` stands beside the ALARM register, but the scan input of
each of its flops comes from another spare flop (``spare_8_flop1`` and
``spare_9_flop0``). That flop then stands unmatched in the fan-in of a live
register, and the sign-off's ``equiv`` left it undecided (metal3-t2 below).
``spare_8_flop0`` takes its scan input from a function register
(``rebuffer14158``, the chain's previous flop) and is the only flop of the two
groups that serves. ``rst_n`` comes from the buffered branch nearest the
NAND2, counting its present wire.

Stage
-----

``make metal3`` runs ``flow/clt_top_metal3/rewire.tcl`` with the shared procs
of ``flow/metal_fix.tcl``. The second trial's procs for cell pins, boxes,
distances and free spares moved there first, and both earlier trials rebuilt
to the same final DEF, netlist and GDS byte for byte. The rewiring, inside an
incremental global route:

- revision bit 0's read net ``_12648_`` moves to the tie-high cell of
  ``u_apb_regs.g_revision[0].u_bit`` (bit 1 stays on its tie-high cell);
- ``spare_8_clock_gate`` ENA moves from ``net13387`` to ``spare_8_high``;
- ``spare_9_inv0`` leaves the port's net for the new net ``mon_alarm_held``,
  which ``spare_8_nand0`` A takes, and B takes ``net9240``;
- the NAND2 drives the new net ``mon_alarm_next`` to the flop's D, which
  leaves ``spare_8_low``;
- ``output13235`` A leaves ``net12071`` (``alarm_level``) for the flop's QN
  net, its Y goes back to the port's net ``mon_alarm``, and the open net
  ``mon_alarm_open`` of the second trial is removed.

The stage destroys the wires of the changed nets and routes them first. It
then checks every connection of the fix, compares every other cell by master,
place and orientation and every other net by pins and wire, and writes the
final files.

The ``scan_en`` branch ``net13387`` only loses the clock gate's ENA, so the
stage leaves its wire alone. The incremental global route takes the wires off
every net whose pins change, however, and the router wires it again from the
parts that it kept. The branch keeps its layers
and changes by 0.3 um, and it is counted among the rerouted nets.

Nets routed again on the second trial's database, from the stage's record
(``reports/rewire.txt``):

.. list-table::
   :header-rows: 1

   * - net
     - carries
     - wire before (um)
     - wire after (um)
     - layers after, above M1
   * - ``_12648_``
     - revision bit 0
     - 0.054
     - 0.216
     - V1, M2
   * - ``mon_alarm``
     - port net
     - 26.577
     - 0.686
     - V1 to V6, M2 to M7
   * - ``scan_net_1``
     - flop QN to the port's buffer and the chain
     - 0.630
     - 69.893
     - V1 to V4, M2 to M5
   * - ``net12071``
     - ``alarm_level``
     - 43.302
     - 20.442
     - V1 to V3, M2 to M4
   * - ``spare_8_high``
     - group tie-high
     - 4.518
     - 4.473
     - V1, V2, M2, M3
   * - ``spare_8_low``
     - group tie-low
     - 4.167
     - 3.897
     - V1, V2, M2, M3
   * - ``net9240``
     - ``rst_n``, APB domain
     - 38.555
     - 39.630
     - V1 to V3, M2 to M4
   * - ``mon_alarm_held``
     - held alarm
     - none
     - 44.685
     - V1 to V3, M2 to M4
   * - ``mon_alarm_next``
     - NAND2 to D
     - none
     - 2.808
     - V1 to V3, M2 to M4
   * - ``net13387``
     - ``scan_en`` branch
     - 71.264
     - 70.955
     - V1 to V6, M2 to M7

Against the release top, the sign-off's ``frozen`` counts 0 cells added,
removed, resized or moved and 14 nets rerouted: the ten rows above but
``_12648_``'s return, which the release does not see as a return, plus the
second trial's ``_12686_``, ``_12660_``, ``spare_9_low`` and ``mon_alarm_n``.
The port net comes within 9 nm of its release wire (0.677 um) and counts.
The changed nets lie on M1 to M7 and V1 to V6, and none on M8, M9 or V7 to
V9. The GDS was not compared with the release's over the die.

Runs
----

metal3-t1 (``spare_9_flop0``, QN on the port's net) stopped at the stage's
own check, because the incremental global route had taken the wire off the
``scan_en`` branch ``net13388``, whose pins changed:

::

   ERROR: the router changed the wire of net13388

The stage now leaves the ``scan_en`` branch to the router and counts it.

metal3-t2 (``spare_9``) passed the stage, but two sign-off groups failed
(``--only``, each with its own ``--out``):

::

   ERROR equiv        5 of 6 items passed, 63 s
           error registers: 1 of 11036 registers' next states are undecided: spare_8_flop1
   FAIL  electrical   12 of 13 items passed, 195 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: mon_alarm

``spare_8_flop1`` drives the scan input of ``spare_9_flop0``. With
``scan_en`` at 0 it cannot reach the port, but it has no counterpart in the
synthesized netlist. The stage now takes a flop whose scan input comes from
a function register, which is ``spare_8_flop0``. The port had lost its
output buffer to the flop's QN, so the port's own buffer ``output13235``,
which the second trial had left open, now takes QN and drives the port.

On metal3-t3 every group passed on its own (``--only logic`` and ``--only
timing``). The floorplan check with the partitions' LEFs and final DEFs, as
``make signoff`` gives them, passes with the except list:

::

   INFO  5 spare cells used, from the except list of signoff/clt_top_metal3.toml: spare_8_clock_gate, spare_8_flop0, spare_8_nand0, spare_9_inv0, spare_9_nor0
   PASS  spare cells are 1.5% to 3% of the function cells (2.57%, 1001 of 38948; 2.56% unused, 996)
   PASS  spare gate inputs and flop D are tied by their own group (0 not)
   PASS  spare clock gates are shut outside shift: ENA and SE from scan_en, CLK on a clock, GCLK to the group's two flops alone (0 faults)
   check_floorplan clt_top: PASS

Without ``--frozen`` it fails on the used cells, the opened clock gate
among them:

::

   FAIL  spare clock gates are shut outside shift: ENA and SE from scan_en, CLK on a clock, GCLK to the group's two flops alone (1 faults: spare_8_clock_gate ENA not from scan_en)

``make xreset-clt_top_metal3`` runs the four-state reset simulation on the
trial's final netlist with the partitions' final netlists, as the
integration notes ask of a fix with a spare flop. Every output is known
after reset (``mon_alarm 657 samples, 0 unknown``).

Timing
------

Sign-off's own timing of the second trial (its whole run) and of metal3-t3
(``--only timing``), worst of each mode and corner, in ps. No worst path
touches the fix:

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
     - +744.4
     - +33.3
     - +33.3
   * - shift FF
     - +843.3
     - +843.4
     - +14.7
     - +14.7

The flop is clocked through its gate, so its hold was read first. In the
stage's timing at SS, GCLK comes 36.6 ps after ``clkbuf_leaf_0_pclk``, and
16 ps after the clock of ``alarm_sticky``, which has a leaf buffer of its
own. The shortest path to D starts at ``alarm_sticky`` and passes an
inverter, the NOR2, the inverter, 45 um of wire and the NAND2 (173 ps), so
hold is far from binding:

.. list-table::
   :header-rows: 1

   * - path (sign-off, func)
     - trial 2
     - trial 3
   * - ``mon_alarm`` output setup, SS
     - +5484.1 (from ``alarm_level``)
     - +5766.2 (from ``spare_8_flop0``)
   * - ``mon_alarm`` output hold, SS
     - +140.5 (from ``alarm_sticky``)
     - +170.5 (from ``spare_8_flop0``)
   * - ``mon_alarm`` output hold, FF
     - +65.4 (from ``alarm_sticky``)
     - +68.9 (from ``spare_8_flop0``)
   * - ``spare_8_flop0/D`` setup, SS
     -
     - +9420.5 (from the APB reset synchronizer)
   * - ``spare_8_flop0/D`` hold, SS
     -
     - +163.4 (from ``alarm_sticky``)
   * - ``spare_8_flop0/D`` hold, FF
     -
     - +80.9 (from ``alarm_sticky``)

Sign-off
--------

Once no other whole sign-off was running, the sign-off command's whole run
of ``clt_top_metal3`` with ``--record`` (metal3-t4, 40 minutes, 4 threads)
passed:

::

   PASS  equiv        6 of 6 items passed, 87 s
   PASS  frozen       7 of 7 items passed, 126 s
           note: netlist: frozen.except allows 8 changes
   PASS  gatesim      24 of 24 items passed, 1101 s
   PASS  drc          3 of 3 items passed, 2317 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
           note: 94877 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS clt_top_metal3: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals read 0 cells added, removed, resized or moved and 14 nets rerouted
(at most 14). ``equiv`` proved the final netlist equal to the synthesized
patched RTL, with ``spare_8_flop0`` matched to ``alarm_output`` although the
flop holds its complement, and ``rtl`` matched it to the patched RTL itself.
``gatesim`` ran the testbench, ``core_reset`` among its runs, on the
synthesized and the final netlist from three random starts and from all
ones. The mutants caught 86.7% of all (26 of 30) and 80% of the control
mutants (16 of 20, at least 70). The survivors (9, 21, 24, 25, 90, 92, 97
and 106) are the release's, which the verification notes list, and none lies
in the changed logic. Setup and hold are those of metal3-t3. The figures went
to ``runs/signoff.csv`` under ``clt_top_metal3``.

Not run or not checked
----------------------

- The DRC deck ran on a sample of 233 windows of 10 um, and we did not look
  up which of them hold changed wires. The router's checker, which
  ``routing`` runs on the whole die, found no violation.
- The GDS was not compared with the release's, so the changed layers are
  those of the changed nets' wires in the stage's record.
- The testbench crosses above ran from scratch builds and are not a make
  target.
- The chain through the opened clock gate was timed in shift mode but not
  shifted in simulation, since the sign-off does not trace chains and the
  project's scan shift check was not run on the trial.
- ``spare_9``'s flops cannot serve a fix while ``spare_8_flop1`` stands
  ahead of them on chain 23 (integration notes, section What a metal-only
  fix may use).
