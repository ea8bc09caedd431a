==============================================
003: first routed scoter_port and its sign-off
==============================================

This run took ``scoter_port`` from the placed database through the clock
tree, global and detailed routing, fillers, the GDS and the views for the top
(``make -f flow/scoter_port/port.mk port-gds port-views``), and ran the full
sign-off command on the first routed layout. From the clock tree on, every
stage times and repairs the slow (SS) and fast (FF) corners together, and
reads the constraints with the clock tree built, so that the port budgets
count from the registers' mean clock arrival. The RTL and the pin plan
changed several times during the run, and make redid the stages each time.

.. image:: 003-port-first-signoff.png
   :width: 600

The picture is the routed layout of run 003c without its supply wires. M6
(light blue) carries most of the long horizontal wiring, and the crossbar
inputs and lanes enter on M5 along the bottom edge.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``4_cts``
     - ``cts.tcl``
     - port buffers, the clock tree with 10 ps of skew allowed, the banks on
       the register tree, the constraints read again, repair of slew, setup
       (10 ps margin) and hold (15 ps margin)
   * - ``5_1_global``
     - ``route.tcl``
     - global route on M2 to M6, two rounds of repair on the global routes,
       and a stop if setup misses by more than 50 ps
   * - ``5_2_route``
     - ``route.tcl``
     - detailed route on M2 to M6 (M1 only for pin access), then repair on
       extracted wires in the layout tool's own step
   * - ``final``
     - ``finish.tcl``
     - fillers, final database and DEF, netlist, SDC and SPEF
   * - GDS
     - ``port.mk``
     - KLayout merges the cells' layouts into the final DEF with the
       platform's layer map; the register file has no layout and stays empty
   * - views
     - ``views.tcl``
     - abstract LEF and one Liberty view per corner, each in its own session,
       from constraints without ``set_driving_cell``

The tree builder would give the banks a macro tree of their own, so their
clock pins leave the net while the tree is built. Each bank then gets a
BUFx12f from the input net of the nearest last-level buffer outside the clock
gates, which clocks it like the registers around it and keeps its 50 fF off
the leaf. Clock wires are estimated as M5 during the tree stage. In run 003c
the tree builder reported 272 to 282 ps of latency and 9.9 ps of skew at SS,
with 732 buffers and a largest register clock slew of 53 ps, and the bank
buffers stand 19 to 35 um from the leaf buffers that they follow.

Global route keeps back 35% of M2 and 15% of M3 to M6. The first try kept
back 45% of M2 and the platform's 25% of the rest, and left 1,470 tracks
over the reduced capacity, although all of them had free tracks and the
detailed route closed in under two minutes. On global routes the estimates follow the extraction rules, so
the judgement at that stage sees what extraction will find. A round of
repair recovers setup, and the incremental route that follows moves nets
around crowded gcells and gives back 20 to 60 ps. The second round takes
back most of that.

Results
=======

Run 003a is the layout that the full sign-off run read. Run 003b added the
port buffers and repaired nets of ports under case analysis, and run 003c
repaired the scan enable tree with its case analysis lifted. Setup, hold
and area come from the flow's own extraction, which read 20 to 35 ps more
pessimistic than sign-off on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - 003a
     - 003b
     - 003c
   * - cells (no fillers or taps)
     - 49,890
     - 52,258
     - 51,538
   * - design area, utilization
     - 7,741 um2, 57%
     - 7,970 um2, 59%
     - 7,868 um2, 58%
   * - SLVT share
     - 10.6%
     - 11.6%
     - 13.7%
   * - hold buffers
     - 3,400
     - 2,999
     - 2,754
   * - global route: tracks over reduced capacity
     - 86
     - 121
     - 208
   * - global route: SS setup
     - -30.8 ps
     - -36.3 ps
     - -21.3 ps
   * - final: SS setup, TNS
     - -11.6 ps, -82 ps
     - -24.6 ps, -127 ps
     - -16.8 ps, -24 ps
   * - final: SS hold, FF hold
     - 21.1 ps, 12.2 ps
     - 21.5 ps, 13.1 ps
     - 30.4 ps, 13.6 ps
   * - router violations
     - 0
     - 0
     - 0
   * - sign-off setup at SS, hold at FF
     - +5.9 ps, +10.3 ps
     - -1.1 ps, +11.9 ps
     - +6.0 ps, +13.4 ps
   * - sign-off pins over 140 ps at SS
     - 1,094
     - 1,242
     - 29
   * - sign-off ports without a buffer
     - 1,369
     - 0
     - 0

Sign-off
========

The full run (``signoff run signoff/scoter_port.toml``, 64 minutes at
``-j 8``) read run 003a and ended in SIGNOFF FAIL. The layout checks passed:
placement, macros, grid, routing, DRC, LVS, parasitics, corners, slack,
clocks, sdc, constrained and exceptions, with equivalence, structure and
crossings on the logic side. The crossings check asked for no entry,
because ``rrst_n`` reaches no register. These lines are from its report::

    PASS  routing      6 of 6 items passed, 1255 s
    PASS  drc          3 of 3 items passed, 1354 s
    PASS  clocks       10 of 10 items passed, 3828 s
    FAIL  electrical   6 of 13 items passed, 682 s
            fail slew/func/SS: 1094 pins over; worst rebuffer13679/A 0.3272 ns (at most 0.14),
              u_input.g_window[1].u_window.g_slot[3].data[8]$_DFF_P_/SE 0.3272 ns (at most 0.14)
            fail port_buffers: 1369 ports meet logic with no buffer or pad between: cfg_weight[0], ...
    FAIL  rtl          3 of 6 items passed, 1603 s
            fail registers: 4393 of 5577 registers' next states differ from the RTL: ...
            note: 44 registers of the RTL have no partner: u_input.rx_hot[4], ...
    ERROR bench        0 of 1 items passed, 83 s
            error run: the bench does not build: %Error: tb/scoter_rtr_tb.sv:178:3:
              Reference to 'router_links' before declaration

Its figures: setup slack 5.9 ps at SS, hold slack 10.3 ps at FF, clock
latency 245 ps, clock skew 54 ps, port skew 44 ps, clock slew 51.9 ps, no
router or DRC violation, wire length 385,781 um and a utilization of 56.6%.

.. list-table::
   :header-rows: 1

   * - check
     - item
     - cause
     - state after 003c
   * - electrical
     - ``slew/*``
     - case analysis holds ``scan_en`` in both modes, so the layout tool gave
       its tree no slew and no repair saw it
     - 29 pins over, worst 220 ps on one data net
   * - electrical
     - ``port_buffers``
     - the first layout had no port buffers
     - passes
   * - rtl
     - ``outputs``, ``registers``, ``macros``
     - the RTL gained the ``rx_hot`` registers after this layout was
       synthesized
     - not run again
   * - bench, coverage, mutants, gatesim, power, ir
     - ``run``
     - the testbench does not build
     - not run again
   * - record
     - ``run``
     - ``runs/signoff.csv`` has no row for the partition yet
     - not run again

Two fixes followed. The tree stage now buffers every switching port ahead of
the clock tree, with RVT BUFx2 cells that repair may size later (2,431
buffers). Every repair also runs once more with the case analysis on
``scan_en`` and ``test_mode`` lifted, so that their tree is repaired like any
other net. Sign-off then read run 003c with ``--only slack,electrical``:
setup and hold pass at every corner, and 29 pins remain over 140 ps, most of
them on one net of 13 loads that the repair on extracted wires left behind.
Each row above stands in the open items of the partition until a full run
passes it.

The flow's own extraction reads setup 20 to 35 ps worse than sign-off
(-11.6 against +5.9 ps on run 003a, -16.8 against +6.0 ps on run 003c), so
the stop at global route at -50 ps is on the safe side. The hold margin of
15 ps at global route came out as 10 to 13 ps at FF at sign-off.

Not checked
===========

Only run 003a went through the whole sign-off command, so DRC, LVS, clocks
and the constraint checks have not yet read runs 003b and 003c. The
testbench did not build during the run, so sign-off could not measure
power or static IR drop, and the bench, gate-level simulation, coverage and
mutant checks did not run. The banks' timing rests on their typical-only
view, so every path through them is an estimate. The views have not yet
been read by the top, and hold across the partition boundary was not timed
flat.
