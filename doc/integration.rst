Integration notes
=================

``clt_top`` is a hard block of 424.32 x 265.68 um in ASAP7 that looks up
wireless clients for one ingress pipeline. The chip has two instances. This
note gives what the chip team needs to place, connect, power and test it. The
bit maps, register map and protocol rules are in the interface specification.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - clock
     - input and output delay
     - notes
   * - ``hdr_valid``, ``hdr_data[511:0]``, ``hdr_meta[63:0]``, ``hdr_ready``
     - west
     - ``clk``
     - 375 ps
     - the parser abuts the block
   * - ``upd_valid``, ``upd_data[127:0]``, ``upd_credit``, ``upd_ready``
     - west
     - ``clk``
     - 515 ps
     - from the management CPU's bridge
   * - ``res_valid``, ``res_data[127:0]``, ``res_ready``
     - east
     - ``clk``
     - 425 ps
     -
   * - ``apb_*``
     - north
     - ``pclk``
     - 4 ns
     - APB3
   * - ``mon_alarm``
     - north
     - ``pclk``
     - 4 ns
     - synchronized to ``pclk``
   * - ``clk``, ``rst_n``
     - west
     -
     -
     -
   * - ``pclk``, ``presetn``
     - north
     -
     -
     -
   * - ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - where their chains are shortest
     - ``clk``, chain 23 on ``pclk``
     - 376 ps in ``func``, 4 ns in ``shift``
     -

Delays are counted from the mean clock arrival at the block's registers.
Inputs are characterized with a ``BUFx2_ASAP7_75t_R`` driver, and outputs with
4 fF of load, 10 fF on APB.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk``
     - 941 ps in ``func``, 10 ns in ``shift``
     - the ingress pipeline's core clock
   * - ``pclk``
     - 10 ns in both modes
     - asynchronous to ``clk``; also clocks the monitor

The block's own tree balances its partitions against each other. The chip's
tree must deliver ``clk`` with the latency given in the block's timing view, so
that the header and result links meet their budgets at the parser and at the
consumer of the descriptors.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted and released
asynchronously. Each passes a two-flop synchronizer in its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect seen at the ports
   * - ``rst_n``
     - 40 ns (42 ``clk`` cycles)
     - ``hdr_ready``, ``res_valid``, ``upd_ready`` and ``upd_credit`` fall at
       the fifth ``clk`` edge after ``rst_n`` falls. After release the ways
       clear their SRAMs in 256 cycles, and ``hdr_ready`` stays low until they
       are done.
   * - ``presetn``
     - 40 ns (4 ``pclk`` cycles)
     - APB transfers end and ``apb_pready`` is low. Lookups and commands go on.

The lengths hold with both clocks running. Either reset may be asserted alone
or with the other.

Update link
-----------

The CPU side must keep these rules:

- Keep a credit count. Clear it whenever ``upd_ready`` is low, add one for each
  cycle with ``upd_credit`` high, and spend one for each command sent.
- Send nothing while ``upd_ready`` is low. Commands sent in the cycles before
  the sender sees ``upd_ready`` fall are discarded with the block's state.
- After a core reset the table is empty, and the CPU rebuilds it from its
  shadow copy.
- Keep at most two copies of a client, move only the newer copy, delete only
  the older one while two exist, and keep the two within 1 to 3 versions.

Monitor alarm
-------------

The monitor's over-temperature alarm passes a two-flop synchronizer on
``pclk`` without reset and leaves on ``mon_alarm``, so it is seen during either
reset. An alarm must stay high for at least two ``pclk`` periods (20 ns) to be
seen. ``mon_alarm`` follows the synchronized level. The sticky copy is in the
ALARM register.

Power
-----

.. list-table::
   :header-rows: 1

   * - net
     - voltage
     - bumps
     - static IR drop inside the block
   * - ``VDD``
     - 0.63 V at SS
     - the regular array over the block
     - 3% (1.0% in a partition, 2.0% at the top)
   * - ``VSS``
     - 0 V
     - the regular array over the block
     - shared by the core and the monitor
   * - ``VDDA``
     - 0.7 V
     - two dedicated bumps
     - 2%

The block assumes flip-chip bumps with 16 um pads in two arrays of a 40 um
pitch in both directions, with ``VDD`` and ``VSS`` alternating, landing on its
M9 mesh. The first array's first column lies at x = 32.16 um and its first row
at y = 32.84 um in block coordinates, and the second array stands at the
centres of its squares, from (52.16, 52.84) um. The two ``VDDA`` bumps are the array sites at (272.16, 72.84) and
(272.16, 112.84) um, nearest the monitor, and must carry ``VDDA`` only. If the
chip's bump pitch differs, the block's grid and IR analysis must be redone.

The block uses M1 to M7 for signals and M8 and M9 for power. Chip-level
signals must not cross it below M8, and nothing may cross the monitor's
keep-out at (259.808, 90.272) to (291.808, 122.272) um below M8.

Views handed over
-----------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block with its partitions and SRAMs merged
   * - LEF
     - abstract of the block with its pins, M1 to M7 obstructed, and the
       monitor keep-out
   * - Liberty
     - timing views of the block at SS, TT and FF
   * - netlist
     - Verilog of the routed block with its partitions
   * - SPEF
     - parasitics of the top level and of each partition
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - partition budgets
     - port budgets of ``clt_front`` and ``clt_way`` (659 ps on partition
       ports, 400 ps on the front's header ports)
   * - monitor views
     - the monitor's LEF and Liberty at SS, TT and FF

Figures through the SRAM rest on its typical view only and are estimates
until a slow and a fast view exist.

Scan
----

The block has 24 chains of at most 1,000 flops each. Chains 0 to 3 belong to
``u_front``, chains 4 + 2N and 5 + 2N to ``u_wayN``, and chains 12 to 23 to the
top's own flops. Chain 23 holds the ``pclk`` flops and the others the ``clk``
flops.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 941 ps, ``pclk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

``test_mode`` holds the synchronized resets released, so a shift is never
interrupted by a reset flop. Clock gates pass the clock while ``scan_en`` is
high.
