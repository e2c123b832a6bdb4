Verification notes
==================

``clt_top`` is verified at the top level by one self-checking testbench,
``clt_tb``, written from the interface specification. It drives the header
link, the update link and APB, and takes every descriptor off the result link.
The partitions have no testbench of their own. Sign-off runs the top's
testbench for them too, with the mutants in the partition's module.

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
   * - stash
     - keys one bit away from held keys, STASH_ADD and moves to and from the
       stash under lookups in every cycle, several stash hits
   * - ecc
     - single and double errors from ECC_INJECT at every codeword position, in
       both slots of every way, with the key field last
   * - parse
     - 600 headers with each parse error, then every HLEN with either T bit
   * - core_reset
     - reads during a core reset, core resets of three lengths in traffic, and
       a sender that breaks the credit rule while the ways clear
   * - apb
     - the register map, the monitor, the alarm and ``presetn`` in traffic
   * - resets
     - either reset or both at random points, from a random start state
   * - counter_reset
     - a core reset in each core cycle of a counter read
   * - review
     - the review's cases: an ADD on the first credit after a reset, both
       slots, fragments and keep-alives, counter reads around a core reset

We run them with ``make THREADS=1 sim``. Sign-off runs the same plusargs from
each level's design file. All runs together take about 3 s of simulation, well
inside the 40 s that sign-off allows, and no more than twelve runs may be
listed.

One more run, counter_carry, is too long for sign-off and is started by
``make sim-long``. It sends 2^26 + 64 headers with a bad preamble at full rate
and then reads every counter, so LOOKUPS carries into bit 26. The most any
other run sends is the workload's 8,256 headers, which takes no counter past
bit 13.

ECC_INJECT across the APB reset
-------------------------------

The run inject_reset found a fault of the frozen RTL, which was then fixed
under the freeze. It is now one of the runs of ``make sim`` and sign-off.

The run reads the clear of ECC_INJECT in ``presetn`` as a write made when
``presetn`` falls, so every entry added from 32 core cycles into the reset must
be written clean, whatever came before. Each trial sets one flipped bit with one
to four ECC_INJECT writes, adds four entries under it and looks them up. It then
holds ``presetn`` for 40 ns or 2 us, adds eight entries 32 core cycles after the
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
     - not caught, see crossings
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
- 108 makes the core copy ECC_INJECT again after every ``pclk`` edge. A write's
  new value arrives in the same cycle as in the RTL, because the write flips
  the toggle in both. When ``presetn`` clears ECC_INJECT, the mutant may take the
  cleared value during the reset. The RTL takes it during the reset only when
  the toggle stood at 1, and otherwise after the reset ends.
- 102 keeps capturing the counter while the request is up, so a read returns
  the counter as it stood a few cycles later, still during the read.

The interface specification fixes only that a change of ECC_INJECT applies
from 32 core cycles after its write, and that a counter read returns a value
held at one instant during the read. Each mutant stays inside that, so no test
written from the specification can catch it in simulation. In silicon each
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

.. include:: assertions.rst
