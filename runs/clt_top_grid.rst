Top power grid (top-g1)
=======================

The top feeds VDD and VSS from flip-chip bumps on M9. M8 and M9 carry a mesh
of 2 um straps, VDD and VSS in pairs every 10 um, and the top's own rows hang
on M1 and M2 rails with M5 straps over them. The partitions' supply pins are
M6 bars, in VSS and VDD pairs every 5.4 um, which via stacks from the M9
straps reach through M7 and M8. VDDA has its own M9 and M8 straps from its two
bumps to the monitor. Run top-g1 is the top taken from placement to GDS by
``make backend-clt_top`` with the grid below, on the same floorplan, partition
places and outline as top-r8.

Before (top-r8)
---------------

The whole sign-off of top-r8 failed DRC in four rules that stock blocks never
break, all in the grid's via stacks:

::

   fail rule/M6.W.2: 346 of 'Max. vertical width of M6 : 640nm' at (412.86, 90.34) ...
   fail rule/M7.W.2: 106 of 'Max. horizontal width of M7 : 640nm' at (54.05, 106.35) ...
   fail rule/V6.S.1-2-3: 1189 of 'Min. spacing between V6 : 45nm' at (50.30, 106.85) ...
   fail rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Its IR check, run again with the bump feed points (``--only
crossings,structure,grid,ir``, out folder ``build/signoff/try_top2`` of the
main tree), read:

::

   fail drop/VDD: 4.2139 % (at most 2), 29.5 mV at hold27114 (6.075, 136.35)
   fail drop/VSS: 4.1804 % (at most 2), 29.3 mV at hold27121 (6.075, 131.76)

Causes
------

- M5 to M8 stacks (M6.W.2, V7.M7.EN.1). Where a 0.12 um M5 rail strap meets
  a 2 um M8 strap, the stack took the whole crossing, 25 rows of cuts, and
  left M6 pads 1.93 um tall against the 0.64 um that M6 allows.
- Stacks onto the bars (M7.W.2, V6.S.1-2-3). Each stack from a 2 um M9 strap
  took the strap's width on M7, and one cut pitch of 0.114 um served V6 to V8.
  The grid builder widened V6 to 0.322 um, which left the wide V6 cuts
  (0.288 by 0.032 um) 34 nm apart against the 45 nm of the deck.
- The column west of the front (4.32 um wide, the header ports' buffers and
  hold buffers) lies under no mesh strap, and the M8 straps over it are cut
  at the front. Its two M9 joints had been taken out in top-r4, since they lay
  0.52 um apart, so its rows hung on 0.12 um M5 straps 57 um long. Both worst points lie there.
- The rows beside the front's east edge were 10.6 um from the nearest M5
  strap (2.8% VDD, 3.3% VSS at their clock leaf buffers).
- Over the partitions the mesh had only M9 straps, with no cross connection
  but the partitions' own 0.288 um bars, and the ways' pins read 0.8% to
  3.7%. The way under the VDDA bumps (u_way3) lost one VSS bump to VDDA.

Fix
---

All changes are in the grid stage and the bump array:

- The M5 to M8 stacks keep at most seven rows of cuts, so their M6 pads are
  0.5 um tall.
- The stacks onto the bars take the wide V6 cuts at 0.34 by 0.114 um and two
  columns, so that each M7 pad is 0.628 um wide.
- M8 straps of 2 um run over the partitions in the gaps between the bar
  pairs, VDD and VSS in turn, 1.36 um from the bars' stack pads. Their
  offsets are read from the partitions' own pin shapes, for each orientation.
- Two M9 joints are drawn west of the front before the grid is built, VDD at
  the core's edge (1.2 um) and VSS 0.32 um short of the front (1.8 um), 1 um
  apart as wide M9 needs. They run from the south ways to the north ways and
  join the column's M8 pieces to the band's mesh.
- The M5 rail straps come every 5.4 um, and the offset puts a pair in the
  column, one in the channel between the south ways and one 0.35 um from the
  front's east edge.
- A second bump array of the same pitch stands at the centres of the first
  one's squares (118 VDD and VSS bumps, 28.3 um between neighbours). This
  refines the package assumption (40 um pitch, 16 um pads, now two arrays),
  and the integration notes state it. VDDA keeps its two bumps.

The flow's own grid check (``make check-clt_top``) now solves the grid from
the same feed points with the sign-off's layer resistances, at 0.7 V, with
each partition at its own sign-off power and the top's cells at the
workload's rates: 0.48 toggles a cycle on the inputs, 0.3 elsewhere, and a
tenth of the timer's power for the 9,164 cells behind clock gates, which the
timer clocks at the full rate. Those shares come from the workload's power of
top-r8, cell by cell. ``make check-clt_top CHECK_STAGE=5_1_global_route``
judges a grid after the clock tree. ``make check-grid-selftest`` shows the
check failing on the routed top-g1 without its joints (VSS 2.58%).

Results
-------

Sign-off figures of top-g1 are from ``signoff run signoff/clt_top.toml
--only drc`` (``build/signoff/drc_1``) and ``--only ir,grid``
(``build/signoff/ir_1``, then ``build/signoff/ir_2`` after the pending list
lost its rows for the top's DRC, IR and the IR budget), all on the same GDS
and DEF. ``ir_2`` passes grid and ir, 9 and 3 items:

::

   pass drop/VDD: 0.80729 % (at most 2), 5.65 mV at clkbuf_leaf_47_clk (60.588, 106.65)
   pass drop/VDDA: 0.0048571 % (at most 2), 0.034 mV at u_procmon (278.8, 105.772)
   pass drop/VSS: 0.98414 % (at most 2), 6.89 mV at clkbuf_leaf_2__11815_ (5.94, 105.84)

``drc_1`` failed only on its pending row, which had nothing left under it.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r8
     - top-g1
   * - M6.W.2
     - 346
     - 0
   * - M7.W.2
     - 106
     - 0
   * - V6.S.1-2-3
     - 1,189
     - 0
   * - V7.M7.EN.1
     - 22
     - 0
   * - markers in rules that stock blocks break (not judged)
     - 78,702 in 15 rules
     - 86,722 in 14 rules
   * - VDD drop (sign-off)
     - 4.21%, hold27114 (6.075, 136.35)
     - 0.81%, clkbuf_leaf_47_clk (60.588, 106.65)
   * - VSS drop (sign-off)
     - 4.18%, hold27121 (6.075, 131.76)
     - 0.98%, clkbuf_leaf_2__11815_ (5.94, 105.84)
   * - VDDA drop (sign-off)
     - 0.005%
     - 0.005%
   * - VDD over the levels (``scripts/layout_checks/supply.py ir`` on ``ir_2``)
     - 4.79%
     - 1.38% (top 0.81%, way 0.58%)
   * - flow check, cells, after the clock tree (VDD, VSS)
     - not solved (M8 and M9 at 0.01 ohm)
     - 1.04%, 0.90%
   * - flow check, partitions' pins (VDD, VSS)
     - not solved
     - 1.27% (u_way0), 1.59% (u_way1)
   * - flow check at placement, cells (VDD, VSS)
     - 3.3%, 2.4% (bump pads, M8 and M9 at 0.01 ohm)
     - 1.43%, 1.64%
   * - flow setup and hold after the ECO (SS, FF)
     - +19.9 ps, +10.0 ps
     - +21.2 ps, +9.5 ps
   * - router violations
     - 0
     - 0

The deck ran on the same 233 of the die's 1,161 windows and found no marker
outside the rules that stock blocks break:

::

   pass deck: ran 258 rules; markers in .../drc_1/drc/violations.txt
   note: 86722 markers lie in 14 rules that stock blocks break too, and are not judged

A second run with another draw of windows (``--seed 2``, out folder
``build/signoff/drc_2``) passed too, with 86,729 markers in 18 stock rules
and none outside them.

The stock markers grew with the M5 rail straps, which doubled the via arrays
onto them (V4.M5.AUX.2 29,465 against 15,784, V2.M3.AUX.2 14,140 against
7,297). V6.M7.AUX.2 is gone with the narrower stacks.

VDDA still touches only its two bumps and the monitor (``make
layout-vdda``: 11 shapes in one piece).

The drop maps below are at the workload's activity, VDD on the left and VSS
on the right, on one scale from no drop (dark blue) to 4.5% (red). Each
partition's box takes the colour of its own load point. They are drawn by
``scripts/ir_map.py`` from the voltage files of ``try_top2`` (top-r8) and
``ir_2`` (top-g1):

.. image:: clt_top_grid_before.png

.. image:: clt_top_grid_after.png

Partitions' power (top-g2)
--------------------------

The figures of ``ir_1`` and ``ir_2`` above were made in a build folder that
held no whole run of the partitions, so the sign-off gave each partition no
power of its own (``u_way0`` to ``u_way3`` and ``u_front`` at 0 W in the
check's script). Run with the partitions' whole runs in place (27.0 mW a way,
7.2 mW for the front), the same grid, merged with the clock tree's and the
correlation's changes, failed:

::

   fail drop/VDD: 2.1214 % (at most 2), 14.8 mV at u_way1 (76.464, 43.557)
   fail drop/VSS: 2.1524 % (at most 2), 15.1 mV at u_way3 (229.392, 43.173)

The sign-off draws a partition's current where its M6 bars cross the
partition's centre line. The current file shows it reaching there along the
bars from the stacks under the M9 straps, 4.6 um to either side, with about
1.5 mA in each bar segment and 1.3 mA in each stack. The bars are 0.288 um
tall, so those segments and the stacks' single row of V6 cuts set the drop.

In top-g2 each partition has a grid of its own, with 0.544 um M7 straps in
every gap of the M9 mesh (one every 5 um, VDD and VSS in turn, clear of the
stacks under the M9 straps) joined to the bars below and to the M8 straps
above. The offset of the straps follows each partition's place, because the
partitions do not stand on the mesh's pitch. The top's ir check then passed
(``--only ir`` on the rebuilt top, 3 of 3 items); its figures are those of
the release run's whole sign-off.

What is left
------------

- The flow check reads the top's cells within 0.25% of the sign-off after
  the clock tree. At placement the clock nets have no buffers yet and the
  clock gates drive them whole, so it reads about 0.6% high there. The
  check's solver gives the partitions' pins 1.3% to 1.6% where the sign-off
  reads 0.01% or less, so the pins are held to the 2.0% apart from the cells.
- DRC ran on two draws of 233 windows each, not on the whole die.
- Timing and the rest of the sign-off were not run on top-g1; the setup and
  hold figures above are the flow's own extraction.
