==========================================================
027: partition outline at 46%, lane select without modulo
==========================================================

Run 026 left the partition starting at 47.85% on the outline of RTL
freeze, the top 21.1 ps short at SS with 48 pins over 140 ps, and CI at 53
minutes. This run lays both levels out again from synthesis with these
changes:

* The partition's core holds the mended netlist at 46%: 284 rows of 3,532
  sites, a die of 192.888 x 78.840 um (15,207 um2, goal at most 15,300).
  The top follows from it: 440.802 x 480.330 um, notch 22.3%, every
  channel at most 15 um.
* ``tile_x`` and ``tile_y`` get 100 ps outside in place of 200 ps. The
  straps are tied at the tile's edge, and the partitions' 300 ps for them
  must also hold the top's tree to all six, about 180 ps (run 026). The
  sign-off configuration's port budget says the same.
* ``route_eco`` runs its setup repair, which may add buffers, ahead of
  its slew rounds (run 026 ran it last and left 47 pins over 140 ps behind
  INVx1 drivers), and ends with a sizes-only round against B0's 100 ps, so
  that the top's B0 starts with few pins over its limit (run 026's A0 had
  2,382 under the B0 constraints).
* The lane select wraps the slot behind the head by one subtraction in
  place of ``% WINDOW_DEPTH``.

CI time
=======

Sign-off's mutants check proves each survivor against the whole router,
and its proof maps the RTL to gates first. ``(int'(head_slot[v]) + i) %
WINDOW_DEPTH`` is a modulo by 6 of a 32-bit sum, which the proof's generic
mapping turns into a 32-bit divider: 54 of them in each lane select, 324
in the router. In a run of the mutants check alone, the proof's mapping
grew to 19.5 GB and was killed by the kernel; the top's sign-off of run
026 shows the same end ("yosys exited with -9"), so its survivors were not
tried for equivalence. One lane select mapped alone took 304 s and 6.0 GB
with the modulo and 4.4 s and 0.2 GB with the subtraction. The sum is at
most 7 + 3, under twice the depth, so one subtraction gives the same slot
for every input. A sequential equivalence proof of the old and new module
proved all 1,069 points, and a copy that subtracts 5 left 108 unproven.

.. list-table::
   :header-rows: 1

   * - clean clone, empty home
     - mutants check
     - whole CI
   * - ae6c9f7 (run 025's RTL)
     - 3,116 s
     - 53 min
   * - 865a807 (this run)
     - 1,028 s, proof finished
     - 1,061 s (17.7 min), passed

The proof now finishes, and it showed the landing-column survivor of run
025 to change no output, so the check drew another mutant in its place.
The top's check catches 28 of 30 and 18 of 20. A first clean-clone run at
151127c failed on the early run's ``sdc`` check, because the sign-off
configuration still gave ``tile_x`` a budget of 200 ps against the
constraints' 100 ps (mended in commit f64e9ce); its function checks took
1,046 s.

Partition
=========

.. list-table::
   :header-rows: 1

   * - revision
     - flow, SS setup / FF hold
     - sign-off (``--record``)
   * - A0
     - +6.4 ps / +13.4 ps
     - SIGNOFF PASS, 28 checks: setup +19.6 ps at SS, hold +13.3 ps at
       FF, 42.6 mW, die 15,207 um2 (commit 3042588)
   * - B0
     - +7.9 ps / +8.4 ps (10 ps of uncertainty), no pin over 100 ps;
       20 cells added, 60 resized, 6 moved of 57,268 (0.15%)
     - SIGNOFF PASS, 29 checks: setup +19.6 ps at SS, hold +7.9 ps at FF
       (commit f64e9ce)

From the two whole runs::

    PASS  slack        36 of 36 items passed, 1020 s
    PASS  electrical   13 of 13 items passed, 1014 s
    PASS  drc          3 of 3 items passed, 3375 s
    PASS  mutants      2 of 2 items passed, 4190 s
    SIGNOFF PASS scoter_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  slack        36 of 36 items passed, 501 s
    PASS  electrical   13 of 13 items passed, 497 s
    PASS  frozen       6 of 6 items passed, 404 s
    SIGNOFF PASS scoter_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The routed partition of A0:

.. image:: 027-outline-and-proof.png
   :width: 500

The floorplan check reads 45.92% (37,760 cells, 6,715.4 um2 with every flop
at its scan twin's size, in 190.728 x 76.680 um). The X check passes on the
RTL and the partition's netlist.

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - run 026
     - run 027
   * - tree, after repair (SS setup / FF hold)
     - -44.8 ps
     - +3.0 ps / +2.2 ps
   * - global route: overflow, SS setup
     - 6,638 tracks, -202.5 ps
     - 5,031 tracks, -73.0 ps
   * - routed, after the repair on extracted wires
     - \-
     - -8.7 ps; 3,988 pins over the repair's 90 ps aim
   * - ``route_eco`` on the whole extraction, start
     - -47.5 ps
     - -15.2 ps, 1,523 pins over 120 ps

The detailed route kept 639 shorts on M7 at the upper right corner of S
for eight iterations before they cleared, and the repair on extracted
wires then took its three slew steps (130, 115 and 100 ps) in 27, 27 and
10 rounds of a few dozen pins each: the route stage took two hours against
about 45 minutes in run 026.

The first ``route_eco`` stopped in round 1: its route left 9 markers on M1
at (186.7, 212.7) um, over W's top edge, in four calls. Three repeaters had
been moved onto partition pins before round 1 took its snapshot, so the
round counted them as unchanged, locked them, and never legalized them;
two of them stood off the rows on W's pin. Hard placement blockages over
the partitions gave the same 9 markers, which ruled out the legalizer. The
moves now happen inside the setup step, whose snapshot sees them.

The second ``route_eco`` (commit 02690cd), on the whole extraction at SS,
against 120 ps in its rounds:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
     - pins over 120 ps
   * - start
     - -15.2 ps
     - +2.4 ps
     - 1,523
   * - setup step, 4 repeaters onto partition pins, routed
     - -9.1 ps
     - +2.4 ps
     - 1,454
   * - round 1, routed
     - -73.3 ps (18 ends)
     - +2.3 ps
     - 547
   * - round 2, routed
     - +15.3 ps
     - +2.2 ps
     - 264
   * - round 3, routed
     - +22.8 ps
     - +2.2 ps
     - 172

Round 1's repeaters cost setup once routed, as in earlier runs, and round
2's sizes took it back. Round 3's route took 40 minutes over a few markers
on M2 to M6. The B0 round grew 2,198, 1,044 and 517 drivers in its three
passes and left 679 pins over 100 ps by the repair's reading; once its
4,121 nets were routed again the whole extraction read +24.2 ps at SS,
+3.6 ps hold at FF and 1,231 pins over 100 ps (2,222 cells resized). The
route moves the wires of the nets it routes again, so the round's gain on
B0's limit is smaller than the repair read.

The detour step that follows then stopped the stage: a pin over 140 ps,
``u_port_w/scan_in[2]``, lies on a partition, and the tool refuses a
buffer in front of a pin of a cell under dont_touch (RSZ-3017). The step
now reports such a pin and leaves it (commit 5885e26).

The third ``route_eco`` (commit 4ac1480, 1 h 33 min) repeated the rounds
above to the figure, then went on:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
     - pins over 140 ps
   * - detour step: 39 repeaters, 14 pins on partitions left, routed
     - +24.2 ps
     - +3.6 ps
     - 55
   * - hold step: 1,216 hold buffers, 3,339 nets routed again
     - +18.4 ps
     - +10.7 ps
     - 62
   * - final stage, after the threshold recovery (37.0% to 24.0% SLVT)
     - +18.4 ps
     - +10.7 ps
     - 72 (153 over 130 ps)

The 72 pins fell into three groups. Six were the scan inputs of W, S, E
and Core, each at the end of 260 to 300 um of wire from a BUFx24 about
196 um away. For W's ``scan_in[2]`` the straight line crosses W, and the
wire runs up the channel left of W, along the knee band and down the
channel right of it. route_eco could neither buffer in front of a
partition's pin nor place a repeater on the path that the wire took. Most others were repeaters in the strip below S
whose wires ran up to twice their span, and four were input buffers
(BUFx2) driving the link inputs' new hold buffers 76 to 104 um away. The
threshold recovery added about ten, since it slows drivers without reading
their slews.

The final stage now ends with a slew fix (commit f7748b6): drivers of pins
over 130 ps grow, a pin still over gets a BUFx12f at the middle of its
routed wire (the point of the wire as far from the driver as from the
pin), a partition's dont_touch is lifted for that insertion alone, and
only the changed nets are routed again. Sizing keeps away from SLVT there.

.. list-table::
   :header-rows: 1

   * - slew fix
     - setup at SS
     - hold at FF
     - pins over 130 ps
   * - start
     - +18.4 ps
     - +10.7 ps
     - 153
   * - round 1: 95 drivers larger, 87 repeaters, 309 nets routed
     - +18.2 ps
     - +10.8 ps
     - 5
   * - round 2: 5 drivers larger, 3 repeaters, 13 nets routed
     - +18.2 ps
     - +10.8 ps
     - 0

In all 90 cells were added and 97 resized, of 82,740. The final top has
71,760 cells at 24.0% SLVT, and 4,448 hold buffers at 3.89% of the cell
area (own check), against 0.83% in run 026, most of them from the hold
step above. The scan shift check passes on both levels (53 chains at the
top, 147 to 777 flops, and 8 in the partition).

.. image:: 027-outline-and-proof-top.png
   :width: 500

Sign-off of the top
===================

The whole sign-off of this layout (commit 0ca2d91, ``--record``, ten
cores) started at 02:32 and had not ended when this record was written.
Every check that had ended passed, in this order::

    PASS  crossings    7 of 7 items passed, 900 s
    PASS  gatesim      24 of 24 items passed, 1751 s
    PASS  mutants      2 of 2 items passed, 2109 s
    PASS  lvs          7 of 7 items passed, 6568 s
    PASS  drc          3 of 3 items passed, 7117 s
    PASS  electrical   13 of 13 items passed, 8210 s
    PASS  slack        36 of 36 items passed, 8213 s

The worst slew on sign-off's report at SS is 137.3 ps (``u_alloc._28501_/A``).
Then the IR drop failed on VDD::

    FAIL  ir           1 of 2 items passed, 8716 s
            fail drop/VDD: 2.031 % (at most 1.5), 14.2 mV at load_slew16999 (225.585, 38.07)

The worst point lies in the strip below S and E, under the channel
between them, where the slew violators of ``route_eco`` and the markers of
the top's B0 also sit (run 026: 1.27%). The grid and the current in that
strip are not read yet. The routing, clock, constraint and exception
checks had not reported. Flat timing on the flow's extraction reads +10.9 ps at SS
(``n_in_vc[1]`` into N's request unit) and +10.4 ps hold at FF; the check
fails, as it must, until sign-off's extraction of the layout is there.

Top B0
======

The first B0 attempt on this A0 ran as before: 1,522 pins over 100 ps at
the start, hold met at FF (+5.8 ps with 10 ps of uncertainty), four
passes of larger drivers (1,246 resized, 487 pins left), then the layout
tool's repair on the extracted wires of the first route put 2,063
repeaters on it. With 3,309 instances changed (4.0% of 82,830) before the
last rounds the attempt could only end over the limit, and it was stopped.
The own B0 estimate on the A0 top reads 6.91% for the same reason.

The ECO now places its own repeaters on the routed wires, as the A0 final
stage does, at an aim of 99 ps (commit 038869e). At 95 ps the same passes
resized 2,306 drivers, so that attempt was stopped after its first step.
At 99 ps the drivers grew in 1,391 places and 475 pins got repeaters,
leaving 73 pins over 99 ps and setup at +8.0 ps at SS (1,866 instances,
2.25%). Its first route of 3,218 nets then went 19,800, 15,301 and down
to 3,753 markers over four calls, the third and fourth with the nets at
the markers routed afresh, and the stage stopped on them. 3,401 of the
markers lie in the strip below S and E between x = 180 and 260 um, under
the channel between the two partitions. Which of the new cells crowd that strip, and
whether its repeaters should go elsewhere, is not read yet; the top's B0
and its sign-off are open.
