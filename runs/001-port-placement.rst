===================================
001: first placement of scoter_port
===================================

This run took ``scoter_port`` from its first full-size netlist through
floorplan, power grid, scan flop swap, global placement with stitched chains,
repair and detailed placement (``make port-place``). Timing is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks and placement parasitics, scan
flops and clock gates in the netlist, 5% derates and 30 ps of setup
uncertainty.

.. image:: 001-port-placement.png
   :width: 600

Synthesis
=========

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 37,157
   * - logic cells (no buffers or ties)
     - 36,809
   * - registers
     - 5,599
   * - clock gates
     - 68
   * - area, four banks included
     - 6,125.5 um2
   * - Vt mix
     - 31,039 RVT, 6,114 LVT

The cell count is 55% above the plan's 24,000 and within the specification's
ceiling of 48,000. Synthesis estimated a 68 ps miss, on the path from a lane
register to ``lane_valid``.

Floorplan
=========

The outline holds the netlist at 46% with every flop counted at its scan
twin's size (6,552.7 um2 of cells and banks), which gives a core of 168.5 x
84.5 um and a die of 170.7 x 86.7 um. That is larger than the plan's 140 x
70 um because of the cell count. The banks stand in two columns of two at a
fifth of the width, flush with the bottom and top core edges, the left column
(R0) with its pins towards the link edge and the right column (MY) towards the
windows and lanes. All 5,599 flops became SDFH, and the eight chains hold 699
or 700 flops each.

Timing
======

The first placement used RVT and LVT only and ended at -109.5 ps, with 661
endpoints failing:

::

    Startpoint: grant_count[12] (input port clocked by rclk)
    Endpoint: u_input.g_bank[2].u_queue.read_data[19]$_DFF_P_
      300.00  300.00 v input external delay
       22.95  330.99 ^ _37446_/Y (NOR2x2_ASAP7_75t_L)
       27.63  358.61 v _37448_/CON (FAx1_ASAP7_75t_L)
      ...
        9.90 1150.04 v _59527_/Y (INVx1_ASAP7_75t_L)
                       -109.48   slack (VIOLATED)

The path is 25 cells of logic and little wire. A grant count goes through the
prefix sum of the lane bases and the refill logic into the write queue's read
register, in the cycle in which the grant arrives. Repair had already sized
every cell on it to LVT. We therefore let the repair use SLVT cells (layout
only, synthesis still maps to RVT and LVT), which the specification allows for
up to 25% of the cells. The run then met timing, and it was repeated once the
RTL of the input unit had changed.

.. list-table::
   :header-rows: 1

   * - run
     - repair cells
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - utilization
     - SLVT share
   * - 001a
     - RVT, LVT
     - -109.5
     - -38,762
     - -4.9
     - 53%
     - 0
   * - 001b
     - RVT, LVT, SLVT
     - +49.3
     - 0
     - -4.3
     - 55%
     - 15.7%
   * - 001c, later RTL
     - RVT, LVT, SLVT
     - +15.7
     - 0
     - -4.8
     - 56%
     - 13.0%

In 001c the closest paths are still the grant paths (``grant_count`` into the
write queues' read registers, ``fill_seq``, ``unfetched`` and ``fetch_seq``,
15.7 to 36 ps), followed by the lane registers into ``lane_data`` and
``lane_tail`` (51 to 56 ps), whose budget inside the partition is 201 ps. The
hold misses of up to 4.8 ps are from ``scan_in`` to the first flop of a chain
under ideal clocks, and are left to the hold repair after the clock tree.
Repair took the data transition to 100 ps, and ``scan_en`` was buffered into a
tree of 573 nets of at most 54 loads.

The floorplan check (``make port-check``) passed on the placed design, and it
fails on ``tests/cases/floorplan_bad.def`` as it should.

The early sign-off run on the placed DEF first failed its ``sdc`` check,
because the partition's configuration gave no budget for any port. With the
budgets of the constraints document added as ``[[timing.port]]`` entries
(``signoff/scoter_port.ports.toml``) it ended in SIGNOFF PARTIAL, with lock,
placement (taps), exceptions, constrained and sdc passing.

Not checked
===========

The design is not routed, so there is no routing overflow or DRC count, and
the timing rests on placement parasitics and ideal clocks. The banks' timing
rests on their typical-only view, so every figure here is an estimate. The
fast-corner views and hold at the fast corner were not looked at.
