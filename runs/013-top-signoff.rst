======================================================
013: both levels rebuilt, and the top's whole sign-off
======================================================

Every stage of both levels ran again from a clean build folder on a new
machine (``make port-gds port-views synth-rtr``, then ``make gds views
final-picture``; commit 9bbea76, whose flow equals that of commit
499700c), and sign-off then ran in full on each level: first
``signoff run signoff/scoter_port.toml -j 8``, then ``signoff run
signoff/scoter_rtr.toml -j 8``. Two trials of the top's route ran beside
them and were not kept.

.. image:: 013-top-signoff.png
   :width: 500

The partition
=============

The partition's flow repeated run 008 exactly: the repair on extracted
wires printed the same lines (``Routed: setup slack -15.913 ...``, round 2
kept at -10.976 ps with no pin at its limits), and the sign-off run gave the
same figures (40.5497 mW, setup +8.6 ps at SS, hold +11.9 ps at FF)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scoter_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top
=======

The same committed flow did not repeat run 010. From the same RTL, the same
partition views and the same scripts (but for the global route's setup
bound and the SLVT step, both added after run 010), the top's stages gave:

.. list-table::
   :header-rows: 1

   * - stage
     - run 010
     - this run
   * - placement, setup at SS (flow)
     - not recorded
     - -28.5 ps
   * - global route: overflow, setup at SS (flow)
     - 7,393 tracks, -234.6 ps
     - 8,158 tracks, -163.7 ps
   * - detailed route
     - 0 violations
     - 1,084 markers left, nearly all where the lanes turn up to LLC's
       bottom edge, round (120, 300) um
   * - repair on extracted wires: setup, pins at 125 ps or more
     - -123.1 to -28.4 ps, 2,415 to 7 pins
     - -110.9 to -56.9 ps, 2,514 to 1,713 pins
   * - final (flow): setup at SS, hold at FF
     - -28.3 ps, +10.8 ps
     - -56.9 ps, +1.0 ps
   * - SLVT recovery
     - 30.0% to 24.0%
     - 28.7% to 24.0% (3,088 cells to LVT)

The repair's first round inserted 2,560 buffers and resized 1,965 cells,
but its route left 778 more violations, and the round put 6,928 cells back
as they were (RCX-0953); the later rounds mended few of the pins. Run 009d
had stopped the same way. Run 010's database, whose stages had been made
over several commits, is therefore not what the committed flow builds, and
its figures in earlier records are not reproduced by a clean build.

Why the paths fail
==================

laypnr's list of failing paths on the final database at SS (470 ends) tells
where the time goes:

.. list-table::
   :header-rows: 1

   * - ends
     - worst (flow)
     - where the time goes
   * - inputs of E, N and Core, most of them lanes (229 ends)
     - -56.9 ps, E to N
     - 12 to 15 repeaters on 840 um of wire, at 750 ps/mm against the
       325 ps/mm of the best wires; BUFx2 repeaters drive 16 fF (96 ps)
   * - the allocator's loop (204 ends)
     - -42.2 ps
     - 26 gate levels, 700 to 860 ps of logic
   * - the AHB slave's weights to Core and E
     - -53.8 ps
     - 185 ps of repeaters on 390 um, against 117 ps for the best wires
   * - the raw reset through E to ``e_in_credit`` and ``e_out_valid``
     - -53.7 ps
     - 15 repeaters of about 20 ps each on 650 um of wire; the bound is
       1.111 ns less the 610 ps link budget

The repeaters were placed for the 100 ps slew at placement and added again
by the routed repair, closely spaced; the setup repair on global routes
only sizes, and the one on extracted wires stopped with "further steps
gained less than they cost".

Trials
======

Both trials started from the same netlist and partition views, in build
folders of their own on six cores, and neither was kept.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placement
     - global route
     - detailed route and repair
   * - t1
     - laypnr's price of area lowered (``set_opt_config -area_per_period
       20``), and one Liberty file a cell group at the corners
     - +38.3 ps
     - 6,499 tracks, -151.6 ps
     - 1,299 markers at the crossing of the four lower channels,
       (210, 120 to 130) um; repair -99.6 to -35.7 ps, 2,220 to 186 pins,
       but its last, undone round left 77 markers and 116 shorts there,
       and the final extraction stopped (RCX-0577)
   * - t2
     - t1, and a soft placement blockage 12 um round that crossing
     - +17.6 ps
     - 8,395 tracks, -186.1 ps
     - the crossing cleared (3 markers), and 530 of the markers moved to
       the turn up to LLC (120, 300) um; repair stalled at -76.6 ps and 726
       pins after 14 rounds, and was stopped

On t1's routed database, laypnr's mending of markers left 81, a further
detailed route 54, and destroying and routing again the 88 nets that they
named left 41, all at the crossing. Both hot spots are places where every
lane between the columns passes (review table L-1): the top is at the edge
of what its channels carry, and which spot fails moves from run to run.
Both commits of t1 were taken back (cc9ad09 by 499700c, 3203f58 by
69f76bd), so that the committed flow is the one that built the layout
that sign-off judged. The glob of the FF libraries, which reads two RVT
SIMPLE files and leaves the XOR and XNOR arcs untimed in the top's stages
behind the tree, stands in the flow as a known fault until its fix has a
clean run of its own.

Sign-off of the top
===================

``signoff run signoff/scoter_rtr.toml -j 8`` on nine cores, after the
partition's run of the same build. Its verdicts, in the order they came::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 89 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  bench        16 of 16 items passed, 193 s
    PASS  rtl          6 of 6 items passed, 208 s
    PASS  coverage     3 of 3 items passed, 283 s
    FAIL  gatesim      12 of 24 items passed, 367 s
    PASS  placement    4 of 4 items passed, 1216 s
    PASS  mutants      2 of 2 items passed, 1285 s
    PASS  power        4 of 4 items passed, 3053 s
    OPEN  electrical   7 of 13 items passed, 4662 s
            fail slew/func/SS: 1032 pins over; worst u_port_core/test_mode 0.7684 ns (at most 0.14)
    PASS  parasitics   3 of 3 items passed, 4662 s
    FAIL  slack        34 of 36 items passed, 4663 s
            fail output_setup/func/SS: -0.064938 ns (at least 0), rrst_n to e_in_credit[0]; 10 of 1839 endpoints miss
            fail setup/func/SS: -0.070483 ns (at least 0), u_port_n/lane_data[144] to u_port_e/xbar_data[144]; 449 of 17046 endpoints miss
    PASS  corners      11 of 11 items passed, 4666 s
    PASS  grid         7 of 7 items passed, 5004 s
    PASS  lvs          7 of 7 items passed, 5638 s
    PASS  crossings    7 of 7 items passed, 5711 s
    PASS  drc          3 of 3 items passed, 6890 s

    PASS  macros       7 of 7 items passed, 8745 s

When this record was written, after 182 minutes, the run had not yet
reported routing, ir, clocks, sdc, constrained, exceptions, levels, goals
and record: the audits of the constraints run one session at a time on one
thread, and the one of the functional mode at SS had run for 37 minutes
after that of the shift mode. The run ended with the session, so these
checks have no verdict on this layout; run 012's routing and level checks
passed on run 010's layout, not on this one.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup at SS, TT
     - -70.5 ps (a lane from N to E), +80.8 ps
   * - hold at SS, FF
     - +44.5 ps, +15.7 ps
   * - the raw reset through E to its outputs (bound 1.111 ns less 610 ps)
     - -64.9 ps at SS
   * - pins over 140 ps
     - 1,032 at SS, 660 at TT, 566 at FF; the worst are ``test_mode`` at
       each partition's pin (354 to 768 ps), which case analysis holds in
       both modes, and which run 010 did not show

The gate-level runs of the final netlist pass. Those of the synthesized
netlist pass from the first two random starts and from all ones, and fail
from the third at 2 ns in every test: the partition, which is simulated by
its RTL at the top, fires its assertion ``grants_fit_lanes`` before reset
has acted, because the register that arms its checks is among those that
the random start sets. The partition's own gate-level runs pass (its RTL
assertions are not in its netlist). Simulating the partitions by their
final netlists at the top was tried (``[[macro]] model``), and the bench
did not build, since that netlist holds filler cells without a model; it
was not kept. DRC ran on 440 of the die's 2,200 windows, as sign-off
chooses them, and LVS traced the GDS to the cells' and partitions' pins.
The mutants' note says the survivors' equivalence proofs ran out of memory
(yosys ended with -9) while the run shared the machine.

Own checks
==========

``make checks`` on this layout and the partition of this run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: 53 chains, 48 in the partitions (708 and 709 flops) and the
       top's five (777 flops on rclk, 147 on hclk)
   * - four-state simulation
     - pass
   * - floorplan
     - partition utilization 46.03%, pass; channel below the knee band
       15.168 um and the clear part above it 34.992 um, fail (review L-2,
       L-3); notch 23.3%
   * - SLVT share
     - pass: partition 13.2%, top 24.0%
   * - hold buffers
     - pass: partition 4.14%, top 2.02% of cell area
   * - flat timing
     - fail: setup -58.6 ps at SS (the AHB slave's weights to Core's
       request unit), hold +2.8 ps at SS and -22.4 ps at FF (``scan_in[51]``
       to an rclk counter of the AHB slave, in both modes)
   * - B0 ECO estimate
     - fail at the top: 12,105 added and 6,167 resized of 65,429
       instances, 27.93%, and 421 slew pins left; partition 0.36%
