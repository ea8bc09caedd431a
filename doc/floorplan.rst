=========================
Scoter-RTR top floorplan
=========================

The top level ``scoter_rtr`` is an L around the corner of the LLC slice's tag
array. The six copies of ``scoter_port`` sit in two columns: S, W, LLC and N
on the left with the allocator's knee band between W and LLC, and E and Core
on the right. The die is the L's bounding box, and the notch is blocked for
cells and for wires on every layer. The scripts are in ``flow/scoter_rtr`` and
run from the repository root with ``make -f flow/scoter_rtr/top.mk groute``.
They read the partition's size from its abstract, so every figure below
follows from the partition size and the margins in the first table.

The figures below are from the first placed abstract of the partition
(170.694 x 86.670 um) and the first synthesized top netlist. They rest on
placement-based views and are estimates.

Margins
=======

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - reason
   * - ring along the left, right and top die edges
     - 20
     - port buffers, repeaters and the corner escapes of S, N and Core
   * - ring along the bottom edge and above Core
     - 40
     - the horizontal traffic between the columns runs here
   * - channel between partitions
     - 15
     - the requirements allow at most 15 um
   * - knee band height
     - 45
     - allocator and AHB slave, as wide as a partition

Outline
=======

With a partition of width W and height H, the die is

* width = 20 + W + 15 + W + 20 = 2W + 55
* height = 40 + H (S) + 15 + H (W) + 15 + 45 (knee band) + 15 + H (LLC) + 15 + H (N) + 20 = 4H + 165

and each coordinate is rounded up to the site grid (0.054 um in x, one row
of 0.270 um in y). The inner edge of the vertical arm lies 20 um right of the
left column, and the inner edge of the horizontal arm 40 um above Core.

.. list-table::
   :header-rows: 1

   * - item
     - plan (W = 140, H = 70)
     - as built (W = 170.694, H = 86.670)
   * - die
     - 335 x 445 um
     - 396.468 x 512.460 um
   * - inner edge of the vertical arm
     - x = 180
     - x = 210.708
   * - inner edge of the horizontal arm
     - y = 235
     - y = 268.650
   * - notch
     - 155 x 210 um, 21.8% of the box
     - 185.760 x 243.810 um, 22.3% of the box

The notch has no rows, a placement blockage and a routing obstruction on M1
to M9. The row just below the notch is removed too, because its upper rail
would lie on the notch edge and be cut off from the grid.

Partitions
==========

The partitions are placed by instance name. The placer moves each one by a few
nanometres so that its pins fall on the top's tracks.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
     - link pins face
   * - ``u_port_s``
     - (20.016, 40.128)
     - R0
     - die's left edge, then round the corner to the bottom edge
   * - ``u_port_w``
     - (20.016, 141.888)
     - R0
     - die's left edge
   * - ``u_port_llc``
     - (20.034, 303.744)
     - MY
     - inner edge of the vertical arm
   * - ``u_port_n``
     - (20.000, 405.540), off track
     - MX
     - die's left edge, then round the corner to the top edge
   * - ``u_port_e``
     - (205.746, 40.128)
     - MY
     - die's right edge
   * - ``u_port_core``
     - (205.740, 141.750), off track
     - R180
     - die's right edge, then round the corner to the inner edge

Mirrored copies must land on the top's tracks. The partition's M4 pins sit
12 nm and its M6 pins 16 nm past a multiple of 16 nm, and no shift of an MX
or R180 copy puts both layers on track. N and Core are therefore placed
exactly where the plan puts them, with their pins off track, and the floorplan
log says so. The partition must either keep its side pins on M4 alone or move
its M4 tracks to an offset of 24 nm (a multiple of 8 nm away from the M6
offset), and the top's M4 tracks will follow.

The knee band spans (20, 243.5) to (190.7, 288.5). ``u_ahb`` is held in its left
30 um and ``u_alloc`` in the rest, both as inclusive regions, so repeaters may
still use the band. Tap cells are placed every 25 um in the rows outside the
partitions, with a 2 um halo round each partition.

Pins
====

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um)
     - layers
   * - ``n_*``
     - top
     - x 2 to 209
     - M5, M7
   * - ``s_*``
     - bottom
     - x 2 to 201
     - M5, M7
   * - ``w_*``
     - left
     - y 127 to 244
     - M4, M6
   * - ``e_*``
     - right
     - y 20 to 142
     - M4, M6
   * - ``core_*``
     - inner edge of the horizontal arm (y = 268.65)
     - x 213 to 394
     - M5, M7
   * - ``llc_*``
     - inner edge of the vertical arm (x = 210.708)
     - y 294 to 400
     - M4, M6
   * - ``ahb_*``, ``hclk``, ``hrst_n``, ``rclk``, ``rrst_n``, ``tile_*``,
       ``scan_en``, ``test_mode``, ``scan_*[52:48]``
     - left, beside the knee band
     - y 243.5 to 288.5
     - M4, M6
   * - ``scan_*[8p+7:8p]``
     - left (N, S, W, LLC) or right (E, Core)
     - the partition's own height, less 5 um at each end
     - M4, M6

The pins on the two inner edges are placed by script, in the order of the
partition pins that they meet, because the pin placer only uses the die's
outer edges. They end 0.5 um inside the die.

Crossing between the columns
============================

Every lane of a partition goes to all five others, so all 1,656 lane nets
cross between the columns. With the requests, grants and selects of E and
Core that makes 2,100 to 2,250 nets. Inside the right column the partitions
block M1 to M6 and M7 runs vertically, so these nets turn into the right
column only through the bottom ring, the channel between E and Core and the
ring above Core, 95 um of height in all.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks per um
     - tracks over 95 um
   * - M2
     - 0.036, 6 usable a row
     - 22.2
     - 2,110
   * - M4
     - 0.048
     - 20.8
     - 1,980
   * - M6
     - 0.064
     - 15.6
     - 1,480
   * - total
     -
     - 58.6
     - 5,570

After the router's 25% derating about 4,180 tracks remain, so the crossing
needs about half of them.

First global route
==================

The route was run on the provisional abstract (140.022 x 70.200 um, with a
stand-in top of 3,400 cells) and then on the real partition and top netlist.
Both repair data nets to 100 ps before the route.

.. list-table::
   :header-rows: 1

   * - item
     - provisional
     - real partition and top
   * - cells of the top before repair
     - 3,434
     - 26,790
   * - port buffers and repeaters
     - 3,712 and 26,009
     - 3,693 and 40,914
   * - crossing nets before repeaters
     - not counted
     - 5,016
   * - crossing nets after repeaters
     - 3,646
     - 6,957
   * - overflow on M2 to M7 (sum over gcells)
     - 213,002
     - 597,912
   * - die area above capacity
     - 15%
     - 16%
   * - overflow in the bottom ring
     - none
     - none
   * - overflow in the channel between the columns
     - 70,016
     - 123,028
   * - overflow in the channels between S and W and between E and Core
     - 49,839
     - 42,143
   * - overflow in the W to knee channel and the ring above Core
     - 2,544
     - 36,237
   * - worst setup slack after the route
     - -68 ps
     - -926 ps

The crossing itself fits: the bottom ring carries its share with no overflow.
The overflow sits where partition pins face each other across a 15 um
channel. The lane, request and grant pins of S, W, E and Core all face the
channel between the columns, and the crossbar inputs of two partitions face
each other across the channels between S and W and between E and Core, so
each of those channels must reach about 2,800 pins. With the real netlist the
allocator's cells are spread over the die, because synthesis keeps the
``u_alloc`` prefix on only 2,293 of them, so the crossing count includes the
allocator's own nets and is well above the 2,100 to 2,250 of the lane,
request and grant nets alone.

Power
=====

The top's grid runs from M1 and M2 rails in its own rows up to M9. The
partitions' M6 supply straps meet M7 straps over them, and M8 and M9 carry the
supply to bump sites on M9.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - connects to
   * - M1, M2
     - rails
     - 0.018
     - 0.540
     - cells of the top
   * - M7
     - vertical
     - 0.544
     - 10.8
     - M2 (stacked vias), M6 pins of the partitions
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - M7, M9
   * - M9
     - vertical
     - 1.6
     - 8.0
     - bumps

Via cut pitches are 0.078 um from M6 and M2 to M7, 0.080 um from M7 to M8 and
0.114 um from M8 to M9. The kit's default arrays put cuts closer than the
design rules allow above M6.

Bumps sit on a 35 um checkerboard, VDD and VSS alternating, so the bumps of
one rail are about 50 um apart. Each bump's 16 um pad lies over two M9
straps of its net. Those strap pieces are the block's supply pins, and three
points on each are the sources of the static drop analysis
(``build/scoter_rtr/power_sources.toml``, for the sign-off configuration's
``[power]`` table). The outline has 119 bump sites.

The static drop limit of 3% is shared as 1.5% in the partition and 1.5% at
the top. The drop at the top has not been analysed yet.
