Assertions
----------

The RTL holds two concurrent assertions on internal signals. The testbench
checks both properties at the ports as well, but the assertions stop a run in
the module and the cycle where the property breaks.

.. list-table::
   :header-rows: 1

   * - assertion
     - module
     - property at every rising edge of ``clk``
   * - ``no_slot_collision``
     - ``clt_front``
     - an injected write (``write_valid``) and an accepted header
       (``in_accept``) never enter the parse stage in the same slot
   * - ``overflow``
     - ``clt_result_fifo``
     - no descriptor is pushed into the store while it holds 23 descriptors
       (``count == FULL``) and none leaves for the output register

Reset
~~~~~

Gate-level runs start every flop at random or at 1, and some RTL runs in them
beside the netlists: the front's RTL stands for the hardened front in the
top's runs, and the result FIFO's RTL is part of the testbench in which the
front's netlist is tested. Before the reset has acted, such a start can break
either property. Each assertion is therefore off until the first rising edge
of ``clk`` at which its module's reset is sampled low (``rst_n_q`` in the
front, ``rst_n`` in the FIFO). The flag ``reset_seen`` records that edge and
starts at 0 from its declaration, which the random start does not change.
After that edge an assertion is off only while the reset is low or unknown.

The flag and the assertion stand under ```ifndef SYNTHESIS``. Synthesis
defines that macro, so the netlists do not change. We synthesized the front
and the top at commit 6a503ef and with the assertions, and the two netlists
of each level are the same file, byte for byte.

Planted faults
~~~~~~~~~~~~~~

``make assertions`` copies ``rtl/`` to ``build/assertions/FAULT/rtl``, plants
one fault in the copy with ``tests/cases/assertion_faults.py`` and runs the
testbench's ``backpressure`` test on it. That test mixes headers with table
writes and stalls the result link. A check passes only when its run stops on
its assertion, and fails when the run ends, passes or times out without it.

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - assertion
     - fired at
   * - ``assertion-slot-collision``
     - ``hdr_ready`` no longer falls for an injected write
     - ``u_front.no_slot_collision``
     - 700 ns
   * - ``assertion-result-overflow``
     - the store is one entry short (``DEPTH = RESULT_SLOTS - 2``)
     - ``u_result_fifo.overflow``
     - 1,935 ns

``make assertions-selftest`` runs the same judgement on the testbench of
``make sim``, which has no fault. Both checks must fail there, and they do:
the run ends with ``BENCH PASS`` and neither assertion fires.

Runs
~~~~

With both assertions in place at commit 4a16c3d:

- ``make sim``: all 12 runs pass.
- ``signoff run --only gatesim``: 22 of 22 items pass on the top and 22 of 22
  on the front, each on the synthesized and the final netlist, from three
  random starts and from all ones.
- ``signoff run --only bench,coverage`` on the top: 15 of 15 bench items,
  100% of lines and 99.5% of branches, 0.966 lookups per clock and 14 cycles
  of latency.
- ``signoff run --only design`` on the top and the front: pass.
- ``make xreset-rtl`` passes, and so do the ``backpressure`` and
  ``core_reset`` runs of ``make sim-four-state``. In the four-state simulator
  the slot-collision fault also stops the run on ``no_slot_collision``.

The top's gate-level runs read the netlists of run top-r8, in which the
front's RTL carries the slot assertion. The mutant check was not run again
with the assertions in place.
