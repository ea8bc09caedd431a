=======================================================================
023: the top's slew in steps and a last repair on its whole extraction
=======================================================================

Run 018 left the top with 334 pins over 140 ps at sign-off and setup at
-13.1 ps at SS, and the partition's B0 with three clock pins over the
100 ps that clock nets are held to. This run mends the partition's tree
first, since every later layout of the top rests on the partition's views,
then the top's slew.

The partition's gated column trees
==================================

Each column's gated tree spans the partition's width. In run 018 the first
net of one of them ran 215 um from a single BUFx12f to four quarter buffers,
10 to 165 um along the bottom edge, and read 110.6 ps at sign-off's slow
corner. A0's sign-off did not flag it, and B0's, with 100 ps on every net,
did. The tree builder now keeps its cells at most 60 um apart
(``clock_tree_synthesis -distance_between_buffers 60``, commit c78f0ee),
and that tree's longest net is 54 um. ``repair_clock_nets -max_wire_length
100`` after the tree was tried first and changed nothing, since it only
buffers nets from the clock's source. The partition's flow ends at
+7.8 ps of setup at SS and +15.4 ps of hold at FF.

``taskset -c 11-14 signoff run signoff/scoter_port.toml -j 4 --record``
at commit c78f0ee, in 3,002 s, wrote the partition's figures into
``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed, 685 s
    PASS  slack        36 of 36 items passed, 687 s
    SIGNOFF PASS scoter_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - partition at sign-off
     - run 018
     - run 023
   * - setup at SS
     - +32.2 ps
     - +37.1 ps
   * - hold at FF
     - +9.3 ps
     - +14.6 ps
   * - cell area
     - 7,196.9 um2
     - 7,270.7 um2
   * - power
     - 40.05 mW
     - 42.81 mW
   * - die area
     - 14,625.0 um2
     - 14,625.0 um2

The partition's B0
------------------

On that A0 the B0 ECO (``make port-b0-gds port-b0-views
port-b0-logic-netlist PORT_CPUS=11-14 THREADS=4``) met every clock net, and
its first sign-off (stopped once electrical had failed) found seven pins
over 100 ps, up to 137.4 ps at ``input24945/A``: port wires of 143 um from
a pin to its input buffer 13 um away, which no driver can mend. The ECO
now moves such a buffer onto its pin, and the legalizer, which now places
moved cells as well as new and resized ones, puts it in the nearest free
site (commit d443bea). The second sign-off then found one repeater input
at 182.7 ps, on 143 um of wire between cells 38 um apart, which the repair
on extracted wires had left because it judges its own quick extraction.
The ECO therefore ends with three rounds on the whole extraction, as the
top's ``route_eco`` (commit 7caa2ff): larger drivers, repeaters in the
first round, sizes for setup and a detailed route of the changed nets.
The flow then reads +2.7 ps at SS, +10.1 ps of hold at FF with 10 ps of
uncertainty, and one pin at 102.2 ps.

Own check (``flow/checks/eco_changes.py``)::

    scoter_port: 554 added, 185 resized, 14 moved, 0 removed of 57050 instances, 1.32% (at most 4%)
    scoter_port: 4121 hold buffers (519 added), 328.6 of 7316.3 um2 of cells, 4.49% (under 8%)

``taskset -c 11-14 signoff run signoff/scoter_port_b0.toml -j 4 --record``
on the B0 layout of commit 7caa2ff, in 3,008 s, wrote the B0 partition's figures into
``runs/signoff.csv`` (setup +15.6 ps at SS, hold +10.4 ps at FF, 42.93 mW)
and failed only on its two pending rows, which had nothing left to hold::

    FAIL  electrical   13 of 14 items passed, 1355 s
            fail pending/slew/*: nothing fails under the pending row scoter_port_b0:electrical:slew/*: remove the row
    PASS  slack        36 of 36 items passed, 1359 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row scoter_port_b0:record:run: remove the row
    SIGNOFF FAIL scoter_port_b0 (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

The rows are removed (commit 137092f).

The top's slew
==============

After the detailed route about 5,000 pins of the top stand over the
repair's aim of 90 ps (100 ps less its 10% margin). In run 018 the repair
on extracted wires put 4,400 repeaters on them at once, its short reroute
left 14 markers more than before, and it took the round back; its rounds
of a few cells then mended some 40 pins each. The wires behind those pins
go round the crowded channels: the worst ran 153 um between cells 13 um
apart, in the channel between W and the knee band. Each trial below ran
from the same placement and tree (``make gds`` in a worktree of its own,
five or six threads; the global route read 4,379 tracks of overflow and
-15.0 ps at SS in every trial that kept that placement).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - j, k
     - slew repaired on the global routes, before the detailed route
     - 4,405 pins over 90 ps took 13,302 buffers in 10,915 nets; overflow
       70,714 tracks, stopped at the global route's bound
   * - l
     - a slew round of our own after the detailed route, with a whole
       detailed route of the changed nets
     - 5,269 buffers, 12,167 nets routed again; the router began at
       174,867 markers and stood at 84,663 after eight passes; stopped
   * - m
     - the repair on extracted wires in three steps of 130, 115 and
       100 ps, setup aiming at 15 ps
     - first step from 1,303 pins over 117 ps to 130; end of the repair
       +15.7 ps at SS, 1,095 pins over 90 ps by the repair's own reading;
       on the whole extraction 879 pins over 100 ps and 33 over 140 ps,
       up to 294 ps
   * - n
     - as m, placement repeaters spaced for 80 ps
     - overflow 3,843 tracks but -56.9 ps at the global route, and
       3,248 pins over 117 ps after the detailed route against m's 1,303;
       stopped

Trial m's steps are commit e4c8bb5. Its 33 pins over 140 ps had escaped
the repair, which judges its own quick extraction; most were repeaters on
wires up to ten times their pins' span. The new stage ``route_eco``
(commit 86abbc1) extracts the routed top whole and works against 120 ps,
sign-off's 140 ps less the difference between the two extractions on long
wires: drivers grow, repeaters come in a first round, sizes mend setup
with the same 15 ps margin, and the nets that changed are routed again
by a whole detailed route, in three rounds. On trial m:

.. list-table::
   :header-rows: 1

   * - route_eco on trial m
     - setup at SS
     - pins over 120 ps
     - cells changed
   * - before
     - +15.7 ps
     - 101
     -
   * - round 1, repaired (estimates on the new nets)
     - +15.5 ps
     - 10
     - 40 added, 66 resized, 21 moved
   * - round 1, routed
     - -72.2 ps, 2 ends
     - 17
     - 236 nets routed again, no marker left
   * - round 2, routed
     - +15.9 ps
     - 1
     - 19 resized, 38 nets routed again
   * - round 3
     - +15.9 ps
     - 1
     - nothing to change

In round 1 a new BUFx3 drove 34 fF at 143 ps once routed, which is why
the rounds after it only size. The finish step's extraction then reads
+15.9 ps at SS, +10.0 ps of hold at FF and one pin over 140 ps, and the
SLVT step swaps 3,113 cells back to LVT (28.6% to 24.0%) at the same
slack.

The first sign-off of that layout (the whole run at commit d443bea,
stopped after its timing once the result below was read) found setup at
-8.4 ps at SS on 10 of 17,046 ends, 40.1 ps in all, the worst
``u_port_n/lane_data[186]`` to ``u_port_e/xbar_data[158]``, 24.3 ps below
the flow's +15.9 ps, and one pin over 140 ps, ``load_slew100287/A`` at
193 ps::

    OPEN  electrical   7 of 13 items passed, 2572 s
            fail slew/func/SS: 1 pins over; worst load_slew100287/A 0.193 ns (at most 0.14)
    OPEN  slack        35 of 36 items passed, 2572 s
            fail setup/func/SS: -0.008391 ns (at least 0), u_port_n/lane_data[186] to u_port_e/xbar_data[158]; 10 of 17046 endpoints miss, by 0.04011 ns in all

Its DRC passed (3 of 3 items, 4,434 s), and so did every check that had
ended before it was stopped: design, structure, equivalence, bench, RTL,
coverage, gate-level runs, mutants, crossings, power and placement. The pin is the
input of a repeater that a partition output drives alone, over 124 um of
wire to a place 12 um from the pin; the partition's driver cannot grow.
``route_eco`` now moves such a repeater onto the pin, where the legalizer
puts it in the nearest free site, and its setup aim is 30 ps, above the
19.2 ps (run 018) and 24.3 ps (this layout) by which sign-off read the
lanes slower (commit 1fa865a). On trial m's route:

.. list-table::
   :header-rows: 1

   * - route_eco, second version
     - setup at SS
     - pins over 120 ps
     - cells changed
   * - before
     - +15.7 ps
     - 101
     -
   * - round 1, routed
     - +28.3 ps
     - 12
     - 38 added, 414 resized, 25 moved (one repeater moved to its pin);
       894 nets routed again
   * - round 2, routed
     - +28.7 ps
     - 2
     - 28 resized, 5 moved
   * - round 3, routed
     - +28.7 ps
     - 1
     - a few resized; none over 140 ps

The finish step reads +28.7 ps at SS and +10.1 ps of hold at FF, and the
SLVT step again ends at 24.0%. This is run 023's top layout. Sign-off's
checks of slack and electrical alone (``taskset -c 11-14 signoff run
signoff/scoter_rtr.toml -D top_build=/work/wt-k/build/scoter_rtr --only
slack,electrical,clocks --out build/signoff/scoter_rtr_023m -j 4``,
stopped in its clocks check), on the layout of commit 1fa865a, found
every slew item and every slack item met, and failed only on the pending
rows that these had left::

    FAIL  electrical   13 of 14 items passed, 1483 s
            fail pending/slew/*: nothing fails under the pending row scoter_rtr:electrical:slew/*: remove the row
    FAIL  slack        36 of 37 items passed, 1483 s
            fail pending/setup/func/SS: nothing fails under the pending row scoter_rtr:slack:setup/func/SS: remove the row

.. list-table::
   :header-rows: 1

   * - top at sign-off, rclk
     - run 018
     - run 023
   * - setup at SS / TT / FF
     - -13.1 / +150.0 / -
     - +0.5 / +148.2 / +214.2 ps
   * - hold at SS / TT / FF
     - +34.7 / - / +7.7 ps
     - +29.7 / +19.9 / +11.9 ps
   * - pins over 140 ps at SS
     - 334
     - 0 (worst pin 66.1 ps against the view's 70 ps limit)

Setup at SS is met by 0.5 ps, 28.2 ps below the flow's reading: the gap
between the extractions on the lanes grew with each run (19.2, 24.3,
28.2 ps), and stays the main risk of this layout.

The top's whole sign-off
========================

``taskset -c 0-10 signoff run signoff/scoter_rtr.toml -j 8 --record`` at
commit 137092f, on that layout, in 6,777 s, alone on cores 0-10 but for the B0 and IR
runs below on cores 11-14. It wrote the top's figures into
``runs/signoff.csv`` (setup +0.5 ps at SS, hold +11.9 ps at FF, 310.0 mW,
29,984 synthesized cells)::

    PASS  electrical   13 of 13 items passed, 1994 s
    PASS  slack        36 of 36 items passed, 1999 s
    PASS  drc          3 of 3 items passed, 3186 s
    PASS  clocks       16 of 16 items passed, 6388 s
    PASS  routing      6 of 6 items passed, 6758 s
    SIGNOFF FAIL scoter_rtr (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check but IR passed: among them LVS, grid, power, gate-level runs,
mutants, equivalence, crossings, clocks and routing.

Its IR check stopped at once::

    ERROR ir           0 of 2 items passed, 2691 s
            error drop/VDD: power.sources: ['M9', 61.0, 472.5] lies on no wire of VDD

The configuration still gave the bump sources of the 491.940 um die of
runs 009 to 017, with points up to y = 478.5 um, outside today's
471.690 um die, although the grid stage writes the sources of the die as
built (``build/scoter_rtr/power_sources.toml``). The configuration now
carries the written ones (commit a1882ad), and the own check
``checks-power`` holds the two equal (commit 1524223). The IR check alone
on the same layout (``taskset -c 11-14 signoff run signoff/scoter_rtr.toml
--only ir --out build/signoff/scoter_rtr_ir -j 4``, 1,328 s)::

    OPEN  ir           1 of 2 items passed, 1328 s
            fail drop/VSS: 1.8513 % (at most 1.5), 13 mV at load_slew23752 (213.03, 38.34)

VDD drops 8.4 mV (1.2%). On VSS only 46 cell pins stand over 1.5%, all in
one spot of the lowest row of the channel between the columns (x 212.8 to
217.6 um, y 38.3 to 38.9 um), just below S and E; the rail under the
notch that failed in run 017 (3.27%) no longer shows. The grid at that
spot has not been read yet.

Flat timing
===========

``make checks-flat`` with both levels' sign-off extraction of run 023
(the top's from ``build/signoff/scoter_rtr_par``, a run of the parasitics
check alone on the same layout)::

    mode   corner  flat setup   flat hold  partition setup   partition hold   top setup    top hold
    func   SS          1.1 ps     26.7 ps          37.1 ps          29.6 ps        none        none
    func   FF        211.6 ps      4.9 ps         100.4 ps          14.6 ps        none        none
    shift  SS       7119.9 ps     26.7 ps        7184.3 ps          29.6 ps        none        none
    shift  FF       7461.0 ps      4.9 ps        7503.3 ps          14.6 ps        none        none
    flat timing: PASS

The worst flat setup end is the lane from N to E that also binds the top
at sign-off (+1.1 ps flat, +0.5 ps through the views), and the worst hold
end an LLC input at FF (+4.9 ps).

The top's B0
============

``make -o build/scoter_rtr/final/scoter_rtr.odb -o
build/scoter_port/b0/scoter_port.odb top-b0-gds top-b0-views
ECO_TOP_PARASITICS=build/signoff/scoter_rtr_par/parasitics TOP_CPUS=11-14
TOP_THREADS=4`` on run 023's A0 and the partition's B0 views:

.. list-table::
   :header-rows: 1

   * - top B0 ECO
     - setup at SS
     - hold at FF
     - pins over 100 ps
     - cells changed
   * - A0, by the ECO's reading
     - -67.1 ps
     - +5.1 ps
     - 903
     -
   * - sizes (four passes) and setup by sizes
     - -0.2 ps
     - +5.1 ps
     - 96
     - 819 resized
   * - routed, then the repair on extracted wires (three rounds, all
       taken back)
     - +3.4 ps (whole extraction)
     - +5.4 ps
     - 433 (whole extraction)
     -
   * - round 1 on the whole extraction, routed
     - -73.7 ps
     - +5.4 ps
     - 188
     - 119 added, 394 resized, 105 moved
   * - round 2, sized
     - +15.1 ps
     - +5.4 ps
     - 58
     - 468 nets to route again

The detailed route of round 2 left 15 markers after 18 passes in the
first try, and 13 after three calls in the second (commit a31a60c lets a
round call the router again and stops it if markers remain), so no B0
database of the top was written. By the end of round 1 at most 1,437 of
78,785 instances had changed (1.8%). The ECO read A0's setup at -67.1 ps
against the B0 partition's layout views, where sign-off read +0.5 ps on
the A0 views; the paths behind that difference have not been read.

The partition's B0, run again
=============================

With its two stale pending rows removed, ``taskset -c 4-10 signoff run
signoff/scoter_port_b0.toml -j 6 --record`` at commit 7b8628c, on the
same B0 layout, in 2,121 s::

    SIGNOFF PASS scoter_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

What stays open
===============

* The top's VSS drop (1.85% in one spot at the foot of the channel
  between the columns); a whole top sign-off with the corrected power
  sources has not been run, so the top is not signed off.
* The top's B0: its rounds on the whole extraction could not route in
  the crowded channels.
* Setup at the top is met by 0.5 ps at sign-off, and the gap between the
  flow's extraction and sign-off's on the lanes has grown with each run.
