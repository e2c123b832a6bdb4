Front clock tree and routing (front-r1, front-r2)
=================================================

The front goes from its placed database to GDS by ``make backend-clt_front``,
with the same stages and settings as the way (see the way's routing record).
It has no SRAM, 2,172 flops in four scan chains and 958 signal ports on a core
of 42.8 x 52.9 um. The back end takes about 20 s on four threads.

.. image:: clt_front_route.png

Figures are from front-r2 unless a row names another run.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - overflow
     - DRC
   * - placement (ideal clock)
     - +75.0
     - 0
     - +18.7
     - not routed
     - not routed
   * - clock tree
     - +9.2
     - 0
     - +15.0
     - not routed
     - not routed
   * - global route
     - +18.3
     - 0
     - +15.0
     - 0
     - not routed
   * - detailed route, extracted
     - +22.4
     - 0
     - +10.2
     - 0
     - 0
   * - sign-off
     - +22.3
     - 0
     - +9.6
     - 0
     - 0

Clock tree
----------

The tree has 65 buffers over 2,172 sinks. The builder reports 2.2 ps of skew
on its estimates, and sign-off measures 4.9 ps, with 1.9 to 2.0 ps at the port
registers. The mean clock arrival is 182.4 ps at SS and 94.3 ps at FF, and the
clock pin slew is 36.4 ps at typical.

Hold
----

Before repair, 784 endpoints miss hold at FF by up to 28.5 ps. All but the
scan paths are inputs: the header link, the engine's writes and the credits
have a minimum input delay of 0 at the mean clock arrival, and each input
goes through its port buffer straight into a flop. Padded to 15 ps, they take
1,664 hold buffers, 22% of the 7,635 placed cells, and the placed utilization
rises from 50.0% to 56.2%. The rows still route clean.

In front-r1 the hold repair after the tree stopped at its default cap of 20%
of the cells:

::

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
   inserting 1292 buffers, because its limit is 1292.
   hold_wns_ps_FF -12.5

The repair at global route then added 404 more and met hold, so the clock
tree stage handed on a database that missed hold. front-r2 raises the cap to
40% in both stages, and hold is met after the tree. The price is setup on the
one path where an input feeds logic before its flop: the hold buffers on
``inj_valid`` lie on its path to the ``hdr_ready`` register, and sign-off
setup fell from +35.0 to +22.3 ps.

::

   Startpoint: inj_valid (input port clocked by clk)
   Endpoint: hdr_ready$_SDFF_PP0_
      40.2  900.3 v hold2573/Y (BUFx4_ASAP7_75t_R)
      34.4  934.8 v input699/Y (BUFx3_ASAP7_75t_R)
      32.8  967.6 v hold2716/Y (BUFx2_ASAP7_75t_R)
                             22.4   slack (MET)

A minimum input delay that counts the top's own clock-to-output and route
would remove most of these buffers. That is a change of the constraints, and
it is not made here.

Routing
-------

Global routing overflows on 5 gcell edges at first and on none at the end,
with 17.1% of the tracks used and M4 the fullest layer at 26.1%. Detailed
routing ends with 0 violations on 32,129 um of signal wire.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - hold (ps)
     - hold buffers
     - placed cells
     - utilization
   * - front-r1
     - hold repair capped at 20% of cells
     - +35.0
     - +9.9
     - 1,700
     - 7,671
     - 56.5%
   * - front-r2
     - cap at 40%
     - +22.3
     - +9.6
     - 1,664
     - 7,635
     - 56.2%

WNS and hold are sign-off's. Utilization counts cells and taps over the core,
without fill.

Not checked
-----------

- Static IR drop and power, which need the top's testbench.
- Hold inside flat timing at the top.
