Integration notes
=================

``clt_top`` is a hard block of 424.32 x 265.68 um in ASAP7 that looks up
wireless clients for one ingress pipeline at 1.0625 GHz. The chip has two
instances, one per ingress pipeline. Inside it sit the front partition, four
way partitions with 16 SRAMs (``fakeram_256x128``) and the sensor team's
process monitor ``procmon`` on its own supply ``VDDA``. These notes give what
the chip team needs to place, connect, power, time and test the block. Bit
maps, registers and protocol rules are in the interface specification.

This is release 5.0 of the block. Its core clock is the 1.125 GHz grade,
888 ps at SS, 0.63 V, 100 C, and every other target is the statement's. The
same layouts also sign off at the statement's 941 ps, so release 5.0
replaces every earlier release at either clock. It is a new set of base
layers of the top with release 4.0's function. Its routed top holds the
clock pin of every partition within the 60 ps slew limit, which release 4.0
missed at ``u_way1`` (design review, row 72). ID reads 0x434C5450 (revision
0x50, base revision 5, no metal fix; interface specification, section
Revision field). Everything else at the ports and registers is as in
release 4.0. A core reset clears the core's copy of ECC_INJECT, and the APB
logic sends the register again once the core leaves reset (section Resets).
``apb_pready`` and ``upd_ready`` are low in every cycle in which the logic
behind each port is in reset, gated in the base layers. COUNTER_CLEAR at
0x05C, which release 1.1 added, is part of the design. Its bit i (6 to 0)
clears the counter at 0x040 + 4i, and the interface specification, section
APB registers, defines it. Every level holds groups of spare cells for a
later metal-only fix.

Release 5.0 is commit 6d9d95d. Its sign-off run is ``make signoff`` at
that commit in a fresh clone with an empty build folder, which built every
level and signed off each at 941 ps (``clt_way``, ``clt_front``, ``clt_top``)
and at 888 ps (``clt_way_1125``, ``clt_front_1125``, ``clt_top_1125``) and ran
the project's steps (run record "Release 5.0 sign-off run"). The partitions'
RTL, constraints, flow and final DEFs are release 4.0's. The top was laid out
again from its new RTL, with a routed ECO that holds each partition's clock
pin to the tree's slew bound of 60 ps at SS by resizing the driver of the
pin's own net. Figures below come from the release 5.0 sign-off run's sign-off
reports, floorplan and layout checks, and the views that its ``make handoff``
built and ``make handoff-check`` checked, unless the text names another run.
``make handoff`` writes the figures that it reads from the views it hands over
into ``build/handoff/README.rst``, so each build carries its own. Release 4.0
(commit 6cc2b1c), release 3.0 (commit 919f24f) and release 2.1 (commit
fc5cc4d) with its metal-only stage are rebuilt from their own commits.

Outline and pins
----------------

The block is a rectangle of 424.32 x 265.68 um with its origin at the lower
left. Signals use M1 to M7 and the block's grid takes M8 and M9, so the
abstract blocks M1 to M9 over the whole die. No chip-level wire may cross the
block on any layer.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - clock
     - input and output delay
   * - ``hdr_valid``, ``hdr_data[511:0]``, ``hdr_meta[63:0]``, ``hdr_ready``
     - west
     - M4, M6
     - ``clk``
     - 375 ps (the parser abuts)
   * - ``upd_valid``, ``upd_data[127:0]``, ``upd_credit``, ``upd_ready``
     - west
     - M4, M6
     - ``clk``
     - 515 ps
   * - ``clk``, ``rst_n``
     - west
     - M4, M6
     -
     -
   * - ``scan_en``
     - east
     - M4, M6
     -
     -
   * - ``res_valid``, ``res_data[127:0]``, ``res_ready``
     - east
     - M4, M6
     - ``clk``
     - 425 ps
   * - ``apb_*`` (APB3), ``mon_alarm``
     - north
     - M5, M7
     - ``pclk``
     - 4 ns
   * - ``pclk``, ``presetn``, ``test_mode``
     - north
     - M5, M7
     -
     -
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - 34 west, 6 east, 4 north, 4 south
     - all four
     - ``clk``, chain 23 on ``pclk``
     - 355 ps in ``func`` at 888 ps (376 ps at 941 ps), 4 ns in ``shift``

The link and APB delays are the specification's, the scan delays the
constraints'. All count from the mean clock arrival at the block's registers.

In release 5.0 the west edge carries 745 signal pins, the east edge 137, the
north edge 89 and the south edge 4 (scan ports only), 975 in all, counted by
their nearest edge in the abstract that the release 5.0 sign-off run handed
off. Every port other than a scan port stands on release 1.1's edge, on the
layers of the table. Against release 4.0's abstract, ``scan_in[21]`` and
``scan_out[20]`` moved from the east edge to the west. Of the 973 pins that
kept their edge, 455 moved along it (1.2 um at the median, 80.9 um at most)
and 240 changed to the other layer of their edge. The chip must take release
5.0's abstract. The summary that ``make handoff`` generates lists every port
group by edge and layer.

Some ports have no timing arc, because nothing inside reads or drives them:

- inputs ``hdr_data[450:400]``, ``hdr_data[482:464]``, ``hdr_data[486:484]``,
  ``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``;
- outputs ``res_data[68:64]``, which are constant.

Clocks and insertion delay
--------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - relation
   * - ``clk``
     - 888 ps (the grade) or 941 ps in ``func``, 10 ns in ``shift``
     - west edge
     - the ingress pipeline's core clock
   * - ``pclk``
     - 10 ns in both modes
     - north edge
     - asynchronous to ``clk``; also clocks the monitor

The block has its own clock trees, so the chip delivers each clock to its port
and balances the block as one sink. The Liberty views carry the insertion
delay from the clock port to the registers as ``min_clock_tree_path`` and
``max_clock_tree_path``. At the rising edge and an ideal clock slew, the
views of the release 5.0 sign-off run give:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, earliest to latest register
     - 352.0 to 446.4
     - 264.1 to 343.8
     - 213.4 to 285.2
   * - ``pclk``, earliest to latest register
     - 128.7 to 158.1
     - 98.2 to 125.2
     - 80.3 to 106.8
   * - ``clk``, least period in the view
     - 865.0
     - 618.9
     - 489.7

Against release 4.0's views, the latest ``clk`` register at SS is 12.7 ps
earlier (459.1 ps then) and the earliest 1.5 ps later, and ``pclk`` reaches
its registers from 128.7 to 158.1 ps against 119.9 to 138.7 ps. The chip must
balance the block with release 5.0's views.

Every port arc already counts from the edge at the clock port, with this
insertion delay inside it. The block must therefore be timed with propagated
clocks at the chip. With an ideal clock the timer takes the view's clock tree
path out of every arc. We saw this in OpenSTA, where the late clock-to-output
time of ``res_valid`` fell by exactly the view's ``max_clock_tree_path``.

How the views' times are to be read:

- Setup and hold arcs already hold the block's own derates (5% on cells and
  nets, 10% on the SRAM). The chip must not derate them again.
- Clock-to-output, the ``scan_en`` to ``scan_out`` arcs and the clock tree
  paths are nominal, and the chip's own derates apply to them.
- The early clock-to-output times stand in the timing groups with
  ``sdf_cond : "1'b1"``, the late ones in the groups without. OpenSTA reads
  them as the minimum and the maximum of the arc.
- Inputs were characterized with no driving cell, so the chip's own driver
  counts once.
- An output's load tables count from the block's own net, whose capacitance
  is the pin's ``capacitance``. In the release 5.0 sign-off run the largest
  are 78.7 fF on ``scan_out[7]`` and 62.6 fF on ``scan_out[0]``, read from
  the pins of the three views.
- ``scan_en`` and ``test_mode`` are free in the views, so the chains and the
  reset bypass keep their arcs. The chip holds both at 0 in functional mode.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted and released
asynchronously to either clock. Each passes a two-flop synchronizer in its own
domain. Their arcs in the views are setup arcs only: the chip must treat them
as asynchronous and bound the wire to one period of their clock. Inside the
block, ``rst_n`` is bounded to one ``clk`` period and ``presetn`` to 150 ps
from its pin to its synchronizer, because the ECC_INJECT figure under
``presetn`` in the interface specification counts that delay from the fall at
the block's pin.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect seen at the ports
   * - ``rst_n``
     - 40 ns (45 ``clk`` cycles at 888 ps, 42 at 941 ps)
     - ``upd_ready`` falls at the third ``clk`` edge after ``rst_n`` falls,
       with the top's core logic reset, and ``hdr_ready``, ``res_valid`` and
       ``upd_credit`` fall at the fourth. Each count is one higher when the
       synchronizer's first stage resolves late. After release the ways clear
       their SRAMs in 256 cycles, and ``hdr_ready`` stays low until they are
       done.
   * - ``presetn``
     - 40 ns (4 ``pclk`` cycles)
     - ``apb_pready`` falls at the second ``pclk`` edge after ``presetn``
       falls (the third with a late first stage), with the APB logic's
       synchronized reset, and stays low until that logic runs again. APB
       transfers end. Lookups and commands go on.

The lengths hold with both clocks running. Either reset may be asserted alone
or with the other.

The update link's sender must clear its credit count whenever ``upd_ready``
is low, send nothing while it is low, and rebuild the table from its shadow
copy after a core reset. The interface specification gives the full rules,
counting edges from the first after the reset pin changes.

Since release 2.1, ``apb_pready`` is low in every cycle in which the APB logic
is in reset, and ``upd_ready`` in every cycle in which the core logic is. In
release 2.0 each showed ready for one cycle after its logic's reset took hold.
``apb_prdata`` and ``apb_pslverr`` are not gated. In the first cycle of the APB
logic's reset they can hold a cut-off transfer's data and error while
``apb_pready`` is low, so the master must read them only with ``apb_pready``.

A core reset clears the core's copy of ECC_INJECT. Once the core leaves
reset, the APB logic sends the register's value again, and the copy takes it
long before the ways have cleared their SRAMs. Table writes after a core
reset therefore carry the register's value, or no flips while ``presetn``
holds the APB logic in reset, in whatever order the two resets come and
after a power-up too (interface specification, section Error injection).
Releases 3.0 and earlier keep the copy through a core reset and lose a clear
or value that reaches the core during one. On those parts, after ``rst_n``
and ``presetn`` asserted together with ``presetn`` held past the 256-cycle
SRAM clear, or after a power-up, table writes made while ``presetn`` is still
low can carry an older ECC_INJECT value or a random one.

The monitor's over-temperature alarm passes a two-flop synchronizer on
``pclk`` without reset and leaves on ``mon_alarm``, so it is seen during
either reset. An alarm must stay high for at least two ``pclk`` periods
(20 ns) to be seen.

Power
-----

The block has no supply pins at its edge. It is fed from a flip-chip bump
array on its M9 straps, and its abstract gives one port a bump site: the M9
straps of that bump's net under its 16 um pad.

.. list-table::
   :header-rows: 1

   * - net
     - voltage
     - bump sites (block coordinates)
     - static IR drop allowed inside the block
   * - ``VDD``
     - 0.63 V at SS
     - 59 sites of the two arrays
     - 3% (1.0% in a partition, 2.0% at the top)
   * - ``VSS``
     - 0 V
     - 59 sites of the two arrays
     - as ``VDD`` in the sign-off; shared by the core and the monitor
   * - ``VDDA``
     - 0.7 V
     - (272.16, 72.84) and (272.16, 112.84) um
     - 2%

The block assumes flip-chip bumps with 16 um pads in two arrays of a 40 um
pitch in both directions, with ``VDD`` and ``VSS`` alternating, landing on its
M9 mesh. The first array's first column lies at x = 32.16 um and its first row
at y = 32.84 um in block coordinates, and the second array stands at the
centres of its squares, from (52.16, 52.84) um. The two ``VDDA`` bumps are the
array sites at (272.16, 72.84) and (272.16, 112.84) um, nearest the monitor,
and must carry ``VDDA`` only. If the chip's bump pitch differs, the block's
grid and IR analysis must be redone.

The specification's drops count from the bump pads, so the whole budget is the
block's and the chip must deliver the nominal voltage at the pads. Its package
and bump drop are its own. The release 5.0 sign-off run gave these static
drops, at the grade's power (888 ps, 3.18 mW an SRAM) and at the statement's
(941 ps, 3.0 mW):

.. list-table::
   :header-rows: 1

   * - level
     - ``VDD`` at 888 ps
     - ``VSS`` at 888 ps
     - ``VDD`` at 941 ps
     - ``VSS`` at 941 ps
   * - top
     - 1.91%
     - 1.76%
     - 1.80%
     - 1.66%
   * - way
     - 0.66%
     - 0.61%
     - 0.62%
     - 0.58%
   * - front
     - 0.31%
     - 0.32%
     - 0.30%
     - 0.30%
   * - top and way together
     - 2.56%
     - not summed
     - 2.42%
     - not summed

``VDDA`` drops 0.005% at either clock. The top draws 136.8 mW at 888 ps and
129.0 mW at 941 ps, partitions included, by the sign-off's power check on the
workload run. Every drop in the table equals release 4.0's to the figure
given, and the power is within 0.1 mW of release 4.0's at either clock.

A partition's drop counts on top of the top's. The project's level check sums
``VDD`` only, against its 3%.

Placement of the two instances
------------------------------

The monitor's centre lies at (275.808, 106.272) um in block coordinates, which
is 65% across and 40% up from the block's lower-left corner, as the
specification places it. Its lower-left corner is on the 0.192 um grid, so its
pins and straps are on the block's tracks. Only the unrotated orientation
keeps it there:

.. list-table::
   :header-rows: 1

   * - orientation
     - monitor centre
     - edges of the ports
     - bump pattern
   * - R0 (N)
     - 65% across, 40% up
     - as built
     - as built
   * - MY (FN)
     - 35% across, 40% up
     - header and update ports east, results west
     - ``VDD`` and ``VSS`` swap
   * - MX (FS)
     - 65% across, 60% up
     - APB north ports now south
     - ``VDD`` and ``VSS`` swap
   * - R180 (S)
     - 35% across, 60% up
     - header and update ports east, results west, APB south
     - as built

Both instances must therefore be placed R0, and the abstract gives no
``SYMMETRY``, so that a placer allows no other orientation. A mirrored second
instance, as a chip with a symmetric pair of pipelines might want, moves its
monitor off the specified place and its ports to the other edges, and its bump
sites take the other supply, since the array has an even number of columns and
rows. Such a copy would need a block built for it.

For both instances the chip must put the monitor's centre on its sensor grid:
the origin of each instance plus (275.808, 106.272) um must be a grid point.
The origins must also put the block's bump sites on the chip's bump array.
Two R0 instances whose origins differ by a multiple of 40 um in x and in y,
with an even sum of the two multiples, see the same supply at every site.

Monitor keep-out
----------------

The keep-out is the monitor's outline with a 4 um cell-free halo, from
(259.808, 90.272) to (291.808, 122.272) um in block coordinates. No signal
may pass over it below M8. Inside the block this is held by a placement
blockage and routing blockages on M1 to M7, and the abstract blocks M1 to M7
over the keep-out a second time on its own, besides the blockage over the
whole die. A chip-level router that reads the abstract therefore cannot put a
wire there even if the rest of the block were opened. M8 and M9 over the
monitor carry the block's ``VDDA`` and ground straps.

Scan and test
-------------

The block has 24 chains of at most 1,000 flops each. Chains 0 to 3 run through
``u_front`` and chains 4 + 2N and 5 + 2N through ``u_wayN``, and each of them
ends in the top, where it takes the top's ``clk`` spare flops, each behind a
function flop of the top. Chains 12 to 23 hold the top's own flops, chain 23
the ``pclk`` flops and the others the ``clk`` flops. Every flop is a scan
flop, the spare flops included, and resets are synchronous after their
synchronizers. The chains hold the flops below in the final layouts of the
release 5.0 sign-off run, by the chain lists of each level's flow, which the
floorplan check traces:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - of which spare flops
   * - 0 to 3
     - 596 (573 in ``u_front``, 23 in the top)
     - 6 of ``u_front``, 12 of the top
   * - 4 to 7
     - 504 (481 in the way, 23 in the top)
     - 6 of the way, 12 of the top
   * - 8 to 11
     - 508 (481 in the way, 27 in the top)
     - 6 of the way, 14 of the top
   * - 12, 14, 16, 18 and 20
     - 981
     - none
   * - 13, 15, 17, 19, 21 and 22
     - 982
     - none
   * - 23
     - 103
     - 6

The longest chain, 982 flops, sets the length of a shift. Against release
4.0, chains 1, 4 and 5 are four flops shorter, with two fewer spare flops of
the top each, six of the top's ``clk`` chains hold one flop more, and chain
23 holds two more spare flops. The top's chains are stitched on each new
placement, so test patterns must be made from release 5.0's netlists.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 888 or 941 ps, ``pclk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

``test_mode`` holds the synchronized resets released, so a shift is never
interrupted by a reset flop. Clock gates pass the clock while ``scan_en`` is
high. Each ``scan_out`` leaves an AND gate with ``scan_en``, so it is low in
functional mode.

Spare cells and revision field
------------------------------

Since release 2.0, every level holds groups of spare cells, fixed in place and
tied off, and every bit of the revision in ID comes from a pair of tie cells.
A fault found after the base layers are made can then be fixed in metal alone.
The block team makes such a fix on the routed database, and the chip team
receives new views of the same abstract.

Spare groups
~~~~~~~~~~~~

A group holds 13 cells and its own pair of tie cells, all RVT
(``_ASAP7_75t_R``):

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - connected as built
   * - ``clock_gate``
     - ICGx1
     - CLK on a leaf of the level's clock tree, ENA and SE on ``scan_en``,
       GCLK to the group's two flops
   * - ``flop0``, ``flop1``
     - SDFHx1
     - D on the tie-low net, SE on ``scan_en``, SI and QN on a scan chain
   * - ``nand0``, ``nand1``, ``xor``, ``aoi``
     - NAND2x2, XOR2x2, AOI22x1
     - every input on the tie-high net, output open
   * - ``nor0``, ``nor1``, ``oai``, ``inv0``, ``inv1``, ``buf``
     - NOR2x2, OAI22x1, INVx2, BUFx2
     - every input on the tie-low net, output open
   * - ``tie_high``, ``tie_low``
     - TIEHIx1, TIELOx1
     - the group's two tie nets

Instances are named ``spare_<group>_<role>``, with the groups numbered within
their level, so a partition's spares are reached through its instance (for
example ``u_way2/spare_3_nand0``). A group's nets are ``spare_<group>_high``,
``spare_<group>_low`` and ``spare_<group>_gated_clock``. Every spare cell is
fixed in place, and the gates and tie cells are dont_touch.

The clock gate's CLK is a sink of the tree, so the tree is built and timed
with its load. ENA and SE are both on ``scan_en``, and the gate opens on
either, so it is shut outside shift exactly as with a tied enable. The timer,
however, still sees a clock and times the spare flops in shift mode, which it
did not with ENA tied low (design review, row 41). Since release 3.0 each
spare flop stands on its chain behind a function flop of its own level, or
behind the partition's ``scan_out`` pin for the first top spare flop of
chains 0 to 11, and the flop after it takes its scan input through an AND
with ``scan_en``. The top's ``pclk`` groups are on chain 23, and its ``clk``
groups on chains 0 to 11 between the partition's ``scan_out`` pin and the
port.

.. list-table:: Spare groups by level (floorplan check, release 5.0 sign-off run)
   :header-rows: 1

   * - level
     - groups
     - spare cells, ties not counted
     - share of the function cells
     - farthest function register
   * - ``clt_way``, in each of the four instances
     - 6
     - 78
     - 2.00% of 3,894
     - 30.2 um
   * - ``clt_front``
     - 12
     - 156
     - 1.84% of 8,485
     - 17.4 um
   * - ``clt_top``
     - 79 (76 on ``clk``, 3 on ``pclk``)
     - 1,027
     - 2.63% of 39,004
     - 35.6 um

A register's distance is Manhattan, centre to centre, to the nearest spare
cell. In the way the six groups stand in two columns of three, one column to
each logic strip, and in the front on a grid of three by four. At the top they
stand on a 40 by 44 um grid over the band, the east column and the north
logic, on a 20 um grid over the engine and merge registers and a 30 um grid
over the stash and result FIFO, and singly beside any register that the grids
leave more than 36 um from a group of its own clock. The three ``pclk``
groups stand in the north logic beside the APB registers, near (162, 242),
(157, 207) and (166, 176) um, the last at its south end. No group stands in
a partition, an SRAM's halo or the monitor's keep-out. The partitions' groups
are release 4.0's. On its new placement the top has 79 groups against
release 4.0's 81, three ``clk`` groups fewer and one ``pclk`` group more.

What a metal-only fix may use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The spare gates. An input is lifted off its group's tie net, and the open
  output drives the new load. A NAND2 or NOR2 used as an inverter keeps its
  other input where it is.
- The spare flops with their clock gate. ENA moves from ``scan_en`` to the
  register's enable, or to the group's tie-high net for a register without
  one, D from the tie-low net to its data, and QN, the flop's only output,
  drives the logic. CLK, SE and the chain stay as they are, so the clock tree
  and the chains do not change. The two flops of a group share one enable. A
  register takes a group on its own clock, so a ``pclk`` register takes one
  of the ``pclk`` groups in the north logic beside the APB registers.
- A used flop's scan input must not come from another spare flop. That flop
  has no counterpart in the synthesized netlist and stands in the fan-in of
  the used flop, so the sign-off's equivalence check leaves it undecided,
  although ``scan_en`` holds it off in functional mode (run record
  "Metal-only trial 3: revision 0x23 and a registered alarm").
- The revision pairs, which every fix moves (below).

Since release 3.0 the chains are stitched so that every spare flop can serve.
Each spare flop takes its scan input from a function flop of its own level,
and the first top spare flop on each of chains 0 to 11 takes it from the
partition's ``scan_out`` pin. The flop after a spare flop takes its scan input
through an AND with ``scan_en``, which holds it at 0 in functional mode. In
release 2.0 and 2.1 the spare flops closed the chains back to back, and only 2
of 12 in a way, 4 of 24 in the front, 12 of 150 on the top's ``clk`` and 1 of
4 on ``pclk`` could serve.

The counts below are from the release 5.0 sign-off run's floorplan check of
each level's final layout. The top has 79 spare groups, three of them on
``pclk``.

.. list-table:: Spare flops that can serve a fix
   :header-rows: 1

   * - level
     - clock
     - spare flops
     - can serve
     - farthest function register of the clock
   * - ``clt_way``, in each instance
     - ``clk``
     - 12
     - 12
     - 31.8 um
   * - ``clt_front``
     - ``clk``
     - 24
     - 24
     - 19.0 um
   * - ``clt_top``
     - ``clk``
     - 152
     - 152
     - 36.7 um
   * - ``clt_top``
     - ``pclk``
     - 6
     - 6
     - 33.6 um

The last column is the Manhattan distance from the farthest function register
of that clock to the nearest spare flop. A flop that a fix has used is a
function register of the fixed design, and the floorplan check treats the
flops under ``except`` in a fix's frozen table so. It fails a layout in which
any spare flop takes its scan input from another spare flop.

Nothing else may change: no cell is added, removed, resized or moved, no clock
net is rewired, and the ports, pins and outline stay. The four way instances
share one layout, so a fix inside ``clt_way`` changes all four. The design
plan, section Release 2.0: spare cells, gives by pipeline stage where one
spare gate fits the timing and where a fix needs new base layers.

Reset of a spare register
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop has no reset, and its clock gate does not open in reset as the
design's own clock gates do. Left so, a register built from it keeps its value
through a reset and is unknown from power-up until it is first loaded. A
register that its domain's reset must clear is therefore built as follows:

- the clock gate's ENA takes the enable OR reset, so that the gate opens while
  the domain is in reset. A register without an enable takes the group's
  tie-high net, and the gate then passes every edge;
- the flop's QN gives the data AND NOT reset, so that the register reads zero
  after a reset edge (the data OR reset for a register that resets to one).

Reset is the domain's synchronized reset, the one that its own clock gates take
(at the top the outputs of ``u_core_reset`` for ``clk`` and of ``u_apb_reset``
for ``pclk``). The flop may hold the complement, since the logic reads QN and
the sign-off's equivalence check matches a register held inverted. From the
active-low reset net, D is then a NAND2 of the data and the reset net, and QN
gives the register itself. ENA is a NAND2 of the inverted enable and the reset
net. A register without an enable takes one NAND2 of its group, and one with
an enable two NAND2 and an inverter where the inverted enable is not at hand.
Every fix that uses a spare flop runs the four-state reset simulation (``make
xreset-LEVEL`` for the fix's build) and the core_reset run on its netlist,
which the sign-off's gatesim check includes. A metal-only trial of release
2.0, which was not released, built ``mon_alarm`` so and passed both (run
record "Metal-only trial 3: revision 0x23 and a registered alarm").

Revision field
~~~~~~~~~~~~~~

ID bits 7:0 read 0x50 in release 5.0, with bits 6 and 4 on their tie-high
cells and the other six bits on their tie-low cells. Bit i comes from
``u_apb_regs.g_revision[i].u_bit``, whose tie-high cell ``u_tie_high``
(output H) and tie-low cell ``u_tie_low`` (output L) the flow places side by
side and fixes. All eight pairs stand in the top's north logic, at x 156 to
162 um and y 215 to 239 um in the release 5.0 layout (release 4.0's stood at
x 154 to 163 um and y 215 to 238 um). Release 4.0 reads 0x40 (bit 6 on its
tie-high cell), release 3.0 reads 0x30 (bits 4 and 5), release 2.1 reads
0x21 and release 2.0 reads 0x20.

Every metal fix of the block, at any level, raises ID bits 3:0 by one (0x51
for the first fix of release 5.0, 0x5F at most) by moving the read nets of
the bits that change to the other cell of their pairs. Bits 7:4 change only
with new base layers. The vias of a moved bit land inside the cells' M1
pins, so a fix changes at least V1 and M2 of the top, wherever its own change
lies, and the top's GDS changes even for a fix inside a partition.

Release 5.0
~~~~~~~~~~~

Release 5.0 is release 4.0's design on new base layers of the top, which
hold the clock pin of every partition within the tree's slew limit. The chip
team must know:

- The routed top's ECO resizes the driver of a partition's clock pin where
  the pin would pass the tree's bound of 60 ps at SS, or where a partition
  fed without delay buffers lies beyond its skew limit. A layout check of
  ``make signoff`` reads every partition's clock pin at TT against 60 ps. In
  the release 5.0 sign-off run the five pins read 32.0 to 39.0 ps, where
  release 4.0 left ``u_way1/clk`` at 74.3 ps. Nothing changes at the ports
  and registers.
- ID reads 0x434C5450. Revisions 0x51 to 0x5F are left for metal-only fixes
  of these base layers.
- The core clock may run at 888 ps (1.125 GHz) or at the statement's 941 ps.
  The port budgets, the reset lengths, the bounds that the ECC_INJECT figure
  under ``presetn`` rests on and the ready gates are release 4.0's, and the
  views have no arc from ``test_mode``.
- The cells are RVT and LVT, with no SLVT at any level. LVT is 20.8% of the
  top's cells (19.0% in release 4.0), 14.4% of a way's and 3.1% of the
  front's, the rest RVT.
- The outline, partitions, monitor placement, halo and bump grid are release
  4.0's, and every port other than a scan port keeps its edge and the
  layers of its group. The top is a new layout, in which pins moved along
  their edges and two scan ports changed edge, so the chip must take release
  5.0's abstract and views (section Outline and pins).
- The views are characterized from the release 5.0 layout with the
  constraints at 888 ps. Their insertion delays differ from release 4.0's
  (section Clocks and insertion delay), and the block must be balanced again
  at the chip. Their arcs do not depend on the period, and the scan ports'
  budgets are 40% of the period (355 ps at 888 ps, 376 ps at 941 ps).
- Chains 1, 4 and 5, chain 23 and six of the top's ``clk`` chains have new
  lengths, with 982 flops at most (section Scan and test).
- The partitions' RTL, constraints, flow and final DEFs are release 4.0's,
  and so are their sign-off figures. In the final DEF of the release 5.0
  sign-off run the top holds 79 spare groups against 81 and 2,115 hold
  buffers against 2,121. A metal-only fix now starts from release 5.0's
  database (section Asking for a metal-only fix).

Release 4.0
~~~~~~~~~~~

Release 4.0 is commit 6cc2b1c and reads 0x434C5440. It added the clear of
the core's copy of ECC_INJECT by a core reset (section Resets) on new base
layers, and its ports, registers, clocks and budgets are release 5.0's. Its
routed top leaves the clock pin of ``u_way1`` at 74.3 ps of slew at TT
against the 60 ps limit (91.4 ps at SS), because the ECO took the delay
buffer off that pin and left the feed buffer to drive it over 84.6 um. No
step of its sign-off run read that pin. A chip that takes release 4.0 parts
uses the views and abstract built from that commit, and its metal-only fixes
read 0x41 to 0x4F.

Release 3.0
~~~~~~~~~~~

Release 3.0 is commit 919f24f and reads 0x434C5430. It was the first set of
base layers at the 1.125 GHz grade. It built release 2.1's ready gates into
its base layers, with ``apb_pready`` taking the APB synchronizer's last stage
ahead of its test-mode bypass, and stitched every spare flop so that it can
serve a fix. Its ports, registers, clocks and budgets are release 5.0's,
except that a clear or value of ECC_INJECT that reaches the core during a
core reset is lost (section Resets). A chip that takes release 3.0 parts
uses the views and abstract built from that commit, and its metal-only fixes
read 0x31 to 0x3F.

Release 2.1
~~~~~~~~~~~

Release 2.1 is commit fc5cc4d and reads 0x434C5421. It is the first
metal-only fix of release 2.0, made on the routed release 2.0 top by
``make eco2`` with release 2.0's partitions (run record "Release 2.1: the
ready gates in metal"). It ANDs ``apb_pready`` with the APB logic's reset and
``upd_ready`` with ``front_rst_n``, each from a spare NAND2 and inverter of
the top, and moves revision bit 0 to its tie-high cell. No cell was added,
removed, resized or moved. Thirteen nets were routed again on M1 to M7 and V1
to V6, so only those masks of the top changed, and its abstract is release
2.0's. Both ready ports fall one edge earlier in a reset than in release 2.0.
Its views carry a combinational arc from ``test_mode`` to ``apb_pready``,
which times no path in use, since ``test_mode`` is static, and the chip must
not constrain it as one.

Asking for a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip team that needs a metal-only fix of release 5.0 gives the block team
the fault and asks for:

- the RTL change, as a patch on release 5.0's ``rtl/`` that make applies to a
  copy, with the testbench change that tests it;
- the revision value of the fix (0x51 for the first), which the same patch
  sets in the RTL and in the reference model;
- the frozen table of the fix's sign-off configuration, which starts from
  release 5.0's final top DEF, keeps ``base_layers``, ``ports``, ``pins``,
  ``pin_order``, ``outline`` and ``netlist``, and lists under ``except`` the
  cells and ports whose connections the fix changes, the used spare cells
  among them. The sign-off command fails a name under ``except`` that
  matches no change, and without ``netlist`` a used spare shows none;
- a stage of its own, on release 5.0's database, with the make rules of
  ``eco/metal.mk``, after the model of
  ``flow/clt_top_eco2/rewire.tcl`` and ``signoff/clt_top_eco2.toml`` (both at
  commit fc5cc4d), with the whole sign-off;
- the new GDS of the block;
- the abstract, unchanged, since the ports, pins and outline are frozen;
- the Liberty views at SS, TT and FF, the SPEF and the netlists, updated from
  the fix's database by ``make handoff``, which takes the fix's build from
  ``HANDOFF_TOP``.

A fix inside a partition needs such a stage on that partition's database as
well.

Views handed over
-----------------

``make handoff`` builds every view from the final databases of the three
levels into ``build/handoff``, and ``make handoff-check`` checks them. ``make
signoff`` runs both after the layout checks. The same databases give the same
bytes twice: two builds of the folder were compared file by file, and the
GDS merge run twice on one DEF gave the same file. Each SPEF holds the date of
its extraction, so a rebuild of the same layouts differs there. The hand-off
of the release 2.0 sign-off run and that of an earlier build of release 2.0
differ only in that line of the three SPEF files and in their hashes in the
README.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - how it is made
   * - ``clt_top.gds``
     - the block with both partitions merged, without dates
     - the top's GDS, merged from its DEF and the partitions' GDS by KLayout
   * - ``clt_top.lef``
     - abstract: size, signal pins, supply ports at the bump sites, M1 to M9
       blocked, the monitor keep-out blocked on M1 to M7, no symmetry
     - the router's abstract of the final database, with its supply pins
       replaced by the bump sites and the keep-out added
   * - ``clt_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views at SS, TT and FF
     - one session a corner on the final database and SPEF, from the ``func``
       constraints without the input driving cells
   * - ``clt_top_func.sdc``, ``clt_top_shift.sdc``
     - both modes' constraints, with the port budgets resolved against the
       final layout's clock arrival
     - written from the final database; the derates on the SRAM and the
       monitor name their cells in any corner's library
   * - ``clt_top.v``, ``clt_front.v``, ``clt_way.v``
     - routed netlists of the top and of each partition
     - the final netlists of each level
   * - ``clt_top.spef``, ``clt_front.spef``, ``clt_way.spef``
     - parasitics of the top's nets and of each partition's nets
     - the final extraction of each level; ASAP7 has one set of extraction
       rules, so one file serves SS, TT and FF
   * - ``procmon/``
     - the monitor's LEF, Liberty at SS, TT and FF, and its model
     - copied as the sensor team wrote them
   * - ``budgets.rst``
     - every port group of the block and its partitions, its budget in each
       mode and its derivation
     - taken from the constraints notes, section "Port budgets"
   * - ``README.rst``
     - outline, keep-out, pins by edge and layer, insertion delays, supply
       ports and every file's size and hash
     - read from the views above

The SRAMs and the monitor have no layout in the GDS. The kit's
``fakeram_256x128`` has an empty layout, and the sensor team gives no GDS for
``procmon``. Both are placed by name (``fakeram_256x128`` four times in each
way, ``procmon`` once in the top) and left undefined, so that the chip's merge
fills them from their own GDS.

Checks of the views
-------------------

The port arc check compares every arc of each corner's view with flat timing
of the handed-over netlists, SPEF and functional SDC at that corner, the
partitions read from their own netlists and parasitics. Reading the SDC there
also shows that it stands alone with the netlists. Each arc is timed as the
view defines it: from the edge at the clock port, with ideal slews, no load
outside the block, no uncertainty and no exception on a port, setup and hold
with the constraints' derates and delays without them. The check also fails
where a port without an arc starts or ends a timed path, and where a loaded
net of the flat timing has no parasitics. It does not look for
an arc that the view lacks on a port that has others.

The tolerance is 10 ps. The view times the paths inside the partitions by
their own views, while the flat session reads their netlists and parasitics.
The two differ by a few picoseconds on paths that start or end inside a
partition, such as ``scan_en`` into the ways' flops and ``hdr_ready`` from
``u_front``. The 10 ps is about 1% of the period, a third of the setup
uncertainty, and above the largest difference seen. The slew and load
dependence of the tables is not checked.

.. list-table::
   :header-rows: 1

   * - corner
     - arcs
     - largest difference
   * - SS
     - 1,817, and 96 pins without arcs
     - +1.9 ps (``clk`` to ``hdr_ready``, late)
   * - TT
     - 1,817, and 96 pins without arcs
     - +1.4 ps (``clk`` to ``hdr_ready``, late)
   * - FF
     - 1,817, and 96 pins without arcs
     - +1.3 ps (``clk`` to ``hdr_ready``, late)

These are the release 5.0 sign-off run's, in which ``make handoff-check``
compared every port arc of each corner's view on the handed-over SDC, and all
three corners passed. The arcs and the pins without arcs are as many as in
release 4.0, and none comes from ``test_mode``. Release 2.1's views had 1,818
arcs, two of them from ``test_mode`` to ``apb_pready``. The same check found
no output with an arc from ``presetn`` or ``rst_n`` at any corner (191
outputs checked).

The view check compares the ports of the abstract, of the three timing views
and of the netlist. It checks that every signal pin lies on an edge, that the
abstract allows R0 only, that M1 to M7 and the keep-out are blocked, that each
bump site has a port of its net and ``VDDA`` no other, that the GDS holds no
date, that the partitions have layout, and that the SRAMs and the monitor are
placed by name. It passed in the release 5.0 sign-off run, with 975 signal
pins in the abstract and in each view. ``make handoff-selftest`` feeds the
checks four bad inputs: the slow view with the setup arc of ``upd_valid``
30 ps late, the way's SPEF without its first 100 nets, the abstract without
one ``VDDA`` site, and the slow view with a combinational arc from
``presetn`` to ``apb_pready``. ``make signoff`` does not run the self-test.
Its four bad inputs, made afterwards from the views of the release 5.0
sign-off run and checked outside that build, all failed as they must.

Release 5.0's abstract has 978 pins (the 975 signal pins, ``VDD``, ``VSS`` and
``VDDA``) and no ``SYMMETRY``, counted in the file that the release 5.0
sign-off run handed off. Against release 4.0's abstract, also of 978 pins,
we compared it pin by pin (section Outline and pins). The router read back an
abstract built before release 1.0 and found 978 pins and the obstructions. No
released abstract was read back by the router, and no abstract was tried in a
chip-level placement.

Estimates and open items
------------------------

- The SRAM has a typical timing view only, used at every corner with a 10%
  derate. Every arc that passes through an SRAM is an estimate.
- The monitor's views are the sensor team's. They give the same times at
  every corner, and the constraints supply the early side of its outputs.
- The bump pitch of 40 um and the 16 um pad are assumptions.
- The DRC deck ran on 233 of the top's 1,161 windows of 10 um in the release
  5.0 sign-off run. It found no marker outside the 15 rules that stock blocks
  break too, and the 96,406 markers in those rules were not judged.
- The header link into the front (+13.7 ps at 888 ps) has no room for a
  spare gate, so a fix there needs base layers. In the stash compare
  (+26.7 ps) 31 of 3,928 capture registers, and in the result FIFO and
  result link (+24.0 ps) one of 2,969, stand farther from a group than one
  spare gate allows (timing-room tables of the release 5.0 sign-off run,
  ``make spare-plan-check``).
- Power figures are estimates: the front and the monitor count only what
  their Liberty states.
- Release 2.1 is the only released metal-only fix, and it uses spare gates
  alone. Three earlier trials on the routed release 2.0 top, which were not
  released, moved a revision bit, built a held ``mon_alarm`` from a spare
  NOR2 and inverter (run record "Metal-only trial 2: revision 0x22 and a held
  alarm"), and registered that alarm on ``pclk`` in a spare flop behind its
  opened clock gate (run record "Metal-only trial 3: revision 0x23 and a
  registered alarm"). All three passed the whole sign-off. No fix has used a
  ``clk`` spare flop or a spare register with an enable.
