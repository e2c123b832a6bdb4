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
