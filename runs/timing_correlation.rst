Timing correlation with sign-off (top-r9)
=========================================

The top met setup at sign-off by only +2.8 ps on top-r8, on the update link
inputs (``upd_data[67]`` to ``u_cmd_fifo.arrival_data[67]``), while the flow's
own reading of the same layout was +19.9 ps. The ECO's 20 ps setup margin had
been chosen to cover that gap. We compared how the flow and the sign-off
command time a routed level and made the flow's last stage (the ECO at the
top, the final stage at the partitions) read as sign-off does.

Sign-off extracts each layout with OpenROAD's extractor, using the platform's
rules file with model 0 for every corner and the kit's resistance on every
via layer. It then times each mode and corner in a session of its own:
Liberty of that corner (the partitions' and the monitor's views included),
the SPEF, the committed SDC, and the SPEF again. Clocks are propagated, and
derates, uncertainties and port budgets come from the SDC as committed.

What differed
-------------

- **Port budgets measured before the wires.** The SDC places every port
  budget at the mean clock arrival of the registers (``at_mean_arrival``),
  and picks its reference register when it is read. The flow read the SDC
  right after the database, with no parasitics, so it picked a register far
  from the mean on extracted wires. On top-r8 the flow's update link inputs
  launched at 407.7 ps and sign-off's at 425.5 ps, which is 17.8 ps of the
  17.1 ps gap:

  ::

     flow (top-r8):     407.7  407.7   clock network delay (propagated)
                        515.0  922.7 v input external delay
     sign-off (top-r8): 0.0132 0.4255 ^ u_stash.g_entry[25].data_q[59]$_DFF_P_/CLK
                        0.5150 0.9405 v input external delay

- **Extraction.** The router's own extractor reads 12% (way) to 17% (top)
  more capacitance a net (median) than OpenROAD's, for the same rules file.
  Resistance agrees within 2%. With every other setting equal, the way's
  setup read +34.3 ps on the router's SPEF and +42.7 ps on sign-off's, the
  front's +47.7 and +49.9, the top's -4.4 and -4.1.
- **One SPEF read for all scenes.** Read once for all scenes, the top's SS
  setup came out 3.2 ps further from sign-off's than with a read for each
  scene (``read_spef -corner``). The shift scenes, which the flow defines
  after its corners, must get their own read.
- **Both corners in one session.** The flow times SS and FF together, so the
  reference register is the one nearest the mean at both corners, where
  sign-off takes the nearest at each. This leaves 1.8 ps (top-r8) and 2.9 ps
  (top-r9) at the top, and under 1 ps at the partitions.

Settings that we checked and found equal: the derates and uncertainties
(both read the same SDC), clock propagation after the tree, on-chip
variation with reconvergence pessimism removed, recovery, removal and gated
clock checks (on in both timers), and the partitions' and monitor's Liberty
loaded one corner a scene. Hold margins are the flow's own and do not enter
the reading. The rules file gives M8 and M9 their resistance, and no signal
is routed there, so they need no ``set_layer_rc`` for timing.

Fix
---

- ``flow/extract.tcl`` extracts a stage's DEF in OpenROAD, as sign-off does:
  the kit's via resistance set on the cut layers (``cut_resistance`` in
  ``flow/kit.tcl``) and model 0 of the rules. The router
  runs it for the final stage of every level and twice in the top's ECO
  (before repair and after routing). A failed or missing extraction stops
  the stage, which was seen on a stage with no DEF.
- ``read_extracted_timing`` in ``flow/corners.tcl`` reads that SPEF for each
  scene, then the modes' SDC, then the SPEF again, so port budgets count
  from the mean arrival on extracted wires.
- The ECO's setup margin is 5 ps, down from 20, because the reading now
  differs from sign-off's by 3 ps at most. Its hold margin (10 ps) and the
  repair margins of the earlier stages are unchanged.

The partitions' layouts came out byte for byte as before (same DEF), so their
whole sign-off runs way-r3 and front-r3 still hold. Their views changed
slightly, since they are written on the new SPEF. The top was rebuilt as
top-r9 on those views.

Before and after
----------------

Flow figures are the final stage's summary (the ECO's at the top), sign-off
figures are those of the runs named. Before, the top's flow figure used the
front's views of its time. Setup is at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - before: flow / sign-off (ps)
     - after: flow / sign-off (ps)
     - after: difference (ps)
   * - ``clt_top``
     - func setup
     - +19.9 / +2.8 (top-r8)
     - +11.7 / +14.6 (top-r9)
     - -2.9
   * - ``clt_top``
     - func hold
     - +10.0 / +11.3
     - +10.3 / +10.3
     - 0.0
   * - ``clt_top``
     - shift setup
     - +806.0 / +800.6
     - +669.4 / +667.9
     - +1.5
   * - ``clt_top``
     - shift hold
     - +10.0 / +11.3
     - +10.3 / +10.3
     - 0.0
   * - ``clt_way``
     - func setup
     - +34.3 / +43.1 (way-r3)
     - +42.7 / +43.1 (way-r3)
     - -0.4
   * - ``clt_way``
     - func hold
     - +14.1 / +12.0
     - +12.0 / +12.0
     - 0.0
   * - ``clt_way``
     - shift setup
     - +2,759.3 / +2,781.6
     - +2,760.9 / +2,781.6
     - **-20.7**
   * - ``clt_way``
     - shift hold
     - +14.1 / +12.0
     - +12.0 / +12.0
     - 0.0
   * - ``clt_front``
     - func setup
     - +48.4 / +49.5 (front-r3)
     - +49.9 / +49.5 (front-r3)
     - +0.4
   * - ``clt_front``
     - func hold
     - +12.1 / +12.0
     - +12.0 / +12.0
     - +0.1
   * - ``clt_front``
     - shift setup
     - +2,767.8 / +2,767.5
     - +2,767.9 / +2,767.5
     - +0.4
   * - ``clt_front``
     - shift hold
     - +12.1 / +12.0
     - +12.0 / +12.0
     - +0.1

The top-r9 figures are from ``signoff run signoff/clt_top.toml --only
slack``, which passes with the worst setup on ``hdr_valid`` into the front
(+14.6 ps) and the worst hold at FF on a scan path in the command FIFO
(+10.3 ps). In the flow the same ``hdr_valid`` path reads +11.7 ps; the
whole 2.9 ps lies in the reference register (404.8 ps against 402.0 ps).

Open items
----------

- **Output ports.** For setup at an output, the router's timer takes the
  reference register's early arrival, less reconvergence pessimism, as the
  capture time of the budget, where sign-off takes its late arrival
  (182.2 against 202.9 ps on ``lkp_entry[25]`` of the way at SS). Output
  hold reads lower too. Every output check therefore reads lower in the flow
  than at sign-off, by 8 to 21 ps at the way and 14 to 42 ps at the top (for
  example ``scan_out[10]`` at SS, +72.7 against +114.7 ps). No output is the
  worst check of any level in the functional mode, where outputs keep 60 ps
  of setup and 43 ps of hold or more at sign-off. In the way's shift mode
  the worst setup is an output
  (``lkp_entry[25]``), so that figure stays 20.7 ps below sign-off's. The
  flow has no setting for this, and we do not change the constraints to
  hide it.
- The reference register that one session of both corners picks leaves up
  to 3 ps at the top. Timing each corner in a session of its own would remove
  it. The ECO's 5 ps margin covers it.
- Sign-off reads the cells' SEQ Liberty with the clock gates' ``when``
  condition taken off their clock arcs. The flow reads the kit's file as it
  is. The figures agree without it, and we did not examine it further.
- top-r9 has had only the sign-off ``slack`` check, not a whole run. The
  partitions' figures rest on their whole runs at the RTL freeze, whose
  layouts top-r9 reuses unchanged.
- Before the fix, the front's views were rewritten after top-r8's whole run.
  With them, top-r8 misses setup at sign-off by 5.8 ps on ``hdr_valid``
  into the front (``--only slack``), while the flow still read +10.1 ps.
  top-r9 is built and repaired on the current views.
