==============================================================
030 to 032: a VDD strap at the channel's right end, at the top
==============================================================

Run 028's top failed sign-off's static drop on VDD at 1.59% (11.1 mV)
against the top's 1.5%, at (225.6, 38.07) um, at the right end of the
channel's rows just below E's corner. Those rows stop 2 um short of the
right column, and the regular VDD strap past them stands over the
partitions' halo, so the last 9 um of each VDD rail there were fed from
the strap at x = 216.656 um alone. The channel's foot holds 211 cells in
its lowest 5 um, the most of any 5 um of the channel, since the crossing
repeaters stand there. These runs add one VDD strap on M7 over those rows
and lay the top out again from its grid stage (030) or its route stage
(031, 032). RTL, constraints, partition and synthesis are those of run
029.

Run 030: the strap drawn with the grid
======================================

Commit bbb6bee added the strap to the grid stage, just inside the rows'
right end (225.344 to 225.888 um). Its stacked vias changed the placer's
congestion estimate, and the clock tree built on the new placement came
out differently:

.. list-table::
   :header-rows: 1

   * - figure (SS setup, FF hold)
     - run 029
     - run 030
   * - tree, after repair
     - +2.8 ps, +3.7 ps
     - -21.0 ps, -2.9 ps
   * - top registers' clock arrival at SS (flat timing)
     - 510.7 to 532.1 ps
     - 439.4 to 483.7 ps
   * - partitions' registers' clock arrival at SS
     - 493.6 to 595.5 ps
     - 480.4 to 564.4 ps
   * - final, flow
     - +13.8 ps, +10.9 ps
     - -18.2 ps (64 ends), +10.2 ps
   * - flat timing, flow extraction
     - +15.5 ps, +9.8 ps
     - -41.3 ps, -30.7 ps

The port budgets count from the registers' mean clock arrival, so with the
top's registers 60 ps earlier against the partitions' the outputs of S
missed in the flow (``s_out_data[60]``, -18.2 ps) and the link inputs of E
missed flat (``e_in_vc[0]`` to ``u_port_e/u_input.rx_rank[6]``, -41.3 ps).

Runs 031 and 032: the strap drawn after the tree
================================================

The grid stage is back as it was, so placement and tree are those of run
029 (tree +2.8 ps and +3.7 ps again), and the route stage draws the strap
as a grid of its own over the existing one before global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 031, strap 2.3 um from E
     - run 032, strap 4.4 um from E
   * - strap
     - 225.344 to 225.888 um
     - 223.232 to 223.776 um
   * - global route: overflow, setup at SS
     - 4,786, -89.4 ps
     - 4,411, -270.7 ps
   * - route stage end, SS setup on the whole extraction
     - -18.7 ps (50 ends)
     - -10.5 ps (11 ends)
   * - route_eco, SS setup and FF hold
     - -9.3 ps, +9.5 ps
     - +10.1 ps, +10.7 ps
   * - final, SS setup and FF hold, pins over 140 ps
     - -9.3 ps (1 end), +9.5 ps, none
     - +10.1 ps, +10.7 ps, none
   * - SLVT share
     - 24.0%
     - 24.0% (18,465 of 76,939)

Run 031's last miss was a grant path into E
(``u_alloc.g_input[1].u_input.grant_count[14]`` to ``u_port_e``), whose
cells were already SLVT at their largest useful sizes. Run 032 moved the
strap 2.1 um left, between the channel's second VSS strap and the rows'
end, clear of the turns into E's and CORE's pins, and met timing. A third
layout with the strap only over the channel's foot (36 to 46 um) was
started beside run 032 and stopped once run 032 had met timing.

Sign-off's power and IR checks on run 031's layout
(``--only power,ir``)::

    PASS  power        4 of 4 items passed, 1010 s
    FAIL  ir           2 of 3 items passed, 2292 s
            fail pending/drop/VDD: nothing fails under the pending row scoter_rtr:ir:drop/VDD: remove the row

    Worstcase IR drop: 7.52e-03 V
    Percentage drop  : 1.07 %

VDD fell from 1.59% to 1.07%, VSS passed, and the worst point moved to
the strip below S (113.2, 36.99 um). The pending row was then removed.

Run 032's sign-off
==================

The whole sign-off of run 032's top, alone at five jobs with
``--record``, started at 06:27 UTC and was still running when this record
was written; its DRC had checked 134 of 441 windows by 07:40. The checks
that had ended passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 108 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  structure    7 of 7 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  bench        16 of 16 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 347 s
    PASS  placement    4 of 4 items passed, 369 s
    PASS  rtl          6 of 6 items passed, 556 s
    PASS  crossings    7 of 7 items passed, 899 s
    PASS  gatesim      24 of 24 items passed, 1481 s
    PASS  lvs          7 of 7 items passed, 2197 s
    PASS  mutants      2 of 2 items passed, 2244 s
    PASS  parasitics   3 of 3 items passed, 4853 s
    PASS  electrical   13 of 13 items passed, 4854 s
    PASS  slack        36 of 36 items passed, 4855 s
    PASS  corners      11 of 11 items passed, 4856 s

Sign-off reads setup +13.1 ps at SS and hold +12.1 ps at FF (+23.2 ps at
SS) in the functional mode, and the worst slew is 129.9 ps at SS
(``hold65143/A``). A run of the power, IR, slack and electrical checks
alone was started beside it at 07:41 to have the drop before this record
was written. Its power check passed at 08:09 (4 of 4 items); its IR check
had not reported when this record was written.

Own checks on run 032: the B0 estimate passes (top 69 added and 415
resized of 76,948 instances, 0.63%; partition 0.10%), SLVT 24.0%, hold
buffers 3.87%. Flat timing on the flow's extraction reads +5.3 ps of setup
at SS (``n_in_vc[2]`` to ``u_port_n/u_input.rx_rank[6]``) and +9.7 ps of
hold at FF, with the rclk registers of all levels within 102.1 ps of each
other (the top's 512.8 to 533.5 ps, as in run 029); the check stays open
until sign-off's extraction of a whole top run exists.

The top's B0 on this A0 starts at setup -3.8 ps at SS on two ends and 554
pins over 99 ps. Drivers and repeaters changed 577 instances, and the
setup step then read -44.0 ps and moved 277 cells. Trials of that step
alone with sizes only, and with sizes and faster flavours, read -44.0 ps
too and moved 288, so the setup step, not its wider set of moves, is
what goes wrong on this layout. The B0 was stopped in its first route's
third call to leave the memory to the sign-off.

Not run on run 032: the top's B0 to its end and its sign-off, scan shift,
the X check, utilization, channels and power sources.
