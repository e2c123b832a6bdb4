Release 5.0: the partitions' clock pins
=======================================

The fault
---------

In release 4.0 the clock pin of ``u_way1`` read 74.3 ps of slew at TT,
against the 60 ps that sign-off allows at a clock pin (91.4 ps at SS, 67.0
ps at FF), while the other four partition pins read 40.3 to 45.6 ps (design
review, row 72). The tree stage feeds each partition from a branch up to 100
um away through a BUFx4 placed beside that branch, and puts its delay
buffers beside the pin. The routed ECO then takes delay buffers off a
partition whose registers lie more than 20 ps after the top registers that
face it. At ``u_way1`` it took the only one, and the feed buffer was left to
drive the pin over 84.6 um into the partition's own pin capacitance.

The release run did not see it. Sign-off's ``clocks`` check reads the
registers' clock pins (50.0 ps at worst), and no step of ``make signoff``
read the partitions' clock pins at TT.

The fix
-------

Two changes:

- The ECO holds each partition's clock pin to the tree's own bound,
  ``clock_max_slew`` (60 ps at SS, which keeps it under 60 ps at TT). Where a
  pin is over it, or where a partition still lies more than 20 ps late with
  no delay buffer left to take off, the driver of the pin's own net takes the
  first of BUFx4, BUFx6f, BUFx8, BUFx12f, BUFx16f and BUFx24 that brings the
  pin under the bound and the partition within 20 ps. The stage stops where
  none does, and where the pin's slew is over and its driver drives other
  loads too (commit 84899df).
- ``make layout-checks`` gains ``layout-partition-clock-slew``, which reads
  the slew at each partition's clock pin at TT, flat, at the first cells
  inside, and fails over 60 ps or where a partition has no reading (commit
  d17df8d). Both layout-check steps of ``make signoff`` run it.

On release 4.0's layout (its grade sign-off run's netlist and parasitics)
the new check fails::

  FAIL  clt_top TT: u_way1/clk has 74.3 ps of slew, over 60 ps
  clt_top  TT      u_way0/clk   45.6       60          within
  clt_top  TT      u_way1/clk   74.3       60          over
  clt_top  TT      u_way2/clk   40.3       60          within
  clt_top  TT      u_way3/clk   42.8       60          within
  clt_top  TT      u_front/clk  45.0       60          within
  partition clock pin slew: FAIL (1 failures)

Its self-test, ``layout-bad-partition-clock-slew``, scales the wire into
``u_way0/clk`` by eight in the top's TT parasitics and fails at 139.4 ps on
run r5-e1's layout and at 136.1 ps on release 5.0's.

Runs
----

Each run was judged with ``signoff run signoff/clt_top_1125.toml --only
slack,clocks,electrical`` at 888 ps and with ``layout-partition-clock-slew``
and ``layout-clocks`` at 888 ps, in build folders of their own at 4 threads.

Run r5-e1 repeated only the ECO stage, with the first change, on release
4.0's routed database, so its base layers differ from release 4.0's only by
what the ECO did. ``u_way1``'s feed buffer became a BUFx16f (59.3 ps at SS
on estimated wires), ``u_way3``'s a BUFx6f (45.5 ps) and ``u_way0``'s delay
buffer a BUFx4 (38.0 ps). The pins then read 32.1 to 54.7 ps at TT. Its
revision stayed 0x40, so it was not released.

New base layers need a new base revision (interface specification, section
Revision field), and the revision's wiring is part of the top's synthesis
input. Run r5-t1 therefore laid the top out again from the RTL at revision
0x50, with the partitions unchanged. The tree stage fed ``u_way1``,
``u_way2`` and ``u_way3`` without delay buffers, and the routed partitions
came out late again, so the ECO had none to take off. ``u_way3`` ended +32.0
ps after its facing registers at SS, over the 30 that the levels allow. The
ECO then learned the second case of the first change (a late partition
without delay buffers). In run r5-t2 it made the feed buffers of ``u_way2``
(+20.8 ps) and ``u_way3`` (+29.3 ps) BUFx6f, which took them to +3.5 and
+13.0 ps on estimated wires, and ``u_way0``'s delay buffer a BUFx4. Run
r5-t2 is the release 5.0 layout.

.. list-table::
   :header-rows: 1

   * - run
     - setup / hold at 888 ps (ps)
     - partition clock pins at TT (ps)
     - skew between levels at SS / FF (ps)
     - other checks
   * - release 4.0
     - +7.0 / +8.4
     - 40.3 to 74.3
     - +3.4 to +16.4 / -6.5 to +3.3
     - pass; the new check fails at ``u_way1``
   * - r5-e1
     - +9.7 / +10.3
     - 32.1 to 54.7
     - -16.1 to +16.2 / -15.7 to +0.1
     - pass
   * - r5-t1
     - +14.1 / +8.0
     - 32.0 to 45.9
     - +9.4 to +32.0 / -6.8 to +8.4
     - skew between levels fails at ``u_way3``
   * - r5-t2
     - +13.7 / +7.7
     - 32.0 to 39.0
     - +2.2 to +19.0 / -6.8 to +0.4
     - pass

The whole grade sign-off of r5-t2 (``signoff run
signoff/clt_top_1125.toml``, 43 minutes) passed 29 checks and failed
``levels`` only, because the partitions' runs that it read had been made
before the revision commit in another build folder::

  fail clt_way: build/signoff/clt_way_1125/report.json says PASS, but changed since: rtl/top/clt_apb_regs.sv
  figures: ... power_mw=136.75 period_ns=0.888 setup_slack_ns=0.01369 hold_slack_ns=0.007663

It gave +13.7 ps setup, +7.7 ps hold, 26 of 30 and 18 of 20 mutants (one
control mutant set aside by the command's rule and drawn again), 1.91% of
drop and 52.3 ps of clock slew at the registers. The plan's spare and
timing-room tables come from this run (``make spare-plan``). The release
run signs off the partitions and the top in one checkout.

What stays open
---------------

The specification's 60 ps at TT is held at the registers' clock pins by
sign-off and at the partitions' clock pins by the new check. Other pins of
the top's tree are read by neither. In r5-t2 the TT session of the new
check reads 68 pins over 60 ps: the inputs of 31 buffers behind clock gates
(up to 80.9 ps) and of 2 trunk buffers (77.6 ps), the CLK pins of 26 clock
gates (up to 76.1 ps, one of them a spare group's), and 9 pins of the
``pclk`` tree (up to 88.5 ps at its root buffer), among them the ``pclk``
port, whose 81.0 ps comes from the chip's driver as the constraints model
it. The worst register clock pin reads 52.3 ps. Release 4.0 had 90 such
pins over 60 ps. The README lists this.

The stash compare and the header link into the front keep no room for a
spare gate at 888 ps, and the ECO's procs that measure a feed still stand in
both the tree stage and the ECO.
