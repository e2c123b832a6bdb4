Release 2.0: spare cells and re-closure
=======================================

Release 2.0 rebuilds every level from the folded RTL with spare groups in
place. The groups are created by ``flow/spares.tcl`` at the end of global
placement, on the grids of each level's settings, and fixed there (plan,
section Release 2.0: spare cells). We judged each change on the level's
flow and on the sign-off groups it touched, and then ran ``make signoff`` from
a clean checkout. This record gives the causes and fixes on the way and the
figures against release 1.1.

Spare step
----------

The step finds rows, macros, halos and placement blockages by query. A grid
point is kept where it lies on a row and function cells stand within half a
pitch of it. A group fills 4.32 um of a row and then the rows above, on free
sites only, so that no cell of it stands in a halo, on a tap or on another
group. The step then covers every register left beyond 36 um from a group of
its own clock, and moves the idle cell of each revision tie pair beside its
twin and fixes both. It takes under half a second at the top.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - groups
     - from the cover step
   * - ``clt_way``
     - one column a logic strip, 71.87 by 28.08 um
     - 6
     - 0
   * - ``clt_front``
     - 16 by 12 um
     - 12
     - 0
   * - ``clt_top``
     - 40 by 44 um; 20 um over the engine and merge; 30 um over the stash
       and result FIFO
     - 77 (75 on ``clk``, 2 on ``pclk``)
     - 13

Causes and fixes
----------------

- **Bench did not build.** The way's and front's benches read the APB
  registers, which now instantiate the revision wrapper, and sign-off found
  no model of the tie cells (``MODMISSING TIEHIx1_ASAP7_75t_R``). Every
  level's bench now lists the wrapper and the two models.
- **Spare flops mid-chain.** Stitched by location, six spare flops of the way
  fed the scan input of a function flop. Their clock is shut in functional
  mode, so those six scan inputs were unconstrained and equivalence left the
  six spare flops undecided. Spare flops now close every chain, and the
  top's ``clk`` spares close the partitions' chains behind a gate with
  ``scan_en``.
- **Tied clock-gate enable.** With ENA on the tie-low net the timer took
  the spare clock gate as a constant clock in shift mode as well, and
  ``scan_out[0]`` and ``scan_out[1]`` of the way were unconstrained. ENA now
  joins SE on ``scan_en``. The gate opens on either, so it stays shut in
  functional mode as before.
- **Second driver of a scan port.** Where spares closed a partition's chain,
  the port moved to a new net and the old net, named after the port, kept
  the partition's driver. The netlist then drove ``scan_out[5]`` to
  ``scan_out[7]`` twice (sign-off ``structure``) and nine nets had no
  parasitics in flat timing. The port now keeps its net.
- **Clock slew at the stash.** A 40-sink leaf spread over 36 by 39 um among
  the stash's spare groups reached 67.4 ps at TT against 60 (70 pins over).
  The top's leaves are held to a 35 um span (52.0 ps).
- **Slew on ``scan_en``.** The first clean run (commit ae64d1e) failed
  ``electrical`` at the top: 26 scan enable pins on a 140 um branch read
  356 ps at SS against 320, where the flow read them under the limit. The
  top's repairs now hold slew 15% under the limit, and the branch reads
  315.6 ps.
- **Skew between levels.** In the release run (commit 945508f) the top's
  clock feed gave ``u_way3``'s pin a delay buffer that brought it from 21 ps
  early to 11 ps late at the tree, and the routed tree added 28 ps more: its
  registers ended 39.0 ps after the top registers that face it, against 30.
  The layout check had also counted the unclocked spare flops, which the
  timer gives no arrival, and read +34.1 ps; it now leaves them out. A
  delay buffer that overshoots by more than the tolerance now comes off,
  which gives +1.9 ps, but it moved the top's placement enough that two
  constant nets went over the slew limit at sign-off (a ``scan_en`` branch
  at 339 ps and a revision net at 321 ps, which the flow cannot time), and
  the routed top's ECO stage resizes their drivers (307.7 ps worst). The
  release run at 18c3616 carries these fixes.

Release 1.1 against release 2.0
-------------------------------

Release 1.1 figures are from its run (``make signoff`` at 0966f37, with the
ECO's top), release 2.0 figures from the release 2.0 run at 18c3616. Function
cells are a level's own standard cells other than spares, taps, fillers and
decaps, and spare cells the 13 of each group other than its ties, both as
``scripts/check_floorplan.py`` counts them in the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clt_way``
     - ``clt_front``
     - ``clt_top``
   * - function cells
     - 3,871 / 3,882
     - 8,114 / 8,024
     - 38,778 / 38,948
   * - spare cells (groups)
     - 0 / 78 (6)
     - 0 / 156 (12)
     - 0 / 1,001 (77)
   * - placed utilization
     - 51.8% / 52.0%
     - 50.0% / 51.2%
     - not recorded / 56.5%
   * - setup at SS, sign-off (ps)
     - +43.1 / +61.3
     - +49.5 / +34.6
     - +17.4 / +23.5
   * - hold at FF, sign-off (ps)
     - +12.0 / +12.9
     - +12.0 / +10.9
     - +15.0 / +14.7
   * - hold buffers
     - 375 / 360
     - 1,650 / 1,556
     - 2,313 / 1,782
   * - power at the workload, TT (mW)
     - 27.04 / 27.06
     - 7.21 / 7.29
     - 128.11 / 128.72
   * - static IR drop, VDD
     - 0.58% / 0.58%
     - 0.31% / 0.30%
     - 1.80% / 1.80%
   * - longest scan chain
     - 475 / 481
     - 567 / 573
     - 1,000 / 995
   * - DRC markers outside the stock rules (stock)
     - 0 (10,397) / 0 (10,475)
     - 0 (11,262) / 0 (11,425)
     - 0 (95,850) / 0 (94,877)

Flat timing over the levels went from +17.4 ps setup and +13.6 ps hold to
+23.5 and +13.0 ps, the skew between levels from +5.6..+28.6 ps to
-4.6..+16.3 ps at SS, the drop over the levels stayed at 2.37%, and the
partitions' chains, which the top's spare flops now close, hold 585 (front)
and 493 or 495 (ways) flops end to end. The front's setup fell by 14.9 ps,
to a path from ``rst_n`` to ``hdr_ready``; its groups stand among the header
registers, and the front still has 34.6 ps.

Not checked: the pictures were drawn, with the thinner frames of the
marking script as of 64add6b, from the layouts of 945508f; the release's
groups stand in the same places, since the grid step comes before every
change since, but its other cells differ slightly.

On the placed way of 18c3616, ``make check-spare-selftest`` shows that the
placed-design check still fails on a function flop with its clock pin
disconnected (``CHECK FAIL timing_setup: unclocked register pin
access_bank$_DFF_P_/CLK``) while the 12 spare flops pass as notes.
