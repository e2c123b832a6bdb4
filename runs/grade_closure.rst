Release 3.0: closing at 888 ps
==============================

Release 3.0 takes the core clock from 941 to 888 ps at SS with every other
target unchanged. On release 2.0's figures every level loses 53 ps a cycle,
which would leave the top's worst path at -29.5 ps, the paths across a
boundary at -21.8, the front's pin registers at -18.4, the stash compare at
-14.8, the result FIFO and link at -12.6 and the header link into the front
at -11.9. The runs below were made in one build folder with ``make
backend-clt_way``, ``make backend-clt_front`` and ``make gds-clt_top`` at 4
threads, and each was judged with ``signoff run CFG --only
slack,clocks,electrical`` on the grade's configurations. Slack is at SS for
setup and FF for hold, in functional mode.

Trial 1: the first layout at 888 ps
-----------------------------------

Trial 1 is release 2.0's RTL and flow with only the SDC's period at 888 ps,
so synthesis, placement and every repair aimed at the grade. At placement
(flow's estimate, ideal clocks) the top's worst class was the stash compare
at +31.3 ps. The way read -101.1 ps there, because it repairs setup only
after its tree, and the front +48.4 ps. With the tree the top's stash compare
fell to -8.0 ps, the command FIFO into the engine to +1.4 ps and the merge
into the result FIFO to +3.1 ps, and the repairs after the tree and at
global route closed them. Routed, the sign-off read::

   clt_way_1125    setup_slack_ns=0.04997  hold_slack_ns=0.010304
   clt_front_1125  setup_slack_ns=0.060123 hold_slack_ns=0.008703
   clt_top_1125    setup_slack_ns=0.00708  hold_slack_ns=0.010973

So synthesis and repair at 888 ps alone recovered the 53 ps, with RVT and
LVT cells and no SLVT. The top's worst path was no longer the stash compare
but the update link, ``upd_data[107]`` into ``u_cmd_fifo.arrival_data[107]``
at +7.1 ps. Seven hold buffers took 230.5 of its 265.6 ps from the port,
while its hold at FF read +44.0 ps. Flat timing over the levels read +2.1 ps
on the same path and +22.5 ps across a boundary. The top had 2,746 hold
buffers against release 2.0's 1,782. A power and IR run of the top read
14.2 mW and 1.11% of drop, which left the partitions out (design review,
row 64).

Trial 2: the fold, the stitch and the budgets
---------------------------------------------

Trial 2 took the folded ready gates, the new spare stitch and the
partitions' budgets derived again at 888 ps (constraints notes, section Port
budgets). The partitions gave way +53.3 / +10.3 ps and front +27.0 /
+13.2 ps, and the front then held 1,948 hold buffers (1,559 before), since
its header inputs now leave the top's measured wire outside. The top read
+9.1 / +12.5 ps, but ``electrical`` failed::

   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst rebuffer6/A 0.3431 ns (at most 0.32)

``rebuffer6`` sat on ``scan_en``. The repairs had built its 11,593 loads
into chains of 984 buffers, and ``rebuffer511``, a BUFx2 at (65.0, 157.1) um,
drove ``rebuffer6`` at (320.8, 212.0) um over 310 um of wire. The timer gives
a net that case analysis holds no slew, so no repair saw it. The top now
builds a buffer tree for ``scan_en`` at placement: the placer's buffers go,
and the loads are grouped over 12, 36, 108, 324 and 648 um tiles, with each
buffer at the centre of its loads (370, 57, 11, 2 and 1 buffers).

On trial 2's database, 11 hold buffers stood on ``upd_data[44]`` with
+59.2 ps of hold at FF and +3.8 ps of setup. The routed top's ECO stage now
takes hold buffers off ends short of setup, slowest first, while the end's
FF hold keeps a guard.

Trial 3 and trial 4: the hold trim
----------------------------------

Trial 3 had the ``scan_en`` tree and passed ``electrical``, but its top read
+5.5 / +10.0 ps, with the update link at +7.4 ps. A probe of its ECO showed
the trim working (``arrival_data[35]`` from +11.8 to +80.4 ps of setup, at
+15.4 ps of hold) and hold repair then putting 98 buffers back, on ends that
met its margin too, since by default it keeps more in hand there. The end
came back to +10.6 / +43.6 ps. Trial 4 trims on partition inputs as well,
down to a 5 ps guard, and runs the ECO's hold repair with
``-hold_missed_only``: 183 buffers came off and 25 went back. The update link
rose to +39.1 ps, and the top to +16.6 / +8.0 ps, with the header link into
the front as its worst class.

Trial 4 failed the project's clock check between levels::

   FAIL  clt_top SS: u_way2/clk at 276.7 ps, slew 56.6 ps, own insertion 147.2 ps flat
         and 154.5 ps by its view, its registers +36.4 ps from the 57 top registers
         that face it (under 30 ps required)

The tree stage fed each partition toward the top registers that face it, and
only then fed the port registers' leaves from earlier branches. The partitions'
outputs count as inputs there, so the facing registers moved 20 to 30 ps
earlier after their partition had been aimed at them.

Trial 5: the order of the feeds
-------------------------------

Trial 5 feeds the port registers' leaves first and the partitions after, at
their facing registers where these end up. The skew between levels came to
-11.5 to +14.7 ps. The new tree moved the top's own paths, and the stash
compare became the worst class again::

   clt_top_1125  setup_slack_ns=0.0038  (u_stash.g_entry[12].data_q[113] to u_stash.stash_fields[34])
                 header link +14.4 ps, update link +39.7 ps

.. list-table::
   :header-rows: 1

   * - run
     - top setup / hold (ps)
     - worst class at the top
     - update link (ps)
     - top hold buffers
     - other checks
   * - release 2.0 at 941 ps
     - +23.5 / +14.7
     - stash compare
     - +50.6
     - 1,782
     - pass
   * - trial 1
     - +7.1 / +11.0
     - update link
     - +7.1
     - 2,746
     - pass
   * - trial 2
     - +9.1 / +12.5
     - update link
     - +9.1
     - 2,387
     - ``electrical`` fails, ``scan_en`` slew
   * - trial 3
     - +5.5 / +10.0
     - header link into the front
     - +7.4
     - 3,152
     - pass
   * - trial 4
     - +16.6 / +8.0
     - header link into the front
     - +39.1
     - 3,011
     - skew between levels fails, +36.4 ps
   * - trial 5
     - +3.8 / +10.7
     - stash compare
     - +39.7
     - 2,960
     - pass

Trial 5 is the release's layout. The partitions are trial 2's: way +53.3 /
+10.3 ps and front +27.0 / +13.2 ps at 888 ps. Every level met 888 ps with
RVT and LVT cells and no SLVT (LVT 14.4% of the way's cells, 3.1% of the
front's and 20.5% of the top's). SLVT was not tried. It would shorten hold
paths at FF and add hold buffers, and the stash compare, the one class that
it could lift, sat at +25.5 to +30.2 ps in trials 2 to 4 and moved with the
tree, not with its cells.

What stays open: the top's hold buffers stand above release 2.0's count in
every trial, mostly on the top's inputs, whose minimum delay is 0 at the
registers' mean clock arrival, and on the front's header inputs. The stash
compare and the header link into the front keep under the 19 ps that a spare
gate beside them costs, so they are base-layer fixes (plan, section Timing
room by stage).
