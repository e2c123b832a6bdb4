Release 4.0: ECC_INJECT across the core reset
=============================================

The fault
---------

The core took its copy of ECC_INJECT only when the synchronized toggle from
the APB side changed while ``rst_n`` was high. The register of the toggle's
previous value followed the toggle through the core reset, so a toggle that
arrived during a core reset was used up without a copy, and the copy itself
had no reset. Two cases followed from that (design review, row 71):

- ``rst_n`` and ``presetn`` fall together. The APB reset's clear reaches the
  core inside its reset and is lost, and while ``presetn`` stays low nothing
  announces it again. With ``presetn`` held past the 256-cycle SRAM clear,
  every ADD written before ``presetn`` ended carried the old flips.
- Power-up. The copy starts with random flops, and the core runs with it
  until ``presetn`` ends.

The fix (commit b04ce37) clears the copy with the core reset, through its
clock gate, which the reset now opens. After ``rst_n`` alone, the APB logic
sends the register again once it sees the core leave reset, and the copy
takes it long before the SRAM clear ends. No other RTL changed, besides the
revision, which becomes 0x40 with the new base layers.

The two new tests fail on the RTL before the fix and pass after it
(verification notes, section ECC_INJECT across both resets):

.. list-table::
   :header-rows: 1

   * - test
     - before the fix, 941 ps
     - before the fix, 888 ps
     - after the fix
   * - inject_both_resets (20 trials)
     - 11 trials fail
     - 12 trials fail
     - pass at both clocks
   * - power_up (starts 1 to 8)
     - 7 starts fail
     - 7 starts fail
     - pass at both clocks

inject_both_resets also ends with two trials of ``rst_n`` alone. They pass
before and after the fix, and fail on a copy of the fixed RTL without the
APB side's announcement after a core reset, which no earlier run caught.

Layout
------

The partitions' RTL, constraints and flow did not change. They were built
again, and their sign-off runs gave every figure that ``runs/signoff.csv``
records equal to release 3.0's. The top was laid out again from its new RTL
with release 3.0's flow in one build folder at 4 threads, and each trial
below was judged with ``signoff run signoff/clt_top_1125.toml --only
slack,clocks,electrical`` at 888 ps unless the text says otherwise.

Trial 1 (r4-t1) is release 3.0's flow on the new RTL. Two checks failed::

   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 10 pins over; worst scan_enable_1_35/A 0.4124 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.000975 ns, u_stash.g_entry[23].data_q[114]$_DFF_P_/QN to u_stash.stash_fields[30]$_DFF_P_/D

- The ten slew misses were the loads of ``scan_enable_2_6``, a level-2 buffer
  of the ``scan_en`` tree. The tree builds it as a BUFx12f, and the repairs,
  which see no slew on a net that case analysis holds, had shrunk it to a
  BUFx2 with nine loads over 72 by 76 um. The ECO's check of branch width
  took the span in x alone, so it passed this branch by.
- The stash compare launches from the entries' registers behind their clock
  gates and captures in the free-running ``stash_fields`` registers. At SS
  the entries' clocks arrive up to 503 ps and the capture registers' at 440
  to 457 ps, so the path loses most of that spread. The ECO's setup repair
  stopped at -2.6 ps in its own reading with the path's cells sized, while
  the capture registers' own paths kept over 500 ps of setup slack.

Trial 2 (r4-t2) counts a branch's span in x and y together (nine drivers
resized, two before) and priced area lower in the ECO's setup repair
(``set_opt_config -area_per_period 10``), which the repair's message
suggested. The repair ended at -3.2 ps and the routed ECO at -2.8 ps in the
flow's reading, so the price went back and trial 2 was not run through the
sign-off command.

Trial 3 (r4-t3) keeps the span and gives each stash register that misses the
ECO's 5 ps setup margin, and keeps 100 ps on its own paths, one more buffer
on its clock, one buffer a leaf net: 45 registers on 2 leaf nets. The repair
then met its margin, the flow read +4.9 ps, and the sign-off +7.0 ps setup
and +9.8 ps hold with ``electrical`` and ``clocks`` passing. A whole
``make signoff`` on this layout then failed two more things:

- The layout check of skew between levels::

     FAIL  clt_top SS: u_way1/clk at 305.0 ps, slew 65.4 ps, own insertion 149.3 ps flat and 156.6 ps
           by its view, its registers +43.8 ps from the 57 top registers that face it (under 30 ps required)

  ``u_way2`` and ``u_way3`` stood +33.6 and +42.4 ps after theirs. The tree
  stage aims every partition at its facing registers to within 10 ps, on
  estimated wires. Routed, the top's registers came out about 85 ps earlier
  at SS and the ways' pins about 55 ps earlier, so the ways' delay buffers
  were now too many.
- The mutants check of both tops, 25 of 30 caught against 26. Two new tests
  from the interface specification followed (verification notes):
  bucket_collisions, which overwrites pairs of keys that share a bucket,
  and inject_window, which times ADDs against an ECC_INJECT write and
  catches a core copy taken before the synchronizer (survivor 5). Survivor
  10 inverts bucket bit 8 of way 3, which only swaps the way's two banks for
  every access, so no test at the ports can see it. With both tests the top
  catches 26 of 30 and 18 of 20.

Trial 4 (r4-t4) measures the partition feeds again in the ECO on extracted
wires. A partition whose registers lie more than 20 ps after its facing
registers loses the delay buffers of its feed, one at a time, which keeps 10
ps of the 30 for the nets that the ECO routes again. ``u_way1``, ``u_way2``
and ``u_way3`` lost one each. The layout check then read +10.1 to +16.4 ps
at SS and -6.5 to +3.3 ps at FF, and the sign-off +7.0 ps setup and +8.4 ps
hold with ``electrical`` and ``clocks`` passing. Trial 4 is the release 4.0
layout.

.. list-table::
   :header-rows: 1

   * - run
     - setup / hold at 888 ps (ps)
     - worst class
     - skew between levels at SS (ps)
     - other checks
   * - release 3.0
     - +3.8 / +10.7
     - stash compare
     - -11.4 to +14.7
     - pass
   * - r4-t1
     - -1.0 / +8.2
     - stash compare
     - not run
     - ``electrical`` fails, ``scan_en`` slew 412 ps
   * - r4-t2
     - -2.8 (flow) / not run
     - stash compare
     - not run
     - not run
   * - r4-t3
     - +7.0 / +9.8
     - stash compare
     - up to +43.8
     - skew between levels fails, mutants 25 of 30
   * - r4-t4
     - +7.0 / +8.4
     - stash compare
     - +3.4 to +16.4
     - pass (with the two new tests)

What stays open: the stash compare and the header link into the front keep
no room for a spare gate at 888 ps (plan, section Timing room by stage). The
ECO's partition feed removes delay buffers but never adds them or moves a
feed to another branch, so a partition that the routed tree leaves early
keeps the tree stage's feed. The top's procs that measure a feed stand in
both the tree stage and the ECO.
