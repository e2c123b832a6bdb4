Design review
=============

The plan was reviewed against the statement of work before design started, by
working concrete cases through it: budgets, areas, pin counts, clock and power
plans, resets and the table's own hazards. A second pass covered the update
engine, parsing and the clock-domain crossings. The protocol models then added
the last rows. Every row is fixed in the plan or the interface specification
unless its fix column says otherwise.

Bench runs are named as in the testbench. Model runs are ``make model`` and
``make model-alternatives``, which shows that each rejected alternative fails.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A 16-entry result FIFO with admission by free entries: each entry stays
       out for the latency plus 2 to 4 cycles of return, 18 to 20 cycles, so
       even with ``res_ready`` always high the rate is at most 16 / 18 = 0.89
       lookups per clock.
     - serious
     - The front admits by a credit count with a return pulse from the top.
       The FIFO holds 24, sized from the 20-cycle loop.
     - workload (0.95 at ``res_ready`` = 1), backpressure (no descriptor lost
       or repeated)
   * - 2
     - A lookup of a key held only in the stash misses, because the request
       bus reaches only the ways and the stash in the top never sees the key
       or its own writes.
     - serious
     - The top takes the request bus as a fifth sink, registered at the same
       edge as the ways' pin registers.
     - review (STASH_ADD then lookups; MOVE to and from the stash with a
       lookup in every cycle), pipeline model
   * - 3
     - 12 commands queued, then ``rst_n`` alone: the FIFO is emptied but the
       sender still counts 12 credits spent, and the link stops for good. A
       command sent just after release is lost while the FIFO is still in
       reset.
     - serious
     - ``upd_ready`` is low while the core domain is in reset. The sender
       holds no credits while it is low, and the block returns 16 after
       release. Queued commands are discarded.
     - core_reset, commands, link model and its alternative
       ``SENDER_CLEARS_CREDITS``
   * - 4
     - A valid stash entry behind a clock gate that opens only on stash writes
       survives a core reset, so a lookup after the reset hits a client that
       is gone.
     - serious
     - The clock-gate wrapper opens the gate while its domain is in reset.
     - core_reset (lookups of keys held before the reset), four-state
       simulation after reset
   * - 5
     - The outline set by the monitor (about 425 x 265 um) leaves a band of
       about 21,000 um2 between the way rows with only buses in it, far wider
       than a 12 um plain channel.
     - serious
     - The band and the row ends are area for the top's logic, and its
       registers, FIFOs, stash and merge are spread along them. The outline is
       derived from the monitor position.
     - placement check of ``clt_top`` (channels, keep-out, pin sides)
   * - 6
     - The reference model used the RTL hash module, so a wrong tap in one
       way's hash passes every test while the CPU, which plans from the
       specified hash, overwrites another client.
     - minor
     - The hashes are specified bit-exactly with vectors, and the model
       implements them on its own.
     - commands (collisions in every way), the model's self-test
   * - 7
     - An alarm during an APB reset is held off by the reset synchronizer, and
       a pulse shorter than a ``pclk`` period can be missed.
     - minor
     - The alarm synchronizer has no reset. The integration notes require
       pulses of at least two ``pclk`` periods.
     - apb (alarm during ``presetn``, pulse at the minimum width)
   * - 8
     - A MOVE naming the same location twice writes the new copy and then
       clears it, and the key is gone.
     - minor
     - Such a MOVE is rejected and counted.
     - review (that MOVE, then a lookup of the key)
   * - 9
     - Registering the header link at the top as well as in the front adds a
       cycle of latency and halves the spare cycles for route registers.
     - minor
     - Top-level ports go straight to the register of the level that serves
       them.
     - workload (latency figure)
   * - 10
     - The header link was counted as 578 bits. It is 577 (1 + 512 + 64).
     - minor
     - Corrected.
     - port table of the interface specification
   * - 11
     - A way's listed contents come to about 7,000 to 14,000 cells against the
       estimate of 21,000, and the stash changes the total by only a few
       thousand.
     - minor
     - Measured counts are reported and the planned sizes corrected. Nothing
       is padded or cut.
     - first synthesis of each level (the plan, section Sizes)
   * - 12
     - A core reset just before ``pclk`` captures held counter data changes
       the data during the capture.
     - minor
     - Held-data registers on a crossing have no reset.
     - counter_reset (counter read in each cycle around a core reset)
   * - 13
     - Commands accepted while the ways still clear their SRAMs lose early
       ADDs, since a way drops writes before its clear ends.
     - serious
     - The engine injects nothing until all four ways report ``init_done``.
       Commands wait in the FIFO.
     - core_reset, commands (commands in the first cycles after
       release), link model
   * - 14
     - Both slots of one bucket hit (re-add of version v + 1 before the
       delete of v), and a way that prefers slot 0 returns the old copy.
     - serious
     - The way takes the newer version modulo 8, slot 0 on ties.
     - review, pipeline model alternative ``WAY_PICKS_NEWER``
   * - 15
     - A later CAPWAP fragment or a keep-alive is looked up with payload bytes
       taken as the client MAC.
     - serious
     - The front parses F, the fragment offset and K, and treats a non-zero
       offset or K = 1 as unparseable.
     - parse
   * - 16
     - Held counter data behind a clock gate that a reset opens changes during
       a core reset while APB samples it.
     - minor
     - Held-data registers stay off reset-opened gates.
     - counter_reset and resets (core reset in each cycle of the handshake)
   * - 17
     - The stash takes its lowest-index hit. A re-add inside the stash
       (STASH_ADD of v + 1 to index 1 while index 0 holds v) returns the old
       entry to every lookup until the STASH_DELETE of index 0.
     - serious
     - The stash reduces its hits by version in index order, the lower index
       on ties, as the way does between its slots; the interface specification
       states the rule.
     - stash (two hits, the higher index newer), the top's smoke test (re-add),
       pipeline model alternative ``STASH_PICKS_NEWER``
   * - 18
     - The CPU moves the older of two copies (two copies of equal version,
       fixed order returns the old one), or moves the newer copy a third time
       before deleting the older (distance 4, neither is newer).
     - minor
     - No hardware fix. The CPU keeps at most two copies of a key, moves only
       the newer, deletes only the older while two exist, and keeps them 1 to
       3 versions apart. The interface specification states these rules.
     - pipeline model alternatives ``MOVE_OLDER_COPY`` and
       ``MAX_VERSION_GAP``, review (outcome of equal versions)
   * - 19
     - ECC_INJECT flips a bit of the key field in an ADD's codeword. The front
       hashed the flipped key, so the entry went to another bucket, missed for
       ever, and overwrote whatever that bucket's slot held.
     - serious
     - The engine hands the front the clean codeword and the flip positions
       on a port of their own (``inj_flip``), and the front flips them after
       the hashes. This changes the front's ports, so the interface
       specification was reviewed again for it.
     - ecc (single errors at every codeword bit, double errors of every
       syndrome bit, in both slots of every way)
   * - 20
     - An APB transfer whose setup cycle falls in the last cycles of
       ``presetn``'s synchronizer never gets ``apb_pready``, so the first
       access after an APB reset can hang the bus.
     - serious
     - A transfer also starts in an access cycle that has no answer pending.
     - apb, resets (an access in the first cycle after ``presetn``)

Counter clear
-------------

Release 1.1 adds COUNTER_CLEAR, which changes the register map and adds a
crossing, so its specification was reviewed in the same way before the RTL
patch, from the statement of work and the changed sections alone. The last row
was found by the new bench runs.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 21
     - A counter read uses the clear's handshake, and the held bits are kept
       until the next core transfer. Nothing said that a read clears nothing,
       so a read after a clear could clear the same counters again. A read of
       0x05C had no stated timing.
     - serious
     - A counter read holds an empty mask, so a read never changes a counter.
       A read of COUNTER_CLEAR is local and answers in its first access cycle,
       in or out of core reset.
     - counter_clear (reads never clear, COUNTER_CLEAR read)
   * - 22
     - The ``pclk`` side sees a core reset two or three edges late. A write
       whose clear the core took before ``rst_n`` fell completes without
       error, and one that starts just after ``rst_n`` falls gets its error in
       a later access cycle, against "an error in the first access cycle".
     - minor
     - The specification gives the windows measured from ``rst_n`` falling,
       for clears and counter reads alike.
     - clear_core_reset (``rst_n`` falling at 42 points from 66 ns before
       edge 2 to edge 5)
   * - 23
     - A master that holds a transfer through ``presetn`` has it taken again
       once the reset ends, so its counters are cleared twice, against "one
       edge, or none". The restarted write completes in its sixth or seventh
       access cycle, not "a few cycles later".
     - minor
     - The specification states that ``presetn`` resets the master as well,
       and gives the double clear and the cycle count.
     - clear_apb_reset (``presetn`` in each cycle, transfer dropped and held)
   * - 24
     - The pclk side's view of the core reset after ``presetn`` was unstated.
     - minor
     - Its synchronizer has no reset, so ``presetn`` does not change it. A
       write after ``presetn`` with the core in reset gets an error.
     - clear_apb_reset
   * - 25
     - After a partial clear HITS can exceed LOOKUPS, against "of those".
     - minor
     - Each counter counts since the core reset or the last clear that named
       it, and the specification says so.
     - counter_clear (HITS above LOOKUPS after clearing LOOKUPS)
   * - 26
     - Software cannot tell whether COUNTER_CLEAR exists, since ID is
       unchanged and a write to 0x05C in release 1.0 completes and does
       nothing.
     - minor
     - No fix. The change may touch no other register, so ID stays, and
       software must know the release from outside the block.
     - none
   * - 27
     - A counter read or clear that the master drops in its own reset
       completed in ``presetn``'s synchronizer tail, with ``apb_pready`` high
       and the counter value on ``apb_prdata`` while the bus was idle
       (release 1.0 did the same for counter reads).
     - minor
     - A core-domain transfer whose ``apb_psel`` falls before it is answered
       ends unanswered.
     - clear_apb_reset

Checked without a fault
-----------------------

The models also confirmed these points of the plan:

- Stash writes at edge 7 with the SRAM writes. One edge later fails (model
  alternative ``STASH_WRITE_STAGE``).
- A lookup between a MOVE's two slots would still be right, by the version
  merge.
- Credits and FIFO slots agree after every core reset, and no command is lost
  or reordered except those discarded by a reset, for ``rst_n`` pulses of two
  core cycles or more.

Not checked yet
---------------

The model runs above pass as listed (``make model`` and
``make model-alternatives``). The bench runs and the layout check named in the
table have not been run against it here, so each row is covered only once its
run passes.

Release 2.0
-----------

Release 2.0 places groups of spare cells at every level and gives ID a
revision field, so that a fix found after the base layers can be made in metal
alone. The plan (section Release 2.0: spare cells) and the changed sections of
the interface specification (APB registers, Revision field, Revision tie cells
and Counter clear) were reviewed in the same way, from the statement of work
and those sections alone. Rows 28 to 32 came from the review of the plan
section. Rows 33 to 40 came from a second pass, which also worked its cases
through the spare step as built: the spare groups made at the end of global
placement, their settings at each level, the top's stitching of its spare flops
and the revision bit's RTL.

A fix marked "open" is proposed and not yet made, and a run marked "planned"
has not been run.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 28
     - A fix takes a spare flop whose clock pin was tied and taps it onto the
       nearest leaf. About 6 fF at 40 um takes a leaf at release 1.1's 58.9 ps
       of clock slew (TT, limit 60 ps) to about 73 ps and moves every sink on
       the leaf by about 6 ps, against 1.4 ps of skew margin (28.6 of 30 ps).
       Metal alone cannot add a tree buffer.
     - serious
     - Each group's two flops hang on a spare ICGx1 whose CLK is a sink of the
       level's clock from global placement on (2.06 fF at SS), with ENA tied
       low and SE on ``scan_en``. The tree is built and signed off with that
       load, and a fix rewires ENA, D and Q, never a clock net. Built in the
       spare step. The top keeps its spare clock gates at ICGx1 when it
       resizes its other clock gates.
     - clock slew at every tree pin and skew in the release 2.0 sign-off run
       (planned), the metal-only trial on the routed top (planned, no trial
       exists yet)
   * - 29
     - A spare flop used in a fix must join a chain. Beside the longest chain,
       at exactly 1,000 flops, it makes 1,001. Left off, it is a clocked flop
       on no chain, against full scan. The chain check fails either way.
     - serious
     - Spare flops are on the chains from the first build, with data tied low,
       and count within the limit. Each partition stitches its own with its
       other flops. The top's 10,937 ``clk`` registers give chains 12 to 22
       994 or 995 flops each, 63 places short of the limit against 146 spare
       flops, so the top's ``clk`` spare flops join chains 0 to 11 between
       their ``scan_in`` port and the partition's pin, a whole group at a time.
       Its ``pclk`` spare flops join chain 23.
     - scan shift through every chain of the release 2.0 netlists (planned),
       the floorplan and scan check (planned, fails at the top as built, row
       35)
   * - 30
     - A gate-only fix near the worst slack. At SS an x2 NAND2 was put at
       about 40 ps at a 40 um load and about 20 ps beside its path, and an xp5
       at about 85 ps. The top's worst slack was +17.4 ps and the way's
       +43.1 ps, so such a fix fails setup.
     - serious
     - The spare gates are x2, except AOI22 and OAI22, whose strongest cells in
       the library are x1. The plan derives a gate's cost from the sign-off's
       extraction (an x2 NAND2 costs 19 ps beside its path and 79 ps at 40 um,
       an xp5 134 ps) and lists by pipeline stage where one gate fits and
       where a fix needs base layers, the counters' clear path among the
       latter. A denser grid stands among the engine and merge registers,
       which row 34 finds to be the wrong place.
     - the plan's timing room by stage, made again from the release 2.0
       sign-off run and held to its slack by the plan's script (planned)
   * - 31
     - After a metal fix the spare check runs on the fixed layout, where the
       used spares are no longer tied, and the way's share falls under 1.5% if
       they are simply left out.
     - minor
     - The check reads the used spares from the fix's frozen table and counts
       the rest, and the share floor holds for the base revision. Open. No
       spare check exists yet. The floorplan check has no spare part, and the
       spare step only prints its counts at global placement. The check is to
       measure on each level's final placement the share (1.5 to 3%), each
       register's distance along the rows to a group of its own clock (40 um
       at most), and the spares that a fix has used.
     - the spare check on release 2.0's layouts and on the metal-only trial's,
       seen to fail once on a layout with one group removed (planned)
   * - 32
     - Releases 1.0 and 1.1 both read revision 0x01, which decodes as base 0,
       fix 1, although only release 1.1 has COUNTER_CLEAR.
     - minor
     - The interface specification (section Revision field) states that 0x01
       stands for release 1.x as a whole, that base revision 0 means nothing
       else, and that software cannot tell from it whether COUNTER_CLEAR
       exists.
     - the register table, the bench's ID check (planned, fails as built, row
       33)
   * - 33
     - Release 2.0's RTL reads ID as 0x434C5420, but the reference model still
       expects 0x434C5401, and so does the top's smoke test. The apb run
       fails on its first read of ID, on the read after a write to ID and on
       the first access after ``presetn``, so the top's bench check fails from
       the revision field on.
     - serious
     - Open. The model's ID value and the smoke test become 0x434C5420. A
       metal fix's RTL patch changes REVISION and that value together, so
       equivalence and the bench follow the moved wire. The spare step fails
       where neither cell of a revision pair drives a load, which would mean
       that the read logic has folded the bit into a constant.
     - apb on the RTL and on the final netlist, the top's smoke test, and the
       metal-only trial, whose netlist moves one revision wire and reads the
       new ID (planned)
   * - 34
     - The plan's stage table gives the top's least room to the counters
       (+17.4 ps), the command FIFO (+20.6 ps), the header link (+33.3 ps), the
       result FIFO (+39.4 ps) and the stash compare (+45.5 ps). The denser grid
       covers the engine (+150.4 ps) and the merge (+72.5 ps) instead, and the
       top's spare settings call those the least slack. A fix at
       ``u_stash.compare_match[28]``, 33.2 um from a group, pays about 68 ps
       for one x2 NAND2 and fails setup by about 22 ps. One on the result
       FIFO's ``res_ready`` path, 32 um out, pays about 66 ps against 39.4 ps.
       Both need base layers, and a fix that needs a spare flop there finds
       one only 32 to 33 um away.
     - serious
     - Open. The dense grid moves to the stash region (x 66.1 to 120.1 um,
       y 97.2 to 168.5 um) at 18 um, 12 groups with a worst distance of about
       18 um against 19 um allowed, and to the result FIFO's output stage
       against the east edge (x 410 to 422 um) at 15 um, 5 groups. The engine
       (over 40 um allowed) and the merge (35 um) keep the base grid alone.
       The top then holds about 77 groups, 2.6% of its function cells, within
       the 3% ceiling of 89. The command FIFO (3 um allowed) and the counters
       stay base-layer fixes, and the plan says so.
     - the plan's stage table made again on release 2.0, with the farthest
       capture register of the stash and result FIFO stages within the
       distance that each allows (planned)
   * - 35
     - In release 2.0 each of the top's chains 0 to 11 starts with its share
       of the top's ``clk`` spare flops (12 or 14 with 73 groups) ahead of the
       partition's ``scan_in`` pin. The floorplan and scan check traces a
       chain from its ``scan_in`` port through the level's own flops only. At
       the top it finds 24 chains where the settings list 12, and chains 0 to
       11 end at a partition pin, not at a ``scan_out`` port, so both checks
       fail in the floorplan step of ``make signoff`` for ``clt_top``. Neither
       level adds the top's segment to the partition's chain, so the
       1,000-flop limit on chains 0 to 11 is checked nowhere.
     - serious
     - Open. The check counts the chains of both settings lists
       (``scan_chains`` and ``spare_chains``), follows a chain into the
       partition pin of the same index, adds that partition's chain length
       from its placed layout and requires the whole chain to end on a
       ``scan_out`` port.
     - the floorplan and scan check of ``clt_top`` on release 2.0, and a
       faulty copy whose chain 0 reaches 1,001 flops, seen to fail (planned)
   * - 36
     - The plan puts one group of each clock at each of the north logic's
       three points, three ``pclk`` groups with six flops on chain 23. The
       spare step gives a grid point one group, on the clock of the register
       nearest to it, and its cover step measures a register's distance to a
       group of any clock. The top's grid puts two points in the north gap
       (x 162.16 um, y 198.7 and 242.7 um), which also holds the core side of
       the crossings on ``clk``, so nothing makes a ``pclk`` group exist. A fix
       that needs a ``pclk`` register beside the APB registers, such as a
       sticky status bit, may then find only ``clk`` spare flops, and moving a
       spare clock gate's CLK to ``pclk`` is a clock net change in metal,
       which row 28 rules out.
     - serious
     - Open. Each north logic point gets one group on each clock that has
       registers within half a pitch of it. The cover step measures each
       register to a group of its own clock, and the step prints the farthest
       register by clock.
     - the spare step's groups by clock and the spare check (row 31) on
       release 2.0, with three ``pclk`` groups and every ``pclk`` register
       within 40 um of one (planned)
   * - 37
     - The plan splits each standard-cell area into its own grid, at most
       40 um a side at the top, and moves a point that falls on a macro to the
       nearest row. The spare step lays one grid over the whole core, at 40 x
       44 um from x 2.16 um, drops such points, and makes the dense grid 20 um
       instead of 15 um. The band then gets two rows of points instead of
       three, with an unobstructed worst of about 42 um. No column falls in
       the south gap (x 150.8 to 155.1 um), and the east column south gets
       columns at x 342.16 and 382.16 um only, 28 to 40 um in x from the
       result FIFO's output stage at the east edge. The cover step fills these
       in at 36 um, so the built count, share and chain lengths are not those
       of the plan's tables. Those also give 12 or 13 top spare flops to a
       chain, where whole groups give 12 or 14.
     - minor
     - Open. The spare step makes one grid per standard-cell area with the
       plan's pitches, or the plan's tables are made from the flow's settings.
       The spare check (row 31) then holds the built figures to the plan.
     - the spare step's summary and the spare check on release 2.0, against
       the plan's count table (planned)
   * - 38
     - The stage tables round the allowed distance up in places. The ECC
       encoder and injection stage (+78.6 ps) lists 40 um, where an x2 NAND2
       costs 79.1 ps, the merge (+72.5 ps) lists 36 um, where it costs about
       72.6 ps, and the way's result bus (+63.6 ps) lists 31 um, where it costs
       about 64.6 ps on M2 and M3. A gate at the listed distance fails setup by
       0.1 to 1 ps. The plan also says that an INVx2 beside the counters' clear
       path (9 ps) fits its +17.4 ps, but an INVx2 costs that much at about
       7 um, and the counters' registers lie up to 20 um from a group, where
       it costs about 40 ps.
     - minor
     - Open. The allowed distance is rounded down, and the counters' row gives
       the inverter's reach of about 7 um.
     - the plan's stage tables made again on release 2.0 (planned)
   * - 39
     - The spare flops have no reset, and their clock gate does not open in
       reset as the design's wrapper does (row 4). A fix that makes a sticky
       flag of a spare flop, with ENA on the set condition and D lifted to the
       group's tie-high, keeps the flag through a core reset, as the stash
       entry of row 4 did, and the flag is unknown from power-up until first
       set. The four-state run finds it wherever it reaches a control output.
       The plan's Group section gives a fix no way to reset a spare flop.
     - minor
     - Open. The plan states that a spare register with a reset needs ENA
       high in reset (enable OR reset) and D at its reset value in reset
       (data AND NOT reset), two cells each, four of the group's ten gates for
       the first bit, and that every metal fix runs the four-state simulation
       and the core_reset run on its netlist.
     - the metal-only trial's four-state and core_reset runs (planned)
   * - 40
     - A revision bit changes when its wire moves from one tie cell's M1 pin
       to its twin's, so every metal fix changes M1, V1 and M2, wherever its
       own change lies. A fix that only reroutes two nets on M5 and M6 at the
       top then needs three more masks, of the finest pitch, for the revision
       alone.
     - minor
     - Open. Each revision bit gets a connection from both tie pins up to M7
       with a break on every layer, so that the bit can change on a layer that
       the fix already uses. Otherwise the interface specification states that
       every metal fix includes M1 to M2.
     - the layers changed by the metal-only trial (planned)

Checked without a fault
~~~~~~~~~~~~~~~~~~~~~~~

These cases were worked through the release 2.0 sections without a fault:

- Software that reads ID sees 0x434C5401 on releases 1.0 and 1.1, 0x434C5420
  on release 2.0 and 0x434C5421 to 0x434C542F on its metal fixes, with bits
  31:8 the same in all of them. A bit changed twice, as from 0x21 to 0x22,
  moves bit 0's wire back to its tie-low and bit 1's to its tie-high, which
  each pair allows any number of times.
- A spare flop holds its shifted value through scan capture, because ENA and
  ``scan_en`` are both low, and shifts with its chain while ``scan_en`` is
  high. Its clock gate latches ENA while CLK is low, so an enable rewired in a
  fix cannot glitch the gated clock. SE stays on ``scan_en`` for shift, and
  the ENA setup to CLK is the cell's own timing check.
- In the four-state run the spare flops stay unknown, since they have no
  reset and no clock in functional mode. Each drives only the next flop's SI,
  which ``scan_en`` = 0 deselects, and every chain ends in an AND with
  ``scan_en``, so no control output becomes unknown.
- The scan shift check follows chains 0 to 11 from the top's port through the
  spare flops into the partition and counts their inversions. Whole groups
  add an even number of inverting flops to a chain.
- A group's tie-high drives 10 inputs (about 13 fF) and its tie-low 14 (about
  16 fF). Neither the library nor the constraints limit a tie output, and
  every spare input is held by a tie cell, ``scan_en`` or its chain, none by a
  rail.
- A spare clock gate's clock pin (2.19 fF at TT), its internal power with ENA
  low and its wire come to about 2.5 uW at 1.0625 GHz, about 0.3 mW for the
  109 ``clk`` spare clock gates of one block, under 1% of the 48 mW that its
  SRAMs take.
- The counters' clear path (+17.4 ps) needs base layers, since an x2 NAND2
  beside it costs 19 ps, and the plan says so.

Not run yet
~~~~~~~~~~~

No release 2.0 build has been run, so every run named in rows 28 to 40 is
planned, and each row is covered only once its run passes. Equivalence has not
been proved on a netlist that holds the spare cells, whose flops and gates have
no counterpart in the RTL. Hold and shift timing from the top's spare flops
into the partitions' scan inputs were not worked through. The figures of rows
34, 37 and 38 rest on release 1.1's placement and the plan's cost table.
