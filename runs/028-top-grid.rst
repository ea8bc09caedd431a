======================================================
028: wider M8 and M9 at the top, both levels built again
======================================================

Run 027's top failed sign-off's static drop on VDD at 2.031% against the
top's share of 1.5%, at (225.6, 38.1) um in the strip below S and E. This
run builds both levels again from synthesis, on an empty build folder, with
the top's grid changed above M7. The RTL, the constraints and the
partition's scripts are those of run 027.

Cause of the drop
=================

The worst point lies 2 um from a VDD strap on M7 (x = 227.536 um) and 20
um above the pad of a VDD bump, so neither the rails nor the stacked vias
between them explain 14.2 mV. An estimate of each part of the path, with
the kit's resistances, at the strip's power density:

* M1 and M2 rails between VDD straps 10.88 um apart, about 28 ohm/um
  together: 1 to 2 mV at the middle between straps;
* a stacked via from M2 to M7 with about seven cuts a level: under 0.5 mV;
* the M7 strap between M8 straps 8 um apart: under 0.5 mV;
* M8 and M9, at 0.4 ohm a square in sign-off, where a 1.6 um strap is
  0.25 ohm/um and each net held a fifth of each layer: each VDD bump feeds
  about 6 mA on average, and the spread from the bumps to the points
  between them takes the rest.

Most of the drop therefore lies in M8 and M9, which carry no signals. The
design rules allow them 2 um of width (M8.W.5, M9.W.5) and ask 1 um between
long edges (M8.S.8, M9.S.8). The grid now has straps of 1.984 um every 6 um
on both layers (commit a076347), a third of each layer for each net, and
the sign-off configurations take the 630 source points a net that the grid
writes (408 before). Nothing below M8 changes, so the routing resources
are those of run 027. The B0 configuration's source list had been left at
an older grid. It now agrees, and the power-source check reads both
configurations.

Partition
=========

Both revisions were laid out and signed off again, without ``--record``,
and read the same as in run 027: A0 SIGNOFF PASS (29 checks, setup +19.6 ps
at SS, hold +13.3 ps at FF, 42.6 mW, IR 1.40%), B0 SIGNOFF PASS (30
checks, hold +7.9 ps at FF with 10 ps of uncertainty). The B0 partition
holds 19.9% SLVT (own check, 11,042 of 55,373 cells).

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - run 027
     - run 028
   * - tree, after repair (SS setup / FF hold)
     - +3.0 ps / +2.2 ps
     - +2.8 ps / +3.7 ps
   * - global route: overflow, SS setup
     - 5,031 tracks, -73.0 ps
     - 5,216 tracks, -109.3 ps
   * - routed, after the repair on extracted wires
     - -8.7 ps
     - +10.1 ps, 1,566 pins at or over the repair's 100 ps step
   * - ``route_eco``, end (SS setup / FF hold, pins over 140 ps)
     - +18.4 ps / +10.7 ps, 62
     - +13.8 ps / +10.9 ps, 21
   * - final stage after the slew fix
     - +18.2 ps / +10.8 ps, none over 130 ps
     - +13.8 ps / +10.9 ps, none over 130 ps

The placement is not that of run 027 (the tree's figures differ), so the
routes differ from there on.

The first ``route_eco`` stopped in its second round: the route of its 253
nets left 11, 7 and then 3 shorts on M2 and M6 at E's lower left corner
(x = 227.7 to 227.9 um, y = 37.7 to 39.5 um), beside the stacked vias of
the VDD strap whose edge stands 0.1 um from E, and ``route_changes`` gives
up after four calls. The top's ECO routes now go on for up to eight calls,
each with the nets at the markers routed afresh (commit 15e937b); the same
round then ended clean in its sixth call. The partition keeps four calls.

The final stage's slew fix left two of its own second-round repeaters with
inputs at 141 and 161 ps, behind drivers that the round had not grown. It
now runs up to four rounds (commit 19dcbc0), and its third round placed two
more repeaters and left no pin over 130 ps. In all it added 26 cells and
resized 28.

The final top has 74,208 cells at 24.0% SLVT and 4,427 hold buffers at
3.72% of the cell area (own checks), and the floorplan, channel and
power-source checks pass.

Sign-off of the top
===================

The whole sign-off of this layout (``--record``, eight jobs) was killed by
the kernel for want of memory 20 minutes in, while two mutant proofs (14
and 16 GB), two simulator builds and the top's B0 ran beside it. Every
check that had ended passed (lock, size, design, structure, equiv, bench,
coverage, rtl). A run of the checks that decide this layout followed, at
three jobs::

    PASS  electrical   13 of 13 items passed, 2238 s
    PASS  slack        36 of 36 items passed, 2240 s
    PASS  parasitics   3 of 3 items passed, 2243 s
    PASS  power        4 of 4 items passed, 2462 s

and from the IR check's VDD report (``ir/VDD.log``; VSS was still running)::

    Worstcase IR drop: 1.11e-02 V
    Percentage drop  : 1.59 %

Setup is +16.4 ps at SS and hold +11.3 ps at FF (+23.3 ps at SS), and the
worst slew is 129.9 ps at SS (``load_slew118743/A``). 

The IR check's VDD report reads 1.59% (11.1 mV, run 027: 2.031%), so the
wider M8 and M9 took about a fifth off the drop, and the worst point has
not moved: (225.6, 38.07) um, at the right end of the rows just below E,
whose row end cap stands at x = 225.83 um. Those rows stop 2 um short of
E's corner, and the nearest VDD strap on M7 left of their end is at x =
216.656 um, so the last 9 um of their rails are fed from one side only.
The next VDD strap, at 227.536 um, lies past the rows' end. That dead end,
not the grid above, is what is left to mend: a VDD strap, or a rail
reaching one, at the end of the rows below E's corner. VSS had not
reported.

Top B0
======

The top's B0 on this A0 (commit 19dcbc0, the partition's B0 views) starts
with setup -1.9 ps at SS on 2 ends, hold +5.9 ps at FF with 10 ps of
uncertainty, and 787 pins over 99 ps (run 027's A0: 1,522). Four passes
grew 1,130 drivers in 715 places, and 157 pins got repeaters on their
routed wires: 872 instances (1.02% of 85,278) before the first route,
with 12 pins over 99 ps. The route of 1,592 nets then left its last
markers at E's lower left corner, as ``route_eco`` had, and ended clean in
its seventh call. It read setup -1.7 ps at SS and 324 pins over 99 ps,
since the new wires of the routed nets are longer than the old. Round 1
grew 269 more drivers and placed 158 more repeaters.

Its route of round 1 (1,117 nets) was running when this record was written, so the B0's change count, SLVT share and sign-off are open.

Not run on this layout: a whole sign-off of either revision of the top,
flat timing (it needs sign-off's extraction from a whole run) and the B0
estimate.
