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

- ADD, DELETE and the stash forms take one slot each.
- MOVE takes two consecutive slots: the new copy with version + 1 (mod 8), then
  the clear of the old copy. ``hdr_ready`` is low in both.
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
  specification's minimum of 40 ns (42 cycles) is far above both.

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
between levels see under 30 ps of skew. The SRAM clock pins join the register
tree.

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
flop. So every partition port gets an input and output delay of
0.70 x 941 = 659 ps.

The front's header ports face top-level ports directly, not another flop. They
get the top's 375 ps plus 25 ps for the wire from the die edge to the front's
pins, 400 ps.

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
the groups at the end of global placement, on a regular grid over each level's
standard-cell area, and fixes them there. Their instances are named
``spare_<group>_<role>``.

The figures below are derived from the release 1.1 run (``make signoff`` at
0966f37, run record "Release 1.1 sign-off run"): the routed ``clt_way`` and
``clt_front``, the ECO's top ``clt_top_eco1`` (which is release 1.1's top),
and their sign-off reports. Tables marked "generated" are the output of
``python3 scripts/spare_plan.py BUILD``, with BUILD the release 1.1 run's
build folder, unedited.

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
       the first build. ENA is tied low and SE is on ``scan_en``, so the flops
       get no clock in functional mode and shift with their chain. A fix
       rewires ENA, never a clock net.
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
     - They hold the gates' inputs, so a fix lifts an input off its own
       group's tie and touches no other group.

NAND2x2, NOR2x2, XOR2x2, INVx2 and BUFx2 are x2. The library has no x2 AOI22
or OAI22: AOI22x1 and OAI22x1 are its strongest, so those two are x1. Every
spare cell is RVT. A group counts 13 cells, ties not counted, and takes
8.53 um of row (2.30 um2).

Count
~~~~~

The function cells of a level are its own standard cells in the release 1.1
final DEF, other than taps, fillers and decaps.

.. list-table:: Groups by level (generated)
   :header-rows: 1

   * - level
     - function cells
     - function registers
     - groups at 2% (1.5 to 3%)
     - groups on the grid
     - spare cells
     - share
   * - ``clt_way``
     - 3,871
     - 950
     - 6 (5 to 8)
     - 6
     - 78
     - 2.01%
   * - ``clt_front``
     - 8,114
     - 2,268
     - 12 (10 to 18)
     - 12
     - 156
     - 1.92%
   * - ``clt_top_eco1``
     - 38,778
     - 11,034
     - 60 (45 to 89)
     - 76
     - 988
     - 2.55%

The way and the front take the count that 2% of their function cells gives.
Every way instance holds its own six groups, 24 in the block. At the top the
area sets the count, not the share: the 40 um grid over its standard-cell
areas needs 57 groups, the north logic holds a second group at each of its
three points, and the denser grid over the engine and merge adds 16. The 76
groups are 2.55% of the top's function cells, within 1.5 to 3%. The share
alone (60 groups at 2%) would not cover the top's area.

Grid
~~~~

Each standard-cell area is split into nx by ny equal cells, none wider or
taller than the level's pitch p, and a group stands at the centre of each. In
an unobstructed area the farthest point of a cell is half a pitch away in each
direction, so the worst Manhattan distance to a group is half the sum of the
two pitches, at most p on a square grid of pitch p. The way and the top use
p = 40 um, the reach that every register needs. The front's 12 groups set its
pitch at 16 um.

.. list-table:: Grid by standard-cell area (generated)
   :header-rows: 1

   * - level
     - area
     - size (um)
     - grid
     - pitch (um)
     - groups
     - worst, unobstructed (um)
     - moved off a macro (um)
   * - ``clt_way``
     - logic strip 1
     - 34.1 x 84.2
     - 1 x 3
     - 34.1 x 28.1
     - 3
     - 31.1
     -
   * - ``clt_way``
     - logic strip 2
     - 34.1 x 84.2
     - 1 x 3
     - 34.1 x 28.1
     - 3
     - 31.1
     -
   * - ``clt_front``
     - core
     - 45.8 x 52.9
     - 3 x 4
     - 15.3 x 13.2
     - 12
     - 14.2
     -
   * - ``clt_top_eco1``
     - band
     - 420.0 x 88.6
     - 11 x 3
     - 38.2 x 29.5
     - 33
     - 33.8
     - 15.0, 3.6
   * - ``clt_top_eco1``
     - north logic
     - 17.1 x 88.6
     - 1 x 3
     - 17.1 x 29.5
     - 6
     - 23.3
     -
   * - ``clt_top_eco1``
     - south gap
     - 4.1 x 88.6
     - 1 x 3
     - 4.1 x 29.5
     - 3
     - 16.8
     -
   * - ``clt_top_eco1``
     - east column, south
     - 118.3 x 88.6
     - 3 x 3
     - 39.4 x 29.5
     - 9
     - 34.5
     -
   * - ``clt_top_eco1``
     - east column, north
     - 105.4 x 88.6
     - 3 x 3
     - 35.1 x 29.5
     - 9
     - 32.3
     -

Macros change this in two ways:

- Groups stand only on rows, so none lies in a partition, an SRAM's halo or
  the monitor's keep-out. A grid point that falls on one of them moves to the
  nearest row of its area. At the top one
  band point moves 15.0 um off the front, to the column of rows west of it,
  and one moves 3.6 um off the keep-out.
- A wire to a group cannot cross the keep-out, nor a partition below M7, and
  the way's SRAM pairs split its rows into two strips. Each strip therefore
  has its own column of groups, and we count distance along the rows, around
  the macros. A register beside a macro can then be farther from its group
  than the unobstructed figure.

The grid is denser among the update engine's and the merge's registers. Their
boxes, from the instances under ``u_engine`` and ``u_merge`` in the release
1.1 top DEF, get a grid of 15 um. Points that fall on the front, which the
engine's box surrounds, are dropped.

.. list-table:: Denser grid over the engine and merge registers (generated)
   :header-rows: 1

   * - unit
     - instances
     - x (um)
     - y (um)
     - dense grid
     - groups
   * - ``u_engine``
     - 258
     - 11.6 to 70.8
     - 94.2 to 174.2
     - 4 x 6 at 14.8 x 13.3
     - 12
   * - ``u_merge``
     - 478
     - 139.1 to 149.5
     - 97.2 to 144.5
     - 1 x 4 at 10.4 x 11.8
     - 4

The top's north logic holds the APB registers and the monitor interface on
``pclk`` and the core side of the crossings on ``clk``, so each of its three
points holds one group of each clock. Every other group is on ``clk``. On the
release 1.1 placements the farthest registers are:

.. list-table:: Farthest function register from a group, along the rows (generated)
   :header-rows: 1

   * - registers
     - groups
     - distance (um)
     - register
   * - ``clt_way``, every register
     - 6
     - 29.7
     - ``lkp_entry[64]$_DFF_P_``
   * - ``clt_front``, every register
     - 12
     - 13.8
     - ``inj_word_q[81]$_DFF_P_``
   * - ``clt_top_eco1``, every register
     - 76
     - 33.2
     - ``u_stash.compare_match[28]$_DFF_P_``
   * - ``clt_top_eco1``, registers under ``u_engine``
     - 76
     - 13.2
     - ``u_engine.slot_entry[66]$_DFF_P_``
   * - ``clt_top_eco1``, registers under ``u_merge``
     - 76
     - 10.3
     - ``u_merge.desc_flags[0]$_DFF_P_``
   * - ``clt_top_eco1``, ``clk`` registers to ``clk`` groups
     - 73
     - 33.2
     - ``u_stash.compare_match[28]$_DFF_P_``
   * - ``clt_top_eco1``, ``pclk`` registers to ``pclk`` groups
     - 3
     - 23.8
     - ``u_apb_regs.clear_mask[6]$_DFFE_PP_``

Release 2.0 is placed anew, so the floorplan check measures these distances
again on its own placement.

Scan chains
~~~~~~~~~~~

Spare flops are on the chains and count within the 1,000-flop limit. In
release 1.1 the top's 10,937 ``clk`` registers fill chains 12 to 22 with 993
to 1,000 flops (chain 21 reached 1,000 with the counter clear's registers).
Restitched in release 2.0 they give 994 or 995 flops a chain, which leaves 63
places under the limit against 146 ``clk`` spare flops at the top. The top's
``clk`` spare flops therefore join the partitions' chains 0 to 11 on their
stretch through the top, by location, 12 or 13 to a chain. The ``pclk``
spare flops join chain 23, which holds 97 flops in release 1.1 (the scan
check of the release 1.1 run).

.. list-table::
   :header-rows: 1

   * - chains
     - release 1.1 (flops)
     - spare flops of the level
     - spare flops of the top
     - release 2.0 (flops)
   * - 0 to 3 (``u_front``)
     - 567
     - 6
     - 12 or 13
     - 585 or 586
   * - 4 to 11 (``u_way0`` to ``u_way3``)
     - 475
     - 6
     - 12 or 13
     - 493 or 494
   * - 12 to 22 (top, ``clk``)
     - 993 to 1,000
     -
     -
     - 994 or 995
   * - 23 (top, ``pclk``)
     - 97
     - 6
     -
     - 103

If the top keeps release 1.1's register count, the longest chain falls from
1,000 to 995 flops.

Cost of one spare gate
~~~~~~~~~~~~~~~~~~~~~~

We take wire resistance and capacitance per um from the sign-off's extraction
of the release 1.1 top (its SS parasitics of ``clt_top_eco1``, which the
sign-off extracts once for all corners). Each routed signal net's length on
each layer comes from the top's DEF, its total resistance and capacitance from
the SPEF, and the vias are taken at the extraction's cut resistances (17.2 ohm
for V1 to V3, 11.8 ohm for V4 and V5). A least-squares fit over the nets then
gives the figures per layer.

.. list-table:: Wire per um at the top, fitted over 28,200 nets (generated)
   :header-rows: 1

   * - layer
     - ohm per um
     - fF per um
     - share of signal wire
   * - M2
     - 29.9
     - 0.149
     - 15%
   * - M3
     - 31.5
     - 0.121
     - 21%
   * - M4
     - 18.2
     - 0.130
     - 26%
   * - M5
     - 19.1
     - 0.141
     - 17%
   * - M6
     - 12.0
     - 0.150
     - 12%
   * - M7
     - 12.6
     - 0.167
     - 8%

A net to a spare gate is routed like any other short net, mostly on M2 to M5.
We cost it half on M2 and half on M3 (30.7 ohm and 0.135 fF per um, with V1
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
     - 23 (23)
     - 31 (31)
     - 39 (39)
     - 47 (46)
     - 63 (61)
     - 79 (76)
   * - ``NOR2x2``
     - 20 (20)
     - 25 (25)
     - 34 (33)
     - 43 (42)
     - 52 (51)
     - 69 (67)
     - 88 (84)
   * - ``XOR2x2``
     - 48 (48)
     - 53 (53)
     - 61 (60)
     - 69 (68)
     - 76 (75)
     - 91 (90)
     - 106 (104)
   * - ``AOI22x1``
     - 25 (25)
     - 31 (31)
     - 41 (41)
     - 52 (51)
     - 62 (61)
     - 82 (80)
     - 102 (99)
   * - ``OAI22x1``
     - 23 (23)
     - 29 (29)
     - 39 (39)
     - 50 (49)
     - 60 (59)
     - 81 (80)
     - 103 (101)
   * - ``INVx2``
     - 9 (9)
     - 14 (14)
     - 22 (22)
     - 31 (31)
     - 40 (39)
     - 58 (56)
     - 76 (73)
   * - ``BUFx2``
     - 31 (31)
     - 35 (35)
     - 43 (43)
     - 51 (50)
     - 58 (58)
     - 74 (72)
     - 89 (87)
   * - ``NAND2xp5``
     - 25 (25)
     - 34 (34)
     - 49 (48)
     - 63 (63)
     - 78 (78)
     - 106 (105)
     - 134 (132)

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
     - 21.0
     - 0.2
     - -5.3
     - 18.9
   * - ``NAND2x2``
     - 40 um
     - 14.9
     - 6.1
     - 49.5
     - 5.3
     - 3.4
     - 79.1
   * - ``INVx2``
     - 2 um
     - -2.5
     - 0.0
     - 12.7
     - 0.2
     - -1.2
     - 9.2
   * - ``INVx2``
     - 40 um
     - 13.7
     - 5.3
     - 39.4
     - 5.2
     - 12.8
     - 76.4
   * - ``BUFx2``
     - 2 um
     - -1.3
     - -0.1
     - 31.9
     - 0.2
     - -0.1
     - 30.7
   * - ``BUFx2``
     - 40 um
     - 12.4
     - 4.4
     - 56.0
     - 5.2
     - 11.3
     - 89.4

The driver and receiver columns are changes against the path without the
spare. They can be negative, since an inverting spare changes which edge is
the worst and the slew that the receiver sees.

.. list-table:: Cost of an x2 NAND2 (ps) with other drivers and wires (generated)
   :header-rows: 1

   * - case
     - 2 um
     - 40 um
   * - BUFx2 driver, 0.135 fF per um
     - 18.9
     - 79.1
   * - INVx1 driver, 0.135 fF per um
     - 26.6
     - 110.5
   * - BUFx2 driver, 0.198 fF per um (90th percentile of nets 30 to 90 um long)
     - 20.2
     - 105.0

Beside its path an x2 NAND2 costs 19 ps, an INVx2 9 ps and a BUFx2 31 ps,
which confirms the design review's estimate of 20 ps. At 40 um the x2 NAND2
costs 79 ps, about twice the review's 40 ps, which is its cost at about
15 um. The wire's own delay is only
5 to 6 ps on each 42 um leg. The rest is the 5.7 fF of wire that the driver
(15 ps) and the spare (50 ps against 21) must charge. M4 and M5 save 3 ps.
An xp5 NAND2 would cost 134 ps at 40 um. A weaker driver (INVx1) or crowded
wires (the 90th percentile of capacitance) raise the x2 NAND2's 40 um cost to
about 105 to 111 ps.

Timing room by stage
~~~~~~~~~~~~~~~~~~~~

Each row is the worst setup slack at SS, functional mode, of the paths that
end in one stage. The figures are read from the sign-off's timing of the
release 1.1 run at each level (``clt_front``, ``clt_way`` and
``clt_top_eco1``, where the top times the partitions by their views). A path
belongs to the stage of the register or pin that captures it, and the edge is
the one at which that register is loaded (section Pipeline). Scan shift paths
are left out. Each table's lowest row equals the setup slack of that level's
sign-off report, which the script checks.

A metal fix has room "at 40 um" where the slack exceeds one x2 NAND2's cost at
40 um (79 ps), room "beside the path" where it exceeds the cost beside it
(19 ps), and needs "base layers" below that. The next column gives the
farthest that one x2 NAND2 may stand from the path, from the cost table, and
the last the farthest capture register of the stage from a group on the grid
above.

.. list-table:: ``clt_front``: worst +49.5 ps, sign-off +49.5 ps, 2,268 scan endpoints left out (generated)
   :header-rows: 1

   * - stage
     - endpoints
     - worst setup slack (ps)
     - metal fix with one x2 NAND2
     - one x2 NAND2 fits within (um)
     - farthest register from a group (um)
   * - input register (edge 0)
     - 504
     - +322.3
     - at 40 um
     - over 40
     - 13
   * - parser (edge 1)
     - 499
     - +328.0
     - at 40 um
     - over 40
     - 14
   * - tunnel strip (edges 2, 3)
     - 512
     - +346.9
     - at 40 um
     - over 40
     - 13
   * - key (edge 4)
     - 213
     - +334.2
     - at 40 um
     - over 40
     - 12
   * - hashes and request register (edge 5)
     - 233
     - +83.1
     - at 40 um
     - over 40
     - 13
   * - request bus out (port budget)
     - 233
     - +102.9
     - at 40 um
     - over 40
     - no register
   * - pin registers, injection, credits
     - 308
     - +49.5
     - beside the path
     - 21
     - 14

.. list-table:: ``clt_way``: worst +43.1 ps, sign-off +43.1 ps, 950 scan endpoints left out (generated)
   :header-rows: 1

   * - stage
     - endpoints
     - worst setup slack (ps)
     - metal fix with one x2 NAND2
     - one x2 NAND2 fits within (um)
     - farthest register from a group (um)
   * - request register (edge 6)
     - 142
     - +77.8
     - beside the path
     - 39
     - 28
   * - SRAM access and read register (edges 7, 8)
     - 915
     - +288.2
     - at 40 um
     - over 40
     - 29
   * - SEC-DED correction (edge 9)
     - 300
     - +43.1
     - beside the path
     - 17
     - 29
   * - compare and result register (edge 10)
     - 120
     - +130.8
     - at 40 um
     - over 40
     - 30
   * - result bus out (port budget)
     - 121
     - +63.6
     - beside the path
     - 31
     - no register
   * - SRAM clear after reset
     - 9
     - +354.3
     - at 40 um
     - over 40
     - 25

.. list-table:: ``clt_top_eco1``: worst +17.4 ps, sign-off +17.4 ps, 11,058 scan endpoints left out (generated)
   :header-rows: 1

   * - stage
     - endpoints
     - worst setup slack (ps)
     - metal fix with one x2 NAND2
     - one x2 NAND2 fits within (um)
     - farthest register from a group (um)
   * - header link into the front (edge 0)
     - 505
     - +33.3
     - beside the path
     - 11
     - no register
   * - route, front to ways (edge 6)
     - 560
     - +155.0
     - at 40 um
     - over 40
     - no register
   * - top request register (edge 6)
     - 189
     - +468.0
     - at 40 um
     - over 40
     - 16
   * - stash compare (edge 7)
     - 3960
     - +45.5
     - beside the path
     - 19
     - 33
   * - route, ways to top result registers (edge 11)
     - 224
     - +418.5
     - at 40 um
     - over 40
     - 32
   * - merge (edge 12)
     - 478
     - +72.5
     - beside the path
     - 36
     - 10
   * - result FIFO and result link (edge 13)
     - 3116
     - +39.4
     - beside the path
     - 15
     - 32
   * - command FIFO and update link
     - 2215
     - +20.6
     - beside the path
     - 3
     - 28
   * - update engine
     - 258
     - +150.4
     - at 40 um
     - over 40
     - 13
   * - ECC encoder and injection stage
     - 400
     - +78.6
     - beside the path
     - 40
     - 14
   * - injection and credits into the front
     - 154
     - +345.7
     - at 40 um
     - over 40
     - 7
   * - statistics counters and their clear
     - 224
     - +17.4
     - base layers
     - none
     - 20
   * - core side of the crossings
     - 63
     - +278.1
     - at 40 um
     - over 40
     - 22
   * - APB registers
     - 110
     - +572.3
     - at 40 um
     - over 40
     - 24
   * - monitor interface
     - 24
     - +3047.0
     - at 40 um
     - over 40
     - 21
   * - reset synchronizers
     - 10
     - +369.9
     - at 40 um
     - over 40
     - 24

Reading the tables:

- One x2 NAND2 at 40 um fits in the front's data stages and request outputs,
  the way's SRAM access, compare and clear, and at the top in the request
  register, both route stages, the update engine, the crossings, the APB
  registers, the monitor interface and the reset synchronizers.
- The statistics counters need a base-layer change. Their worst path, from the
  counter clear's register ``counter_clear[3]`` to ``counter[127]``
  (+17.4 ps), has less slack than an x2 NAND2 costs beside it. Only an INVx2
  beside it (9 ps) would fit.
- The grid gives room where a stage allows a spare farther away than its
  farthest register: the front's pin registers and credits (21 um allowed,
  14 um to the farthest register), the way's request register (39 and 28 um),
  and, through the denser grid, the merge (36 and 10 um) and the injection
  stage (40 and 14 um).
- The stash (+45.5 ps), the result FIFO (+39.4 ps from ``res_ready``), the
  command FIFO (+20.6 ps from ``upd_data``) and the way's SEC-DED correction
  (+43.1 ps) allow a spare within 19, 15, 3 and 17 um of their worst paths,
  but their registers lie up to 33, 32, 28 and 29 um from a group. A fix on
  those paths needs base layers unless a group happens to stand near it. The
  header link into the front (+33.3 ps) allows 11 um.
- The denser grid stands among the engine and merge registers on the
  expectation that their paths have the least slack. In release 1.1 that is
  not so: the update engine's own registers have
  +150.4 ps, and the tightest stages of the top are the counters, the command
  FIFO, the header link, the result FIFO and the stash.

Review findings
~~~~~~~~~~~~~~~

Two findings of the design review of this section rest on these figures.

- A spare flop whose clock pin was tied would be tapped onto the nearest
  leaf, which was put at 6 fF for 40 um. The fitted wire gives 40 x 0.135 =
  5.4 fF plus the flop's 0.45 fF clock pin, which confirms it. With the spare
  clock gate each group adds one ICGx1 clock pin (2.06 fF at SS) to the tree
  from its first build: 6 sinks in the way, 12 in the front and 76 at the top
  (73 on ``clk``, 3 on ``pclk``). The tree is built and its slew and skew
  signed off with that load, and a fix that uses the flops rewires only ENA,
  D and Q, which are data nets and cost as in the tables above. No clock net
  changes in metal.
- A gate-only fix near the worst slack was put at about 20 ps beside its path
  and 40 ps at 40 um. The cost table confirms 19 ps beside the path and
  corrects the far figure to 79 ps (134 ps for an xp5). With the top at
  +17.4 ps no x2 NAND2 fits on its worst path at any distance (an INVx2
  beside it would), and in the way (+43.1 ps) one fits within 17 um. The stage tables give, stage by stage,
  where a metal fix has room and where it needs a base-layer change.

Not derived
~~~~~~~~~~~

- The distances rest on release 1.1's placement, not on release 2.0's, and
  the chain lengths on release 1.1's register counts.
- The costs are those of a model net (BUFx2 to NAND2x1) through the spare's
  first input, not of each path, and not through its other inputs.
- Paths through the SRAM rest on its typical-only view, so the way's SRAM
  access row is an estimate.
- Shift mode and hold are not tabulated. A spare only adds delay to its path.
