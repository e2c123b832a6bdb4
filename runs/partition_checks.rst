Placement checks and equivalence
================================

``make ci-clt_way`` runs the way's flow through detailed placement, checks the
placed database and proves the placed netlist equal to the RTL. From an empty
build folder it took 7 s on four threads; the front's checks and proof take
3 s more.

Checks on the placed database
-----------------------------

The check stage reads the placed database and the functional SDC and fails on
any of these:

- a constraint that matches nothing (a port, pin or net that is not found, or
  an exception with an empty list);
- any gap that the timer's setup check reports, unconstrained endpoints and
  ports without delays among them;
- an illegal placement, an unplaced instance, a macro outside the core, off
  the manufacturing grid, not fixed, or overlapping another macro;
- a supply pin without a net, or a supply net whose shapes are not all
  connected.

Each was seen to fail once on a bad input made from the way's placed
database:

.. list-table::
   :header-rows: 1

   * - bad input
     - lines reported
   * - SDC with a missing port and pin
     - ``port 'nosuchport' not found``, ``pin 'nosuch/D' not found``,
       ``set_false_path does nothing: one of its lists is empty``
   * - SDC without output delays
     - ``There are 123 output ports missing set_output_delay``
   * - one SRAM moved onto its neighbour
     - ``DPL-0033``, ``u_sram_bank0_slot0.u_ram overlaps u_sram_bank0_slot1.u_ram``
   * - VDD of one flop disconnected
     - ``lkp_hit$_DFF_P_/VDD is not connected``

Each of these ended with exit status 1, and the good database passes with
``CHECK PASS``.

Equivalence
-----------

The proof takes the placed netlist after scan stitching, holds ``scan_en`` at
0, and removes ``scan_out`` from both sides, because the RTL drives it low and
the netlist drives it from the chains. The SRAMs are compared at their pins.

The first two attempts on the way, one on the placed and one on the
synthesized netlist, each ended with no answer (exit 2) after five to six
minutes:

::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
   was found; with registers paired by name or by a guess, checked_entry1[112]
   differs whatever value an x takes, in a state that the candidate can come to

A register-by-register check of the placed netlist against the synthesized
one, which needs no search, named the cause at once: the checker's pulse rule
flags the SRAM read select.

::

   control-hazard: access_bank$_DFF_P_:data may pulse where the golden's cannot

That select is plain data, and the partitions have one clock and no
asynchronous clear, so the job turns the rule off. The proof then passes in
2 s on the way and 1 s on the front:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; control_rule: off

A netlist in which one AND2 of the way was made an OR2 fails with
``NOT-EQUIVALENT (exit 1)``.

Not checked
-----------

- Glitches on clocks and resets, which the pulse rule would look for.
- The shift mode: with ``scan_en`` held at 0 the chains themselves are not
  proved. Their order is listed in ``build/LEVEL/scan_chains.txt`` for the
  scan shift simulation.
