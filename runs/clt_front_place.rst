Front placement (front-p1 to front-p3)
======================================

The front has no macros. Its 578 header-link pins (``hdr_valid``,
``hdr_data``, ``hdr_meta`` and ``hdr_ready``) stand on the west edge, which
abuts the die's west edge at the top. The request bus, the engine's writes,
the credit and init inputs, clock, reset and scan face the band on the east
edge.

.. image:: clt_front_place.png

Outline
-------

The height follows from the west pins. M4 and M6 each take a pin every second
track (0.096 um and 0.128 um), which is 18.2 pins per um, and the pins fill
60% of the edge: 578 / 18.2 / 0.6 = 52.8 um, or 196 rows (52.92 um). The
width then follows from the area at 50%.

.. list-table::
   :header-rows: 1

   * - run
     - counted cell area (um2)
     - core (um)
     - die (um)
     - placed utilization
   * - front-p1
     - 1,021.8
     - 39.744 x 52.92
     - 44.064 x 57.24
     - 53.8%
   * - front-p2
     - 1,105.6
     - 42.768 x 52.92
     - 47.088 x 57.24
     - 49.5%
   * - front-p3
     - 1,105.6
     - 42.768 x 52.92
     - 47.088 x 57.24
     - 50.0%

front-p1 counted the scan flops but not the buffers that repair puts on the
ports (883 of its 958 ports got one), so the placed design came out 3.8
points over the target. front-p2 counts a BUFx3 for each of the 958 ports,
and lands at 49.5%.

front-p2 also holds ``scan_en`` and ``test_mode`` at 0, as the way's runs do
from way-p3. Its worst path starts at the ``hdr_valid`` input and ends at the
result credit count, the one place where a header port is not registered
before logic:

::

   Startpoint: hdr_valid (input port clocked by clk)
   Endpoint: credit_count[2]$_DFF_P_
                  88.4   slack (MET)

front-p3 buffers ``scan_en`` as the way's way-p4 does. Its worst path runs
from ``hdr_valid`` to the ``hdr_ready`` register, with 69.3 ps to spare.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
   * - front-p1
     - +69.7
     - 0
     - +12.9
     - 5,937
   * - front-p2
     - +88.4
     - 0
     - +18.7
     - 5,809
   * - front-p3
     - +69.3
     - 0
     - +18.8
     - 5,899

Synthesis gives 4,859 cells, 2,172 of them flops, against the specification's
estimate of 19,000. The four scan chains hold 543 flops each. Of the placed
cells in front-p3, 19 are LVT and none SLVT.

Not checked
-----------

- The constraints are provisional: 400 ps on every data port, where the
  header link has 375 ps at the top.
- Clocks are ideal and hold is read only at the slow corner.
- Routing of 958 pins into a core 42.8 um wide is not tried yet.
