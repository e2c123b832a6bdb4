Design review
=============

The plan was reviewed against the statement of work before design started, by
working concrete cases through it: budgets, areas, pin counts, clock and power
plans, resets and the table's own hazards. A second pass covered the update
engine, parsing and the clock-domain crossings. The protocol models then added
the last rows. Rows 46 to 55 come from the plan's review of release 2.1, and
rows 56 to 63 from a review of the change as built, which worked concrete
cases through the statement of work and the changed sections apart from the
change itself. Row 71 is a fault of release 3.0's RTL, fixed in release 4.0.
Every row is fixed in the plan or the interface specification unless its fix
column says otherwise.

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
and the revision bit's RTL. Rows 41 to 43 were found by sign-off's checks on
the first release 2.0 layouts.

A run marked "planned" has not been run. A row covered by the release 2.0
sign-off run is covered once that run passes.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - 28
     - A fix takes a spare flop whose clock pin was tied and taps it onto the
       nearest leaf. About 6 fF at 40 um takes a leaf at release 1.1's 58.9 ps
       of clock slew (TT, limit 60 ps) to about 73 ps and moves every sink on
       the leaf by about 6 ps, against 1.4 ps of skew margin (28.6 of 30 ps).
       Metal alone cannot add a tree buffer.
     - serious
     - Each group's two flops hang on a spare ICGx1 whose CLK is a sink of the
       level's clock tree (2.06 fF at SS), with ENA and SE on ``scan_en`` (row
       41). The tree is built and signed off with that load, and a fix rewires
       ENA, D and QN, never a clock net. The spare step builds it at every
       level, and the top keeps its spare clock gates at ICGx1 when it resizes
       its other clock gates. The floorplan check fails a spare clock gate
       whose CLK is on no clock with chains or whose gated clock reaches more
       than its two flops.
     - clock slew at every pin of the tree and skew with the spares in place,
       in the run record "Release 2.0 sign-off run" (row 43 gives the top's
       slew). The third metal-only trial moved ``spare_8_clock_gate`` ENA to
       its group's tie-high net and passed the whole sign-off, clocks
       included (run record "Metal-only trial 3: revision 0x23 and a
       registered alarm").
   * - 29
     - A spare flop used in a fix must join a chain. Beside the longest chain,
       at exactly 1,000 flops, it makes 1,001. Left off, it is a clocked flop
       on no chain, against full scan. The chain check fails either way.
     - serious
     - Spare flops are on the chains from the first build, with D on the
       group's tie-low net, and count within the limit. They close the chains
       (row 42). A partition's stand last on each of its chains, before the
       ``scan_out`` gate. The top's ``pclk`` spare flops close chain 23, and
       its ``clk`` spare flops, 12 or 14 to a chain, close chains 0 to 11
       between the partition's ``scan_out`` pin and the port, behind the AND
       with ``scan_en``. The top's own ``clk`` chains 12 to 22 hold 994 or 995
       flops.
     - scan shift through every chain of the final netlists and the floorplan
       check with the spares, both in the run record "Release 2.0 sign-off
       run". On the final layouts of commit ae64d1e the floorplan check finds
       every spare flop on a chain, chains 0 to 11 at 493 to 585 flops and the
       longest chain at 995.
   * - 30
     - A gate-only fix near the worst slack. At SS an x2 NAND2 was put at
       about 40 ps at a 40 um load and about 20 ps beside its path, and an xp5
       at about 85 ps. The top's worst slack was +17.4 ps and the way's
       +43.1 ps, so such a fix fails setup.
     - serious
     - The spare gates are x2, except AOI22 and OAI22, whose strongest cells in
       the library are x1. The plan derives a gate's cost from the sign-off's
       extraction (an x2 NAND2 costs 19 ps beside its path and 79 ps at 40 um,
       an xp5 134 ps) and lists by pipeline stage where one gate fits and where
       a fix needs base layers, the counters' clear path among the latter. The
       engine and merge registers have a 20 um grid, and the stash and result
       FIFO, which row 34 finds to need one, a 30 um grid.
     - the plan's cost of one spare gate and timing room by stage, made again
       on the extraction and slack of the release 2.0 sign-off run (run
       record "Release 2.0 sign-off run") and held to them by ``make
       spare-plan-check``, which fails on that run with 10 ps more on the
       ECC encoder's paths. An x2 NAND2 costs 18.9 ps beside its path and
       78.3 ps at 40 um, an xp5 132 ps. Every stage's worst slack is above the
       cost beside the path, so no stage as a whole needs base layers. The
       least room is in the top's stash compare (+23.5 ps, 5 um), header link
       (+35.0 ps, 12 um) and ECC encoder (+36.4 ps, 13 um), the front's pin
       registers (+34.6 ps, 12 um) and the way's SEC-DED correction (+61.3 ps,
       29 um). The conclusion changed in two places. The counters' clear path,
       which the fix puts among the base-layer fixes on release 1.1's
       +17.4 ps, has +91.1 ps and room at 40 um. In the stash, 26 registers
       have no room for one gate on their own worst path and need base layers
       (row 34).
   * - 31
     - After a metal fix the spare check runs on the fixed layout, where the
       used spares are no longer tied, and the way's share falls under 1.5% if
       they are simply left out.
     - minor
     - The floorplan check measures the spares of every level on its placed and
       final layout: complete groups, the share (1.5 to 3%), each function
       register's Manhattan distance to the nearest spare cell (40 um at most),
       ties, open outputs, shut clock gates and spare flops on chains. It
       also counts per clock the spare flops that can serve a fix, whose scan
       input comes from a function register, a port or a partition pin, and
       fails a clock with spare groups and none. With ``--frozen`` it reads
       the used spares from the ``except`` list of a fix's frozen table,
       leaves them out of the tie, open-output and clock-gate checks, and
       still counts them in the share, which holds for the base revision. The
       unused share is printed beside it, and a used spare flop counts as a
       function register.
     - the floorplan check on every level in the run record "Release 2.0 sign-
       off run", and CI's floorplan self-test, which rejects the placed way
       without the group whose loss leaves a register farthest away, and the
       placed way whose spare flops all take their scan input from another
       spare flop. The count of spare flops that can serve came after that
       run and was made on its DEFs. The second metal-only trial uses a spare
       NOR2 and inverter, and the check with ``--frozen`` on its final layout
       counts them as used (run record "Metal-only trial 2: revision 0x22 and
       a held alarm").
   * - 32
     - Releases 1.0 and 1.1 both read revision 0x01, which decodes as base 0,
       fix 1, although only release 1.1 has COUNTER_CLEAR.
     - minor
     - The interface specification (section Revision field) states that 0x01
       stands for release 1.x as a whole, that base revision 0 means nothing
       else, and that software cannot tell from it whether COUNTER_CLEAR
       exists.
     - the register table, the exact ID check of the apb and core_reset runs
       (row 33)
   * - 33
     - Release 2.0's RTL reads ID as 0x434C5420, but the reference model still
       expects 0x434C5401, and so does the top's smoke test. The apb run
       fails on its first read of ID, on the read after a write to ID and on
       the first access after ``presetn``, so the top's bench check fails from
       the revision field on.
     - serious
     - The reference model expects 0x434C5420, and the testbench compares ID on
       all 32 bits in the apb and core_reset runs. A metal fix's patches change
       REVISION and the model's value together, as the trial's do, so
       equivalence and the bench follow the moved wire. The top's smoke test
       expects 0x434C5420 as well, and ``make unit`` runs it in CI. The
       trial's stage fails where the read net of the bit that it moves has no
       load, but no step checks the base layers for a revision bit that the
       read logic has folded into a constant.
     - apb and core_reset on the RTL and on the netlists, in the run record
       "Release 2.0 sign-off run", the ID check seen to fail on the folded RTL
       (verification notes, section ID check), and the trial's bench, which
       fails both runs without the model's change (run record "Metal-only
       trial: revision 0x21"), and ``make unit-selftest``, which fails the
       top's smoke test when it expects 0x434C5401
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
     - A 30 um grid now also covers the stash and result FIFO registers, beside
       the 20 um grid over the engine and merge, and a register that the grids
       leave more than 36 um from a group of its own clock gets a group of its
       own. The top holds 77 groups, 2.57% of its function cells, within the 3%
       ceiling, and its farthest function register lies 34.9 um from a spare
       cell (floorplan check, final layout of commit ae64d1e). On that layout
       the command FIFO and the counters were base-layer fixes. On the release
       2.0 sign-off run both have room for one gate at every register, and 26
       stash registers have none, so a gate on those needs base layers.
     - the plan's stage table, made again on the slack of the release 2.0
       sign-off run (run record "Release 2.0 sign-off run") and held to it by
       ``make spare-plan-check``. The result FIFO is covered. Its worst path
       (+53.1 ps, from ``res_ready``) allows 24 um against a farthest capture
       register at 33.2 um, and every register has room at its own slack. The
       stash is not covered in full. Its worst path (+23.5 ps) allows 5 um
       against a farthest capture register at 31.2 um, and 26 of its 3,928
       capture registers, all ``u_stash.stash_fields`` bits at +23.5 to
       +38.4 ps and 9.2 to 18.8 um from a group, have no room for one x2 NAND2
       on their own worst path. On the layout of commit ae64d1e (+38.25 ps)
       two had none. A gate on those paths needs base layers. The command FIFO (+50.6 ps, 22 um against a
       farthest register at 19.5 um) and the counters (+91.1 ps, 40 um) have
       room at every register.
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
     - The floorplan check takes the chains that the settings list and every
       chain that passes through a partition, and fails a chain outside the
       list that holds flops and passes through none. It follows chains 0 to 11
       through the partition pin of the same index, adds that partition's chain
       from its own final DEF (``--partition``), and requires each whole chain
       to end on a ``scan_out`` port below 1,000 flops.
     - the floorplan check of ``clt_top`` on its placed and final layouts in
       the run record "Release 2.0 sign-off run". On the final layout of commit
       ae64d1e it traces 12 chains through the partitions at 493 to 585 flops.
       CI's floorplan self-test places the top and rejects a faulty copy of
       it whose chain 0 holds 1,001 flops with the front's placed chain (416
       flops added after the top's spare flops), and the chain limit is its
       only failure.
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
     - The spare step's cover gives every register a group of its own clock
       within 36 um at global placement, and prints the groups by clock and the
       farthest register from a group of its own clock. At the top it makes 75
       groups on ``clk`` and 2 on ``pclk``. The ``pclk`` groups stand on the
       two points of the north gap, beside the APB registers, and their four
       flops close chain 23.
     - the spare step's summary (at the top's global placement of commit
       ae64d1e the farthest register lies 35.2 um from a group of its own
       clock) and the floorplan check in the run record "Release 2.0 sign-off
       run". The floorplan check measures a register to a spare cell of any
       clock, so only the spare step holds it to its own clock.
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
     - The plan's section Release 2.0: spare cells is rewritten to the grid as
       built: the 40 by 44 um grid, the 20 um grid over the engine and merge,
       the 30 um grid over the stash and result FIFO, and the cover groups,
       with the built count, share and chain lengths (12 or 14 top spare flops
       to a chain).
     - the plan's tables against the spare step's summary and the floorplan
       check on release 2.0 (77 groups at the top, 2.57% of its function cells,
       commit ae64d1e)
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
     - The stage tables are generated again with every allowed distance rounded
       down.
     - the plan's stage tables as generated
   * - 39
     - The spare flops have no reset, and their clock gate does not open in
       reset as the design's wrapper does (row 4). A fix that makes a sticky
       flag of a spare flop, with ENA on the set condition and D lifted to the
       group's tie-high, keeps the flag through a core reset, as the stash
       entry of row 4 did, and the flag is unknown from power-up until first
       set. The four-state run finds it wherever it reaches a control output.
       The plan's Group section gives a fix no way to reset a spare flop.
     - minor
     - The integration notes, section Reset of a spare register, give the
       recipe: the clock gate's ENA takes the enable OR the domain's
       synchronized reset, and D the data AND NOT reset, two cells each, four
       of the group's ten gates for the first bit. Every fix that uses a spare
       flop runs the four-state reset simulation and the core_reset run on its
       netlist. A register without an enable takes the short form: ENA on the
       tie-high net and D as one NAND2, with the flop holding the complement.
     - ``make xreset-clt_top_metal3`` (commit f371924) and sign-off's gatesim, core_reset
       among its runs, on the third metal-only trial's final netlist (run
       record "Metal-only trial 3: revision 0x23 and a registered alarm")
   * - 40
     - A revision bit changes when its wire moves from one tie cell's M1 pin
       to its twin's, so every metal fix changes M1, V1 and M2, wherever its
       own change lies. A fix that only reroutes two nets on M5 and M6 at the
       top then needs three more masks, of the finest pitch, for the revision
       alone.
     - minor
     - No change to the pairs. The trial measured what a revision bit costs: it
       moved bit 0 and changed V1 and M2 only, with one net and no cell, since
       the vias land inside the cells' M1 pins. Every metal fix therefore
       includes the top's V1 and M2, and the integration notes state it.
     - the layers changed by the metal-only trial, from a comparison of the two
       GDS around the pair (run record "Metal-only trial: revision 0x21")
   * - 41
     - The spare clock gate's ENA was tied low. The timer took the gated clock
       as a constant and left the spare flops untimed in shift mode, so
       sign-off's constrained check on ``clt_way`` found ``scan_out[0]`` and
       ``scan_out[1]`` unconstrained in shift mode.
     - serious
     - ENA joins SE on ``scan_en``. The gate opens on either, so it is shut
       outside shift exactly as with a tied enable, and the timer sees a clock
       in shift mode. A fix moves ENA off ``scan_en``. The floorplan check
       fails a spare clock gate whose ENA or SE is not from ``scan_en``.
     - sign-off ``constrained`` and ``clocks`` with the spares, in the run
       record "Release 2.0 sign-off run"
   * - 42
     - The spare flops once stood mid-chain, each driving the next function
       flop's SI, and their clock was shut in functional mode. On ``clt_way``
       six function flops' SI were unconstrained in functional mode, and
       equivalence left six spare flops undecided.
     - serious
     - The spare flops close the chains. A partition's stand last before the
       ``scan_out`` gate, the top's ``pclk`` spare flops close chain 23, and
       its ``clk`` spare flops close chains 0 to 11 behind the AND with
       ``scan_en``. A spare flop then drives only another spare flop's SI or
       that gate.
     - sign-off ``equiv`` and ``constrained`` in the run record "Release 2.0
       sign-off run", and equivalence of the trial's top, spares included (run
       record "Metal-only trial: revision 0x21")
   * - 43
     - The top's clock slew reached 67.4 ps at TT, against the 60 ps limit, at
       ``u_stash.compare_meta[28]``, with 70 pins over. There a leaf of 40
       sinks was spread over 36 by 39 um among the stash's spare groups.
     - serious
     - Each leaf of the top's clock tree spans at most 35 um.
     - sign-off ``clocks`` on the top rebuilt with the fix (52.0 ps at TT,
       commit ae64d1e), and in the run record "Release 2.0 sign-off run"
   * - 44
     - The registers of ``u_way3`` ended 39.0 ps after the top registers that
       face it at SS, against 30. The clock feed gave its pin a delay buffer
       that took it from 21 ps early to 11 ps late at the tree, and the routed
       tree added 28 ps. The layout check had also counted the unclocked spare
       flops as 0 ps and read +34.1 ps.
     - serious
     - A delay buffer that overshoots the feed target by more than the
       tolerance comes off. The layout check leaves the spare flops out.
     - ``make layout-clocks`` on the top rebuilt with the fix (+1.9 ps), and
       the run record "Release 2.0 sign-off run"
   * - 45
     - Nets that case analysis or the revision ties hold constant get no slew
       from the flow's timer, so repair never buffers them. The sign-off read
       339 ps on a ``scan_en`` branch of 21 loads over 138 um and 321 ps on a
       revision net that an INVx1 drove over 138 um, against 320.
     - serious
     - The routed top's ECO stage gives the strongest buffer to ``scan_en``
       branches wider than 100 um and a size-4 twin to size-1 drivers of nets
       that reach further.
     - sign-off ``electrical`` on the top rebuilt with the fix, and the run
       record "Release 2.0 sign-off run"

   * - 46
     - A gate of ``apb_pready`` on the raw ``presetn``: a read of ID held by the
       master with ``presetn`` falling in its setup cycle still starts at the
       next edge and loads ``apb_prdata``, while the gated port keeps
       ``apb_pready`` low, so ``apb_prdata`` is non-zero outside a read's last
       cycle. Gating the data too takes 33 more spare gates at the north edge.
     - serious
     - The gate takes the synchronized reset, and the port table states the
       one cycle in which ``apb_prdata`` can hold a cut-off read's data while
       ``apb_pready`` is low.
     - ready_apb, which checks ``apb_prdata`` at every edge, in the sign-off
       bench and gatesim of ``clt_top_eco2`` (run record "Release 2.1 sign-off
       run")
   * - 47
     - A gate on the raw ``presetn``, which may fall at any phase of ``pclk``:
       ``apb_pready`` would fall 100 to 200 ps later, and a master whose own
       reset is still in its synchronizer samples an asynchronous input. The
       hold exception on ``presetn`` would also drop the new arc's hold check.
     - serious
     - The gate takes the synchronized reset, a ``pclk`` register, so the port
       stays synchronous and no arc runs from ``presetn`` to an output.
     - sign-off timing of ``clt_top_eco2`` in both modes at SS and FF; ``make
       handoff-check`` finds no output arc from ``presetn`` or ``rst_n`` in the
       release 2.1 views at any corner, and ``make handoff-selftest`` sees that
       check fail on a slow view with an arc from ``presetn`` to ``apb_pready``
   * - 48
     - A gate on the ``presetn`` net adds a path from the raw reset to a port,
       which the crossings entry for ``presetn`` (its synchronizer alone)
       rejects without a new entry and its proof.
     - serious
     - The gate takes the synchronized reset, so the crossings are unchanged.
     - sign-off ``crossings`` on ``clt_top_eco2``
   * - 49
     - Every port has its own input buffer, so the net named after a port runs
       only from its pin to that buffer. A tap on it leaves the port meeting
       logic with no buffer between, and the port-buffer check fails.
     - minor
     - The fix taps buffered internal nets only, and the stage fails if the
       reset branch it finds is a port net.
     - sign-off ``electrical`` on ``clt_top_eco2``
   * - 50
     - With a raw gate, a COUNTER_CLEAR held through ``presetn`` whose ready
       register rises in the synchronizer's tail is not seen by the master,
       starts again, can reach the core before the reset lands and is taken
       again after it, so the counters are cleared up to three times, where the
       specification said twice.
     - minor
     - The interface specification (section Counter clear) gives one or two
       clears for the fix as built, with the case of each, and shows why a
       third cannot occur.
     - ready_apb, which counts the clears against the expected clear edges at
       each cycle and outcome (verification notes, section Release 2.1)
   * - 51
     - ``presetn`` falls between edges 0 and 1 and the APB logic's
       synchronized reset falls at edge 2, but the ready register, which
       sampled the old reset, rises at edge 2 for a MON_CTRL write.
       ``apb_pready`` is high from edge 2 to 3 while the APB logic is in
       reset, the master completes the write at edge 3, and the logic drops
       it. ``upd_ready`` has the same shape at the core logic reset.
       ``hdr_ready`` takes the reset a register ahead and does not.
     - serious
     - Each port is gated in metal by the synchronized reset of its own logic
       (release 2.1), and the specification states the edge at which each port
       falls, for both synchronizer outcomes. ``upd_ready`` takes
       ``front_rst_n``, which is registered from the same synchronizer output
       at the same edge as the core logic reset (row 57).
     - ready_apb and ready_update with both outcomes: they fail on release
       2.0's RTL (``make sim-eco-bench-release20``, in ``make signoff``) and
       pass in the sign-off bench and gatesim of ``clt_top_eco2``
   * - 52
     - Release 3.0: the RTL's revision moves to 0x30 while the model still
       gives base revision 2, so the locked testbench's ID check fails in the
       apb and core_reset runs, and so does the smoke test.
     - serious
     - Release 3.0 changes the RTL, the model and the smoke test's revision in
       one commit (f5c1611): 0x30, base revision 3, no metal fix.
     - ``make sim`` (18 runs and the model's), the sign-off bench of ``clt_top`` and
       ``clt_top_1125``, ``make unit`` and ``make unit-selftest`` on release
       3.0's RTL; the smoke test fails when it expects 0x434C5420, and the apb
       and core_reset runs fail on the ID with the model left at base revision
       2
   * - 53
     - ECC_INJECT under ``presetn``: the toggle flips up to 30 ns after
       ``presetn`` falls, and the core copies it three ``clk`` edges later, so
       entries are clean from about 35 core cycles at 941 ps, against the
       specification's 32. The testbench waited 32 and passed only because a
       simulated synchronizer never resolves late.
     - minor
     - The interface specification (section Error injection under presetn)
       derives the figure again from the late outcomes: table writes injected
       from the 37th ``clk`` edge are clean. The inject_reset run waits 35
       core cycles at the link, with ``presetn`` placed for the latest flip.
       The figure at 888 ps is release 3.0's.
     - inject_reset with the corrected wait, in the sign-off bench of
       ``clt_top_eco2``; the margin is row 60
   * - 54
     - Release 3.0: one x2 NAND2 beside its path costs 19 ps. The way's SEC-DED
       stage goes from +61.3 to +8.3 ps and the top's command FIFO from +70.7
       to +17.7 ps, so stages that had room for a metal fix lose it.
     - minor
     - The grade's timing-room tables are made on the grade's sign-off runs
       (``make spare-plan``, held by ``make spare-plan-check``). The flat
       53 ps loss of the case did not hold: at 888 ps the way's SEC-DED stage
       keeps +53.3 ps. The stages left under 19 ps are base-layer fixes, as
       the plan's section on timing room lists them.
     - ``make spare-plan-check`` in the release 3.0 run
   * - 55
     - Release 3.0: an SRAM accessed every cycle takes 3.18 mW at 888 ps, but
       the grade's limits kept 3.0 mW, so IR under-counts 2.9 mW.
     - minor
     - The grade's limits take 3.18 mW per SRAM, and the grade's top counts
       each partition with the power of the partition's own run at 888 ps
       (row 64).
     - sign-off ``power`` and ``ir`` of ``clt_way_1125`` and ``clt_top_1125``
       in the release 3.0 run
   * - 56
     - The directed runs that the fix needs did not exist when the change was
       first made, and make took the testbench patch by wildcard, so the fix's
       bench ran release 2.0's runs alone and passed. A COUNTER_CLEAR with
       ``presetn`` about 3 ns after its second access edge gives one clear on
       release 2.0 and two on release 2.1, and no run told them apart.
     - serious
     - ``eco/ready_tb.patch`` adds ready_apb and ready_update, make names it
       explicitly, and the fix's sign-off bench runs both.
     - ``make sim-eco-bench-release20`` and the sign-off bench of
       ``clt_top_eco2``
   * - 57
     - ``upd_ready`` was first left ungated because the core logic reset's own
       tree reaches the west edge 750 to 820 ps after the clock (-204.4 ps on
       its nearest branch, -71.0 ps on the earliest within reach, at SS).
       ``front_rst_n`` is registered from the same synchronizer output at the
       same edge, sits at the front's reset pin beside the ``upd_*`` pins, and
       had not been tried.
     - serious
     - ``upd_ready`` is gated by ``front_rst_n``. The gate of the group nearest
       the output buffer moved 65 other nets when routed, so the stage takes
       the group nearest the ready register (``spare_38``), which routes with
       no other net touched and leaves the port at +48.5 ps at SS.
     - the stage's record and sign-off timing of ``clt_top_eco2`` (run record
       "Release 2.1: the ready gates in metal")
   * - 58
     - The upd_ready figures and the stage's routing had no record, and the
       stage's comment compared an arrival with clock insertion to a
       requirement without it.
     - minor
     - The run record "Release 2.1: the ready gates in metal" gives the
       reports, and the comment quotes both at the port with insertion.
     - the run record
   * - 59
     - The stage trusted its settings: it did not check that the output
       buffer's input is the ready register's true output, that the APB
       reset's AND2 takes the inverted ``test_mode``, or that the sign-off
       configuration's frozen table lists the cells that it rewires. A rebuilt
       start database with other names would fail sign-off's frozen check or
       misread the used spares.
     - minor
     - The stage checks all three and fails otherwise. Each check was seen to
       fail on a wrong name.
     - the run record "Release 2.1: the ready gates in metal"
   * - 60
     - The ECC_INJECT figure of the 37th edge holds only while the delays from
       ``presetn``'s pin to its first stage and from the toggle to the core's
       first stage, less the ``clk`` insertion there, stay under about 112 ps.
       The constraints allow the toggle's crossing 941 ps, under which the
       figure is the 38th edge.
     - minor
     - The top's constraints bound both wires with a max delay without clock
       latency and drop their hold: ``presetn`` to ``u_apb_reset``'s first
       stage at 150 ps (one ``pclk`` period before) and the toggle to the
       core's first stage at 300 ps (the crossings' core period before), in
       both modes.
       Such a bound cannot count the ``clk`` insertion, and the toggle's clock
       to output, inverter and setup alone take about 130 ps, so 112 ps cannot
       be met. The interface specification (section Error injection under
       presetn) derives the figure from the bounds instead: the 38th edge at
       941 ps and the 40th at 888 ps, with the derivation in the constraints
       notes, section Bounds for ECC_INJECT under presetn.
     - sign-off slack of ``clt_top_1125`` on the release 2.0 layout (``signoff
       run --only slack``): +88.4 and +122.6 ps at SS, +119.5 and +217.2 ps at
       FF, the same in both modes; the release run rechecks
   * - 61
     - Release 2.1 adds a combinational arc from ``test_mode`` to
       ``apb_pready`` in the Liberty views, through the APB reset's AND2 with
       the inverted ``test_mode``.
     - minor
     - No change, since ``test_mode`` is static. The integration notes state
       the arc and that it times no path in use.
     - the release 2.1 views from ``make handoff``
   * - 62
     - The frozen table's except list had not been shown to match the way the
       sign-off command compares the netlist: a moved tie pin could show as a
       change of the tie cells rather than of the gate that reads the bit.
     - minor
     - The list names the gate that reads the bit, as for the trials.
     - sign-off ``frozen`` on ``clt_top_eco2``
   * - 63
     - The top's smoke test expects 0x434C5420 and never ran on release 2.1's
       RTL, so the smoke test did not follow the revision.
     - minor
     - ``make unit-clt_top_eco2`` runs the top's smoke test on the patched RTL,
       expecting 0x434C5421, in the fix's project checks.
     - ``make signoff``, step checks-clt_top_eco2
   * - 64
     - Release 3.0: both top configurations took each partition's power from
       ``build/signoff/clt_way`` and ``clt_front``, the runs at 941 ps with
       3.0 mW an SRAM, and a trial of the grade's top without those runs read
       14.2 mW and 1.11% of drop with the partitions left out. Scaled, the
       grade's top draws about 136.6 mW, for about 1.91% on VDD against 2.0%.
     - serious
     - Each top configuration names its partitions' runs at its own clock
       (``report`` of each block's entry).
     - sign-off ``levels``, ``power`` and ``ir`` of ``clt_top_1125`` in the
       release 3.0 run
   * - 65
     - Release 3.0: the update link's inputs carry 4 to 11 hold buffers a bit,
       placed at the tree and at global route on estimated wires. On trial 2
       ``upd_data[44]`` had 11, with +59.2 ps of hold at FF and +3.8 ps of
       setup at SS, and the top had 2,387 hold buffers against release 2.0's
       1,782.
     - serious
     - The routed top's ECO takes hold buffers off ends short of setup while
       their FF hold keeps its margin and a guard, and hold repair mends any
       end that falls short.
     - sign-off ``slack`` of ``clt_top_1125`` in the release 3.0 run; the
       run record "Release 3.0: closing at 888 ps" gives the buffer counts
   * - 66
     - Release 3.0: the repairs built ``scan_en`` into chains of small
       buffers, one of which drove 310 um of wire from a BUFx2 and read 343 ps
       of slew at sign-off on trial 2, against 320.
     - serious
     - The top builds a buffer tree for ``scan_en`` at placement, grouped by
       tile (12, 36, 108, 324 and 648 um) with each buffer at the centre of
       its loads.
     - sign-off ``electrical`` of ``clt_top`` and ``clt_top_1125`` in the
       release 3.0 run
   * - 67
     - Release 3.0: in test mode ``apb_pready`` follows the APB synchronizer
       ahead of its bypass, so with ``test_mode`` high and ``presetn`` low the
       port stays low while the APB logic runs. Release 2.1's gate took the
       bypassed reset, and the port table still described that.
     - minor
     - No change to the logic, since the bypass is for scan and the port has
       no path from ``test_mode`` in any mode. The interface specification's
       port table and the integration notes say how the port behaves in test
       mode.
     - the interface specification, port table; ``make xreset-rtl``
   * - 68
     - Release 3.0: the spare stitch puts each function flop that it takes
       next to the spare flop ahead of it, so the scan wire to the next spare
       group (up to 432 um on the old placement) hangs on a function flop's
       output and loads a functional path.
     - minor
     - Not changed in release 3.0. The functional paths are timed with those
       loads in every sign-off run, and they meet. Taking the function flop
       near the next group instead, so that the long wire hangs on the output
       of the AND with ``scan_en``, is open for the next base layers.
     - sign-off ``slack`` of every configuration in the release 3.0 run
   * - 69
     - Release 3.0: the stitch of chain 23 could put a rising-edge spare flop
       between the monitor's falling-edge flops and break the shift.
     - minor
     - None in the current placement. The scan shift check flushes chain 23
       through every flop, so such an order fails it.
     - ``make checks`` (scan shift of 24 chains) in the release 3.0 run
   * - 70
     - Release 3.0: the front's header budget allowed 25 ps for the top's
       wire, which takes 43.8 ps, so flat slack across the front was +22.5 ps
       against +61.0 ps for the front alone.
     - minor
     - The front's header budgets are derived again from the measured wire
       (constraints notes, section Port budgets).
     - flat timing at 888 and 941 ps in the release 3.0 run
   * - 71
     - Release 3.0: with ``rst_n`` and ``presetn`` asserted together and
       ``presetn`` held past the SRAM clear, the clear of ECC_INJECT reached
       the core during its reset and was lost, and after a power-up the
       core's copy kept its random value. ADDs made before ``presetn`` ended
       were stored with the old or random flips, and read as uncorrectable or
       corrected until rewritten.
     - major
     - The core reset clears the core's copy through its clock gate, which
       the reset opens, and the APB logic sends the register again once the
       core runs (release 4.0; interface specification, section Error
       injection).
     - inject_both_resets, power_up
   * - 72
     - Release 4.0: the routed ECO took the delay buffer off the clock pin of
       ``u_way1`` and left the feed buffer, 84.6 um away, to drive the pin,
       which read 74.3 ps of slew at TT against 60 (91.4 ps at SS). No step
       of ``make signoff`` read the partitions' clock pins at TT, since
       sign-off's ``clocks`` check reads the registers' clock pins.
     - serious
     - The ECO holds each partition's clock pin to the tree's bound of 60 ps
       at SS, and a partition fed without delay buffers within its skew
       limit, by resizing the driver of the pin's own net; the layout checks
       read every partition's clock pin at TT against 60 ps (release 5.0).
     - ``layout-partition-clock-slew``, which fails on release 4.0's layout
       at ``u_way1/clk`` (74.3 ps)
   * - 73
     - The README's target holds the clock slew to 60 ps at TT at every pin
       of the tree, but only the registers' clock pins (sign-off ``clocks``)
       and the partitions' (``layout-partition-clock-slew``) are held to it.
       In release 5.0, 68 other pins of the top's tree read over 60 ps at TT
       (90 in release 4.0): inputs of buffers behind clock gates and of two
       trunk buffers, clock gates' CLK pins and the ``pclk`` tree, up to
       88.5 ps.
     - major
     - Open. The tree is built to 60 ps at SS on estimated wires, no step
       reads these pins on the routed top, and why they end over the bound
       has not been traced. The README lists the target as missed there.
     - the clock pin table of the TT session of
       ``layout-partition-clock-slew`` in the release 5.0 run

Checked without a fault
~~~~~~~~~~~~~~~~~~~~~~~

These cases were worked through the release 2.0 sections without a fault:

- Software that reads ID sees 0x434C5401 on releases 1.0 and 1.1, 0x434C5420
  on release 2.0, 0x434C5421 to 0x434C542F on its metal fixes, 0x434C5430
  on release 3.0, 0x434C5440 on release 4.0 and 0x434C5450 on release 5.0,
  with bits 31:8 the same in all of them. A bit changed
  twice, as from 0x21 to 0x22, moves bit 0's wire back to its tie-low and bit
  1's to its tie-high, which each pair allows any number of times.
- A spare flop holds its shifted value through scan capture, because ENA and
  ``scan_en`` are both low, and shifts with its chain while ``scan_en`` is
  high. Its clock gate latches ENA while CLK is low, so an enable rewired in a
  fix cannot glitch the gated clock. SE stays on ``scan_en`` for shift, and
  the ENA setup to CLK is the cell's own timing check.
- In the four-state run the spare flops stay unknown, since they have no
  reset and no clock in functional mode. Each drives only another spare flop's
  SI, which ``scan_en`` = 0 deselects, or the AND with ``scan_en`` that ends
  its chain, so no control output becomes unknown.
- The scan shift check follows chains 0 to 11 from the top's port through the
  partition and out through the top's spare flops, and counts their
  inversions. Whole groups add an even number of inverting flops to a chain.
- A group's tie-high drives 10 inputs (about 13 fF) and its tie-low 13, one
  fewer than planned since ENA moved to ``scan_en``. Neither the library nor
  the constraints limit a tie output, and every spare input is held by a tie
  cell, ``scan_en`` or its chain, none by a rail.
- A spare clock gate's clock pin (2.19 fF at TT), its internal power with ENA
  low and its wire come to about 2.5 uW at 1.0625 GHz, about 0.3 mW for the 111
  ``clk`` spare clock gates of one block (75 at the top, 12 in the front and 6
  in each way), under 1% of the 48 mW that its SRAMs take.
- The counters' clear path (+17.4 ps on release 1.1) needed base layers,
  since an x2 NAND2 beside it costs 19 ps. On the release 2.0 run it has
  +91.1 ps and room for one gate (row 30).

These cases were worked through the release 2.1 change without a fault:

- ``apb_pready`` falls at the second ``pclk`` edge of ``presetn`` (third with
  a late first stage), with the APB logic's reset, and the registers clear at
  the next edge. ``upd_ready`` falls at the third ``clk`` edge of ``rst_n``
  and rises at the fourth after it. A command taken at the third edge is lost
  in the link's pin register, and none can be taken at the fourth.
- A write that completes at the edge where its port falls takes effect and is
  cleared at the next. The monitor's falling-edge ``start`` and ``sel`` flops
  take the reset half a cycle later, so such a MON_CTRL write never starts a
  measurement.
- The internal logic of both blocks keeps reading the ungated ready
  registers, so the transfer control is unchanged.
- In test mode both resets are held released, so the gates pass the ready
  registers and scan capture is unchanged.
- The four-state reset shows both ports at 0 two edges into their resets.
- Revision 0x21 changes bit 0 alone against 0x20.

These cases were worked through the release 3.0 change without a fault:

- ``apb_pready`` and ``upd_ready`` fall and rise at the edges that the
  interface specification gives, for both synchronizer outcomes; the
  core_reset, apb and inject_reset runs with the ready tests pass at 888 ps
  on release 3.0's RTL.
- Neither ready port is unknown after reset in the four-state run, and no
  path runs from ``test_mode`` to either port.
- On the first trial at 888 ps the skew between levels stayed within
  11.7 ps, and the partitions' 70% budgets fit the top's routes for every way
  port and the front's engine inputs.
- 40 ns is 45 core cycles at 888 ps and covers the two synchronizer stages,
  the logic reset register and the partitions' reset registers. The counter
  clear's thresholds hold at 888 ps as at 941 ps.
- VDDA's drop stays at 0.005%, since the monitor's supply carries no core
  current.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

Rows 28, 29, 33, 35, 36 and 41 to 45 are covered by the run record
"Release 2.0 sign-off run" (``make signoff`` at 7d99297, from an empty
build folder), and rows 46 to 51, 53, 56, 57, 59, 62 and 63 by the run record
"Release 2.1 sign-off run". The stage tables of rows 30 and 34 are made on the
release 2.0 run's own slack, which is release 2.1's base. Row 52 is covered on
release 3.0's RTL. Rows 54, 55 and 64 to 70 belong to release 3.0 and are
covered by its sign-off run, as each row names. Row 60's delays are bounds
of the top's constraints since release 3.0. Release 3.0 folds release
2.1's ready gates into ``rtl/``, and the fix's stage, testbench rules and
configuration ``clt_top_eco2`` left the checkout with them; commit fc5cc4d
rebuilds release 2.1 and its coverage of rows 46 to 51, 53, 56, 57, 59, 62
and 63. ``make sim-ready-selftest``, in CI and ``make signoff``, keeps the
failing case of rows 51 and 56 on release 3.0's RTL: each ready test fails on
a copy without its port's gate and passes on one without the other port's.
The second and third metal-only trials of release 2.0, which used two spare
gates and a spare flop (rows 28, 31 and 39), left the checkout with
their stages, and commit f371924 rebuilds them. Equivalence compares with
``scan_en`` at 0 only, so the spare flops' shift is covered by the scan shift
check and sign-off's shift-mode timing, not by equivalence. The failing cases
of rows 34, 37 and 38 were worked on release 1.1's placement and the plan's
cost table.
