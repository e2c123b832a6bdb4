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
