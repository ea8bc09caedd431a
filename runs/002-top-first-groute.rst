=====================================
002: first global route of scoter_rtr
=====================================

This run took the top through floorplan, power grid, global placement with
port buffers and repair to 100 ps, and a first global route
(``make -f flow/scoter_rtr/top.mk groute pictures``). Run 002a used a
provisional partition abstract of 140.022 x 70.200 um and a stand-in top
netlist of 3,434 cells. Run 002b used the first placed partition abstract
(170.694 x 86.670 um, slow view) and the first synthesized top netlist. Timing
is at SS with ideal clocks and global-route parasitics. Its purpose was to
check the crossing between the columns before the partition pins are frozen.

.. image:: 002-top-first-groute.png
   :width: 420

The picture is the congestion map of run 002b, drawn by OpenROAD from a short
global route of the same placement. The partitions read as full because the
top may not use M1 to M6 over them.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - 002a
     - 002b
   * - die (um)
     - 335.124 x 446.580
     - 396.468 x 512.460
   * - top cells before repair
     - 3,434
     - 26,790
   * - port buffers, repeaters
     - 3,712, 26,009
     - 3,693, 40,914
   * - crossing nets (after repeaters)
     - 3,646
     - 6,957
   * - overflow, M2 to M7
     - 213,002
     - 597,912
   * - die area above capacity
     - 15%
     - 16%
   * - worst setup slack
     - -68 ps
     - -926 ps

From the router's report of run 002b::

    M6             1152187        539875           46.86%            15 /  0 / 90979
    M7             2544200        885259           34.80%             0 / 10 / 115810
    Total         11312568       4524475           40.00%            70 / 67 / 597912
    Tightest area (188.1, 304.4) (190.4, 306.7) um: 2301% of what detailed routing can fill

Diagnosis
=========

The bottom ring shows no overflow in either run, so the horizontal crossing
into the right column fits its 95 um of height. The overflow is in the 15 um
channels that two partition edges face. The channel between the columns
takes the lane, request and grant pins of S, W, E and Core (123,028 of the
overflow in 002b), and the channels between S and W and between E and Core
take the crossbar inputs of the partitions on both sides (42,143). The
tightest spot is the link edge of LLC, where 585 link pins of the partition
turn towards the ``llc_*`` pins.

Repair to 100 ps added 40,914 repeaters, which brings the top to about 71,000
cells against a ceiling of 32,000. Synthesis kept the ``u_alloc`` prefix on
only 2,293 of the allocator's cells, so the rest are not held in the knee
band, spread over the die and add to both the crossing count and the
repeaters.

Next
====

* Partition pins: keep the crossbar inputs off edges that face another
  partition across a 15 um channel (the bottom edge of S and E faces the
  40 um ring, the top of Core after R180 faces the ring above it), and keep
  side pins on M4 alone so that N and Core land on track.
* Synthesis of the top: keep the ``u_alloc`` and ``u_ahb`` prefixes on every
  cell, so that the knee band holds the whole allocator.
* Repeater count: measure the repair again once the allocator is held in the
  knee band, and compare 100 ps against 140 ps.

Not checked: detailed routing, clock tree, hold, static drop and the
sign-off runs.
