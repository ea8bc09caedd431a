=========================================
009: the top's knee band and edge straps
=========================================

Run 005e left the top's detailed route at 10,374 violations, most of them
at the middle of the left column between the knee band and LLC. These runs
found three causes and changed the floorplan, the power grid and the notch
for them. The top's own flops became scan flops in the same runs, so every
figure below includes their chains.

Causes
======

LLC is mirrored (MY), so a lane net whose pins stand at x in S, W and N
meets LLC at W - x. Every one of the 1,656 lane nets therefore turns to
LLC's bottom edge and crosses the column's middle there, where the 45 um
knee band was full of the allocator's cells. The first global route marked
the spot in every run (184% of what detailed routing can fill at (115,
284) um), and the detailed route failed there.

With the knee cleared, the router's last 4,035 violations moved to three
other places: E's link pins on the die's right edge, LLC's link pins on the
notch's left edge, and Core's pins on the notch's lower edge. 1,358 of them
were with VSS. The M7 straps started 2.7 um from the left edge at a pitch
of 10.88 um, which put a VSS strap at x = 437.632 um, on the right edge,
and another at x = 230.912 um, beside the notch. Each strap has stacked vias
down to every M1 and M2 rail under it, and those vias stood on the M4 and
M6 pins there.

With the straps moved, the router's own count fell to about 150, but each
call's closing check still found 2,336 violations, nearly all of them
end-of-line spacing between an inner-edge pin and the notch's wiring
obstruction::

    Lef58SpacingEndOfLine  srcs: net:llc_out_data[196] obstruction:
      bbox = (231.6600, 300.2960) - (231.6600, 300.4000) on Layer M4

The obstruction began exactly at the notch edge, where those 1,170 pins
end.

Fixes
=====

.. list-table::
   :header-rows: 1

   * - change
     - script
   * - knee band 65 um tall, allocator and AHB slave in its lower 45 um, a
       soft placement blockage over the upper 20 um
     - ``floorplan.tcl``
   * - M7 straps start 4.5 um from the left edge (VSS at 4.224 + 10.88k um)
     - ``pdn.tcl``
   * - M5 pins move clear of the M7 straps as M7 pins did
     - ``pdn.tcl``, ``pin_clearance.tcl``
   * - the notch's wiring obstruction stands 0.2 um inside the notch
     - ``floorplan.tcl``

The die grows from 438.210 x 471.960 um to 438.210 x 491.670 um.

Trials at the first global route
================================

These trials ran the floorplan, grid, placement and first global route in
folders of their own on three cores each, with the partition's views of run
007a and the top's netlist of run 005d. Each is judged by the overflow and
its worst spot.

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan
     - overflow (tracks)
     - tracks over 115%
     - worst spot
     - setup at SS (ps)
   * - s45
     - as run 005, with scan
     - 32,687
     - 93,920
     - 184% at (115.1, 283.9)
     - -163.7
   * - s65
     - knee band 65 um, upper 20 um clear
     - 8,582
     - 56,857
     - 158% at (136.8, 132.2)
     - -152.3
   * - s75
     - knee band 75 um, upper 30 um clear
     - 8,037
     - 54,990
     - 162% at (120.8, 313.5)
     - -192.6
   * - v1
     - knee band 65 um, upper 20 um at a quarter of the density during
       global placement (the partition's views of run 008)
     - 33,123
     - 111,148
     - 203% at (85.5, 303.2)
     - -461.7
   * - ta
     - LLC at the top (R180), N unmirrored below it, 40 um top ring,
       knee band 45 um
     - 10,031
     - 70,299
     - 178% at (102.6, 283.9)
     - -286.2
   * - tb
     - as ta, knee band 55 um, upper 10 um clear
     - 7,677
     - 61,644
     - 172% at (86.6, 294.1)
     - -290.5

A 65 um band took most of the gain, and 75 um added little. Keeping cells
in its upper part at a lower density (v1) gave the gain back. Moving LLC to
the top relieved the knee as much, but its lanes to E grew by the height of
the column and cost about 130 ps, so the taller knee band with its clear
upper part was kept. The clear part and the channel above it leave 35 um
without cells, more than the 15 um the specification allows a plain
channel, and this stands open in the review table (L-2).

Detailed route
==============

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route after the tree: overflow, setup at SS
     - detailed route
   * - 005e
     - knee band 45 um
     - 23,349, -158.9 ps
     - 10,374 violations
   * - 009a (s65)
     - knee band 65 um
     - 7,219, -187.1 ps
     - 4,035 violations, 1,358 with VSS at the edge straps
   * - 009b (s65)
     - straps moved
     - 7,596, -267.7 ps
     - about 150 in the router's count, 2,336 at each call's closing check
       (pins against the notch's obstruction)
   * - 010
     - notch obstruction inset, the partition's views of run 008
     - 7,393, -234.6 ps
     - 0 violations (run record 010)
   * - 009d
     - as 010, with the band's origin rounded down and the notch's
       obstruction 0.2 um back only in front of the pins (review L-3, L-4)
     - 6,973, -101.7 ps
     - 0 violations; the repair on extracted wires then left 2,042 pins at
       their limits and -47.2 ps after four rounds, against 7 and -28.4 ps
       in run 010, and was stopped

Timing
======

Setup at the top is far from met, and the knee band did not cause it. At
the global route of 009b the worst paths were a lane from W to Core
(-267.7 ps) and the allocator's own loop from ``grant_count`` to ``lanes``
(-229.3 ps). The loop has about 30 gate levels and 1,251 ps of logic from
clock to D at SS, so it cannot meet 1.111 ns by repair alone and needs a
change in the RTL. The lane paths run through chains of slew repeaters that
follow the Steiner tree of a six-pin net across the die, so a lane from
Core to W passes E and S on its way (eight repeaters, 677 ps between the
partition pins).

Not checked
===========

The trials ran only to the first global route, and the detailed routes of
009a, 009b and 009d were stopped once their causes were read. None of these
runs went to sign-off. Why 009d's repair fixed so few of the pins at their
limits was not found.
