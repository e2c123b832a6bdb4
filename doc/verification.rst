Verification notes
==================

``clt_top`` is verified at the top level by one self-checking testbench,
``clt_tb``, written from the interface specification. It drives the header
link, the update link and APB, and takes every descriptor off the result link.
Sign-off runs the top's testbench for the partitions too, with the mutants in
the partition's module. Each level also has a short smoke test of its own
(section Smoke tests).

Testbench
---------

Every descriptor is compared with the reference model (``clt_model_pkg``).
The specification leaves free where a command falls among the headers accepted
while it waits in the FIFO, so each header is compared with the table after
every prefix of the commands still pending. A later header must never see an
older table than an earlier one did. The model commits each command 96
core cycles after it was sent. Besides the descriptors, the scoreboard checks
that:

- ``res_data`` holds while ``res_valid`` is high and ``res_ready`` low;
- no header is accepted while 24 descriptors are outstanding, and the sender
  never holds more than 16 credits;
- ``hdr_ready``, ``res_valid``, ``upd_ready`` and ``upd_credit`` are low from
  the fifth ``clk`` edge of a core reset, and ``apb_pready`` is low in
  ``presetn``;
- ``apb_prdata`` is zero outside a read's last cycle;
- every counter matches the model at the end of each run.

The reference model has a self-test of its own against fixed hash vectors and
the code's rules (``make sim-model``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it drives
   * - workload
     - 700 clients, then 8,192 lookups at full rate with one roaming move
       (eight relocations, an ADD and a DELETE) per 512 lookups. It prints the
       lookups per clock and the worst latency, and fails below 0.95 or above 16
       cycles.
   * - backpressure
     - random header and ready rates, long stalls of ``res_ready`` and random
       commands in flight
   * - commands
     - rejected commands, a colliding pair for every key bit in every way, both
       slots of a bucket holding the key, copies in several ways and the stash,
       and bursts that use every credit
   * - bucket_collisions
     - in each way, 16 pairs of keys that share a bucket by the specified
       hash, in both slots and half of them differing in key bit 63. The
       second ADD overwrites the first, and a DELETE by either key clears the
       location for both. Sign-off runs it after commands, in one run.
   * - stash
     - keys one bit away from held keys, STASH_ADD and moves to and from the
       stash under lookups in every cycle, several stash hits
   * - ecc
     - single and double errors from ECC_INJECT at every codeword position, in
       both slots of every way, with the key field last
   * - inject_window
     - ECC_INJECT changes, each against one ADD whose slot is timed from three
       ``clk`` edges before the write's completion to 40 after it (section
       ECC_INJECT change window). Sign-off runs it after ecc, in one run.
   * - parse
     - 600 headers with each parse error, then every HLEN with either T bit
   * - core_reset
     - reads during a core reset, core resets of three lengths in traffic, and
       a sender that breaks the credit rule while the ways clear
   * - apb
     - the register map, the monitor, the alarm and ``presetn`` in traffic
   * - resets
     - power_up (section ECC_INJECT across both resets), then either reset or
       both at random points
   * - counter_reset
     - a core reset in each core cycle of a counter read
   * - review
     - the review's cases: an ADD on the first credit after a reset, both
       slots, fragments and keep-alives, counter reads around a core reset

We run them with ``make THREADS=1 sim``. Sign-off runs the same plusargs from
each level's design file. All runs together take about 5 s of simulation
(5.1 s in sign-off's bench check of ``clt_top`` and 5.2 s of
``clt_top_1125``, runs ``bench-941`` and ``bench-888``, for 442 and 431 us
simulated), well inside the 40 s that sign-off allows, and no more than twelve
runs may be listed. These figures predate inject_window, which adds 65 us of
simulated time at 941 ps and 60 us at 888 ps, about 0.6 s each (its own runs at
both clocks). Sign-off's bench check has not been rerun since.

One more run, counter_carry, is too long for sign-off and is started by
``make sim-long``. It sends 2^26 + 64 headers with a bad preamble at full rate
and then reads every counter, so LOOKUPS carries into bit 26. The most any
other run sends is the workload's 8,256 headers, which takes no counter past
bit 13.

Smoke tests
-----------

The smoke tests in ``tests/unit`` are directed testbenches of one level each,
checked against models of their own:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - testbench
     - what it checks
   * - ``clt_front_tb``
     - hash vectors, headers of every length, each parse error, writes in
       header traffic, result-slot credits held and freed, and a header taken
       in the first cycle after a mid-traffic reset
   * - ``clt_way_tb``
     - slot choice with version wrap, single and double errors, clears,
       resets, and requests during the clear, against its own encoder and
       table model
   * - ``clt_top_tb``
     - init, table and stash commands, rejected commands, an injected error,
       a parse error, the version merge, a stash entry rewritten under
       back-to-back lookups, ID and counters over APB, a core reset alone, and
       the isolated latency

``make unit`` runs the three in the four-state simulator with a 300 s timeout
each. A test passes when the simulator exits 0, the test prints its own pass
line, and no line starts with FAIL or ERROR. CI runs them with the function
checks, since ``make unit`` took 0.39 s for all three at commit 0658212.

The top's test expects ID 0x434C5450, release 5.0's. ``make unit-selftest``
runs it with ``+id=434C5401``, release 1.x's value, and passes only when the
test then fails on its ID read.

The top's test measures the isolated latency to the edge that loads the output
register, which is the 13th edge after the accepting edge. The specification
counts the latency to the next edge, at which ``res_valid`` is first sampled,
so its 14 cycles read as 13 here. The test prints both figures (isolated
latency 13, worst accept-to-pop 14).

ECC_INJECT across the APB reset
-------------------------------

The run inject_reset found a fault of the frozen RTL, which was then fixed
under the freeze. It is now one of the runs of ``make sim`` and sign-off.

The run reads the clear of ECC_INJECT in ``presetn`` as a write made when
``presetn`` falls, so every entry added from 35 core cycles into the reset
(``INJECT_CLEAN_CYCLES``, section ECC_INJECT in presetn) must be written clean,
whatever came before. Each trial sets one flipped bit with one to four
ECC_INJECT writes, adds four entries under it and looks them up. It then holds
``presetn`` for 40 ns or 2 us, adds eight entries 35 core cycles after the
fall, and on the long reset eight more 1 us in. The entries are looked up during
the long reset and again after either reset, and deleted at the end of the
trial. Entries are timed by when their ADD is sent on the update link, so the
few cycles that a command takes to reach its write are allowed.

On the frozen RTL the trials failed after an odd number of writes and passed
after an even number (seed 1):

.. list-table::
   :header-rows: 1

   * - writes
     - ``presetn``
     - wrong descriptors
   * - 1
     - 40 ns
     - 8
   * - 1
     - 2 us
     - 37
   * - 2
     - 40 ns, 2 us
     - 0, 0
   * - 3
     - 40 ns
     - 8
   * - 3
     - 2 us
     - 40
   * - 4
     - 40 ns, 2 us
     - 0, 0

The four-state simulator gives the same pattern at seed 1 (8, 40, 0, 0, 8, 40,
0 and 0). Every wrong descriptor has the corrected flag (bit 71) set where the
model has it clear:

.. code-block:: text

   cycle 599: 1 ECC_INJECT writes, last 00f2, then presetn for 40 ns
   ERROR cycle 885 result: header accepted at cycle 871: seen 820f4d6958c5e0801889a0c3e06eced6, expected 820f4d6958c5e0001889a0c3e06eced6
   cycle 1034: 8 errors after 1 writes and presetn for 40 ns
   FAILED result: 93
   BENCH FAIL

The cause is in the ECC_INJECT announcement of ``clt_apb_regs``. Each new value
is announced by flipping ``inject_toggle``, and ``clt_core_bridge`` copies the
value on every change of the toggle that it sees. The APB reset forces the
toggle to 0 instead of flipping it. The toggle is flipped once when
``presetn`` ends, and again by every write and by every end of a core reset that
``pclk`` sees, so its level at the next reset depends on what came before. When
it stands at 0 as ``presetn`` falls, the core sees no change and keeps the old
flips until the announcement after the reset.

The fix is one line in the reset branch of the announcement,
``inject_toggle <= started && !inject_toggle;``, which flips the toggle once in
the first reset cycle and holds it at 0 after that. With it, inject_reset
passes at seeds 1 to 3 and so does every run of ``make sim``.

ECC_INJECT across both resets
-----------------------------

The core's copy of ECC_INJECT follows a toggle from the APB side. Two tests
check that the core never injects flips that the register does not hold while
the core runs and ``presetn`` still lasts. Each adds 16 entries once
``hdr_ready`` rises, the first an ADD in way 0 slot 0 with version 0 and key
0x0011223344550001. Every entry is looked up before ``presetn`` ends and again
after it, and each lookup is compared with the model and must also be a hit
with neither ECC flag.

- inject_both_resets sets ECC_INJECT to flip one or two bits, with one to
  four writes so that the toggle stands at either level when ``presetn``
  falls, and checks four entries added under that setting. ``rst_n`` then
  falls between ``clk`` edges for its minimum of 40 ns, and ``presetn`` falls
  with it or 5, 10, 15 or 20 ns later and lasts 1 us. The first of the 20
  trials sets 0x8180 (positions 0 and 1). A lookup that is not a clean hit
  fails in category inject_reset. Two trials of ``rst_n`` alone follow, with
  one and two flips, in which ECC_INJECT keeps its value and the entries added
  once the ways have cleared must carry its flips. The test follows
  inject_reset in its sign-off run.
- power_up starts with both resets low from time 0, releases ``rst_n`` after
  about 60 ns and ``presetn`` 1 to 2 us after time 0, and never writes
  ECC_INJECT. A lookup that is not a clean hit fails in category power_up.

The usual start releases ``presetn`` before ``rst_n``, so a run that begins
with power_up takes that test's own start instead, and power_up fails in any
other place. The resets run of sign-off is ``power_up,resets`` with
``+verilator+rand+reset+2 +verilator+seed+7``, so it starts from random flops
with power_up's start, and resets follows. One start can pass by chance when
the flops leave the copy at a value that flips nothing, so ``make sim`` also
runs power_up from Verilator seeds 1 to 8, each with its own ``+seed``.

Both tests fail on the RTL of commit 2c6189e, in which the core reset did not
clear the copy, and pass on the RTL of commit b04ce37 at both clocks. The
figures are from inject_both_resets at ``+seed=1`` and from power_up at the
eight starts of ``make sim``:

.. list-table::
   :header-rows: 1

   * - test
     - ``clk`` period
     - 2c6189e
     - b04ce37
   * - inject_both_resets
     - 941 ps
     - 11 of 20 trials fail
     - passes
   * - inject_both_resets
     - 888 ps
     - 12 of 20 trials fail
     - passes
   * - power_up
     - 941 and 888 ps
     - fails from starts 1 to 7, passes from start 8
     - passes from all eight

In every failing trial all 16 entries fail, before and after ``presetn`` ends,
and ECC_INJECT still reads zero. Every trial with ``presetn`` falling with
``rst_n`` fails and none with it 20 ns later, where the toggle reaches the core
after its reset. The starts that fail leave every entry corrected, or
uncorrectable from start 6. At 941 ps, inject_both_resets' first trial and
sign-off's resets run begin:

.. code-block:: text

   cycle 546: 1 ECC_INJECT writes, last 8180, then presetn 0 ps after rst_n
   ERROR cycle 1112 inject_reset: header accepted at cycle 1098, key 0011223344550001: hit 0 corrected 0 uncorrectable 1, expected a clean hit
   ERROR cycle 459 power_up: header accepted at cycle 445, key 0011223344550001: hit 1 corrected 1 uncorrectable 0, expected a clean hit

The core reset clears the copy, so after ``rst_n`` alone the flips come back
only through the APB side's announcement once it sees the core leave reset.
Without that announcement every run still passed, and the two trials of
``rst_n`` alone now fail with 16 wrong descriptors each (inject_both_resets at
both clocks, on a copy of the RTL without the announcement). Both trials pass
on 2c6189e, whose copy kept its value through the core reset.

A simulated synchronizer never resolves late, so the toggle's arrival is not
swept across the end of the core reset edge by edge. The partitions' design
files do not list the two tests, and they were not run at gate level.

ECC_INJECT change window
------------------------

The interface specification bounds the table writes that an ECC_INJECT change
reaches. Writes injected from 32 core cycles after the APB write completes take
the new value, and a write whose slot comes by the fifth ``clk`` edge after the
completing ``pclk`` edge never does. The inject_window test checks both
bounds.

Each trial starts with the update FIFO empty, no lookup in flight and the old
value written at least 48 cycles before. The write to ECC_INJECT starts at the
``pclk`` edge that puts its completion in a chosen quarter of the ``clk``
period, and one ADD is sent so that its first slot lands at a chosen ``clk``
edge. The testbench measures both ends:

- the completion is the ``pclk`` edge at which ``apb_pready`` is high;
- the slot is the fourth ``clk`` edge after the one that samples the ADD's
  ``upd_credit`` pulse, and ``hdr_ready`` must be low at it;
- edges are counted from the completion, with edge 1 the first ``clk`` edge
  after it and an edge at the same instant counted as 0.

The changes run in a cycle from clean to one flip, to two flips, to clean, to
two flips, to one flip and back to clean, at positions outside the key field.
Every trial writes its own location, and its key shares no bucket with any
other written word, so the lookup's hit, corrected and uncorrectable flags show
which value the entry carries. Every slot offset from -3 to 40 meets each
change once, and offsets 4 to 7 and 30 to 33 meet each change in every quarter
of the period, 408 trials in all. Up to edge 5 the entry must carry the old
value, from edge 32 the new one, and in between either but nothing else.
Failures count in category inject_window. Between the bounds the scoreboard
also accepts the descriptor of the other value.

.. list-table::
   :header-rows: 1

   * - design
     - clock
     - latest edge with the old value
     - earliest edge with the new value
     - result
   * - RTL
     - 941 ps
     - 5
     - 6
     - pass
   * - RTL
     - 888 ps
     - 5
     - 6
     - pass
   * - gate of the core copy held open
     - 941 and 888 ps
     - 3
     - 4
     - fail, 48 inject_window errors and 48 wrong descriptors
   * - ``inject_change`` inverted
     - 941 and 888 ps
     - 3
     - 4
     - fail, 48 inject_window errors and 48 wrong descriptors

The figures come from the runs inject_window and ecc,inject_window at each
clock, which give the same edges. The two failing designs are scratch copies
of the RTL, one with ``.reset_open(1'b1)`` on ``u_inject_gate`` of
``clt_core_bridge`` and one with ``inject_change`` set to
``rst_n && (toggle_seen == toggle_before)``, built with the Verilator command
of ``tb/sim.mk``. The RTL switches from the old value to the new one at the
same edge in every phase, because in a zero-delay simulation the synchronizer
takes the toggle at the first ``clk`` edge after the completion. Its first
new-value write therefore sits one edge past the specified bound, and a copy
taken two cycles early fails at edges 4 and 5.

Mutants
-------

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and passes a level when at least 85% and 70% of them make some
run fail or hang. The draw is taken from each expression's own text with a fixed
seed, so a run on the frozen RTL gives the same set every time. The top's whole
sign-off run and our run ``mut_0`` gave the same nine survivors. Sign-off lists
survivors only in its notes and ``mutants.csv``, so they are recorded here.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - ``clt_top``
     - all
     - 26 of 30 (run ``mut_0``)
     - 26 of 30 (run ``mut_1``)
   * - ``clt_top``
     - control
     - 15 of 20 (run ``mut_0``)
     - 15 of 20 (run ``mut_1``)
   * - ``clt_front``
     - all
     - 27 of 30 (whole sign-off run at the RTL freeze)
     - 28 of 30 (run ``mut_front_1``)
   * - ``clt_front``
     - control
     - 20 of 20 (whole sign-off run at the RTL freeze)
     - 20 of 20 (run ``mut_front_1``)
   * - ``clt_way``
     - all
     - 29 of 30, 1 set aside (whole sign-off run at the RTL freeze)
     - 29 of 30, 1 set aside (run ``mut_way_1``)
   * - ``clt_way``
     - control
     - 16 of 20 (whole sign-off run at the RTL freeze)
     - 18 of 20 (run ``mut_way_1``)

The runs are ``signoff run signoff/LEVEL.toml --only mutants -j 2`` with their
output in ``build/signoff/RUN``. With the new checks in place the bench and
coverage checks pass at every level (runs ``bench_1``, ``bench_front_1`` and
``bench_way_1``).

Sign-off still lists 14 survivors after the new checks. Eight of them are
equivalent by the arguments below (top 9, 24, 25, 92 and 97, front 1 and 12,
way 95), which sign-off's own proof cannot reach. Six are not equivalent and no
sign-off run catches them (top 21, 90, 102 and 108, way 16 and 105). Every
level stays above both bars.

Survivors
~~~~~~~~~

Numbers are sign-off's own, from ``mutants.csv``. Lines are in the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 9 5 22 34 30

   * - level
     - #
     - module, line
     - change
     - outcome
   * - front
     - 0
     - ``clt_front``, 162
     - the MAC limit for T = 1 becomes HLEN > 14 instead of HLEN > 12
     - caught by parse (every HLEN with either T bit)
   * - way
     - 93
     - ``clt_way``, 240
     - ``choose_slot1`` becomes ``hit1``: slot 1 wins whenever it hits
     - caught by commands and review (both slots)
   * - way
     - 108
     - ``clt_way``, 239
     - ``slot1_newer`` stuck at 1, with the same effect as 93
     - caught by commands and review (both slots)
   * - top
     - 9
     - ``clt_front_hash`` in ``u_hash3``, 40
     - one bucket bit inverted (a zero tap of the parity set to 1)
     - equivalent, see hash bucket bits
   * - top
     - 24, 25
     - ``clt_front_hash`` in ``u_hash1`` and ``u_hash0``, 40
     - one bucket bit inverted
     - equivalent, see hash bucket bits
   * - front
     - 1, 12
     - ``clt_front_hash`` in ``u_hash1`` and ``u_hash3``, 40
     - one bucket bit inverted
     - equivalent, see hash bucket bits
   * - top
     - 92, 97
     - ``clt_result_fifo``, 52, and ``clt_clock_gate`` in entry 21, 12
     - the gate of result FIFO entry 4 or 21 stays shut in reset
     - equivalent, see result FIFO entries
   * - way
     - 95
     - ``clt_way``, 81
     - a lookup request is decoded while the way clears its SRAMs
     - equivalent in the top, see lookups during the clear
   * - way
     - 16, 105
     - ``clt_way``, 152 and 151
     - ``checked_lookup`` is 1 in every cycle out of reset
     - not caught, see idle way outputs
   * - top
     - 90
     - ``clt_core_bridge``, 79
     - the ECC_INJECT copy is taken in every cycle in which the synchronized
       toggle does not change
     - caught by inject_window, see crossings
   * - top
     - 108
     - ``clt_apb_regs``, 172
     - ``core_in_reset_before`` stuck at 1: the toggle flips in every ``pclk``
       cycle while the core runs
     - not caught, see crossings
   * - top
     - 102
     - ``clt_core_bridge``, 34
     - the counter is captured in every cycle of the request, not once
     - not caught, see crossings
   * - top
     - 21
     - ``clt_counters``, 38
     - bit 26 of LOOKUPS stuck at 0
     - caught only by counter_carry, outside sign-off, see counter carries

Sign-off also set aside way mutant 27 by its own rule for RAM pins (chip enable
held high in lookups), without a proof.

Why the parse and both-slot runs missed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parse run built its MAC-limit headers with the model's ``build_header``
at their own HLEN. The model wrote the MAC bytes that fall past byte 63
through a negative part-select, which the simulator wraps into the first bytes
of the window. From HLEN 13 (T = 1) or 14 (T = 0) up, nearly every such header
also had a bad preamble, WBID or flag and failed to parse whatever the limit
was. The model now drops those bytes, and its self-test checks every byte of a
header built at each HLEN with either T bit. The parse run also sweeps every
HLEN with either T bit for a key in the table. A front whose T = 0 limit is two
HLEN too high now gives six wrong descriptors among the random headers and two
in the sweep.

In the both-slot check the DELETEs of the two slots were sent while the two
lookups were still queued. A DELETE of slot 0 that overtakes a lookup leaves
slot 1's entry as an allowed outcome, so a way that always takes slot 1 passed.
The DELETEs now wait until both descriptors are out.

Hash bucket bits
~~~~~~~~~~~~~~~~

Each of these mutants inverts one bit of one way's bucket for every key. The
bucket goes nowhere but to its way, where it is the SRAM row and bank of every
write, clear and lookup of that way. Writes and lookups are hashed by the same
instance in the front, from the clean key. The mutant therefore maps every
access to bucket b onto bucket b with one bit inverted, a one-to-one map that
is the same for every access. After a reset the way clears all 512 buckets, so
both designs start from the same empty table, and by induction over the
accesses the mutant's bucket with the inverted bit holds exactly what the
RTL's bucket b holds.
Every lookup reads the same two words and every way output is the same in
every cycle. Two keys collide in the mutant exactly when they collide in the
RTL, so the CPU's placement by the specified hash stays right. Idle cycles
differ only in which bank's held read data is registered, and ``lkp_*`` are
zero in those cycles.

Sign-off's proof cannot show this because it cuts out the SRAMs, whose address
pins then differ.

Hash taps
~~~~~~~~~

A way hash whose taps differ from the specified CRC-16 leaves the table
self-consistent, because writes and lookups pass through the same instance.
Only the placement that the specification fixes can show it: an ADD to the
slot that holds a key of the same specified bucket overwrites that key. The
bucket_collisions test checks this in every way. Its partner keys are found
by search through the model's hash, and the first key of each pair must miss
once its partner is written. Besides the model's comparison of every
descriptor, each lookup's hit or miss is checked in a category of its own
(collision).

We built the testbench on nine scratch copies of the RTL, each with way 3's
tap of key bit 63 inverted for one bucket bit (0 to 8), with the Verilator
command of ``tb/sim.mk``. bucket_collisions fails on every copy at 941 ps,
with 15 to 18 collision errors and as many wrong descriptors, and the run
commands,bucket_collisions fails on each at 941 and 888 ps. On the RTL the
test passes at both clocks and adds 3 us of simulated time. The commands run
alone already failed on the copies for bits 0 and 2, through its colliding
pairs.

Mutant 10 of the top's current draw is not such a tap. Bucket bit 8 of way 3
has no tap on key bit 63, so Yosys folds that input of the parity to a
constant 0. The mutant sets it to 1, which inverts bucket bit 8 of way 3 for
every key and falls under section Hash bucket bits. A scratch copy with that
bit inverted passes commands,bucket_collisions at both clocks.

.. list-table::
   :header-rows: 1

   * - ``--only mutants`` on ``clt_top``
     - before inject_window
     - with inject_window, run ``mutants-941``
   * - all
     - 25 of 30 (83.3%, 85% needed), survivors 5, 10, 21, 24 and 25
     - 26 of 30 (86.7%), survivors 10, 21, 24 and 25
   * - control
     - 16 of 20 (80%, 70% needed), survivors 90, 92, 97 and 106
     - 18 of 20 (90%), survivors 97 and 106, with 92 set aside by sign-off's
       rule and redrawn

Mutants 24 and 25 invert a whole bucket bit of ways 1 and 0, and 21 is the
LOOKUPS carry of section Counter carries. Mutant 5 holds the gate of the
core's ECC_INJECT copy open, so the copy is taken in every cycle and a change
reaches table writes two cycles early. The run ecc,inject_window now catches
it, and control mutant 90 (``inject_change`` inverted) as well, so the top
meets both bars. Sign-off notes that the design's own bench alone catches
83.3% of the draw for all modules, which is what binds at a release.

Result FIFO entries
~~~~~~~~~~~~~~~~~~~

In reset the gate of each result FIFO entry opens and the entry loads whatever
the merge presents. The mutant leaves entry 4 (or 21) as it was instead. After
the reset the count is zero and both pointers are zero. The output register
takes an entry only when the count is not zero, and then the one at the read
pointer. The entries from the read pointer up to the count have all been
pushed since the reset, and a push opens the entry's gate in both designs. The
value loaded in reset is therefore never read, and no output changes.

Lookups during the clear
~~~~~~~~~~~~~~~~~~~~~~~~

The mutant lets a way decode a lookup that reaches its pins while it still
clears its SRAMs. In the top that never happens. The front and the ways take
the core reset through the same number of flops, so the front's opcodes are
idle when the clear starts, and ``hdr_ready`` stays low until all four ways
report ``init_done``. The interface specification states this for the way's
ports. Only a top that broke it could tell the two apart.

Idle way outputs
~~~~~~~~~~~~~~~~

With ``checked_lookup`` always 1 the way drives its compare of whatever it last
read onto ``lkp_*`` in cycles without a lookup. The interface specification
says these outputs carry no meaning to the top, which times them by its own
pipeline. The merge forms a descriptor from them in idle cycles, but
``desc_valid`` is low, so nothing is counted or pushed. The result's output
register still loads that descriptor while it is empty, so the mutant changes
``res_data`` while ``res_valid`` is low. The specification does not define
``res_data`` there, so no test may judge it. The mutant is not equivalent at the
ports and stays as a survivor.

Crossings
~~~~~~~~~

Mutants 90, 102 and 108 break the held-data rule of a clock-domain crossing but
keep every value that crosses correct in a zero-delay simulation.

- 90 copies ECC_INJECT into the core one core cycle after the ``pclk`` edge that
  changes it, where the RTL waits for the toggle, some three or four cycles.
  The specification now also bars a change from any table write whose slot
  comes by the fifth ``clk`` edge after the write completes, and inject_window
  catches it (section ECC_INJECT change window).
- 108 makes the core copy ECC_INJECT again after every ``pclk`` edge. A write's
  new value arrives in the same cycle as in the RTL, because the write flips
  the toggle in both. When ``presetn`` clears ECC_INJECT, the mutant may take the
  cleared value during the reset. The RTL takes it during the reset only when
  the toggle stood at 1, and otherwise after the reset ends.
- 102 keeps capturing the counter while the request is up, so a read returns
  the counter as it stood a few cycles later, still during the read.

For 102 and 108 the interface specification fixes only that a counter read
returns a value held at one instant during the read, and that a change of
ECC_INJECT applies from 32 core cycles after its write. Each stays inside that,
so no test written from the specification can catch it in simulation. In silicon each
samples a multi-bit value while it changes. They are not equivalent and stay
as survivors. The crossing check of sign-off judges the real RTL's schemes.

Counter carries
~~~~~~~~~~~~~~~

Mutant 21 shows only once LOOKUPS reaches 2^26 = 67,108,864 descriptors, which
is 63 ms of traffic at one lookup per clock. The counter_carry run reaches it.
It passes on the RTL in 724 s of simulation. We built sign-off's mutated
netlist of run ``mut_1`` into the testbench with sign-off's own build command
and ran counter_carry with mutant 21 on, which failed as it should:

.. code-block:: text

   ERROR cycle 67109348 register: counter at 040: seen 00000040 error 0, expected 04000040
   BENCH FAIL

A run of that length is far past the 40 s that sign-off's runs share, so
counter_carry is not among the sign-off runs, and mutant 21 stays a survivor of
sign-off's check.

Release 1.1: counter clear
--------------------------

Release 1.1 added COUNTER_CLEAR. Its testbench change was a patch against
release 1.0, applied with the RTL patch to a copy, and is part of ``tb/`` and
the model from release 2.0 on. It teaches the reference model the register,
makes the apb run read 0x05C as COUNTER_CLEAR and take 0x060 as its unused
address, and adds four runs, which ``make sim`` runs with the others.
Sign-off allows twelve runs in a design file, so the top's design file lists
the four after inject_reset in its last run.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it drives
   * - counter_clear
     - each counter alone and all seven, random masks with bits 31:7 set, a
       write of zero, read, clear and read again, HITS above LOOKUPS after a
       partial clear, reads that never clear, clears back to back in traffic,
       reads of COUNTER_CLEAR, and the fifth access cycle of a clear and of a
       counter read
   * - clear_events
     - a lookup in every cycle across the clear for each descriptor counter,
       command bursts for CMD_DONE and CMD_REJECTED, and dropped commands,
       with the model clearing at the same edge as the RTL
   * - clear_core_reset
     - a write while the core is in reset, ``rst_n`` falling at 42 points from
       66 ns before ``pclk`` edge 2 to edge 5 for clears and counter reads,
       writes one to six ``pclk`` cycles after ``rst_n`` rises, and both resets
       in each cycle
   * - clear_apb_reset
     - ``presetn`` in each cycle of a clear at three phases (all named counters
       cleared at one edge, or none), a write in the first cycle after
       ``presetn``, the same with the core in reset, and a transfer held
       through ``presetn``, which clears twice

Each run was seen to fail on a copy of the patched RTL with a planted fault:
the clear ignored, applied to the wrong counter, applied after the event in its
cycle, held for every cycle, sent by reads, taken without the handshake, taken
from bits 7:1, or a COUNTER_CLEAR read crossing to the core. The runs also
found a fault that release 1.0 shares. A counter read or clear that the master
drops in its own reset completed in ``presetn``'s synchronizer tail, with the
counter value on ``apb_prdata`` while the bus was idle. The RTL now ends such
a transfer unanswered (review table, row 27).

The mutants check of release 1.1's configuration drew from the patched RTL,
so its set differed from release 1.0's. In the trial run of that configuration
it passed both draws. Its survivors are release 1.0's mutants 9, 24, 25, 92 and
97 (shown equivalent above), 21 (caught by ``make sim-long``) and 90 (a
crossing, above), and one new one, 106, which holds ``core_in_reset_before`` of
``clt_apb_regs`` at 1. The ECC_INJECT toggle then flips in every ``pclk``
cycle while the core runs, and the core copies the same value again and
again. A write still applies within the 32 core cycles that the specification
gives, so no test from the specification can catch it in simulation. Like 90
and 108 it breaks the held-data rule of the crossing and stays a survivor.
Every mutant on the new lines of the patch was caught.

What the runs take as given:

- Two rejections in one core cycle cannot be made from the ports, because a
  rejection counts in the cycle after its take-out, which frees a FIFO entry.
  Drops and rejections are each tested at the clear's edge.
- A simulated synchronizer never resolves late, so the clear lands on the
  fourth ``clk`` edge after the request leaves, never the fifth that the
  specification also allows. A design that clears on the fifth edge would fail
  clear_events.
- The command counters' edges come from release 1.0's engine, since the
  specification gives none.
- "Four or more ``pclk`` cycles after ``rst_n`` rises" is read as the fourth
  cycle after the rise.

Release 2.0
-----------

Release 2.0 folds release 1.1's counter clear into ``rtl/``, ``tb/`` and the
model, and makes ID bits 7:0 the revision field (interface specification,
section Revision field). ``tb/`` now tests the design as it stands. The four
counter clear runs are part of ``make sim`` and of the top's design file, where
they follow inject_reset in its last run as before.

ID check
~~~~~~~~

The reference model holds the ID as three fields: 0x434C54, base revision 2
and metal-only fix 0. It therefore expects 0x434C5420. The testbench compares
all 32 bits as four-state values, so an unknown bit fails as well as a wrong
one. The ID is read:

- in the apb run, first, then after a write of all ones and after a write of
  zeros;
- in the apb run, as the first access after each ``presetn``, where the compare
  was a plain inequality before and let an unknown bit pass;
- in the core_reset run, while the core domain is in reset.

Both runs are among sign-off's runs. We ran the new check against the folded
RTL at commit fef90d1, which still read 0x434C5401. The apb and core_reset runs
failed on every ID read, and the other 14 runs and the model's self-test
passed:

.. code-block:: text

   ERROR cycle 358 id: ID: seen 434c5401 (base revision 0, metal fix 1) error 0, expected 434c5420
   ERROR cycle 4917 apb_reset: first access after presetn: ID 434c5401 error 0 aborted 0, expected 434c5420
   FAILED apb_reset: 2
   FAILED id: 3
   BENCH FAIL

With the revision field merged (commit 8186f3b) every run of ``make sim``
passes. We then flipped each revision bit in turn in a copy of the RTL, by
setting the ``REVISION`` value of ``clt_apb_regs`` to 0x21, 0x22, 0x24, 0x28,
0x30, 0x00, 0x60 and 0xA0. The apb and core_reset runs failed for all eight,
for example:

.. code-block:: text

   ERROR cycle 358 id: ID: seen 434c5421 (base revision 2, metal fix 1) error 0, expected 434c5420

No mutant of sign-off's draw falls on the revision field, so these runs are
what shows that a flipped revision bit is caught. The tie cells are simulated
by the behavioural models in ``model/cells``, so the RTL runs check the value
and not the cells' connections. Sign-off's gatesim runs the same bench on the
synthesized and final netlists, with the cells from Liberty, and checks those.

Partition benches
~~~~~~~~~~~~~~~~~

The way's and the front's design files run the top's testbench with the top's
RTL among the bench files. The revision wrapper and its tie cell models were
missing there, so their bench no longer built once the revision was merged:

.. code-block:: text

   error run: the bench does not build: %Error-MODMISSING: rtl/common/clt_revision_bit.sv:13:3:
   Cannot find file containing module: 'TIEHIx1_ASAP7_75t_R'

Both lists now name ``rtl/common/clt_revision_bit.sv`` and the two tie cell
models. The partitions' RTL has not changed, but they share the bench and the
APB registers, so their function checks were run as well.

Stash indexes
~~~~~~~~~~~~~

Front mutant 7 inverts bit 3 of ``req_loc``, so every stash write and stash
clear lands on the index with bit 3 inverted. Lookups compare every stash
entry, so the stash's contents are only permuted. The permutation shows only
where the index decides between copies of one key, as it does between two
copies with equal versions. The stash run
caught the mutant on release 1.1 (commit 3bb8cc4, run ``build/so_r11_front``)
and no longer caught it on the folded RTL (commit d45e2ac, run
``build/so_base_front``), although neither the front nor the stash run
had changed. The run drew its stash indexes at random, and after the fold no
draw placed two equal versions where the inverted bit changes their order.

The stash run now ends with a sweep over the index bits. For each bit it writes
one key twice with equal versions and different data, first at an index with
the bit clear and then at the same index with the bit set, and looks the key
up before and after the lower copy is deleted. The specification gives the
lower index on equal versions. An inverted bit returns the upper copy, and a
bit stuck at either value puts both writes on one index, where the later one
wins. Mutant 7 now fails the stash run with two wrong descriptors.

Run figures
~~~~~~~~~~~

The release 2.0 figures are from ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit 329bf32, with its output in
``build/so_bench`` (top), ``build/so_bench_way`` and ``build/so_bench_front``.
The folded column is the same run without lock on a copy of commit d45e2ac
(``build/so_base`` and ``build/so_base_front``). Release 1.1's figures are
those of its configuration ``clt_top_eco1`` in the release 1.1 sign-off run.

.. list-table::
   :header-rows: 1

   * - top
     - release 1.1 (``clt_top_eco1``)
     - folded, d45e2ac
     - release 2.0, 329bf32
   * - bench runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 100%
     - 100% (602 of 602)
     - 100% (603 of 603)
   * - branches covered
     - 99.6%
     - 99.6% (225 of 226)
     - 99.6% (227 of 228)
   * - mutants caught, all
     - 86.7% (26 of 30)
     - 86.7% (26 of 30)
     - 86.7% (26 of 30)
   * - mutants caught, control
     - 80% (16 of 20)
     - 80% (16 of 20)
     - 85% (17 of 20, 1 set aside)
   * - lookups per clock, latency
     - 0.966, 14 cycles
     - 0.966, 14 cycles
     - 0.966, 14 cycles

.. list-table::
   :header-rows: 1

   * - partition
     - release 1.0 (runs ``mut_way_1``, ``mut_front_1``)
     - folded, d45e2ac
     - release 2.0, 329bf32
   * - way, mutants all and control
     - 29 of 30 (1 set aside), 18 of 20
     - not run
     - 29 of 30 (1 set aside), 18 of 20
   * - way, lines and branches
     - not recorded
     - not run
     - 100% (52 of 52), 100% (17 of 17)
   * - front, mutants all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - front, lines and branches
     - not recorded
     - 100% (130 of 130), 97.6% (41 of 42)
     - 100% (130 of 130), 97.6% (41 of 42)

The extra branches of release 2.0 are the two arms of the revision wrapper's
choice of tie cell, both reached because bit 5 is high and the others low. The
one branch that no run reaches at the top and in the front is the clamp of the
front's credit count at 24 (``clt_front.sv``, line 145). The top returns one
credit for each descriptor taken off the result link, and each of those came
from a header that took a credit, so the count never exceeds 24 from any input.

Sign-off set control mutant 92 of the top aside by its own rule, without a
proof, and drew mutant 110 in its place, which the apb run catches. In the
folded run 92 was drawn and survived. Either way it is the result FIFO entry
shown equivalent above.

Survivors
~~~~~~~~~

The top's survivors are release 1.1's, at their lines in the release 2.0 RTL.
None of them could be given a test from the specification, so each stays
listed with its reason.

.. list-table::
   :header-rows: 1
   :widths: 9 8 27 56

   * - level
     - #
     - module, line
     - outcome
   * - top
     - 9, 24, 25
     - ``clt_front_hash``, 40
     - equivalent, see hash bucket bits
   * - top
     - 97 (92)
     - ``clt_clock_gate``, 12 (``clt_result_fifo``, 52)
     - equivalent, see result FIFO entries
   * - top
     - 21
     - ``clt_counters``, 39
     - caught only by counter_carry, see counter carries
   * - top
     - 90
     - ``clt_core_bridge``, 88
     - not caught, see crossings
   * - top
     - 106
     - ``clt_apb_regs``, 207
     - not caught, see release 1.1 and crossings
   * - way
     - 95
     - ``clt_way``, 81
     - equivalent in the top, see lookups during the clear
   * - way
     - 16, 105
     - ``clt_way``, 152 and 151
     - not caught, see idle way outputs
   * - front
     - 1, 12
     - ``clt_front_hash``, 40
     - equivalent, see hash bucket bits

``make sim-long`` passes counter_carry on the release 2.0 RTL in about 600 s. We ran
counter_carry once more on the mutant bench that sign-off built for the top's
run at commit 8186f3b, with mutant 21 on, and it failed as in release 1.0:

.. code-block:: text

   ERROR cycle 67109348 register: counter at 040: seen 00000040 error 0, expected 04000040
   BENCH FAIL

Open items
~~~~~~~~~~

What the runs take as given, and what they do not check:

- The clear lands on the fourth ``clk`` edge after the request leaves, never
  the fifth that the specification also allows, because a simulated
  synchronizer never resolves late. A design that clears on the fifth edge
  would fail clear_events.
- Two rejections in one core cycle cannot be made from the ports. Drops and
  rejections are each tested at the clear's edge.
- The command counters' edges come from the engine, since the specification
  gives none.
- "Four or more ``pclk`` cycles after ``rst_n`` rises" is read as the fourth
  cycle after the rise.
- No run drives a master that holds a transfer into ``presetn`` and checks that
  ``apb_pready`` stays low in the synchronizer's tail.
- The model expects revision 0x20 exactly. A metal-only fix that changes the
  revision fails the apb and core_reset runs on its own netlist unless the
  model's ``ID_METAL_FIX`` is changed with it.
- The partitions' design files end with inject_reset, as in release 1.1, so
  the four counter clear runs count only for the top's checks.
- Gatesim and ``make sim-four-state`` were not run on the release 2.0 bench.

Release 2.1
-----------

Release 2.1 is a metal-only fix of the routed release 2.0 top. In release 2.0,
``apb_pready`` and ``upd_ready`` are registers that take their synchronous
reset at the same edge as the logic behind them. At the edge where that
logic's synchronized reset takes hold, the register still samples the old
reset, so for one cycle the port shows ready while the logic is in reset. The
sender then completes a transfer that the logic drops (design review, rows 18
to 23). Release 2.1 ANDs each port with the synchronized reset of its own
logic: the APB reset synchronizer's output for ``apb_pready`` and the top's
core logic reset for ``upd_ready``. The gate of ``upd_ready`` takes
``front_rst_n``, which is registered from the same synchronizer output at the
same edge as the core logic reset, so the testbench sees no difference.

``rtl/``, ``tb/`` and the model stay as release 2.0 has them. The testbench
change is ``eco/ready_tb.patch``, applied after ``eco/revision_tb.patch``.
``eco/bench.mk`` builds the patched testbench on two copies under
``build/eco_bench``:

.. list-table::
   :header-rows: 1

   * - target
     - RTL patches
     - passes when
   * - ``make sim-eco-bench``
     - ``revision.patch``, ``ready.patch``
     - all twelve runs pass
   * - ``make sim-eco-bench-release20``
     - ``revision.patch``
     - ready_apb and ready_update fail, each in its own category, and the
       other runs pass or fail only in ready_port (below)

Sign-off allows twelve runs, so the two new tests join existing runs. The run
list is ``ECO_TB_RUNS`` in ``eco/bench.mk``. It is the release 2.0 list with
core_reset run as ``core_reset,ready_update`` and apb as ``apb,ready_apb``.
``TB_RUNS`` in ``tb/sim.mk`` stays as release 2.0 has it.

Edges of the resets
~~~~~~~~~~~~~~~~~~~

Both reset synchronizers have two flops, and the top's core logic reset is one
more register behind the core synchronizer. Counted from the edge at which the
first stage takes the fall, the logic behind each port is in reset as follows,
and the port must be low from that edge until the logic runs again:

.. list-table::
   :header-rows: 1

   * - port
     - logic in reset from
     - first edge that must see the port low, after the reset falls
   * - ``apb_pready``
     - the next ``pclk`` edge
     - the third, or the fourth with the second-edge outcome
   * - ``upd_ready``
     - the second ``clk`` edge after it
     - the fourth, or the fifth with the second-edge outcome

Here the first edge after the fall is edge 1. The port falls at the edge
before the first one that must see it low, which is the second or third
``pclk`` edge for ``apb_pready`` and the third or fourth ``clk`` edge for
``upd_ready``. A transfer that completes before then completes normally, and
the reset then clears its effects.

A simulated first stage never resolves late. The sign-off rules for the
testbench forbid forcing the synchronizer by its hierarchical name and DPI,
and every run must also pass on the netlists. We therefore choose the outcome
at the port. A first stage that resolves late to the old value behaves exactly
as if the reset had fallen just after that edge. For the first-edge outcome
the testbench drives the reset 20 ps before a clock edge (``SYNC_MARGIN_PS``),
and for the second-edge outcome 20 ps after it, and the checker expects the
reset to take hold one edge later in the second case. Gate-level simulation in
sign-off has no cell delays, so the same 20 ps choose the same outcome on a
netlist.

APB transfers in presetn
~~~~~~~~~~~~~~~~~~~~~~~~

The test ready_apb drives four kinds of transfer:

- a read and a write of MON_CTRL, which are answered in the first access
  cycle;
- a read of CMD_REJECTED and a write to COUNTER_CLEAR that names the five
  descriptor counters, which cross to the core and are answered in the fifth
  access cycle.

``presetn`` falls in cycle m of the transfer, 0 being the setup cycle, from
two cycles before the setup cycle to the last access cycle, with each
outcome. The cycles before the setup cycle are swept because the case of row
23 is a transfer set up in the synchronizer's tail. ``presetn`` lasts 50 or
60 ns, and its rise takes either outcome at random. The master holds the
transfer until ``apb_pready``, which also covers release 2.0's open item of a
master that holds a transfer into ``presetn``. Each COUNTER_CLEAR case is also run with a
master that drops the transfer once the APB logic is in reset, as a master in
its own reset does, because in the held case a later clear hides an earlier
one. This gives 64 trials.

At every ``pclk`` edge, from three cycles before the setup cycle to four
cycles after the expected completion, the test checks that:

- ``apb_pready`` is high in exactly one cycle. This is the last access cycle
  if it comes before the cycle in which the APB logic's reset takes hold.
  Otherwise it is the cycle in which the logic, running again, answers the
  held transfer, which is the first cycle that the logic runs for MON_CTRL and
  the fifth for a counter. A dropped transfer gets no ``apb_pready``;
- ``apb_pslverr`` is low with ``apb_pready``, since the core runs;
- ``apb_prdata`` is zero, except with ``apb_pready`` on a read, where it holds
  MON_CTRL's value from before the reset (0x0E) or after it (zero), or the
  counter. In the one cycle in which the reset cuts a read off while
  ``apb_pready`` is low, it may hold zero or the read's data.

After a MON_CTRL write, MON_CTRL must hold the written value if the write was
taken after the reset, and zero if it completed before. A COUNTER_CLEAR trial
looks up the counting key in every core cycle. Each named counter must then
hold the number of descriptors counted from the last expected clear. A clear
lands at the fourth ``clk`` edge after its request leaves the ``pclk`` side,
which is at the edge that ends access cycle 1, or for a transfer taken again,
at the edge after the logic starts it.

The testbench's APB monitor, which watches every run, now also requires
``apb_pready`` low from the third edge that it counts in ``presetn``
(category ready_port), and it allows ``apb_prdata`` in a read's cut-off
cycle.

Update commands around rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test ready_update offers one command on the update link at each of the
first six ``clk`` edges after ``rst_n`` falls, with each outcome, in 12
trials. The sender holds all 16 credits, as it may. The
fall of ``rst_n`` is placed against the command, so the command arrives
before, at and after the edge at which the top's logic reset takes hold.
``rst_n`` lasts 46 to 50 core periods and its rise takes either outcome. A
second command is then offered without a credit at the edge before
``upd_ready`` is first seen high, at that edge or at the next one.

The test checks that:

- ``upd_ready`` is high at every edge up to the one at which the top's logic
  reset takes hold, low from the next edge up to the first edge at which that
  logic runs again, where the register rises, and high after that. The first
  edge that sees it high again is the fourth after the first stage takes the
  rise;
- the command at the fall is taken only at an edge that sees ``upd_ready``
  high. The reset then discards it, as the specification says;
- the command at the rise is ignored at the edge that sees ``upd_ready`` low
  and taken at the others. Once the ways are clear and every command has taken
  effect, both keys are looked up against the model;
- the link returns 16 credits after the reset, and one more for a command
  taken at the rise.

The core monitor now also requires ``upd_ready`` low from the fourth edge that
it counts in ``rst_n`` (category ready_port).

We checked the command and credit checks on a copy of the release 2.1 RTL
whose command FIFO drops a command that arrives before the first credit is
returned. ready_update failed on each of the four trials with a command at the
first edge that sees ``upd_ready`` high, in the lookup of its key and in the
credits:

.. code-block:: text

   ERROR cycle 1778 result: header accepted at cycle 1764: seen 000000000000000003449f532b975b2b, expected 9350bc129f1ac70003449f532b975b2b
   ERROR cycle 1792 ready_update: rst_n with the first-edge outcome, command at edge 2: 16 credits after the reset with a command at edge 0 of upd_ready, expected 17

Outcomes on release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

With h the cycle in which the APB logic's reset takes hold (h = m + 2 for the
first-edge outcome and m + 3 for the second), release 2.1 gives:

.. list-table::
   :header-rows: 1

   * - transfer
     - completes before the reset
     - taken again after the reset
   * - MON_CTRL read or write
     - h 2 or more
     - h 0 or 1 (m = -2, or m = -1 with the first-edge outcome)
   * - counter read or COUNTER_CLEAR
     - h 6 or more
     - h 5 or less (m up to 3, or up to 2 with the second-edge outcome)

A MON_CTRL write that completes before the reset is then cleared by it, and
one taken again holds its value afterwards. The number of clears that the
core sees for a COUNTER_CLEAR held through ``presetn`` is:

.. list-table::
   :header-rows: 1

   * - ``presetn`` in cycle
     - first-edge outcome
     - second-edge outcome
   * - -2
     - 1
     - 1
   * - -1
     - 1
     - 2
   * - 0, 1, 2
     - 2
     - 2
   * - 3
     - 2
     - 1
   * - 4, 5
     - 1
     - 1

A write whose request left before the reset (h of 2 or more) is cleared once
before the reset, and once more when it is taken again (h of 5 or less). With
the dropped transfer the core sees no clear for h of 1 or less and one clear
otherwise, and all named counters are cleared at one edge. On release 2.0 the
cases with h = 5, which are cycle 3 with the first-edge outcome and cycle 2
with the second, give one clear, since the master completes the write in the
cycle in which the APB logic is in reset.

Release 2.0 and release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the release 2.0 RTL, with only the revision raised so that the ID check
passes, ready_apb failed in the 10 of its 64 trials in which the ready
register rises at the edge where the APB logic's reset takes hold. These are
MON_CTRL at h = 1 and the counter transfers at h = 5. ready_update failed in
all 12 trials, since ``upd_ready`` is high one edge too long at every core
reset:

.. code-block:: text

   ERROR cycle 1297 ready_apb: MON_CTRL read, presetn in cycle -2, second-edge outcome: apb_pready 1 in cycle 1, expected 0 (APB logic in reset in cycles 1 to 6)
   ERROR cycle 3110 register: MON_CTRL write, presetn in cycle -2, second-edge outcome, MON_CTRL after at 00c: seen 00000000 error 0, expected 0000000a
   ERROR cycle 27499 ready_apb: COUNTER_CLEAR write, presetn in cycle 2, second-edge outcome: counter at 040 read 352, expected 246 from a clear at edge 27183
   FAILED ready_apb: 28
   FAILED ready_port: 5
   FAILED register: 2
   BENCH FAIL

   ERROR cycle 542 ready_update: rst_n with the first-edge outcome, command at edge 1: upd_ready 1 at edge 4, expected 0 (low from edge 4 to edge 53)
   ERROR cycle 945 ready_update: rst_n with the second-edge outcome, command at edge 1: upd_ready 1 at edge 5, expected 0 (low from edge 5 to edge 55)
   FAILED ready_port: 6
   FAILED ready_update: 12
   BENCH FAIL

The other runs pass on release 2.0, except that the ready_port check of the
core monitor also fails four times in clear_core_reset. That test lets
``rst_n`` fall at ``pclk`` phases, some of them just after a ``clk`` edge, and
release 2.0 then shows ``upd_ready`` at the fourth counted edge, which is the
same fault. ``make sim-eco-bench-release20`` accepts that run only when
ready_port is its one failing category.

On the release 2.1 RTL all twelve runs pass, at seed 1 as sign-off runs them,
and the joined runs also at seeds 2 to 4 and from random and all-ones starts
of the simulator's variables. Run times on one thread each are:

.. list-table::
   :header-rows: 1

   * - runs
     - release 2.0 testbench
     - release 2.1 testbench
   * - apb
     - 0.07 s
     - 0.49 s with ready_apb
   * - core_reset
     - 0.06 s
     - 0.13 s with ready_update
   * - all runs
     - 3.9 s
     - 4.2 to 5.9 s, with the machine's load

All runs together stay well inside the 40 s that sign-off allows. We also ran
sign-off's design and bench checks (``signoff run --only design,bench``) on a
configuration under ``build/eco_bench/signoff`` that takes the top's limits
and names the release 2.1 copy and the twelve runs of ``ECO_TB_RUNS``. Both
passed (design 14 of 14 items, bench 16 of 16), with the bench check taking
30 s including its build. In the four-state simulator, the runs
``core_reset,ready_update``, ``apb,ready_apb`` and the last run pass on the
release 2.1 copy, and ready_apb and ready_update fail on the release 2.0 copy
with the same counts as above.

ECC_INJECT in presetn
~~~~~~~~~~~~~~~~~~~~~

The specification said that entries injected from 32 core cycles into
``presetn`` are written clean (design review, row 25). We derive the figure
again from the RTL timing:

- The APB reset's first stage takes the fall at the next ``pclk`` edge, the
  second stage at the edge after, and the APB registers' reset branch flips
  the ECC_INJECT toggle at the third edge. A fall just after a ``pclk`` edge
  gives the latest flip, 30 ns after the fall. A late first stage matters only
  for a fall just before an edge and then gives the same 30 ns.
- 30 ns is 31.9 core periods of 941 ps and 33.8 of 888 ps, so the flip comes
  at or before the 32nd ``clk`` edge after the fall at 941 ps and the 34th at
  888 ps.
- The core takes the toggle through two synchronizer stages and copies the
  cleared setting at the third ``clk`` edge after the flip, so at the 35th
  edge at the latest at 941 ps and the 37th at 888 ps. A late first stage in
  the core adds one edge, which the command's own path from the link covers.

The inject_reset run therefore waits 35 core cycles (``INJECT_CLEAN_CYCLES``)
before it queues the ADDs, and lets ``presetn`` fall 20 ps after a ``pclk``
edge so that each trial meets the latest flip. The testbench times an entry by
its ADD on the update link, so the few edges from the link to the write are
margin on top. With that phase we measured the shortest wait that gives clean
entries: a wait of 28 cycles gave 1 to 3 wrong descriptors per trial and a
wait of 29 gave none, so 35 keeps six cycles of margin. The
run passes with the new wait at seeds 1 to 4. At 888 ps the latest copy comes
two edges later, so the same wait keeps about four cycles. We did not measure
the shortest wait at 888 ps.

The interface specification states the figure at the injection register. It
adds the late outcome of the core's synchronizer, the injection register's own
edge and the delay of two wires, from ``presetn``'s pin to its first stage and
from the toggle to the core's first stage. The constraints bound these wires to
150 and 300 ps, and the figure is derived from the bounds (constraints notes,
section Bounds for ECC_INJECT under presetn): a table write injected from the
38th ``clk`` edge after the fall is clean at 941 ps, and from the 40th at
888 ps. Release 2.1 stated the 37th edge, which needs the two wires under
112 ps less the ``clk`` insertion at the core's first stage. A bound without
clock latency cannot count that insertion, and the wires alone take 239 ps at
SS on the release 2.0 layout, so the figure now rests on the bounds. An ADD
queued after the testbench's wait reaches the injection register at least five
edges later, at the 40th edge or after, so the run meets the figure at 888 ps
and passes it by two edges at 941 ps. A zero-delay simulation has neither the
late outcomes nor the wires' delay, so the run cannot show the figure's
margin. Sign-off times both bounds.

Open items
~~~~~~~~~~

- The release 2.1 testbench passed sign-off's gatesim on the synthesized
  and final netlists of ``clt_top_eco2`` in the run record "Release 2.1
  sign-off run" (24 of 24 items), so the outcomes chosen at the ports carry
  over to the netlists. The other nine runs were not run in the four-state
  simulator.
- The rise of each reset takes a random outcome per trial and is not swept.
- In the held COUNTER_CLEAR case only the last clear shows in the counters.
  The clear before the reset is counted in the dropped case, whose edges up to
  the drop are the same.
- ``apb_pslverr`` is not judged without ``apb_pready``, where the
  specification gives it no meaning. ``hdr_ready`` keeps release 2.0's check
  from the fifth edge of ``rst_n``.

Release 3.0
-----------

Release 3.0 folds release 2.1's ready gates into ``rtl/`` and raises the
revision to 0x30 (base revision 3, no metal fix). ``upd_ready`` is its ready
register ANDed with ``front_rst_n``, as ``eco/ready.patch`` made it (commit
5779b98). ``apb_pready`` is its ready register ANDed with the last stage of
``u_apb_reset``'s synchronizer ahead of the test-mode bypass (commit f534006),
so that no path runs from ``test_mode`` to the port; in functional mode the
two are equal in every cycle.
The RTL, the model's ``ID_BASE_REVISION`` and the top's smoke test take the
revision in one commit (f5c1611, design review row 52). ``rtl/`` then differs
from release 2.1's patched copy, as the release 2.1 run left it in
``build/clt_top_eco2/src``, only in the revision line of ``clt_apb_regs``. The
locked ``tb/`` equals that copy's testbench file for file, and the model
differs from it only in the two revision fields.

``TB_RUNS`` in ``tb/sim.mk`` now holds ready_update after core_reset and
ready_apb after apb, so ``make sim`` and ``make sim-four-state`` run them.
Release 2.1's stage and testbench rules left ``eco/`` with the fold (commit
fc5cc4d rebuilds them), and ``make sim-ready-selftest`` takes the place of
``make sim-eco-bench-release20``. It builds the bench on two copies of the
RTL, each without one port's gate, and passes when the test of that port fails
in its own category, and otherwise only in ready_port or register, and the
test of the other port passes.

Function checks on release 3.0's RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make sim``
     - the model's run and all 18 runs pass
   * - the twelve sign-off runs with ``+period_ns=0.888``
     - all pass
   * - ``make sim-four-state``
     - all 18 runs pass
   * - ``signoff run --only lock,design,bench,coverage,mutants`` on
       ``clt_top``, and ``lock,design,bench`` on ``clt_way``, ``clt_front``
       and ``clt_top_1125``
     - every check passes (top bench 16 of 16 items at 941 ps and at 888 ps);
       with the fold alone the top's survivors were release 2.0's eight (9,
       21, 24, 25, 90, 92, 97 and 106)
   * - ``make unit``, ``make unit-selftest``
     - pass; the top's test reads 0x434C5430, and fails when told to expect
       0x434C5420
   * - ``make sim-ready-selftest``
     - ready_apb fails without the ``apb_pready`` gate (first line below) and
       passes without the ``upd_ready`` gate; ready_update fails without the
       ``upd_ready`` gate and passes without the other
   * - ``make xreset-rtl``
     - no output unknown; ``upd_ready`` and ``apb_pready`` known in all 698
       and 657 samples
   * - the locked bench with the model left at base revision 2
     - apb and core_reset fail on the ID reads, as row 52 says
   * - ``make ci``
     - passes in 7 min 46 s, with the top synthesized and placed from
       release 3.0's RTL for its early check and floorplan self-test
   * - ``make equiv-clt_top``, ``make check-clt_top``, ``make
       xreset-netlist`` and ``scripts/check_floorplan.py`` on the placed top
     - the placed top is EQUIVALENT to the RTL, and the placed-design check,
       the four-state reset of the synthesized netlists and the floorplan
       and scan check pass

.. code-block:: text

   PASS ready_apb fails without the apb gate: ERROR cycle 1297 ready_apb: MON_CTRL read, presetn in cycle -2, second-edge outcome: apb_pready 1 in cycle 1, expected 0 (APB logic in reset in cycles
   PASS ready_update fails without the upd gate: ERROR cycle 542 ready_update: rst_n with the first-edge outcome, command at edge 1: upd_ready 1 at edge 4, expected 0 (low from edge 4 to edge 53)

Test mode
~~~~~~~~~

Commit f534006 takes ``apb_pready``'s gate from the synchronizer's last stage
ahead of the bypass, which the reset synchronizer now gives as
``rst_synced_n``. That changed the text of the bypass's OR, and the mutant
draw took a new mutant there: the core synchronizer's ``test_mode`` stuck at
0 (mutant 22). The locked testbench never drives ``test_mode``, so the top's
benches caught 25 of 30 drawn mutants, against the 26 needed. The test mode
bench ``tests/unit/clt_test_mode_tb.sv``, an extra bench of both top
configurations, holds ``rst_n`` and ``presetn`` low, checks that no ready port
rises while ``test_mode`` is low, and then that the bypass releases the core
(``hdr_ready`` and ``upd_ready`` high within 2,000 cycles) while
``apb_pready`` stays low with ``presetn``'s synchronizer. On a copy of the RTL
with the core synchronizer's ``test_mode`` tied to 0 it fails::

   BENCH FAIL: hdr_ready 0 and upd_ready 0 2000 cycles after test_mode rose with rst_n low

With it the mutants check of ``clt_top_1125`` passes, 26 of 30 and 16 of 20
(survivors 9, 21, 24, 25, 90, 92, 97 and 106). The sign-off notes that the
locked bench alone catches 83.3% of the first draw, which is what binds at a
release (``signoff run --release``), so the design's own bench misses that
bar by one mutant. The extra bench counts for the mutants check and is not
part of the locked testbench.

The bench's ECC_INJECT wait stays at 35 core cycles. At 888 ps the figure
that the interface specification derives is the 40th ``clk`` edge, and the
bench's ADD reaches the injection register at that edge or later (design review,
rows 53 and 60).

Release 4.0
-----------

Release 4.0 clears the core's copy of ECC_INJECT in the core reset (commit
b04ce37, design review row 71) and raises the revision to 0x40. The RTL, the
model's ``ID_BASE_REVISION`` and the top's smoke test take the revision in
that commit. The testbench gains inject_both_resets and power_up (section
ECC_INJECT across both resets), bucket_collisions and inject_window, each in
one of the twelve sign-off runs.

Function checks on release 4.0's RTL and testbench (commit 208a8e5, whose
``rtl/``, ``tb/`` and ``model/`` equal the release's):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make sim``
     - the model's run and all 30 runs pass (31 passed, 0 failed)
   * - ``make sim-four-state``
     - all 22 runs pass
   * - ``make unit``, ``make unit-selftest``
     - pass; the top's test reads 0x434C5440, and fails when told to expect
       0x434C5401
   * - ``make sim-ready-selftest``
     - each ready test fails without its port's gate and passes without the
       other's
   * - sign-off bench, coverage and mutants
     - in the release run (run record "Release 4.0 sign-off run")

Release 5.0
-----------

Release 5.0 keeps release 4.0's function and testbench and raises the
revision to 0x50 for its new base layers. The RTL, the model's
``ID_BASE_REVISION`` and the top's smoke test take the revision in one
commit, which changes nothing else in ``rtl/``, ``tb/`` or ``model/``.

Function checks on release 5.0's RTL and testbench:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make sim``
     - the model's run and all 30 runs pass (31 passed, 0 failed)
   * - ``make sim-four-state``
     - all 22 runs pass
   * - ``make unit``, ``make unit-selftest``
     - pass; the top's test reads 0x434C5450, and fails when told to expect
       0x434C5401
   * - sign-off mutants of ``clt_top``
     - 26 of 30 and 17 of 20, with survivors 10, 21, 24 and 25, and 92, 97
       and 106, as in release 4.0 (``signoff run --only mutants`` on the
       RTL of that commit)
   * - sign-off bench, coverage and mutants
     - in the release run (run record "Release 5.0 sign-off run")

.. include:: assertions.rst
