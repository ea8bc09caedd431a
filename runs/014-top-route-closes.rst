=====================================================================
014: the top's whole sign-off run, and a detailed route that closes
=====================================================================

Two things ran side by side. Sign-off judged run 013's top in one whole
run, which the machine's shutdown cut off after more than three hours,
in its constraint audits. Six trials of the top's route stage, in build
folders of their own, looked for the cause of run 013's unclosed detailed
route; t4 became the committed flow, and t8, which adds a buffer at each
clock load that the tree left over 100 ps, followed it (run 015 is the
first clean build with it). The picture is t4's final layout.

.. image:: 014-top-route-closes.png
   :width: 500

Whole sign-off of run 013's layout
==================================

``signoff run signoff/scoter_rtr.toml -j 8`` on nine cores, from commit
d88631f, whose top flow is that of commit 9bbea76, on the layout and
partition views that run 013 built. Nothing else of size ran beside it for
the first hour (the mutants' proofs need about 20 GB).

The machine was shut down more than three hours into the run, and its build
and sign-off folders went with it. These checks had reported by then:

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - pass
     - lock, size, design, structure, equiv, rtl, bench, coverage,
       crossings, placement, mutants (three survivors, whose equivalence
       proofs were stopped for memory and are noted by the check), grid,
       parasitics, corners, macros, drc (8,076 s), lvs (9,846 s)
   * - fail, pending
     - gatesim (12 of 24 runs of the synthesized netlist, the row of run
       013), electrical (1,032 pins over 140 ps at SS; ``test_mode`` at
       the partition pins at 768 ps), slack (setup -70.5 ps at SS over 449
       ends; -64.9 ps on ``rrst_n`` to ``e_in_credit[0]``)
   * - not applicable
     - frozen, rebuilt, antenna
   * - no verdict
     - routing, ir, clocks, sdc, constrained, exceptions, levels, goals,
       record: the constraint audits run one at a time on one thread each;
       the functional mode's at SS ended 2 hours 35 minutes into the run,
       and the scan shift mode's, begun 11 minutes later, had not ended
       when the machine stopped

So the top's whole run has still not finished; it was started again on
run 015's layout, alone on the machine.

Why the detailed route did not close
====================================

Run 013's detailed route ended with 1,084 violations at the turn of the
lanes up to LLC's bottom edge, and the repair on extracted wires then put
most of its first round back (RCX-0953), because each round's route ended
with more markers than it began with. The router's own log says why it
stopped::

    [INFO DRT-9985] 1969 violations are left. The router starts again from these wires.
    [WARNING DRT-9910] 1084 violations are left after 6 rounds; this call does not close the route.

It gives up after its second start unless it has a time limit, with which
it starts again for as long as the count falls. Every global route of this
floorplan asks for 160% of what detailed routing can fill at
(117.4, 304.4) um, just below LLC, so the spot is tight but not short of
tracks (no gcell edge short of free tracks).

The trials
==========

Each trial ran the top from its floorplan on six pinned cores, with the
same netlist and partition views as run 013.

.. list-table::
   :header-rows: 1

   * - trial
     - change (cumulative)
   * - t3
     - the router's time limit of 2,700 s, markers mended before the
       repair (``finish_route``), one Liberty file for each cell group at
       the corners (the FF glob read two RVT SIMPLE files), a port buffer
       on ``test_mode``
   * - t4
     - t3, with ``scan_en`` and ``test_mode`` freed of their case analysis
       for the placement's port buffers and repair, with a fresh estimate,
       so that ``test_mode`` gets a tree
   * - t5
     - t4, with the repairs' price of area lowered (``-area_per_period
       20``, run 013's trial t1) and the markers mended again after the
       repair
   * - t6
     - t4, with eight repair rounds on extracted wires in place of three
   * - t7
     - t4, with laypnr's clock net repair after the tree
   * - t8
     - t4, with a buffer halfway from the driver for each clock load that
       the tree leaves over 100 ps (the committed flow from commit d5aea7a)

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing at SS)
     - run 013
     - t3
     - t4
     - t5
     - t8
   * - placement, setup
     - -28.5 ps
     - +31.8 ps
     - -25.8 ps
     - +38.6 ps
     - as t4
   * - clock tree, setup and hold (SS, FF)
     - -75.4, +35.8, -26.3 ps
     - -112.3, +11.8, +7.7 ps
     - -18.5, +27.4, +10.8 ps
     - -38.3, +20.3, +10.2 ps
     - -12.5, +30.4, +10.4 ps
   * - global route: overflow, setup
     - 8,158 tracks, -163.7 ps
     - 6,811 tracks, -227.9 ps
     - 5,303 tracks, -179.3 ps
     - 6,806 tracks, -161.9 ps
     - 6,461 tracks, -128.0 ps
   * - detailed route
     - 1,084 left after two starts
     - 36 left after 1,885 s, 21 after mending
     - 0 after the second start, 760 s
     - 1,118 left after 1,505 s, 305 after mending
     - 0 after 389 s
   * - routed: setup, pins at or over the repair's limits
     - -110.9 ps, 2,514
     - -123.6 ps, 2,221
     - -100.2 ps, 2,524
     - -167.5 ps, 2,763
     - -71.9 ps, 2,468
   * - repair on extracted wires
     - -56.9 ps, 1,713 pins
     - -107.6 ps, 1,406 pins after 15 rounds; stopped
     - -43.7 ps, 11 pins
     - -294.7 ps, 96 pins after 2 rounds; stopped
     - -31.3 ps, 4 pins
   * - final: setup at SS, hold at FF
     - -56.9 ps, +1.0 ps
     - 
     - -43.7 ps, +10.2 ps
     - 
     - -31.3 ps, +10.8 ps

t3 and t4 differ only in the placement's handling of ``test_mode``, yet
the placement's timing repair took a different course (4,599 buffers in
t3 against 61 in t4), and so did everything after it: a few cells change
the tree, the global route and where the router's hot spot lies. The time
limit helped both: t3's route came down to 36 violations where run 013's
stopped at 1,084, and t4's closed. Only a route that closes let the repair
keep its rounds (t4: -114.4 ps to -43.6 ps in its second round). The
lower price of area in t5 again placed well and routed badly, as t1 did in
run 013, and was dropped. t6 repeated t4 exactly up to the repair, as the
pinned threads should, and its five further rounds did not move the worst
slack.

t7 ran laypnr's clock net repair after the tree: the branch to
``clkbuf_3_1_0_rclk`` still reached 258 ps, and the trial was stopped.
The branch is a 300 um net from the knee band at (49, 223.6) um to the
lower column at (194.3, 128) um behind one BUFx12f. t8 gives each clock
load over 100 ps a buffer of its own halfway from the driver; four loads
got one, and the worst came to 118.6 ps at the tree's estimate. The tree
then also timed better (-12.5 ps against -18.5 ps), the global route
overflowed less, and the detailed route closed in 389 s. t8's
flow ended at -31.3 ps and 4 pins at the repair's slew aim, against t4's
-43.7 ps and 11, and became the committed flow. Its GDS and sign-off did
not run before the machine stopped; run 015 built it again from a clean
folder.

t4's layout at sign-off
=======================

``signoff run signoff/scoter_rtr.toml --only slack,electrical,parasitics,corners
-D top_build=build/rtr_t4`` on t4's final database (its own ``--out``):

::

    slack        setup func/SS -53.6 ps (u_port_n/lane_data[13] to u_port_e/xbar_data[13]),
                 441 of 17,046 ends, TNS -8.026 ns; output_setup -31.7 ps
                 (rrst_n to e_in_credit[2], 7 ends); hold +6.8 ps; setup at TT +104.7 ps
    electrical   21 pins over 140 ps at SS, 2 at TT, 1 at FF; worst clkbuf_3_1_0_rclk/A
                 240.8 ps, next load_slew23359/A 153.9 ps
    parasitics   pass
    corners      pass

From 1,032 pins over the slew limit in run 013 to 21: ``test_mode`` now
has its tree. The worst is the clock branch that t8 then mended.

Gate-level runs with the partition's routed netlist
===================================================

At the top the partitions were simulated by their RTL, whose assertion
``grants_fit_lanes`` is armed by a register that a random start may set,
and every gate-level run of the synthesized netlist from the third random
start failed at 2 ns, before reset had acted. The partition now stands in
the top's gate-level runs as its routed netlist without fillers and taps
(``make port-logic-netlist``), named in ``[[macro]] model`` through the
variable ``port_model``. ``signoff run --only gatesim`` with it, on the
synthesized and final netlists of run 013's top::

    FAIL  gatesim      24 of 25 items passed, 2497 s
            fail pending/synth/*: nothing fails under the pending row scoter_rtr:gatesim:synth/*: remove the row

Every run passed, from all four starts, so the pending row is gone. The
runs took 41 minutes on two cores, against 6 with RTL partitions. The
RTL assertion's arming stays as it is, since the RTL is frozen; it is
listed as a weakness of the partition's checks.

Flat timing with the partition's sign-off parasitics
====================================================

The flat check looked for the partition's sign-off run under
``build/signoff/scoter_port.*``, which matched nothing, and read the
partition's own extraction instead. With the pattern fixed it reads
sign-off's, and prints the partition's own figures beside the flat ones
(run 013's top)::

    mode   corner   flat setup    flat hold  partition setup   partition hold
    func   SS         -56.2 ps       2.1 ps           8.6 ps          32.2 ps
    func   FF         171.0 ps     -22.2 ps          84.1 ps          11.9 ps

The project's checks on t4's layout (``make checks
TOP_BUILD_DIR=build/rtr_t4``): scan chains pass (53 chains); the floorplan
check passes utilization (46.03%) and fails the channels as before
(15.168 and 34.992 um); SLVT 24.0% passes; hold buffers pass (top 1.61%
of cell area); flat timing reads setup -32.1 ps at SS (``cfg_weight`` to
Core's request unit) and hold +29.7 ps at SS and +3.2 ps at FF; the B0
estimate changes 20.17% of the top's instances (0.46% of the partition's)
and fails. The X check failed only because the trial's folder held no
synthesized netlist.

Not run
=======

- The whole run on run 013's layout did not finish (machine shut down).
- t8's GDS, sign-off and the project's checks: the machine stopped first.
- No sign-off of t3, t5, t6 or t7, which were not adopted.
