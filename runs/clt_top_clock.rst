Top clock tree and hold repair (top-c0 to top-c8)
=================================================

The top's ``clk`` tree reaches 10,930 registers of the top's own, 74 clock
gates and the five partitions' clock pins. In top-r8 hold repair added 10,780
buffers, 23% of the top's 46,972 cells, and the clock tree stage missed setup
by 43.2 ps on the result FIFO's clock-gate enables. These runs take the cause
out of the tree, the scan chains and one line of the result FIFO, and leave
hold repair to what the port budgets and the partitions' views require.

Figures
-------

The latency spread is taken over the rising-edge ``clk`` registers of the top
alone, each at the midpoint of its early and late arrival, with the flow's
parasitics of that stage (placement estimate after the tree, global-route
estimate, extracted SPEF of the final database), as the sign-off helper that
the constraints source lists them for the mean arrival. The record of top-r1
to top-r8 ("Top clock tree and routing") gave 192 to 473 ps at SS for the
final database, which counted the partitions' clock pins. Those are fed early
on purpose, by the insertion delay of each partition's view. The top's own
registers of top-r8 lie 356.9 to 438.0 ps there.

Hold buffers are the cells that hold repair inserted (named ``hold*``). Cells
leave out taps, endcaps, fill and macros. Area counts cells, taps and macros.
Power is ``report_power`` at SS on the same parasitics, with the tool's
default activity of 0.1 transitions a cycle at the inputs and no activity
file. WNS and hold are the stage's own summary (setup at SS, hold at FF).

.. list-table::
   :header-rows: 1

   * - run, stage
     - spread SS (ps)
     - spread FF (ps)
     - hold buffers
     - cells
     - area (um2)
     - power SS (mW)
     - WNS / hold (ps)
   * - top-r8, clock tree
     - 122.3 (403.0 to 525.4)
     - 103.2 (253.2 to 356.5)
     - 7,007
     - 43,113
     - 63,313.9
     - 30.8
     - -43.2 / +14.9
   * - top-r8, final
     - 81.1 (356.9 to 438.0)
     - 71.5 (220.5 to 292.0)
     - 10,780
     - 46,972
     - 63,688.8
     - 30.6
     - +19.9 / +10.0
   * - top-c0, clock tree
     - 73.9 (420.2 to 494.1)
     - 69.0 (260.0 to 329.0)
     - 6,176
     - 42,031
     - 63,190.5
     - 35.1
     - -46.6 / +2.6
   * - top-c0, global route
     - 107.5 (404.2 to 511.7)
     - 101.3 (250.5 to 351.7)
     - 10,550
     - 47,009
     - 63,675.8
     - 36.1
     - +17.2 / +14.9
   * - top-c8, clock tree
     - 87.4 (362.4 to 449.8)
     - 71.5 (221.7 to 293.2)
     - 1,155
     - 37,376
     - 62,861.1
     - 33.1
     - +3.9 / +15.0
   * - top-c8, global route
     - 95.2 (346.3 to 441.5)
     - 76.9 (213.8 to 290.7)
     - 2,023
     - 38,391
     - 62,980.8
     - 33.2
     - +26.4 / +15.2
   * - top-c8, final
     - 71.9 (315.1 to 387.1)
     - 56.3 (191.3 to 247.6)
     - 2,414
     - 38,782
     - 63,009.7
     - 32.2
     - +19.4 / +15.5

top-c0 is top-r8's flow rebuilt on the frozen RTL and the partitions' views
of their sign-off runs, and was taken to global route only. top-c8 was taken
to GDS by ``make backend-clt_top`` and checked by ``signoff run
signoff/clt_top.toml --only slack,clocks,electrical``, which passes all
three. Run ``cts_1`` checked the layout of commit fd3a618, and ``cts_2`` the
layout rebuilt from synthesis at dfd5347, whose settings differ only in their
notes. Both give the same figures, and the final database's cells, hold
buffers and area are the same:

::

   setup/func/SS: 0.012151 ns (at least 0), hdr_valid to u_front/hdr_valid
   hold/func/FF: 0.00874 ns (at least 0), u_front/req_word[45] to u_request_reg.entry[45]$_DFF_P_/D
   port_skew/func/SS/clk: 0.02723 ns (at most 0.04705), u_cmd_fifo.arrival_data[31]$_DFF_P_/CLK at 0.3712, mean 0.3439
   slew/func/TT: 59.31 ps (at most 60), u_core_bridge.read_data[15]$_DFF_P_/CLK; 0 of 11020 pins over

Sign-off read top-r8 at +2.8 ps setup and +11.3 ps hold. Its own clock skew
figure is 100.9 ps for top-c8 against 80.4 ps for top-r8, and the clock slew
at TT rose from 54.2 to 59.3 ps, 0.7 ps under the limit.

Power at SS is 1.6 mW higher than top-r8's, in the switching of registers and
logic, while leakage fell with the cells (0.171 against 0.186 mW) and the
clock tree's own fell from 2.77 to 2.74 mW. Under the default activity each
result FIFO entry is now written on every valid descriptor. The workload's
power is sign-off's ``power`` check, which was not run here.

Runs
----

Each run keeps the changes of the runs above it that were not dropped. WNS in
this table is timed again on the saved global-route database, which reads up
to 3 ps off the stage's own summary.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - spread SS, clock tree (ps)
     - hold buffers, global route
     - WNS, global route (ps)
   * - top-c0
     - top-r8's flow on the frozen RTL
     - 73.9
     - 10,550
     - +17.1
   * - top-c1
     - chains stitched by clock-gate subtree
     - 74.3
     - 1,838
     - -19.3
   * - top-c2
     - gates at their registers' centre (dropped)
     - 120.9
     - 4,216
     - -2.9
   * - top-c3
     - skew bound of 40 ps (dropped)
     - 98.0
     - 4,492
     - +9.7
   * - top-c4
     - partitions off the clock net while the tree is built (dropped)
     - 86.8
     - not routed
     - not routed
   * - top-c5
     - result FIFO entry written on every valid descriptor, early partitions delayed
     - 86.8
     - 3,481
     - +9.9
   * - top-c6
     - late partitions fed from an earlier branch
     - 86.2
     - 2,462
     - +21.4
   * - top-c7
     - chains ordered by leaf net after the tree
     - 86.9
     - 2,149
     - +22.5
   * - top-c8
     - leaves of late input port registers fed to the mean
     - 87.4
     - 2,023
     - +23.8

Scan chains
-----------

The chains were stitched by location in bands of 20 rows, which interleaved
registers of the 74 gates' subtrees and the free tree. On the final database
of top-r8, 7,413 hold buffers stood on scan inputs fed straight from a flop.
In top-c0 at global route, 5,092 chain steps crossed from one subtree to
another and carried 7,338 hold buffers, against 199 on the 5,827 steps within
one subtree.

- The top's own stitch script (``flow/clt_top/scan_stitch.tcl``) keeps the
  flops of one gate together and walks them in the same bands. The subtrees
  follow each other in the same walk over their centres. In top-c1 hold
  buffers at global route fell from 10,550 to 1,838.
- Once the tree is built, the clock tree stage orders each ``clk`` chain's
  flops by leaf net within their subtree, keeping each chain's flops, first
  and last flop and ports (top-c7). Hold buffers on scan inputs at global
  route fell from about 380 to about 110.

Chains 0 to 11 (the partitions') and 23 (``pclk``) are as before. ``make
scan-clt_top`` passes all 24 chains on the final netlist of top-c8.

Clock-gate enables and the result FIFO
--------------------------------------

The worst path of top-r8's clock tree stage was

::

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_result_fifo.g_entry[18].u_gate.u_icg/ENA
     474.2  clock network delay (propagated)    (launch, the registers' mean)
     297.5  clock network delay (propagated)    (capture, at the gate)
                                 -43.2   slack (VIOLATED)

A gate stands a subtree ahead of its registers, and ``res_ready``'s 425 ps
count from the registers' mean, so the enable lost the depth of the subtree.
The enable took ``res_ready`` through the bypass term of ``push``. The RTL now
writes an entry on every valid descriptor and takes it from the store in the
same cycle when it is bypassed, so the enable depends on ``desc_valid`` and
the write pointer alone. The outputs do not change cycle for cycle, and
``make THREADS=1 sim`` passes all 12 runs. In top-c8 no clock-gate enable is
among the 20 worst setup paths of the clock tree, global route or final
reports.

Moving the gates instead was tried twice and did not help:

- top-c2 put each gate at its registers' centre. The command FIFO's entries
  lie on both sides of the front, so their centres fell inside it, and the
  spread rose to 120.9 ps with 4,216 hold buffers at global route.
- A later try put each gate on its register nearest the centre. The spread
  rose to 127.4 ps and setup at global route to -90.1 ps, because the enables
  grew longer.

The builder balances the gated subtrees against the free tree to within
about 50 ps on their means. Tightening ``-max_skew`` from 90 to 40 ps (top-c3)
left the registers 98.0 ps apart and 4,492 hold buffers at global route,
since the builder then keeps 54 ps back for legalizing and routing.

Partitions' feed
----------------

A partition's registers see its clock pin's arrival plus the insertion delay
of its view (the mean of its earliest and latest clock tree path at 30 ps of
slew, about 134 ps for the front and 163 ps for a way at SS). The builder's
own feed missed the registers' mean by 20 to 40 ps either way. In top-c1 the
front was 26 ps early and ``hdr_valid`` missed setup by 19.3 ps at global
route. In top-c5 the front was 19 ps late, and the header's 577 inputs, whose
minimum delay is 0 at the mean, took 1,718 hold buffers.

After the tree, each partition's clock pin is measured against its target at
SS. One that is late moves to an earlier free branch within 100 um, through a
feed buffer of its own beside that branch, and one that is early gets delay
buffers at the pin (top-c6):

::

   Partition feed u_front: clock pin at 288.3 ps, then 260.0 with 0 delay buffers, against 269.7
   Partition feed u_way1: clock pin at 268.3 ps, then 244.5 with 3 delay buffers, against 241.4

All five lie within 10 ps of their targets. Taking the partitions off the
clock net during the build and feeding them afterwards (top-c4) left the
top's registers 86.8 ps apart against 74.3 ps, and the tree offered no branch
at the right time near every pin, so the builder keeps the partitions and
the flow corrects them.

The same step moves a leaf whose input port registers lie more than 10 ps
after the mean to an earlier branch, with delay buffers back to the mean
(top-c8). Six of 31 such leaves moved, and hold buffers at global route fell
from 2,149 to 2,023. Letting them land up to 20 ps before the mean took them
to 1,735 but left 1.0 ps of setup at global route, out of the header and
request paths' budgets, so the flow stops at the mean.

What stays
----------

Of the 2,414 hold buffers of top-c8's final database, the ECO stage added
391 on extracted wires. By the cells that they feed:

.. list-table::
   :header-rows: 1

   * - endpoints
     - hold buffers
     - cause
   * - update link into ``u_cmd_fifo.arrival_data`` (128 bits)
     - 979
     - minimum input delay of 0 at the mean
   * - header link into ``u_front``
     - 427
     - minimum input delay of 0 at the mean
   * - partitions' outputs into the top's port registers
     - 563
     - the views' early and late insertion delays and clock-to-output
   * - other register inputs
     - 373
     - skew between the top's registers
   * - scan inputs
     - 117
     - skew within a leaf and at chain ends

The first three are structural. A port register's input delay counts from
the registers' mean with a minimum of 0, and a hold check takes the early
arrival at the reference register against the late arrival at the capturing
one. At FF these lay 66 ps apart on the update link's registers in top-c6
(220.2 against 286.1 ps), with 9 ps of hold time, 8 ps of uncertainty and the flow's
15 ps margin on top, so each such input needs about 80 ps of delay whatever
the tree. An update input carries 7.6 hold buffers on average. The header
link and the update link keep their setup budgets of 375 and 515 ps, and
sign-off's worst setup path is ``hdr_valid`` at +12.2 ps, so no budget is left
to clock these registers earlier.

The aim of fewer than 2,000 hold buffers is missed by 414. The spread aim of
under 100 ps at SS is met at every stage of top-c8.

Not run or not checked
----------------------

- The whole sign-off of top-c8, and its ``power``, ``drc`` and ``lvs``
  checks. Only ``slack``, ``clocks`` and ``electrical`` were run.
- Flat timing across the levels (``make layout-checks``) and the skew
  between levels on extracted wires of every level.
- Gate-level simulation and the equivalence proof of the changed RTL; the
  testbench passed on RTL in Verilator (``make THREADS=1 sim``).
- top-c0 to top-c7 were taken no further than global route, and top-c2 to
  top-c4 and top-c7 were run on a copy of one placement outside make.
