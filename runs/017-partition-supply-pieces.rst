================================================================
017: the partition's supply straps in pieces, the top's drop read
================================================================

Run 016 read 2.92% of drop on VDD at the six partitions. The solver of the
drop check gives each instance one node and joins it to the middle of
each pin shape of the instance, so each partition's 57.9 mA entered its
fourteen 189 um M6 straps at their middles, 5.4 um from the nearest M7 via
of the top. Commit 8959672 writes the partition's abstract with each
supply strap in pieces, one around each of the partition's own M5 straps,
where its cells draw the current (490 VDD and 504 VSS pieces). The pieces
abut and their union is the strap.

The abstract is the only change. A trial of the top's flow with it beside
run 016 wrote the same floorplan, grid, placement and final DEF as run 016,
and a GDS that ``strmcmp`` finds equal to it, so the top's layout of run
016 stands and was judged with the new abstract.

Sign-off
========

``taskset -c 0-8 signoff run signoff/scoter_rtr.toml -j 8 --record`` from
commit 2424691, alone but for CI on cores 9 to 14 in its first 15 minutes,
in 7,040 s. The partition's run of run 016 stands for ``levels`` (same GDS
and RTL). Every check repeats run 016 but ``ir``, whose VDD item now
passes; ``grid`` and ``macros`` pass with the pieces::

    PASS  grid         7 of 7 items passed, 4289 s
    PASS  macros       7 of 7 items passed, 5797 s
    OPEN  ir           1 of 2 items passed, 6606 s
            fail drop/VSS: 3.2671 % (at most 1.5), 22.9 mV at input330 (435.078, 247.86)
    PASS  routing      6 of 6 items passed, 7027 s
    SIGNOFF OPEN scoter_rtr (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The 15 recorded figures equal run 016's, so ``runs/signoff.csv`` did not
change.

.. list-table::
   :header-rows: 1

   * - drop at the top
     - run 016
     - run 017
   * - VDD, worst
     - 2.92% (u_port_n)
     - 1.19% (a repeater at 224.3, 38.6 um)
   * - VDD, partitions
     - 2.82% to 2.92%
     - 0.22% to 0.26%
   * - VSS, worst
     - 3.27% (last rail under the notch)
     - 3.27% (the same rail)
   * - VSS, partitions
     - over 1.5%
     - 0.21% to 0.24%
   * - VSS, off that rail
     - 1.01%
     - 1.01%

With the partition's own 1.06% (VDD) and 0.98% (VSS), the levels add to
at most 2.3% on VDD; VSS stays open on its one rail (895 nodes over
1.5%, all on it).

A grid rebuilt after the pin moves, not taken
=============================================

The last VSS rail under the notch has no stacked via east of
x = 374.4 um, where the core port's M5 pins stood when the grid was built
(run 016). A trial built the grid a second time after the pins were moved
(``pdngen -ripup`` and ``pdngen``). It restored the vias (40 on that rail
and on the VDD rail above it, against 35 and 34), but the grid's few new
stacks moved the placement enough that the top's flow lost its timing:

.. list-table::
   :header-rows: 1

   * - stage
     - run 016
     - trial
   * - tree, setup at SS
     - -12.5 ps
     - -55.8 ps
   * - global route, overflow and setup at SS
     - 6,461 tracks, -128.0 ps
     - 8,119 tracks, -205.8 ps
   * - final, setup at SS (flow timing)
     - -31.3 ps
     - -197.4 ps, 1,808 pins at their limits

The change was not taken, and the VSS rail stays as it is (pending).

A via stack added by script on the routed database under each M7 strap
that lacks one on those two rails (60 vias) was also tried: the router's
checker found 52 violations in the area, 17 of them shorts to the core
port's signal wires, so the vias need a routing ECO of their own.
