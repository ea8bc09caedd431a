=====================================
005: first detailed route of the top
=====================================

These runs took ``scoter_rtr`` from its placement through the clock trees,
timing repair, global and detailed routing, fillers and the GDS with the
routed partition merged in (``make -f flow/scoter_rtr/top.mk gds
final-picture``). The partition's routed views replaced the placed ones of
run 004, and its RTL and the top's netlist changed twice while the runs
went on, so make redid the floorplan and placement each time. From the clock
tree on, every stage times and repairs the slow (SS) and fast (FF) corners
together, with the partition's slow and fast Liberty views.

The detailed route does not close. It ends with 10,374 violations, most of
them at the top of the knee band and in the channel below LLC, so the layout
went to sign-off only for its timing and electrical checks.

.. image:: 005-top-first-route.png
   :width: 600

The picture is the routed layout of run 005e without its supply wires. The
upright M7 trunks over the partitions (pink) hide most of the lower layers.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - power grid
     - ``pdn.tcl``, ``pin_clearance.tcl``
     - as in run 004, then every M7 pin that lies on or within 0.1 um of an
       M7 strap moves along its edge to the nearest free track
   * - ``cts``
     - ``cts.tcl``
     - rclk and hclk trees with 20 ps of skew allowed, the constraints read
       again with the tree built, repair of slew (the scan enable included),
       setup (10 ps margin) and hold (10 ps margin)
   * - ``route``
     - ``route.tcl``
     - global route with run 004g's layer reserves, setup repair by sizing
       alone, a stop on overflow or setup, detailed route on M2 to M7, then
       the repair on extracted wires
   * - ``final``
     - ``finish.tcl``
     - fillers, final database, DEF, netlist and SDC, extraction and report
   * - GDS
     - ``top.mk``
     - KLayout merges the cells' layouts and the partition's GDS into the
       final DEF

The rclk pin sits at the left edge of the knee band. The tree builder takes
each partition's insertion delay from its Liberty view (``max_clock_tree_path``,
311 to 343 ps at SS) and balances the top's registers against it. In run
005e it reached the partition clock pins from 173 ps and the top's 3,114
registers at up to 691 ps at SS. That is later than the partitions'
registers, but the repair evens the paths out: after the tree, paths from the
top's registers into the partitions had -9.9 ps of setup slack and those
the other way -3.2 ps (run 005c, placement estimates). hclk has 147 sinks in
the AHB slave, with 1 ps of skew.

Causes and fixes
================

Runs 005a and 005b repaired the global routes as the partition does, at the
100 ps slew limit. On the extraction rules' estimates that found 3,718 slew
misses and buffered 19,373 nets (22,801 buffers), the scan enable's own
repair added 4,177 more, and hold repair with a 10 ps margin added 2,223 to
4,461. The first global route had 12,588 tracks of overflow and no gcell
edge short of free tracks. After the repair the incremental route had 18,069
edges short of tracks (005a), and a full route again 29,167 (005b)::

    [WARNING GRT-9012] 36% of the die asks for more than detailed routing can
    fill, up to 711% near (107.2, 283.9) um. With 284333 tracks over 115% and
    29167 gcell edges short of free tracks ...

Run 005c repaired slew only to the sign-off limit of 140 ps and hold only
where it missed. That still took 9,512 buffers and left 12,489 edges short.
From run 005d on, setup at global route is repaired by sizing and threshold
swaps alone, which adds no cells, and slew and hold are left to the repair
on extracted wires. Setup then went from -265 to -119 ps with the overflow
unchanged and no edge short of tracks.

Run 005d stopped in the detailed route with 18 top-level pins that had no
access point (DRT-0073). They are M7 pins on the die's top edge that the
floorplan placed before the grid existed, and they lie on or beside an M7
strap of 0.544 um, which ends 0.17 um short of the pin. The power grid stage
now moves such pins to the nearest free track, 123 of the 792 M7 pins in run
005e, and every pin was reached.

Run 005e ran the detailed route to its end. The router fell from 82,545
violations after the first pass to about 5,600 and then rose again, and it
stopped after three starts at 10,374::

    [WARNING DRT-9910] 10374 violations are left after 4 rounds; this layout
    does not close.
    [INFO DRT-9984] Why: the call before gave up on the same cells, pins and
    layers. Cure: more room at the places above: a lower density or more
    padding, a larger die, or more layers.

The repair on extracted wires declined to run on it (RCX-0943), and the flow's
own extraction refused the layout for 1,906 nets that touch others
(RCX-0577), so
the final report has no timing. The violations of the last report that the
router wrote (12,196 of them) lie mostly in one place:

.. list-table::
   :header-rows: 1

   * - area (x, y in um)
     - violations
   * - 100 to 140, 260 to 280 (top of the knee band, channel below LLC)
     - 5,400
   * - 100 to 140, 280 to 300 (LLC's bottom edge)
     - 1,760
   * - 140 to 160, 260 to 280
     - 550
   * - 380 to 420, 240 to 260 (Core's pins below the notch)
     - 780
   * - 420 to 440, 60 to 80 (E's link pins on the right edge)
     - 420

The global route had warned of the same spot in every run, at 172 to 183%
of what detailed routing can fill near (108 to 117, 284) um, with a quarter of
the die over 100%. The knee band holds 29,726 cells of the allocator, the
AHB slave and the reset synchronizer in 45 um, and LLC's lanes leave its
bottom edge into the same 15 um channel, each jogging across the middle of
the column because LLC is mirrored. The overflow of 20,000 to 25,000 tracks
that stayed within the router's reserve is more than the detailed route can
place there.

A trial (005f) made the knee band 55 um tall and the channel below LLC 25 um,
with the rest of the flow unchanged. LLC and N then sat 20 um higher, while
the notch stayed where it was, and the global route got worse: 93,406 tracks
of overflow, 4,619 edges short of tracks and 289% at (208.6, 304.4) um, at
LLC's right edge beside the notch, with -433 ps at SS before the repair. The
trial was stopped there. A taller knee band needs the notch and LLC's pins on
the inner edge to move with it, and the next floorplan should be judged at
global route by its tightest area as well as by the edges short of tracks.

Results
=======

Setup and hold are the flow's own, on placement estimates after the tree and
on global routes with the extraction rules after the route.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition (um)
     - tree: SS setup, SS and FF hold (ps)
     - global route: overflow, edges short
     - global route: SS setup (ps)
   * - 005a
     - first tree and route, repair at 100 ps, incremental route
     - 185.112 x 76.680
     - -27.8, +30.2, +10.4
     - 12,588, 0 before repair; 18,069 short after
     - -233.6
   * - 005b
     - the same repair, full route after it
     - 185.112 x 76.680
     - -27.8, +30.2, +10.4
     - 141,239, 29,167
     - -253.7
   * - 005c
     - wider partition, repair at 140 ps, hold only where missed
     - 191.592 x 76.680
     - -32.1, +11.0, +5.7
     - 69,148, 12,489
     - -181.2
   * - 005d
     - new netlist with req_next, setup repair by sizing alone
     - 191.592 x 76.680
     - -29.1, +22.7, +10.1
     - 25,466, 0
     - -119.0
   * - 005e
     - M7 pins clear of the straps, detailed route
     - 191.592 x 76.680
     - -24.8, +18.0, +10.2
     - 23,349, 0
     - -158.9
   * - 005f
     - trial: knee band 55 um, channel below LLC 25 um
     - 191.592 x 76.680
     - -143.7, +27.1, +4.2
     - 93,406, 4,619
     - -433.2 before repair

Runs 005a to 005c used the top's netlist from run 004. Run 005d and 005e
used the netlist synthesized from the RTL with the ``req_next`` fields, which
has 3,114 registers at the top and 2,758 nets across the columns (2,650
before). At global route the worst paths of 005e run from E through the top to N
(-159 ps) and back (-144 ps), across the die, then through the allocator's
own loop from grant_count to lanes (-135 ps).

Sign-off
========

The full run was not started, because the layout does not route and a full
run of the partition alone took 64 minutes. Sign-off read run 005e with
``signoff run signoff/scoter_rtr.toml --only slack,electrical`` at ``-j 4``.
Its extraction took the shorted layout, and it timed each mode and corner in
a session of its own, one after the other, in about 8 minutes each.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - pins over 140 ps
     - worst slew (ps)
   * - func, SS
     - -217
     - +28
     - 1,659
     - 2,755
   * - func, TT
     - +85
     - +17
     - 1,204
     - 2,665
   * - func, FF
     - +171
     - +8
     - 1,081
     - 2,617
   * - shift, SS
     - +6,955
     - +28
     - 1,659
     - 2,755
   * - shift, FF
     - +7,418
     - +8
     - 1,081
     - 2,617

The worst setup paths run between N and E through the top (-217 and
-171 ps), as at global route. Hold passes at every corner read. Most of the
slew misses are at repeaters (1,036 ``load_slew`` inputs at SS), the
allocator's gates and the crossbar inputs of LLC, all in the crowded area or
on nets that cross it. The six partitions' ``test_mode`` pins see 1.3 to
2.8 ns at SS. That net is held by case analysis and was repaired only in the
tree stage, on placement estimates. The flow left slew to the repair on extracted wires, which did
not run on a route that does not close.

The run ended in SIGNOFF FAIL, with these lines from its report::

    FAIL  electrical   7 of 13 items passed, 3197 s
            fail slew/func/SS: 1659 pins over; worst u_port_s/test_mode 2.755 ns (at most 0.14), ...
    FAIL  slack        35 of 36 items passed, 3197 s
            fail setup/func/SS: -0.21662 ns (at least 0), u_port_n/lane_data[13] to
              u_port_e/xbar_data[13]; 822 of 13791 endpoints miss, by 37.57 ns in all
    figures: period_ns=1.111 setup_slack_ns=-0.21662 hold_slack_ns=0.008198

Every other item of the two checks passed, among them hold at every corner,
capacitance and the port buffers. The slew items fail in both modes at all
three corners. Each failing item has a row in the open items of the top.

Not checked
===========

No full sign-off run read this layout, because it does not route. Its
DRC, LVS, IR drop, power and the level check of the partition are open,
and the repair on extracted wires never ran, so hold and slew after routing
are unknown. The top's own registers are not scan flops yet (the netlist
has DFFHQN cells and its scan outputs 48 to 52 are tied), because the top's
flow has no scan stage. The partition was routed again while these runs
went on, and its own sign-off run of that layout was not finished when
they ended.
