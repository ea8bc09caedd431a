===========================================================
024: the top on sign-off's extraction, and its VSS channel
===========================================================

Run 023's top passed every timing and layout check of its whole sign-off
with 0.5 ps of setup to spare at SS, and failed IR on VSS (1.85% against
the top's 1.5%). This run mends the drop, finds why sign-off read the
lanes 19 to 28 ps slower than the flow, and builds the top again from its
power grid.

VSS in the channel between the columns
======================================

The 46 cell pins over 1.5% sat on the two lowest VSS rails of the channel
between the columns (x 212.8 to 217.6 um, y 38.3 to 38.9 um), among the
lane repeaters at its foot. The rows there are 11 um long (212.76 to
223.72 um, inside the tap cells' 2 um halo), and the M7 pitch of 10.8 um
gives each of them one VSS strap, at x = 221.8 um. The rail current of the
repeaters at the left end ran 9 um along M1 and M2 to that stack. The
strap at x = 210.9 um stands over the halo, where there is no rail.

A second VSS strap now runs just inside the rows' left end, at x = 212.8
um (``flow/scoter_rtr/pdn.tcl``, found from ``u_port_s``'s edge). Its
stacks cross the M4 and M6 lanes only on the tracks that the VSS stacks
at 221.8 um already take, because every VSS rail of the channel lies at
the same height.

Sign-off's extraction against the flow's
=========================================

Run 023's worst path at sign-off, ``u_port_n/lane_data[135]`` to
``u_port_e/xbar_data[135]``, was timed again in the layout tool on the same
database, once with sign-off's SPEF and once with the tool's own
extraction:

.. list-table::
   :header-rows: 1

   * - run 023, N to E lane 135 at SS
     - sign-off's SPEF
     - layout tool's extraction
   * - slack
     - +0.2 ps
     - +40.0 ps
   * - wire delay, ``load_slew8745/Y`` to ``load_slew8746/A``
     - 18.0 ps
     - 11.4 ps
   * - slew at ``load_slew8746/A``
     - 59.9 ps
     - 42.4 ps
   * - that net's resistance and capacitance
     - 1,349 ohm, 17.9 fF
     - 1,343 ohm, 17.3 fF

Totals agree, and the partition's two sets of views differ by about 1 ps on
these arcs. The difference is in the shape of the network: sign-off's
extractor keeps the net's 1,143 ohm straight run as one resistor, with
its coupling to the neighbours at the far end, while the layout tool
splits it into 26 pieces of about 50 ohm. A larger resistor limit in the
tool's own extraction (``-max_res 100000``) gave +31.0 ps, so its reading
cannot be brought to sign-off's by settings.

Sign-off extracts with OpenROAD from the DEF. The flow now does the same
in the top's last three stages (``flow/common/signoff_extraction.tcl``):
the layout tool writes the DEF, OpenROAD reads it with the platform's LEFs
and the cut resistances of its RC settings, and the session reads the SPEF.
On run 023's layout that SPEF equalled sign-off's byte for byte, in 64 s.
The repair on the routed top, the final stage and the threshold recovery
now see the slack that sign-off sees.

The build
=========

``make gds final-picture`` from the power grid on, at 5 threads on cores
0 to 4. The first layout (024a) ended ``route_eco`` with setup at +25.7 ps
at SS on sign-off's extraction, but with two pins over 140 ps::

    load_slew23314/A    140.00  210.23  -70.23 (VIOLATED)
    load_slew5222/A     140.00  165.59  -25.59 (VIOLATED)

Both nets run between the knee band and the channel below W, 85 um apart
in y, and were routed round W over 209 and 173 um from a BUFx24. The
repair places its repeaters by the straight line, which crosses W, so it
only put a BUFx2 beside each driver. Three more rounds changed one cell.
``route_eco`` now gives such a pin a repeater at the edge of the partition
that its net goes round, nearest the middle of the straight line and
inside the routed wire's box. Both went into the channel between the
columns (x = 213.3 and 213.7 um), and the second layout (024) ends with no
pin over 140 ps.

.. list-table::
   :header-rows: 1

   * - top, flow figures
     - run 023
     - run 024
   * - setup at SS after ``route_eco``
     - +28.7 ps (own extraction)
     - +25.7 ps (sign-off's extraction)
   * - hold at SS, FF
     - +29.8, +10.1 ps
     - +28.9, +9.0 ps
   * - pins over 140 ps
     - 0 (own extraction)
     - 0
   * - ``route_eco`` changes
     - 38 added, 437 resized, 32 moved
     - 54 added, 546 resized, 95 moved
   * - SLVT before and after recovery
     - 28.6%, 24.0% (3,113 cells back to LVT)
     - 33.0%, 24.0% (6,139 cells back to LVT)
   * - cell area
     - 96,964 um2
     - 96,878 um2
   * - global route overflow (route stage)
     - 4,379
     - 6,240

Own checks on the final layout: SLVT 24.0%, hold buffers 0.92% of cell
area, channels at most 15.0 um and the notch 22.3% of the bounding box,
power sources as built (408 points a rail), all PASS.

IR on the first layout
======================

Sign-off's IR check alone on 024a (``--only ir -D top_build=...``, same
grid): VDD 1.40%, VSS 1.56%. The channel's foot is below 1.5% now. The
VSS pins over 1.5% (21) stand in the top row at the die's top edge, at x 10
to 21 um, where the input buffers of N's link pins line the edge. The bump
array starts 17.5 um from the bottom edge and ends 34.2 um from the top
one, and the nearest VSS bumps to that corner are about 47 um away, since
the corner's own bump is VDD.

The top's B0 on run 023's layout
================================

Three trials of ``eco/scoter_rtr/eco.tcl`` ran beside the build, on run
023's A0 with sign-off's SPEF of it and the partition's B0 views, at 5
threads on cores 5 to 9. None was signed off.

Read with the partition's B0 views, A0 starts at -67.1 ps of setup at SS
where its own sign-off read +0.5 ps. The partition's B0 hold buffers sit on
its input paths, and its B0 views ask on average 20 ps more setup time at
the lane inputs (up to 100 ps) than its A0 views. Sizes at the top brought
this back to -0.2 ps before the first route.

.. list-table::
   :header-rows: 1

   * - trial
     - rounds on sign-off's extraction
     - pins over 100 ps after each routed round
     - end
   * - 1
     - three, repeaters in the first
     - 161, 112, 81
     - DRC-clean database, setup +7.4 ps at SS, hold +24.7 ps at SS and
       +5.1 ps at FF, 85 cells added, 1,103 resized and 125 moved (1.67%
       of 78,785)
   * - 2
     - repair aimed at 90 ps, repeaters in every other round
     - 4,271 nets routed again in round 1, 1,977 in round 2
     - stopped: four markers after four router calls in round 2
   * - 3
     - as trial 1, up to five rounds while any pin is over 100 ps
     - stopped in round 3 to free memory for CI
     -

In trial 1 the router's second call closed every round. In trial 2 the
first call of round 2 left 414 markers and the second one 1. The third
and fourth, which first took the wires off the 2 and 10 nets at the
markers, left 5 and 4, so the rip-up did not close the route either. More repeaters cost more than they mend in these channels. The committed
ECO is trial 3's.

The top's B0 on run 024's layout
================================

``make top-b0 TOP_CPUS=0-2`` (the committed ECO, five threads on three
cores) on run 024's A0, from its final SPEF. With the B0 constraints read
after the SPEF, A0 starts at -18.8 ps of setup at SS, -2.9 ps of hold at FF
on 38 ends and 1,422 pins over 100 ps. The hold repair added 519 buffers,
and the repair on extracted wires after the first route 563 more cells.
The five rounds on sign-off's extraction left 199, 125, 85, 87 and 90
pins over 100 ps, so they stop converging after the third, and ended with a
routed, DRC-clean database: setup
+14.1 ps at SS, hold +24.5 ps at SS and +5.1 ps at FF. The ECO changed
1,188 added, 1,922 resized and 411 moved cells, 4.45% of the 79,208, over
the 4% allowance. Not signed off.

Whole sign-off
==============

``taskset -c 3-14 signoff run signoff/scoter_rtr.toml -j 8 --record`` at
commit d962b3d, on run 024's layout, alone on the machine but for the trials
of this record on cores 0 to 2::

    PASS  mutants      2 of 2 items passed, 761 s
    PASS  lvs          7 of 7 items passed, 1748 s
    PASS  electrical   13 of 13 items passed, 2794 s
    FAIL  slack        34 of 36 items passed, 2798 s
          fail hold/func/FF: -0.00554 ns (at least 0), e_in_data[20] to u_port_e/link_in_data[48]; 219 of 17043 endpoints miss
    PASS  drc          3 of 3 items passed, 3762 s
    PASS  grid         7 of 7 items passed, 4777 s
    PASS  clocks       16 of 16 items passed, 6903 s

    OPEN  ir           1 of 2 items passed, 7282 s
          fail drop/VSS: 1.5576 % (at most 1.5), 10.9 mV at input950 (20.466, 471.42)
    PASS  routing      6 of 6 items passed, 7716 s
    SIGNOFF FAIL scoter_rtr (not signed off): 27 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The run took 7,739 s. VDD read 1.40%, the same as on 024a.

Setup at SS, transition, DRC, LVS, the grid, clocks and the function and
gate-level checks pass. Hold at FF misses by 5.5 ps on 219 of 17,043
endpoints, all from the link input ports to the partitions' link inputs
through one input buffer::

    0.0000    0.2693 v input external delay
    0.1069    0.2915   library hold time
              -0.0055   slack (VIOLATED)

The input budgets count from the register at the mean clock arrival
(``at_mean_arrival`` in the constraints), which is picked when the SDC is
read. Sign-off reads it with the extracted wires and takes a register whose
clock arrives at 269.3 ps at FF. The flow's stages read the SDC before the
parasitics, picked another register, at 283.3 ps, and so read these paths
14 ps better (+9.0 ps at FF). The top's B0 ECO already reads its SDC again
after the SPEF, for this reason. ``route_eco``, the final stage and the
threshold recovery are to do the same, and ``route_eco`` is to repair hold
once it has.

Bumps for the top's corners
===========================

The IR check alone on this layout, with the power sources of a bump array
spread from edge to edge (12 columns at 36.50 um and 13 rows at 36.39 um,
17.5 um from every edge, the same checkerboard, sites under the notch and
on strap ends left out; a configuration made for the trial only) read VDD
1.42% and VSS 1.49%. The grid stage places the bumps, so the change needs
a build from the grid on.
