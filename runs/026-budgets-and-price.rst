=========================================================================
026: partition budget for the raw reset, top repair priced for its room
=========================================================================

Run 025's top missed setup at SS by 77.3 ps in three groups, and the
partition's B0 failed electrical on two pins. This run laid out both levels
again from synthesis with five mends:

* The partition's constraints give ``rrst_n`` an input delay of 250 ps, the
  top's buffer tree to the farthest partition, so the raw-reset gate is
  bounded to 141 ps (it took 295 ps of the 501 ps between the router's
  pins in run 025; now 90 ps).
* A bank more than 30 um from its leaf buffer gets its clock buffer
  halfway (bank 0's 64.7 um wire reached the bank's clock pins at
  104.7 ps, which B0 cannot touch).
* Every ECO round moves port-driven input buffers over the limit to their
  pins (``xbar_data[600]`` went round to a buffer 13 um away, 17.8 fF).
* The top's repairs price cell area at 20% of a period. At the default
  price the repair on run 025's routed top sized four cells and stopped
  with 292 ends missing, judging each further step to cost more area than
  it gained, while six times the cells' area stood free.
* ``route_eco``'s detour, setup and hold steps share one proc.

Partition
=========

.. list-table::
   :header-rows: 1

   * - revision
     - flow, SS setup / FF hold
     - sign-off (commit 2fe9c1a, ``--record``)
   * - A0
     - +5.8 ps / +12.7 ps
     - SIGNOFF PASS, 28 checks: setup +8.1 ps at SS, hold +10.5 ps at FF,
       43.1 mW, 18.7% SLVT, hold buffers 3.20%
   * - B0
     - +2.3 ps / +7.5 ps (10 ps of uncertainty), no pin over 100 ps
     - 28 checks passed; electrical failed only on its two pending rows,
       whose pins now pass (worst ``load_slew42261/A`` 95.5 ps). The rows
       were removed and ``--only electrical`` then passed. Changes 0.15%
       (23 added, 58 resized, 2 moved), hold buffers 3.20%, SLVT 18.7%.

The partition's view now gives 268 to 288 ps of insertion delay at SS,
where run 025's sign-off view gave 234 to 245 ps.

Top A0
======

::

    cts:              setup -44.8 ps (tile_x to the partitions), hold +10.0 ps at FF
    global route:     overflow 6638, setup -202.5 ps (grant_count to S and Core)
    routed repair:    -65.2, then -50.1 ps after four rounds
    route_eco start:  -47.5 ps on sign-off's extraction, 169 ends
    rounds 1 to 3:    -36.4 ps (sizes only)
    setup step:       -31.0 ps repaired, -26.0 ps routed (22,193 nets routed again)
    hold step:        -26.4 ps at SS, +11.3 ps at FF
    route_eco:        3,510 cells added, 10,695 resized; 47 pins over 140 ps
    SLVT:             40.8% before the recovery, 24.0% after, slack unchanged

The raw reset now meets with 85 ps to spare at the tree stage. The area
price let the setup step buffer, and it took the miss from -36.4 to
-26.0 ps, but its new cells include INVx1 drivers on long wires, and the
step came after the slew rounds, so nothing mended them: 47 pins over
140 ps, up to 346.7 ps at ``rebuffer88202/A``.

The clock tree builder now balances the top's registers against the
partitions' larger insertion delay: the top's registers sit at 567 to
628 ps and the partitions' clock pins at 145 to 290 ps. Ends that start at
the top and end in a partition (``grant_count``, ``tile_x``, the link
inputs) lose by that. ``report_failing_paths`` on the final database at SS:

.. list-table::
   :header-rows: 1

   * - group
     - worst (flow)
     - where the time goes
   * - ``tile_x`` to N, E, Core, S
     - -39.9 ps
     - 200 ps outside, then 121 ps of buffers and 58 ps of wire over 345 um,
       against the partition's 300 ps for the input
   * - lanes Core to N, N to E, E to N
     - -25.1 ps
     - Core to N: 873 um of wire for 449 um between the pins (detour 1.94)
   * - link inputs of N, E, S (``link_in_vc``)
     - -13.0 ps
     - skew between the top's reference register and the partition
   * - ``grant_count`` to E and Core
     - -11.8 ps
     - the top's registers late against the partition's

Sign-off of the top A0
======================

``taskset -c 0-8 signoff run signoff/scoter_rtr.toml -j 6 --record`` at
commit eb69db7 on this layout::

    PASS  gatesim      24 of 24 items passed, 1983 s
    PASS  mutants      2 of 2 items passed, 2015 s
    PASS  grid         7 of 7 items passed, 4061 s
    PASS  lvs          7 of 7 items passed, 4643 s
    FAIL  electrical   7 of 13 items passed, 6184 s
            fail slew/func/SS: 48 pins over; worst rebuffer88202/A 0.3463 ns (at most 0.14)
    FAIL  slack        35 of 38 items passed, 6185 s
            fail pending/hold/func/FF: nothing fails under the pending row scoter_rtr:slack:hold/func/FF: remove the row
            fail setup/func/SS: -0.021143 ns (at least 0), u_port_core/lane_data[118] to u_port_n/xbar_data[858]; 15 of 17046 endpoints miss

    PASS  drc          3 of 3 items passed, 9217 s
    FAIL  ir           2 of 3 items passed, 11046 s
            fail pending/drop/VSS: nothing fails under the pending row scoter_rtr:ir:drop/VSS: remove the row

Hold at FF passes at sign-off for the first time since run 023, and the
static drop is 1.27% on VDD and on VSS against the top's 1.5%, so the
three pending rows go. Every check before electrical passed (design, bench,
coverage, mutants, gate-level runs, equivalence, structure, crossings,
placement, grid, LVS, parasitics, corners).

Top B0
======

Started on this A0 and stopped in its second round to free the cores:
with the B0 constraints A0 reads -26.4 ps at SS, +6.3 ps at FF and 2,382
pins over 100 ps. The drivers' sizes took that to 436 pins, the first
routed round to 234 pins at -18.5 ps, with 375 cells added, 2,289 resized
and 123 moved (3.4%) by then. Not finished, not signed off.

Next
====

A trial on branch ``trial-026`` carries two mends: ``tile_x`` and
``tile_y`` at 100 ps outside (the straps' wire, so that the partition's
300 ps also holds the top's tree of them), and the setup step ahead of
the slew rounds in ``route_eco``. Its tree stage read +0.4 ps at SS and its
routed repair +6.4 ps, where this run read -44.8 and -50.1 ps. Its
``route_eco`` on sign-off's extraction started at -12.6 ps (28 ends, 52
pins over 120 ps); the setup step took it to +1.1 ps, and the rounds left
setup +1.1 ps at SS, hold +10.4 ps at FF, no end missing and one pin over
140 ps (16 cells added, 164 resized and 20 moved by the rounds). Its final
stage, GDS and sign-off were not run. The tree's balance
point (the partitions' largest insertion delay rather than their mean
arrival) is not mended.

Not run on this layout: flat timing, scan shift, the X check and the B0
estimate.
