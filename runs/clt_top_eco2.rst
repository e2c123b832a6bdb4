Release 2.1: the ready gates in metal
=====================================

In release 2.0, ``apb_pready`` and ``upd_ready`` are registers that take their
synchronous reset at the same edge as the logic behind them. At the edge where
that logic's synchronized reset falls, the register still samples the old
reset, so for one cycle the port shows ready while the logic is in reset, and
the sender completes a transfer that the logic drops (design review, rows 46
to 51). Release 2.1 ANDs each port with the synchronized reset of its logic,
as a metal-only fix of the routed release 2.0 top, and moves revision bit 0
to its tie-high cell (ID 0x434C5421).

RTL and testbench
-----------------

``eco/revision.patch`` sets the revision to 0x21. ``eco/ready.patch`` makes
``apb_pready`` the APB ready register AND the output of ``u_apb_reset``, and
``upd_ready`` the command FIFO's ready register AND ``front_rst_n``. The
internal logic keeps reading the registers. ``front_rst_n`` is registered in
``clt_core_reset`` from the same synchronizer output at the same edge as the
core logic reset, so the two are equal in every cycle. It stands at the front's
reset pin, beside the ``upd_*`` pins, where the core logic reset's own tree
arrives too late (below).

``eco/ready_tb.patch`` adds the tests ready_apb and ready_update, which join
the apb and core_reset runs (verification notes, section Release 2.1). They
choose each synchronizer outcome by placing the reset 20 ps before or after
a clock edge, and check the ports, ``apb_prdata``, ``apb_pslverr``, the clears
that the core sees and the commands that the table takes at every edge. On
release 2.0's RTL (``make sim-eco-bench-release20``) ready_apb fails in 10 of
its 64 trials and ready_update in all 12:

.. code-block:: text

   ERROR cycle 1297 ready_apb: MON_CTRL read, presetn in cycle -2, second-edge outcome: apb_pready 1 in cycle 1, expected 0 (APB logic in reset in cycles 1 to 6)
   ERROR cycle 1297 ready_port: apb_pready high 3 edges into presetn, with the APB logic in reset
   FAILED ready_apb: 28 / FAILED ready_port: 5 / FAILED register: 2 / BENCH FAIL
   ERROR cycle 542 ready_update: rst_n with the first-edge outcome, command at edge 1: upd_ready 1 at edge 4, expected 0 (low from edge 4 to edge 53)
   FAILED ready_port: 6 / FAILED ready_update: 12 / BENCH FAIL

On the patched copy every run passes (``make sim-clt_top_eco2``), and so do
the sign-off bench and gatesim of ``clt_top_eco2`` below.

Where the gate of upd_ready can go
----------------------------------

The first stage took the core logic reset for ``upd_ready``, as the plan
says. That register (``u_core_reset.logic_rst_n``) stands at x = 200 um, and
its buffer tree reaches the west edge 750 to 820 ps after the clock edge, while
``upd_ready`` must be valid by 747 ps (515 ps of output delay). With spare_33's
NAND2 on the nearest branch (``net12161``, arrival 822 ps):

.. code-block:: text

   18.8  149.8   93.9  842.3 ^ rebuffer12161/Y (BUFx2_ASAP7_75t_R)
    1.2   35.1   40.3  882.6 v spare_33_nand0/Y (NAND2x2_ASAP7_75t_R)
    1.6   21.9   19.8  902.5 ^ spare_33_inv0/Y (INVx2_ASAP7_75t_R)
    9.2   61.9   44.8  947.3 ^ output13361/Y (BUFx2_ASAP7_75t_L)
                     -204.4   slack (VIOLATED)

The earliest branch within reach of a group, ``net7559`` (632 ps, 98 um away),
left the port at -71.0 ps and would have slowed its 21 other loads. The
review of the change then found ``front_rst_n``, whose QN is 434 ps after the
edge at the front's pin (row 57). The trials of the stage on it, each from
the release 2.0 database:

.. list-table::
   :header-rows: 1

   * - run
     - group of upd_ready's gate
     - other nets the router changed
     - upd_ready setup at SS (stage)
   * - eco2-p1
     - spare_33, nearest the output buffer, on ``logic_rst_n``'s ``net12161``
     - 0
     - -204.4 ps
   * - eco2-p2
     - spare_33 on ``logic_rst_n``'s ``net7559``
     - 0
     - -71.0 ps
   * - eco2-p3
     - spare_33 on ``front_rst_n``'s ``_11848_``
     - 65, clock nets among them
     - +57.3 ps
   * - eco2-p4
     - spare_34, the next nearest the buffer
     - 66
     - +56.3 ps
   * - eco2-p5
     - spare_37, nearest ``front_rst_n``
     - 1 (``net15483``, a jog on M5)
     - +16.9 ps
   * - eco2-s2
     - spare_38, nearest the ready register
     - 0
     - +48.5 ps

``_11848_`` runs from ``front_rst_n``'s inverter to the front's reset pin. In
eco2-p3 and p4 the router met violations on its new branch through the
crowded corner west of the front (4, 13, 2, 30 in its first iterations) and
cleared them by moving 65 neighbours. From spare_38, 5.9 um from the ready
register, it routed clean at the first iteration. The stage therefore takes
the group nearest the ready register for ``upd_ready`` and the group nearest
the output buffer for ``apb_pready``, and both settings say why.

The stage
---------

``make eco2`` runs ``flow/clt_top_eco2/rewire.tcl`` on
``build/clt_top/6_final.odb``. It finds each port's output buffer from the
port, checks that the buffer's input is its ready register's true output,
finds the reset tree from the QN of the register that makes the reset (through
the AND2 with the inverted ``test_mode`` for the APB reset, which it checks),
takes the free NAND2 and inverter of the nearest group, and the rst_n branch
nearest the NAND2. It fails unless the sign-off configuration's except list
names exactly the cells that it rewires. Each of these checks was seen to fail
on a wrong name:

.. code-block:: text

   ERROR: the except list of /tmp/p/bad_eco2.toml is _24444_ output13232 spare_38_inv0 spare_38_nand0 spare_64_inv0 spare_64_nand0, the stage rewires _24444_ output13232 output13361 spare_38_inv0 spare_38_nand0 spare_64_inv0 spare_64_nand0
   ERROR: the input of output13361 is not the true output of u_cmd_fifo.upd_credit$_DFF_P_ (u_cmd_fifo.upd_ready$_DFF_P_, 2 inversions)
   ERROR: QN of u_apb_reset.u_sync.sync_out$_DFF_P_ does not feed one OR2*
   ERROR: the AND2* after u_apb_reset.u_sync.sync_out$_DFF_P_ does not take the inverted scan_en

Its record (``build/clt_top_eco2/reports/rewire.txt``):

.. code-block:: text

   apb_pready spare_group spare_64 12.5 from the buffer next 29.025 spare_9
   apb_pready port_buffer output13232 from net14838 to apb_pready_gated
   apb_pready reset_branch net9238 4.3
   upd_ready spare_group spare_38 5.9 from the register next 20.169 spare_42
   upd_ready port_buffer output13361 from net13361 to upd_ready_gated
   upd_ready reset_branch _11848_ 14.7
   nets_routed 13
   cells_changed 0
   other_nets_changed 0

.. list-table:: Nets routed again (wire in um, before and after)
   :header-rows: 1

   * - net
     - what it is
     - before
     - after
     - layers after
   * - ``_12648_``
     - read net of revision bit 0
     - 0.054
     - 0.216
     - M1, M2, V1
   * - ``net14838``
     - ``apb_pready``'s ready net
     - 52.8
     - 56.7
     - M1 to M7
   * - ``net9238``
     - APB reset branch
     - 27.4
     - 32.0
     - M1 to M4
   * - ``spare_64_high``, ``spare_64_low``
     - tie nets of the group
     - 4.5, 4.4
     - 4.0, 4.4
     - M1 to M3
   * - ``apb_pready_gate_n``, ``apb_pready_gated``
     - new, NAND2 to inverter to output buffer
     - 0
     - 0.6, 11.9
     - M1 to M4
   * - ``net13361``
     - ``upd_ready``'s ready net
     - 33.0
     - 13.5
     - M1 to M6
   * - ``_11848_``
     - ``front_rst_n`` to the front's pin
     - 2.1
     - 22.2
     - M1 to M7
   * - ``spare_38_high``, ``spare_38_low``
     - tie nets of the group
     - 4.3, 4.4
     - 4.0, 4.4
     - M1 to M3
   * - ``upd_ready_gate_n``, ``upd_ready_gated``
     - new, NAND2 to inverter to output buffer
     - 0
     - 0.5, 46.3
     - M1 to M7

The masks that change are therefore M1 to M7 and V1 to V6 of the top. No cell
was added, removed, resized or moved, the fill is release 2.0's, and the
router reported no violation and no antenna fault.

Slack of the changed paths
--------------------------

From the sign-off runs' own timing (release 2.0 run against eco2-t2), worst
setup at SS and worst hold at FF in functional mode:

.. list-table::
   :header-rows: 1

   * - path
     - release 2.0
     - release 2.1
   * - to ``apb_pready``, setup
     - +5,287.5 ps (ready register)
     - +5,272.7 ps (ready register)
   * - to ``apb_pready``, hold
     - +276.6 ps (ready register)
     - +128.5 ps (APB reset synchronizer)
   * - to ``upd_ready``, setup
     - +123.1 ps (ready register)
     - +76.6 ps (ready register)
   * - to ``upd_ready``, hold
     - +108.4 ps (ready register)
     - +95.8 ps (``front_rst_n``)
   * - ``front_rst_n`` to the front's reset pin, setup
     - +553.0 ps
     - +533.2 ps
   * - ``front_rst_n`` to the front's reset pin, hold
     - +64.1 ps
     - +70.1 ps
   * - from the APB reset synchronizer, setup / hold
     - +4,491.7 / +25.2 ps
     - +4,481.8 / +25.2 ps
   * - the whole top, setup / hold
     - +23.5 / +14.7 ps
     - +23.5 / +14.7 ps

Sign-off of the fix
-------------------

``signoff/clt_top_eco2.toml`` takes the top's limits, the patched RTL's
synthesized netlist, the fix's DEF and GDS, and a frozen table that starts
from the release 2.0 DEF and keeps ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``netlist``, with the seven rewired cells as
its exceptions. Its goals are no cell added, removed, resized or moved, and at
most 13 nets rerouted, the stage's count, written before the run.

The whole sign-off of the fix's layout without ``--record`` (eco2-t2) passed
30 checks, and its record check failed only because ``runs/signoff.csv`` had
no row for ``clt_top_eco2`` yet, which the release run writes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 124 s
           note: netlist: frozen.except allows 7 changes
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  crossings    10 of 10 items passed, 77 s
   PASS  bench        16 of 16 items passed, 697 s
   PASS  gatesim      24 of 24 items passed, 1029 s
   PASS  mutants      2 of 2 items passed, 2130 s
   PASS  drc          3 of 3 items passed, 2393 s
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for clt_top_eco2: run once with --record, and commit it

Its figures: setup +23.5 ps at SS and hold +14.7 ps at FF, as the release,
128.72 mW, and VDD 1.80% at the top and 2.37% over the levels in the layout
checks on the fix. The release run's whole sign-off with ``--record`` is in
the run record "Release 2.1 sign-off run".

The project's checks on the fix (``make checks-clt_top_eco2``) passed: the
top's smoke test on the patched RTL with ID 0x434C5421, the scan shift of all
24 chains through the fix's final netlist and the partitions', SLVT 0%, the
four-state reset of the patched RTL and of the final netlists, the twelve
testbench runs on the patched copy, and the ready tests failing on release
2.0's RTL as they must. The floorplan check with ``--frozen`` passed on the
final layout with 4 spares used (2.56% unused, 997 of 1,001 spare cells).

Not run or not checked
----------------------

- The first trial of the stage, eco2-t1, gated ``apb_pready`` alone and
  passed every sign-off group that it reached before it was stopped for the
  stage above. Its figures are not used here.
- Row 60's delays, on which the ECC_INJECT figure rests, were not measured.
- The DRC deck samples windows of the top. Whether its sample covers the
  fix's wires is not known.
