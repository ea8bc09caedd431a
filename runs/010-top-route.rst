==================================
010: the top routed clean to GDS
==================================

With the floorplan of run 009 and the partition's views of run 008, the
top's flow ran from the floorplan to the GDS in one pass (``make -f
flow/scoter_rtr/top.mk route final gds``, six threads, commit 9c669b2,
``TOP_ROUTE_SETUP_FLOOR=-400`` so that the route went on past the global
route's estimate). The detailed route closed with no violation, and the
repair on extracted wires then took setup from -123 to -28 ps in the flow's
own timing.

.. image:: 010-top-route.png
   :width: 500

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan, scan
     - die 438.210 x 491.940 um; 3,255 top flops swapped for scan flops
   * - placement, chains
     - chains 48 to 51 of 777 rclk flops and 52 of 147 hclk flops
   * - clock trees
     - rclk 3,114 sinks and 110 tree cells, hclk 147 sinks and 6 cells
   * - global route after repair by sizing
     - 7,393 tracks of overflow, no gcell edge short; -234.6 ps at SS
   * - detailed route
     - 0 violations after 15 minutes
   * - repair on extracted wires
     - setup -123.1, -76.5, -42.3, -28.2, -28.4 ps over four rounds; pins
       at 125 ps or more 2,415, 418, 73, 12, 7
   * - final
     - SS setup -28.3 ps, FF hold +10.8 ps (flow's timing); 97,553 um2 of
       design area

The global route's estimate of setup was about 200 ps worse than the
routed design turned out. The route's setup bound, which stopped a layout
that missed by more than 50 ps at the global route, was lowered to -400 ps
for this run by ``TOP_ROUTE_SETUP_FLOOR``, and the script's own bound is
-300 ps since.

Sign-off
========

Sign-off read the layout with the checks below (``signoff run
signoff/scoter_rtr.toml --only size,equiv,rtl,structure,crossings,
placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,goals``, six cores). After 100
minutes it had judged seven checks and written the timing reports of the
functional mode at SS, TT and FF, and it was stopped there, since the
shift mode and the constraint audits would have taken hours more::

    PASS  size         2 of 2 items passed, 147 s
    FAIL  structure    5 of 6 items passed, 152 s
            fail unread_input: 8 unread inputs not listed under [[allow]]
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  rtl          6 of 6 items passed, 245 s
    PASS  crossings    7 of 7 items passed, 801 s
    PASS  placement    4 of 4 items passed, 2395 s
    PASS  grid         7 of 7 items passed, 4487 s

The eight inputs are the AHB burst and protection bits and HTRANS[0],
which the slave ignores; they are listed as allowed since commit 6bb0b1b.
The figures below come from sign-off's timing reports of the functional
mode. Its slack, electrical and clock checks did not reach a verdict.

.. list-table::
   :header-rows: 1

   * - figure (functional mode)
     - result
   * - setup at SS
     - -37.4 ps, a lane from E to N; then N to E (-31.6 ps), Core to W
       (-30.1 ps) and the weights from the AHB slave to E (-29.2 ps)
   * - setup at TT
     - +116.9 ps
   * - hold at SS, FF
     - +45.5 ps, +13.3 ps
   * - pins over 140 ps at SS
     - 37, worst 217 ps (``load_slew122065/A``)
   * - pins over 140 ps at FF
     - 1 (``load_slew25985/A``, 141 ps)

The allocator's loop, which missed by 229 ps at the global route, is not
among the failing paths once the wires are extracted.

Own checks
==========

``make checks`` on this layout and the partition of run 008:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: 53 chains, 48 in the partitions (708 and 709 flops) and the
       top's own five (777 flops on rclk, 147 on hclk)
   * - four-state simulation
     - pass: no control output unknown after reset
   * - floorplan, channels, notch
     - pass
   * - SLVT share
     - fail at the top: 19,980 of 66,701 cells, 30.0% (partition 13.2%)
   * - hold buffers
     - pass: 1.12% of the top's cell area, 4.14% of the partition's
   * - flat timing
     - fail: setup -33.5 ps at SS (weights from the AHB slave to E's request
       unit), hold +2.1 ps at SS and +11.4 ps at FF; rclk registers of
       all levels arrive within 81.8 ps of each other
   * - B0 ECO estimate
     - fail at the top: 7,924 added and 4,496 resized instances, 18.62%
       against 4%, nearly all for the 100 ps transition; the partition's
       is 0.36%

Causes
======

The setup misses at SS are on the longest wires of the die: lanes between
the right column and N or W, and the weight bits from the AHB slave at the
knee band's left end to E. The repair on extracted wires reached them with
SLVT cells, which is how the top's SLVT share rose to 30%.

The repair on extracted wires aims at 125 ps, so many lane nets end between
100 and 125 ps. The B0 limit of 100 ps then needs about 7,900 more
repeaters, which is what review finding 8 foresaw. The top therefore needs
the repair at 100 ps on the lanes in A0, with the room for it, before the
B0 estimate can pass.

Not checked
===========

DRC, the function checks (bench, coverage, mutants and the gate-level runs
on the top's final netlist) and ``levels`` were left out of this run, and
the run was stopped before routing, electrical, clocks, slack, static drop,
power, LVS and the constraint checks gave their verdicts. The
bench, coverage and mutants of the top's RTL pass in CI. A trial of two
fixes of the review table (L-3 and L-4, run 009d) routed clean but left
2,042 pins at their limits after the repair on extracted wires, so this
layout stands.
