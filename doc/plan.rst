Yenisei-CLT design plan
=======================

Yenisei-CLT is the wireless client lookup and policy-binding block of the
campus switch, built in ASAP7 for 1.0625 GHz. The chip has two of them, one per
ingress pipeline. Each CAPWAP header accepted from the parser gives one 128-bit
descriptor, in order of acceptance. The descriptor carries the client's role,
VLAN, policy pointer and key-cache index, looked up in a four-way cuckoo table
of 4 x 1,024 slots held in 16 SRAMs, with a stash in flops. The management CPU
edits the table over a credit link and reads status and counters over APB. The
sensor team's process monitor sits inside the block as a black box on its own
supply.

This note is the plan: function, pipeline, sizes, clocks, budgets, floorplan,
power and test. Ports, bit maps, hashes, the ECC code, registers and reset
behaviour are given once, in the interface specification, and are not repeated
here.

Function
--------

The block has three levels:

- ``clt_front`` (instance ``u_front``) takes the header window and metadata,
  parses the CAPWAP header, strips the tunnel, forms the 64-bit key from the
  client MAC, the tunnel index and the radio ID, and computes the four bucket
  hashes. It also turns the update engine's writes into slots of the stream.
- ``clt_way`` (``u_way0`` to ``u_way3``) holds one cuckoo way: 512 buckets of
  two slots in four 256 x 128 SRAMs. Every lookup reads both slots of its
  bucket, corrects them and compares both keys.
- ``clt_top`` holds the stash, the merge, the result FIFO, the command FIFO and
  update engine, the APB registers, the monitor interface and the monitor.

A single ordered stream of slots runs from the front through the ways to the
top. A slot is either one lookup or one table or stash write. The pipeline
never stalls inside. Flow control happens only at its entry (``hdr_ready``)
and at its exit (the result FIFO and its credit count in the front), so every
stage is a plain register.

Pipeline
--------

Edges are counted from the edge at which a header is accepted (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - work in the cycle that follows
   * - 0
     - front input register
     - CAPWAP parse (preamble, HLEN, RID, WBID, T, F, K, fragment offset)
   * - 1 to 2
     - front parse and shift registers
     - byte shift of the 512-bit window by the header length
   * - 3 to 4
     - front key registers
     - key formation and the four CRC-16 hashes
   * - 5
     - front request register
     - top-level route to the ways and the top
   * - 6
     - way pin registers, top request register
     - SRAM access; stash compare
   * - 7
     - SRAM output, stash compare register
     - SRAM read data registered
   * - 8
     - way read register
     - SEC-DED correction of both slots
   * - 9
     - way check register
     - two 64-bit key compares, slot choice
   * - 10
     - way result register
     - top-level route to the top
   * - 11
     - top result register
     - merge of four ways and the stash
   * - 12
     - merge register
     - descriptor assembly, result FIFO
   * - 13
     - output register
     - ``res_valid`` high

With ``res_ready`` held high the descriptor is taken at edge 14. The interface
specification counts the latency to that edge, so the latency is 14 cycles of
the specification's 16. The two spare cycles are kept for pipeline registers on
the long top-level routes, if the routed design needs them. The header ports go
straight to the front's input register, which sits against the west edge, so
the header link has no register at the top.

A table write takes effect in the SRAM at edge 7 of its own slot, and a stash
write takes effect at the same edge. A lookup therefore sees every write whose
slot came before its own and none after it.

Throughput
~~~~~~~~~~

A roaming move is at most eight relocations of two slots each, plus the
client's own ADD and DELETE, so it costs 18 slots. A MOVE carries the entry,
so no read slot is spent. With one move per 512 lookups:

.. list-table::
   :header-rows: 1

   * - case
     - lookups per clock
   * - MOVE carries the entry (planned)
     - 512 / 530 = 0.966
   * - MOVE reads the entry first
     - 512 / 538 = 0.952
   * - required
     - 0.95

The planned case leaves 1.6% of margin. Reading the entry first would leave
0.2%, which is why the command carries it.

Result FIFO
~~~~~~~~~~~

The front keeps a count of free result slots, takes one for each accepted
header and gets one back for each descriptor that leaves, as a pulse from the
top. A slot is out for the latency plus the return path: 16 cycles at most,
plus four (the pop, the ``res_ready`` register and two boundary registers) to
reach the front's ``hdr_ready`` register, 20 cycles in all. At one lookup per
clock 20 slots are in use, so the FIFO holds 24 descriptors, which leaves four
cycles of margin. Write slots take no result slot.

Update ordering
---------------

The CPU keeps the shadow copy of the table and plans every cuckoo path. The
engine executes its commands in order. Every write travels the stream like a
lookup, so the order of the stream is the order of the table.

- ADD, DELETE, STASH_ADD and STASH_DELETE take one slot each.
- MOVE, MOVE_TO_STASH and MOVE_FROM_STASH take two consecutive slots: the new
  copy with version + 1 (mod 8), then the clear of the old copy. ``hdr_ready``
  is low in both.
- The engine injects nothing until the four ways report ``init_done``.
  Commands that arrive earlier wait in the command FIFO.
- Versions are compared modulo 8. Version a is newer than b when (a - b) mod 8
  is 1, 2 or 3. The way chooses between its two slots, and the merge between
  the four ways and the stash, by that rule, with the fixed order way 0, 1, 2,
  3, stash on ties. The stash must choose between its own hits by the same rule
  (see below).

The two protocol models in ``model/murphi/`` were checked before the update
engine's RTL was final (``make model``, about 35 s). They settled these rules:

- **Stash write edge.** The stash is compared before edge 7 and written at
  edge 7, with the SRAMs. A stash written one edge later lets the lookup right
  after a STASH_ADD miss the new copy, or return the old copy after a re-add.
- **Stash choice.** The interface specification takes the lowest stash index
  when several stash entries hit. A re-add inside the stash (STASH_ADD of
  version v + 1 to index 1 while index 0 holds version v, before the
  STASH_DELETE of index 0) then returns the old entry to every lookup in
  between. The stash must take the newer version, with the lowest index on
  ties, as the way does between its slots.
- **Rules for the CPU.** The merge is right only while the copies of a key
  stay close in version. The CPU keeps at most two copies of a key. It moves
  only the newer copy, deletes only the older one while two exist, and keeps
  their versions 1 to 3 apart. A MOVE of the older copy gives two copies of the
  same version, and a third move of the newer copy before the older is deleted
  gives a distance of 4, which neither side wins. Both return the old entry.
- **MOVE slots.** The version merge alone keeps a lookup right even if it fell
  between a MOVE's two slots (the model passes with the second slot free). The
  consecutive slots are kept so that a lookup finds the moved key in exactly
  one place.
- **Credits over a reset.** The sender clears its credit count whenever it
  sees ``upd_ready`` low. A sender that keeps its credits over a core reset has
  16 too many once the block returns its 16, and over-runs the FIFO.
- **Reset length.** In the link model every check holds for ``rst_n`` pulses
  of 2 core cycles or more. Two 1-cycle pulses closer than the reset path can
  let a command that the sender sent in good faith be discarded. The
  specification's minimum of 40 ns (45 cycles at 888 ps, 42 at 941 ps) is far
  above both.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The link model (``command_link.m``) has a 2-entry command FIFO, a 12-cycle
SRAM clear, an 8-cycle path from the engine to the ways, a 4-stage reset path
and at most two resets. It passes with a 3-entry FIFO too (684,000 states,
8 s), which is not part of ``make model``.

The pipeline model (``pipeline.m``) has two ways of one bucket and two slots,
a 2-entry stash and two keys. These cuts keep it within five minutes:

- Only one key is moved by the CPU. The other sits in way 1, slot 1 and checks
  that a stored key of another client never hits. Keys interact only through
  occupied slots, which the CPU plans.
- The front's six registers are one stage. They neither read nor write any
  table, so they only shift the stream in time. With all six the run did not
  finish in five minutes.
- The stages after the access are left out. Nothing after edge 7 reads or
  writes a table, so the merge and its check are done at the access. Descriptor
  order is checked at the access, and the result FIFO and its credit loop are
  not modelled.
- ECC errors, parse errors and the hashes are not modelled. The CPU has one
  command in flight at a time, and the link model covers the queue.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - statement's estimate (cells)
     - first synthesis or placement (cells)
     - contents
   * - ``clt_front``
     - 19,000
     - 5,899 (run front-p3)
     - window registers, parser, shifter, key, hashes, injection
   * - ``clt_way``, each
     - 21,000
     - 3,456 to 3,536 (runs way-p1 to way-p4)
     - four SRAMs, decoders, compares, init counter
   * - ``clt_top``, own
     - 13,000
     - 21,023 at 32 stash entries, 16,853 at 16 (first synthesis)
     - stash, merge, FIFOs, engine, ECC encoder, APB

After routing, with scan, the clock trees and the hold buffers, the levels hold
8,114 cells (front) and 3,871 (each way) in their whole sign-off runs at the
RTL freeze, and 46,972 (the top's own, run top-r8, of which about 10,800 are
hold buffers): 70,570 placed cells in all, against the statement's estimate of
about 116,000.

The stash depth moves the size most. It was planned at 16 and may be set
between 8 and 32 after trial synthesis. The ways and the front came out well
below their estimates, so the stash was set to 32, which brings the total
nearest the planned size. The remaining gap is reported, not filled: nothing
is padded and nothing is cut from the function.

Outline
~~~~~~~

The height is set by the monitor, not by area. Its centre lies at 0.40 H, its
keep-out reaches 16 um below the centre (12 um of monitor and 4 um of halo),
and a way row at least 86 um tall (the SRAM's 84 um and the rails) lies under
it. So

   H >= (86 + 16) / 0.40 = 255 um, and W = 1.6 H.

With the way's first abstract at 88.56 um, the bound becomes
(88.56 + 16) / 0.40 = 261.4 um. The top-level floorplan note rounds this to
whole rows and track grids and gives 424.32 x 265.68 um (ratio 1.597). The
area that the outline gives beyond the partitions is the top's own logic area.

The final outline of the routed top (run top-r8) is this one: 424.32 um wide
and 265.68 um high, 112,734 um2 of die, with the monitor's centre at
(275.81, 106.27) um. It can join the limits as a goal on the die's width,
height and area.

Partition areas
~~~~~~~~~~~~~~~

A partition's core area is its placed area over its starting utilization:

   core area = (cell area + SRAM area) / utilization

with 52% for the way and 50% for the front, whose shifter is bound by wires.
The way's SRAMs take 4 x 16.72 x 84 = 5,617.9 um2. The cell areas are taken
from the first synthesis of each level and the outline is recomputed from
them. The placement runs so far give 6,284.8 to 6,292.6 um2 at 51.7 to 51.9%
for the way (runs way-p1 to way-p4) and 1,131.1 um2 at 50.0% for the front
(run front-p3).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - feeds
   * - ``clk``
     - 941 ps (1.0625 GHz rounded down to a whole ps)
     - west edge port
     - core pipeline, SRAMs, command FIFO, engine, counters
   * - ``pclk``
     - 10 ns
     - north edge port
     - APB registers, monitor and its interface

The clocks are asynchronous to each other. Counters cross to ``pclk`` by a
request and acknowledge handshake with held data, and single bits by two-flop
synchronizers behind the ``clt_sync`` wrapper. From release 1.1 a counter clear
rides the same handshake, with its seven bits held in ``pclk`` flops and copied
into the core in the cycle after the synchronized request.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 941 ps
     - 10 ns
     - 0, 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5%. The SRAM has a typical view only and is derated by 10%, and
timing through it is an estimate until a slow and a fast view exist. Setup is
closed at SS (0.63 V, 100 C), hold at SS and FF.

The top's clock tree feeds each partition's clock pin early by the
partition's own insertion delay, taken from its timing view, so that paths
between levels see under 30 ps of skew. On the routed top the ECO measures
each feed again and sizes the buffer that drives a partition's clock pin, so
that the pin stays under the tree's slew bound of 60 ps at SS. The SRAM clock
pins join the register tree.

Port budgets
------------

Top-level ports are budgeted against the mean clock arrival at their
registers. Inputs are driven by ``BUFx2_ASAP7_75t_R``, and outputs carry 4 fF,
or 10 fF on APB.

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
   * - ``hdr_*``
     - 375 ps (the parser abuts)
   * - ``res_*``
     - 425 ps
   * - ``upd_*``
     - 515 ps
   * - ``apb_*``, ``mon_alarm``
     - 4 ns

Every signal between levels leaves a flop and enters a flop, each within
10 um of the partition pin. Inside a partition the path from the pin to its
flop is at most 10 um of wire and no logic, about 30% of the period with
margin. The remaining 70% belongs to the top-level route and the far side's
flop. So a partition port gets an input or output delay of 70% of the period,
622 ps at 888 ps and 659 ps at 941 ps. The front's request bus takes 75%,
because its far side is a way's pin register beyond the monitor. Partition
scan ports take 65%, because the top's scan ports keep 40% and the route from
them takes about 20%.

The front's header ports face top-level ports directly, not another flop. They
get the top's 375 ps plus the wire from the die edge to the front's pins:
410 ps for ``hdr_valid``, 475 ps for the data and metadata, and 450 ps for
``hdr_ready``. The constraints notes, section Port budgets, derive every
budget at both clocks from the release 2.0 layout.

Floorplan
---------

The floorplan follows the data flow: headers enter at the west, results leave
at the east, and every east-west bus runs in a band between two rows of ways,
because M7, the top's highest signal layer, runs north to south over the
partitions.

- **Ways.** Each way is one SRAM high: its four SRAMs (16.72 x 84 um, pins on
  one edge on M4) stand in two facing pairs with a logic strip between them.
  Ways 0 and 2 sit on the north edge, placed MX, and ways 1 and 3 on the south
  edge, placed R0, so every way's pins face the band.
- **Band.** It holds the front at its west end, the engine and command FIFO
  next to it, and the stash, merge and result FIFO toward the east end. The
  top's request and result registers stand beside each way's pins. The request
  bus and the results run along the band on M2, M4 and M6.
- **Monitor.** Its centre lies at (0.65 W, 0.40 H) with a 4 um cell-free halo.
  No signal below M8 crosses it or its halo, so the band's buses pass north of
  it, and the south ways' top edge stays below 0.40 H - 16 um.
- **APB and monitor interface.** This logic sits between the two north ways,
  under the APB ports, and reaches the band on M7 over the ways.
- **Channels.** No plain channel is wider than 12 um. Wider gaps hold rows
  for the top's logic.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``hdr_*``, ``upd_*``, ``clk``, ``rst_n``
   * - east
     - ``res_*``
   * - north
     - ``apb_*``, ``pclk``, ``presetn``, ``mon_alarm``

Partitions route M1 to M6 and the top M1 to M7. M8 and M9 carry only power.
The top-level floorplan note gives the placed coordinates.

Power grid
----------

- Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins
  on M6.
- The top has M8 and M9 meshes fed from a regular bump array on M9, which
  reach the partitions' M6 pins through via stacks.
- ``VDDA`` has its own M8 and M9 straps from two dedicated bumps to the
  monitor and touches nothing else. ``VSS`` is shared.

The specification's 3% static IR drop on ``VDD`` is shared between the levels,
because their drops add: 1.0% inside a partition and 2.0% at the top. ``VDDA``
is held to 2.0% at the top. Each SRAM is taken at 3 mW.

Scan
----

Every flop is a scan flop. ASAP7's scan flops have no asynchronous reset, so
resets are synchronous after a two-flop synchronizer. Chains hold at most
1,000 flops, one clock domain each, and are stitched by location at each level:

.. list-table::
   :header-rows: 1

   * - level
     - chains
   * - ``u_front``
     - 0 to 3
   * - ``u_wayN``
     - 4 + 2N and 5 + 2N
   * - top's own flops
     - 12 to 22 on ``clk``, 23 on ``pclk``

Clock gates are ICG cells behind the ``clt_clock_gate`` wrapper with SE on
``scan_en``. The wrapper opens the gate during its domain's reset, except for
held data on a crossing, which must not change while the other side samples
it. ``test_mode`` holds the synchronized resets released during shift.

Threshold voltage
-----------------

SLVT cells may make up at most 32% of the cells at each level.

RTL freeze
----------

The RTL is frozen at commit 6a503ef. It met timing at every level after
routing and passes every testbench run, with coverage and mutants. A later
change to ``rtl/`` needs a reason from a sign-off report, a review or a failing
test, and is given in its commit message.


Release 1.0 froze ``rtl/`` once more, as signed off. Release 1.1 changed the
design only as an ECO. Its RTL and testbench changes were patches that make
applied to a copy, and its layout a scripted stage on the routed release 1.0
top, so that checkout (commit 3bb8cc4) still builds release 1.0 unchanged.
Release 2.0 folds those changes into ``rtl/``, ``tb/`` and ``model/``, and is
built from them with new base layers.


Release 2.0: spare cells
------------------------

Release 2.0 places groups of spare cells at every level, so that a fix found
after the base layers are made can be done in metal alone. The flow creates
the groups at the end of global placement (``flow/spares.tcl``), on a grid set
for each level, and fixes them there, so that detailed placement, the clock
tree, repair and fill work around them. Their instances are named
``spare_<group>_<role>``.

The plan was derived from the release 1.1 run (``make signoff`` at 0966f37,
run record "Release 1.1 sign-off run"), and we keep that derivation below
where it still holds. Release 3.0 built new base layers at the 1.125 GHz
grade, releases 4.0 and 5.0 build them again, and the figures of the
layout as built come from release 5.0's build folder:
the placed and final DEFs of ``clt_way``, ``clt_front`` and ``clt_top``, and
under ``signoff/`` the grade's sign-off runs (``clt_way_1125``,
``clt_front_1125`` and ``clt_top_1125``, at 888 ps), since the timing room
is least at the grade's clock. Tables marked "generated" are written into
this note by ``scripts/spare_plan.py`` from that folder::

   make spare-plan SPARE_PLAN_BUILD=BUILD

``make spare-plan-check SPARE_PLAN_BUILD=BUILD`` writes nothing and fails
unless every generated table here is what the script makes from BUILD.
BUILD is ``build`` when not given.

Group
~~~~~

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - reason
   * - ``flop0``, ``flop1``
     - ``SDFHx1_ASAP7_75t_R``
     - State for a fix, such as a register bit or a flag with its qualifier.
       It is the design's own scan register, so scan, the chains and timing
       treat it like every other register.
   * - ``clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     - CLK is on the level's clock net, so the pin is a sink of the tree from
       the first build. ENA and SE are both on ``scan_en``, so the flops get
       no clock in functional mode and shift with their chain. A fix rewires
       ENA, never a clock net.
   * - ``nand0``, ``nand1``
     - ``NAND2x2_ASAP7_75t_R``
     - General logic. Two of them make an AND-OR or a gated term.
   * - ``nor0``, ``nor1``
     - ``NOR2x2_ASAP7_75t_R``
     - The same for active-low terms.
   * - ``xor``
     - ``XOR2x2_ASAP7_75t_R``
     - A controlled inversion, an equality bit or a parity term, which the
       ECC and version logic are built from.
   * - ``aoi``, ``oai``
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - A 2:1 select or a two-term mux in one cell.
   * - ``inv0``, ``inv1``
     - ``INVx2_ASAP7_75t_R``
     - Polarity. The cheapest spare in delay.
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - A repeater for a slow net, or delay for a hold repair.
   * - ``tie_high``, ``tie_low``
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - They hold the gates' inputs and the flops' D, so a fix lifts an input
       off its own group's tie and touches no other group.

NAND2x2, NOR2x2, XOR2x2, INVx2 and BUFx2 are x2. The library has no x2 AOI22
or OAI22, so those two are x1, its strongest. Every spare cell is RVT. A
group counts 13 cells, ties not counted, and takes 8.53 um of row (2.30 um2).

The plan tied the clock gate's ENA low. The cell opens on ENA or SE, so with
both on ``scan_en`` it behaves in silicon exactly as with a tied enable, shut
outside shift. The timer, however, took the gated clock of a tied enable for
a constant, which left the spare flops untimed in shift mode and the
``scan_out`` ports behind them unconstrained. A fix still rewires ENA, from
``scan_en`` to its own enable, together with the flop's data and output.

Count
~~~~~

The function cells of a level are its own standard cells other than spare
cells, taps, fillers and decaps. At 2% of release 1.1's function cells the
way takes 6 groups (5 to 8 within 1.5 to 3%), the front 12 (10 to 18) and
the top 60 (45 to 89). The way and the front are built with those counts.
Every way instance holds its own six groups, 24 in the block.

At the top the area sets the count, not the share. A first estimate from
the counts alone gave about 55 groups there, and the release 1.1
derivation, which laid a 40 um grid over each standard-cell area (commit
52e8488), needed 76. The built top places its groups on a base grid, on
finer grids over the engine and merge and over the stash and result FIFO,
and where the cover step finds a register out of reach (section Grid below).
The table below gives their count and share in the final layout, under the
3% ceiling of 89 groups.

.. list-table:: Spare groups by level (generated)
   :header-rows: 1

   * - level
     - function cells, placed
     - function cells, final
     - function registers
     - groups
     - spare cells
     - share, placed
     - share, final
   * - ``clt_way``
     - 3,478
     - 3,894
     - 950
     - 6 (6 ``clk``)
     - 78
     - 2.24%
     - 2.00%
   * - ``clt_front``
     - 6,422
     - 8,485
     - 2,268
     - 12 (12 ``clk``)
     - 156
     - 2.43%
     - 1.84%
   * - ``clt_top``
     - 36,014
     - 39,004
     - 11,034
     - 79 (76 ``clk``, 3 ``pclk``)
     - 1027
     - 2.85%
     - 2.63%

The share is lower in the final layout because the clock tree, repair and
hold buffers add function cells after the groups are placed.

Grid
~~~~

Each level has one grid over its core, set by ``spare_pitch`` and
``spare_origin`` in its flow settings. A grid point is kept where it lies on
a row and function cells stand within half a pitch of it, so groups follow
the logic and leave the partitions, the SRAM halos, the monitor's keep-out and
plain channels alone. A group takes the free slot nearest to its point, and
the clock of the function register nearest to it. A finer grid over named
units adds points, except within half its pitch of a point already taken.
Last, the cover step gives every register that is still more than
``spare_cover_distance`` (36 um) from a group of its own clock a group of its
own, farthest first. The 4 um below the 40 um limit leaves room for
legalization.

.. list-table::
   :header-rows: 1

   * - level
     - base grid (um)
     - finer grids
     - groups on the grids
     - groups from the cover step
   * - ``clt_way``
     - pitch 71.87 x 28.08 from (38.1, 16.2), one column on each logic strip
     - none
     - 6
     - 0
   * - ``clt_front``
     - 16 x 12, half a pitch in from the corner of the core, 3 columns by 4
       rows
     - none
     - 12
     - 0
   * - ``clt_top``
     - 40 x 44 from (42.16, 22.7), with two rows on the centres of the band's
       halves
     - 20 um over ``u_engine`` and ``u_merge``, 30 um over ``u_stash`` and
       ``u_result_fifo``
     - 33 base, 9 and 22 finer
     - 13

The way's columns stand at x 38.1 and 109.97 um, the centres of its two logic
strips, and its rows at y 16.2, 44.28 and 72.36 um. Of the top's 13 cover
groups, seven went to the result FIFO, two to the core side of the crossings,
two to the way result registers, and one each to the stash and the command
FIFO.

The build departs from the plan in three ways:

- The plan split each standard-cell area into its own grid and moved a point
  that fell on a macro to the nearest row. The flow lays one grid over the
  core, drops such points, and leaves the gaps to the cover step, so the
  distances below are measured, not modelled.
- The plan's finer grid, 15 um over the engine and merge, stood where the
  least slack was expected. Release 1.1's stage tables gave the top's least
  slack to the stash (+45.5 ps) and the result FIFO (+39.4 ps), against
  +150.4 ps in the engine. The top therefore has a 30 um grid over the stash
  and result FIFO in addition to a 20 um grid over the engine and merge.
- The plan gave each of the north logic's three points one group of each
  clock, three on ``pclk``. The flow gives a point one group, on the clock of
  the register nearest to it, and the two points in the north gap (x 162.16
  um, y 198.7 and 242.7 um) take ``pclk``. The cover step measures each register
  to a group of its own clock, so every ``pclk`` register lies within 36 um of
  a ``pclk`` group, and the core side of the crossings on ``clk`` in the same
  gap has ``clk`` groups of its own. The first of these was added for a
  register 107 um from the nearest ``clk`` group.

We measure distance as the floorplan check does, Manhattan from a register's
centre to the centre of the nearest cell of a group on the register's clock.
The placed and final layouts give the same worst figures, except at the top,
where the final layout's worst register lies 33.2 um from a group against
34.9 um when placed.

.. list-table:: Farthest function register from a group of its own clock (generated)
   :header-rows: 1

   * - level
     - clock
     - registers
     - groups
     - placed (um)
     - final (um)
     - register, final
   * - ``clt_way``
     - ``clk``
     - 950
     - 6
     - 30.2
     - 30.2
     - ``checked_key[15]$_DFF_P_``
   * - ``clt_front``
     - ``clk``
     - 2,268
     - 12
     - 17.4
     - 17.4
     - ``in_preamble[3]$_DFF_P_``
   * - ``clt_top``
     - ``clk``
     - 10,937
     - 76
     - 35.6
     - 35.6
     - ``u_result_fifo.g_entry[15].entry_q[121]$_DFF_P_``
   * - ``clt_top``
     - ``pclk``
     - 97
     - 3
     - 32.0
     - 32.0
     - ``u_apb_regs.inject_setting[15]$_DFFE_PP_``

The floorplan check (``scripts/check_floorplan.py``) passes on the placed
and final layout of every level in the release 2.0 sign-off run, and measures
to a group of any clock. On the final layouts it finds the same worst
registers, at 29.9 um (way), 17.3 um (front) and 33.2 um (top).

Scan chains
~~~~~~~~~~~

Spare flops are on the chains and count within the 1,000-flop limit. The
top's 10,937 ``clk`` registers fill chains 12 to 22 with 994 or 995 flops
each, 63 places under the limit in all, against 150 ``clk`` spare flops at
the top. The top's ``clk`` spare flops therefore go on the partitions' chains
0 to 11, and its ``pclk`` spare flops on chain 23. As built:

- At the way and the front each chain ends with its share of the level's
  spare flops, in front of its ``scan_out`` gate.
- At the top the ``clk`` spare flops close chains 0 to 11 between the
  partition's ``scan_out`` pin and the port, a whole group at a time, so 12 or
  14 flops to a chain, behind an AND with ``scan_en`` like every chain end.
  The ``pclk`` spare flops close chain 23.

The plan put the top's spare flops ahead of the partition's ``scan_in`` pin.
There the partition's first function flop took its scan input from a spare
flop without a functional clock, which left that input unconstrained and gave
equivalence a point that it could not decide.

From release 3.0 every spare flop takes its scan input from a function flop
or a partition pin, so that a metal fix can use any of them:

- In the way and the front each spare flop follows the nearest function flop
  of the level's chains that no other spare flop follows and that is not a
  synchronizer's first stage. The chains take equal shares of the spares.
- At the top the ``clk`` spare flops stay on chains 0 to 11, after the
  partition's ``scan_out`` pin, and each one after the first follows the
  top's rising-edge function flop nearest the spare flop ahead of it. These
  flops leave chains 12 to 22, which then hold fewer flops. The ``pclk``
  spare flops are spread over chain 23 as a partition's are over its chains.
- The flop after a spare flop takes its scan input through an AND with
  ``scan_en``, as the port does at a chain's end. In functional mode that
  input is held at 0, so it is never unconstrained and equivalence never
  meets the spare flop in a register's fan-in.

.. list-table:: Scan chains of the final layouts (generated)
   :header-rows: 1

   * - level
     - chains
     - function flops
     - spare flops of the partition or level
     - spare flops of the top
     - flops on the chain
   * - ``clt_way``, ``clk``
     - 0, 1
     - 475
     - 6
     -
     - 481
   * - ``clt_front``, ``clk``
     - 0 to 3
     - 567
     - 6
     -
     - 573
   * - ``clt_top`` through ``clt_front``
     - 0 to 3
     - 578
     - 6
     - 12
     - 596
   * - ``clt_top`` through ``clt_way``
     - 4 to 7
     - 486
     - 6
     - 12
     - 504
   * - ``clt_top`` through ``clt_way``
     - 8 to 11
     - 488
     - 6
     - 14
     - 508
   * - ``clt_top``, ``clk``
     - 12 to 22
     - 981 or 982
     - 0
     - 0
     - 981 or 982
   * - ``clt_top``, ``pclk``
     - 23
     - 97
     - 0
     - 6
     - 103

The longest chain holds 982 flops, and none is at the limit.

Clock tree
~~~~~~~~~~

Each group adds one ICGx1 clock pin (2.06 fF at SS) to the tree of its clock
from the first build: 6 in the way, 12 in the front and 77 at the top (75 on
``clk``, 2 on ``pclk``). The tree is built and signed off with that load,
and a fix that uses the flops rewires only ENA, D and QN, which are data nets
and cost as in the tables below. No clock net changes in metal.

The top's spare groups stand densest among the stash's registers. In the
build before commit ae64d1e a leaf of 40 sinks spread over 36 by 39 um there
reached 67 ps of clock slew at TT, against a limit of 60 ps. The top's tree
now holds each leaf to a span of 35 um (``clock_cluster_diameter``), and the
top's sign-off of slack and clocks on the build of that commit gives 52.0 ps,
with +38.25 ps setup at SS and +15.3 ps hold at FF. The release 2.0 sign-off
run gives 54.5 ps, with +23.5 ps setup at SS and +14.7 ps hold at FF.

Using a spare
~~~~~~~~~~~~~

A fix lifts a spare gate's inputs off its group's ties onto the nets that it
needs, and connects the gate's output. A fix that needs state uses a spare
flop. ENA moves from ``scan_en`` to the enable, D from the tie-low to the
data, and QN drives the load. SE stays on ``scan_en`` and CLK stays where it
is, so the flop keeps its place on its chain.

Spare flops have no reset, and their clock gate does not open in reset as
the design's wrapper ``clt_clock_gate`` does. A used spare flop that needs a
reset takes the synchronized active-low reset of its domain (``core_rst_n``
or ``apb_rst_n`` at the top, ``reset_n`` in the way, ``rst_n_q`` in the
front). Below, reset means that reset asserted:

- ENA is the enable OR reset, so that the gate opens in reset. A NAND2x2 of
  the inverted enable (an INVx2) and the active-low net makes it.
- D is the data AND NOT reset, so that the flop loads 0 in reset. A NAND2x2
  of the data and the active-low net, followed by an INVx2, makes it. A flop
  that resets to 1 takes the data OR reset, from the same two cells.

The first bit takes four of the group's ten gates. The second flop of the
group shares the clock gate, and with the same enable needs only its D
term. A fix that uses a spare flop runs the four-state reset simulation and
the testbench's ``core_reset`` run on its netlist.

Every metal fix also changes the revision field (Yenisei-CLT interface,
section Revision tie cells). The metal-only trial on the routed release 2.0
top changed only the V1 and M2 masks for one revision bit, because the via
landing pads lie inside the tie cells' M1 pins (run record "Metal-only trial:
revision 0x21"). A metal fix therefore includes V1 and M2, besides the
layers of its own change.

Cost of one spare gate
~~~~~~~~~~~~~~~~~~~~~~

We take wire resistance and capacitance per um from the sign-off's
extraction of the release 2.0 top (its SS parasitics, which the sign-off
extracts once for all corners). Each routed signal net's length on each
layer comes from the top's DEF, its total resistance and capacitance from the
SPEF, and the vias are taken at the extraction's cut resistances (17.2 ohm
for V1 to V3, 11.8 ohm for V4 and V5). A least-squares fit over the nets then
gives the figures per layer.

.. list-table:: Wire per um at the top, fitted over 28,033 nets (generated)
   :header-rows: 1

   * - layer
     - ohm per um
     - fF per um
     - share of signal wire
   * - M2
     - 30.0
     - 0.157
     - 16%
   * - M3
     - 31.5
     - 0.127
     - 21%
   * - M4
     - 18.2
     - 0.131
     - 25%
   * - M5
     - 19.1
     - 0.141
     - 17%
   * - M6
     - 12.0
     - 0.133
     - 14%
   * - M7
     - 12.6
     - 0.147
     - 8%

A net to a spare gate is routed like any other short net, mostly on M2 to M5.
We cost it half on M2 and half on M3 (30.7 ohm and 0.133 fF per um, with V1
and V2 at each pin), and half on M4 and half on M5 (18.7 ohm and 0.136 fF per
um, with V1 to V4).

The delays come from OpenSTA (``sta``) with the SS RVT Liberty of the
platform (SIMPLE, INVBUF, AO and OA) and the constraints' 5% late derate, on a
small netlist whose wires are written as distributed RC in a SPEF. A BUFx2,
the commonest cell of the top, drives the net that the fix cuts, with 30 ps
at its input, and input A of a NAND2x1 receives it. Without a spare the net
is 4 um long. With a spare d um from the path the net runs d + 2 um out to
the spare's first input and d + 2 um back. The cost is the change in arrival
at the receiver's output, at the worst edge.

.. list-table:: Cost of one spare gate at SS (ps) by distance from the path, M2 and M3 (M4 and M5) (generated)
   :header-rows: 1

   * - spare
     - 2 um
     - 5 um
     - 10 um
     - 15 um
     - 20 um
     - 30 um
     - 40 um
   * - ``NAND2x2``
     - 19 (19)
     - 24 (23)
     - 32 (31)
     - 40 (39)
     - 49 (46)
     - 65 (61)
     - 82 (76)
   * - ``NOR2x2``
     - 20 (20)
     - 26 (25)
     - 35 (34)
     - 44 (42)
     - 53 (51)
     - 72 (68)
     - 91 (85)
   * - ``XOR2x2``
     - 48 (48)
     - 53 (53)
     - 61 (60)
     - 70 (68)
     - 78 (76)
     - 94 (90)
     - 109 (104)
   * - ``AOI22x1``
     - 25 (25)
     - 32 (31)
     - 42 (41)
     - 53 (51)
     - 64 (61)
     - 85 (80)
     - 106 (100)
   * - ``OAI22x1``
     - 24 (23)
     - 30 (29)
     - 40 (39)
     - 51 (49)
     - 62 (59)
     - 85 (80)
     - 108 (101)
   * - ``INVx2``
     - 9 (9)
     - 15 (14)
     - 23 (22)
     - 33 (31)
     - 42 (39)
     - 61 (57)
     - 80 (73)
   * - ``BUFx2``
     - 31 (31)
     - 36 (35)
     - 44 (43)
     - 52 (50)
     - 60 (58)
     - 76 (73)
     - 92 (87)
   * - ``NAND2xp5``
     - 25 (25)
     - 35 (34)
     - 50 (49)
     - 66 (63)
     - 81 (78)
     - 110 (105)
     - 140 (132)

.. list-table:: Parts of the cost on M2 and M3 (ps) (generated)
   :header-rows: 1

   * - spare
     - away
     - driver
     - wire out
     - spare gate
     - wire back
     - receiver
     - cost
   * - ``NAND2x2``
     - 2 um
     - 2.7
     - 0.2
     - 21.2
     - 0.2
     - -5.3
     - 19.1
   * - ``NAND2x2``
     - 40 um
     - 15.5
     - 6.3
     - 51.2
     - 5.5
     - 3.8
     - 82.2
   * - ``INVx2``
     - 2 um
     - -2.5
     - 0.0
     - 12.8
     - 0.2
     - -1.2
     - 9.4
   * - ``INVx2``
     - 40 um
     - 14.5
     - 5.5
     - 40.9
     - 5.4
     - 13.5
     - 79.9
   * - ``BUFx2``
     - 2 um
     - -1.3
     - -0.1
     - 32.0
     - 0.2
     - -0.1
     - 30.8
   * - ``BUFx2``
     - 40 um
     - 13.1
     - 4.6
     - 57.3
     - 5.4
     - 11.8
     - 92.2

The driver and receiver columns are changes against the path without the
spare. They can be negative, since an inverting spare changes which edge is
the worst and the slew that the receiver sees.

.. list-table:: Cost of an x2 NAND2 (ps) with other drivers and wires (generated)
   :header-rows: 1

   * - case
     - 2 um
     - 40 um
   * - BUFx2 driver, 0.142 fF per um
     - 19.1
     - 82.2
   * - INVx1 driver, 0.142 fF per um
     - 26.7
     - 115.0
   * - BUFx2 driver, 0.193 fF per um (90th percentile of nets 30 to 90 um long)
     - 20.1
     - 102.9

Beside its path an x2 NAND2 costs 19 ps, an INVx2 9 ps and a BUFx2 31 ps. At
40 um the x2 NAND2 costs 78.3 ps. The wire's own delay is only 5 to 6 ps on
each 42 um leg. The rest is the 5.6 fF of wire that the driver (15 ps) and
the spare (49 ps against 21) must charge. M4 and M5 save 2 ps, an xp5 NAND2
would cost 132 ps at 40 um, and a weaker driver (INVx1) or crowded wires (the
90th percentile of capacitance) raise the x2 NAND2's 40 um cost to about 103
to 109 ps. Every cost lies within 2 ps of release 1.1's, most of them a
little lower (1.8 ps in the crowded case).

Timing room by stage
~~~~~~~~~~~~~~~~~~~~

The slack is the sign-off command's own, from the timing tables (``sta.tsv``)
that the grade's sign-off runs wrote for each level, mode and corner at
888 ps. The
script fails unless the worst setup and hold of every such file equal the
run's report, and unless the run timed the build's final DEF. The top times
the partitions by their views.

.. list-table:: Worst slack of the sign-off runs (ps) (generated)
   :header-rows: 1

   * - level
     - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``clt_way``
     - func
     - +53.3
     - +116.4
     - +145.9
     - +22.1
     - +15.6
     - +10.3
   * - ``clt_way``
     - shift
     - +2787.2
     - +2850.4
     - +2880.0
     - +22.1
     - +15.6
     - +10.3
   * - ``clt_front``
     - func
     - +27.0
     - +95.7
     - +122.0
     - +35.6
     - +22.2
     - +13.2
   * - ``clt_front``
     - shift
     - +2327.3
     - +2373.7
     - +2400.0
     - +35.6
     - +22.2
     - +13.2
   * - ``clt_top``
     - func
     - +13.7
     - +110.7
     - +120.8
     - +33.0
     - +21.9
     - +7.7
   * - ``clt_top``
     - shift
     - +93.2
     - +110.7
     - +120.8
     - +33.0
     - +21.2
     - +8.0

Each row below is the worst setup slack at SS, functional mode, of the paths
that end in one stage. A path belongs to the stage of the register or pin
that captures it, and the edge is the one at which that register is loaded
(section Pipeline). Scan shift paths are left out. Each table's lowest row
equals the setup slack at SS of the run's report.

The fit column gives the farthest whole um, rounded down, at which one x2
NAND2 on M2 and M3 still costs less than the stage's worst slack, from the
cost at every um from 2 to 40. "None" would mean a slack below the cost
beside the path (19 ps). The next column gives the farthest capture register
of the stage from a group of its own clock. A metal fix with one x2 NAND2 has
room at a register where the register lies within the distance that its own
worst path allows, and the last column says whether every capture register of
the stage has that room.

.. list-table:: ``clt_way``: worst +53.3 ps, sign-off +53.3 ps, 938 scan endpoints left out (generated)
   :header-rows: 1

   * - stage
     - endpoints
     - worst setup slack (ps)
     - one x2 NAND2 fits within (um)
     - farthest capture register from a group of its clock (um)
     - metal fix with one x2 NAND2
   * - request register (edge 6)
     - 142
     - +53.3
     - 22
     - 27.4
     - every register
   * - SRAM access and read register (edges 7, 8)
     - 915
     - +164.6
     - 40 or more
     - 29.2
     - every register
   * - SEC-DED correction (edge 9)
     - 300
     - +73.3
     - 34
     - 30.2
     - every register
   * - compare and result register (edge 10)
     - 120
     - +112.8
     - 40 or more
     - 29.8
     - every register
   * - result bus out (port budget)
     - 121
     - +63.6
     - 29
     - no register
     - where a group is within 29 um of the path
   * - SRAM clear after reset
     - 9
     - +306.3
     - 40 or more
     - 17.2
     - every register

.. list-table:: ``clt_front``: worst +27.0 ps, sign-off +27.0 ps, 2,244 scan endpoints left out (generated)
   :header-rows: 1

   * - stage
     - endpoints
     - worst setup slack (ps)
     - one x2 NAND2 fits within (um)
     - farthest capture register from a group of its clock (um)
     - metal fix with one x2 NAND2
   * - input register (edge 0)
     - 504
     - +179.0
     - 40 or more
     - 17.4
     - every register
   * - parser (edge 1)
     - 499
     - +334.9
     - 40 or more
     - 12.7
     - every register
   * - tunnel strip (edges 2, 3)
     - 512
     - +242.6
     - 40 or more
     - 11.6
     - every register
   * - key (edge 4)
     - 213
     - +288.4
     - 40 or more
     - 10.9
     - every register
   * - hashes and request register (edge 5)
     - 233
     - +90.2
     - 40 or more
     - 10.8
     - every register
   * - request bus out (port budget)
     - 233
     - +49.1
     - 20
     - no register
     - where a group is within 20 um of the path
   * - pin registers, injection, credits
     - 308
     - +27.0
     - 6
     - 13.5
     - every register

.. list-table:: ``clt_top``: worst +13.7 ps, sign-off +13.7 ps, 10,900 scan endpoints left out (generated)
   :header-rows: 1

   * - stage
     - endpoints
     - worst setup slack (ps)
     - one x2 NAND2 fits within (um)
     - farthest capture register from a group of its clock (um)
     - metal fix with one x2 NAND2
   * - header link into the front (edge 0)
     - 505
     - +13.7
     - none
     - no register
     - base layers
   * - route, front to ways (edge 6)
     - 560
     - +124.1
     - 40 or more
     - no register
     - where a group is within 40 um of the path
   * - top request register (edge 6)
     - 189
     - +373.4
     - 40 or more
     - 29.0
     - every register
   * - stash compare (edge 7)
     - 3960
     - +26.7
     - 6
     - 31.5
     - all but 31 of 3,928 registers
   * - route, ways to top result registers (edge 11)
     - 224
     - +499.9
     - 40 or more
     - 27.8
     - every register
   * - merge (edge 12)
     - 478
     - +74.5
     - 35
     - 17.6
     - every register
   * - result FIFO and result link (edge 13)
     - 3116
     - +24.0
     - 5
     - 35.6
     - all but 1 of 2,969 registers
   * - command FIFO and update link
     - 2215
     - +50.1
     - 20
     - 25.4
     - every register
   * - update engine
     - 258
     - +112.7
     - 40 or more
     - 29.2
     - every register
   * - ECC encoder and injection stage
     - 400
     - +73.8
     - 35
     - 28.3
     - every register
   * - injection and credits into the front
     - 154
     - +303.9
     - 40 or more
     - 22.9
     - every register
   * - statistics counters and their clear
     - 224
     - +87.9
     - 40 or more
     - 26.5
     - every register
   * - core side of the crossings
     - 63
     - +151.3
     - 40 or more
     - 31.9
     - every register
   * - APB registers
     - 110
     - +575.0
     - 40 or more
     - 32.0
     - every register
   * - monitor interface
     - 24
     - +3052.7
     - 40 or more
     - 17.9
     - every register
   * - reset synchronizers
     - 10
     - +93.2
     - 40 or more
     - 33.0
     - every register

.. list-table:: Ready outputs at the top, functional mode (generated)
   :header-rows: 1

   * - port
     - launched by
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
     - one x2 NAND2 fits within (um)
   * - ``upd_ready``
     - ``u_core_reset.front_rst_n$_SDFF_PP1_``
     - +109.5
     - +198.8
     - +157.8
     - +83.9
     - 40 or more
   * - ``apb_pready``
     - ``u_apb_regs.apb_pready$_SDFF_PP0_``
     - +5512.0
     - +5749.6
     - +192.8
     - +88.8
     - 40 or more

Reading the tables:

- At 888 ps the header link into the front (+13.7 ps on the front's pins)
  has no room for one x2 NAND2 beside its path, so a fix there needs base
  layers.
- The stash compare has +26.7 ps over 3,960 endpoints and allows 6 um, and
  all but 31 of its 3,928 capture registers have room at their own slack.
  The stage moves with the top's clock tree (+3.8 ps in release 3.0, +7.0 ps
  in release 4.0).
- The result FIFO and result link have +24.0 ps and allow 5 um, and all but
  one of the 2,969 capture registers have room. The command FIFO and update
  link have +50.1 ps and allow 20 um, and every one of its 2,215 capture
  registers has room.
- In the way, the SEC-DED correction has +73.3 ps and allows 34 um against a
  farthest register at 30.2 um, and the request register +53.3 ps. The
  front's pin registers, injection and credits have +27.0 ps and allow 6 um,
  and every register there has room at its own slack.
- The merge (+74.5 ps), the ECC encoder and injection stage (+73.8 ps) and
  the statistics counters (+87.9 ps) all keep room for one gate.
- The ready outputs are gated in the base layers since release 3.0.
  ``upd_ready`` has +109.5 ps against its 515 ps output delay at SS, where
  one x2 NAND2 fits at 40 um or more, and ``apb_pready`` is timed against
  ``pclk`` with more than 5 ns.

Not derived
~~~~~~~~~~~

- Distances are Manhattan, centre to centre. A wire around a partition, an
  SRAM or the keep-out is longer, and a fix's net runs from its path, which
  can lie away from the capture register.
- The costs are those of a model net (BUFx2 to NAND2x1) through the spare's
  first input, not of each path, and not through its other inputs.
- Paths through the SRAM rest on its typical-only view, so the way's SRAM
  access row is an estimate.
- Shift mode and hold are not tabulated. A spare only adds delay to its path.
- The tables describe the release 5.0 layout at 888 ps. After a metal fix
  they hold only for the paths that the fix does not touch.
- The release 1.1 derivation's grid by standard-cell area and its distances
  are kept at commit 52e8488 and no longer describe the build.
