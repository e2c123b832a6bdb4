Top floorplan, grid and first placement
=======================================

.. image:: clt_top_floorplan.png

The top was synthesized from its RTL with a provisional constraint file (the
two clocks and the port delays of the specification). The
partitions were stand-ins: the way's abstract written from its first floorplan,
and a front of 60.048 x 64.8 um with its pins on the west (header), north
(injection) and east (request) edges. The monitor used its own views. The run
went through the top's floorplan and grid stages and the common taps, scan swap
and global placement stages, on 4 threads.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - die
     - 424.32 x 265.68 um
   * - monitor centre
     - 275.808, 106.272 um (0.6500, 0.4000)
   * - top's own cells
     - 17,211 after synthesis, 5,010 um2 placed
   * - utilization of the free rows
     - 9.6%
   * - ports
     - 975, all on their edges
   * - taps and end caps
     - 3,643 and 3,280, none in the keep-out
   * - feed points
     - 177 VDD, 174 VSS, 6 VDDA
   * - grid connectivity
     - VDD, VSS and VDDA: all shapes connected

Grid
----

The first grid had three faults, each fixed in the script:

- The strap offset is to the strap's centre, not its edge, so the mesh stood
  1 um off the bump gaps and the VDDA strap overlapped a VSS strap. pdngen then
  dropped the VDDA strap without a message.
- Straps drawn by a macro grid stay within the macro's outline, so VDDA's M9
  strap could not reach its lower bump from the monitor's grid. It is now drawn
  by the script as a wire of VDDA and joined to the grid as existing wires.
- The monitor's grid took the mesh's M8 away over the monitor, and its VSS pins
  were cut off:

  ::

     [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with
     0 cell and 1 block pins ... (first u_procmon/VSS).

  The monitor's grid now draws VSS straps in the mesh's places.

Rails on the row edges beside the partitions lay on their obstructions
(PDN-9522), so one row is now left free above and below each partition.

Placement density
-----------------

At a target density of 0.30 the top's cells gathered in three clusters (west of
the band, the middle of the band, and east of the monitor) and left the east row
ends empty. At 0.12 they cover the band and the row ends. The north-east and
south-east corners stay empty, about 30 x 60 um each.

.. list-table:: Global placement, provisional constraints
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - HPWL (um)
   * - density 0.30
     - +73.1
     - 0
     - 222,550
   * - density 0.12
     - +76.7
     - 0
     - 325,705
   * - density 0.12, port strips held
     - -275.5
     - -13,341.5
     - 348,789

Port strips
-----------

The floorplan puts the top's port flops into strips beside their partition
pins, but the scan swap replaces every flop with a new instance, and the new one
is in no strip. The committed flow therefore places them freely, as in the
picture, where the strips are the grey boxes. With membership restored by hand
after the swap, the flops stayed in their strips, but the worst paths became the
stash's compares:

::

   u_stash.stash_fields[47]$_DFF_P_/D   899.38  1174.89  -275.51 (VIOLATED)
   XNOR2x2 224 ps, AND4x2 182 ps on the key compare

The key comes from the request register, now held at the front's east edge,
while the 16 stash entries spread over the band at 0.12. The stash has to sit
beside the request register, by its own region or a higher density there.

Checks
------

With the south gap raised to 30.24 um, way 3's pins came under the keep-out and
the floorplan stage stopped:

::

   ERROR: 101 pins of u_way3 lie within 2.0 um of the keep-out's span 259.808 to 291.808 um

Not run or not checked: the real partition abstracts and their timing views,
the early sign-off of the top, IR drop, DRC of the grid's via stacks, and
anything after global placement.
