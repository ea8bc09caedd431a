====================================================================
015: both levels rebuilt with the clock loads buffered, whole runs
====================================================================

The machine was new and the build folder empty. Both levels were built
from commit d6cf46e, whose top flow buffers the clock loads that the tree
leaves over 100 ps (trial t8 of run 014): ``make -j2 port-gds port-views
port-logic-netlist synth-rtr``, then ``make gds final-picture``. Sign-off
then ran in full on each level, the partition beside the top's layout
stages and the top alone, with only the project's own checks on six other
cores.

.. image:: 015-both-levels-signoff.png
   :width: 500

The partition
=============

The partition's flow and sign-off repeated runs 008 and 013 (40.55 mW,
setup +8.6 ps at SS, hold +11.9 ps at FF)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scoter_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's flow
==============

The top repeated trial t8 line for line: tree -12.5 ps setup at SS,
+10.4 ps hold at FF; global route 6,461 tracks of overflow, -128.0 ps;
detailed route 880 violations after its first start and 0 after its
second; repair on extracted wires to -31.3 ps at SS with 4 pins at its
limits; final hold +29.3 ps at SS and +10.8 ps at FF; SLVT 28.5% to 24.0%
(3,012 cells to LVT). From synthesis to GDS it took 13 minutes on six
cores.

The top's whole sign-off
========================

``signoff run signoff/scoter_rtr.toml -j 8`` on nine cores, from commit
d6cf46e, in 6,402 s. For the first time every check of the top reached a
verdict::

    PASS  gatesim      24 of 24 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 808 s
    PASS  lvs          7 of 7 items passed, 1589 s
    OPEN  electrical   7 of 13 items passed, 2558 s
            fail slew/func/SS: 25 pins over; worst load_slew133754/A 0.1658 ns (at most 0.14)
    FAIL  slack        35 of 37 items passed, 2563 s
            fail pending/output_setup/func/SS: nothing fails under the pending row ...: remove the row
            fail setup/func/SS: -0.053539 ns (at least 0), u_port_core/lane_data[203] to u_port_w/xbar_data[971]; 267 of 17046 endpoints miss, by 3.148 ns in all
    PASS  drc          3 of 3 items passed, 3199 s
    PASS  power        4 of 4 items passed, 4111 s
    PASS  clocks       16 of 16 items passed, 5310 s
    PASS  sdc          23 of 23 items passed, 5314 s
    FAIL  ir           0 of 2 items passed, 5999 s
            fail drop/VDD: 2.9164 % (at most 1.5), 20.4 mV at u_port_n (115.812, 434.835)
            fail drop/VSS: 3.2696 % (at most 1.5), 22.9 mV at input330 (435.078, 247.86)
    PASS  routing      6 of 6 items passed, 6402 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for scoter_rtr: run once with --record, and commit it
    SIGNOFF FAIL scoter_rtr (not signed off): 26 passed; failed: ir, slack, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Against run 013: setup at SS from -70.5 ps on 449 ends to -53.5 ps on 267;
the raw reset's output bound now passes; pins over 140 ps from 1,032 to
25 at SS; the synthesized netlist's gate-level runs pass with the
partition's routed netlist as its model. Hold: +29.9 ps at SS, +8.9 ps at
FF; setup +124.0 ps at TT. Power 286.8 mW, of which 243.3 mW in the six
partitions.

What followed:

- The output bound's pending row was removed, the setup and slew rows
  took this run's figures, and ``ir`` got a row of its own (commit
  3160ce6).
- In ``ir``'s voltage lists each partition is one node on M1, carrying its
  40.55 mW, and on VDD only these six nodes lie over 1.5%. On VSS 901
  nodes do, spread over both arms; the worst is at the east edge by the
  notch, beyond the last column of bump points at x = 409 um. The cause
  has not been found, and the grid was not changed.
- ``record`` needs the top's figures in the project's table of sign-off
  figures, which only a whole run with ``--record`` writes. That run
  started at 11:30 on the same layout and was stopped 7 minutes in by the
  kernel's out-of-memory killer, which took sign-off's own process
  (11.5 GB), when a CI run on a clean clone was started beside it. It was
  not started again, for lack of time in the session.

The project's checks
====================

``make -k checks-scan checks-x checks-floorplan checks-cells checks-flat``
on this run's layouts, beside the top's sign-off:

- scan shift: partition 8 chains (708 to 709 flops), top 53 chains (147
  to 777), pass; X check: 14 control outputs of the top and 10 of the
  partition, pass.
- utilization 46.03%, pass; channels fail as before (15.168 and 34.992 um
  beside the knee band); notch 23.3%.
- SLVT: partition 13.2%, top 24.0%, pass. Hold buffers: partition 4.14%,
  top 0.79% of cell area, pass.
- flat timing, with the partition's sign-off parasitics::

      mode   corner   flat setup    flat hold  partition setup   partition hold
      func   SS         -20.0 ps      29.3 ps           8.6 ps          32.2 ps
      func   FF         185.2 ps      10.8 ps          84.1 ps          11.9 ps

  worst setup inside the allocator (``inflight`` to ``lanes`` of input 0);
  clock arrival of rclk at SS 417.0 to 539.8 ps over all 37,152
  registers (122.8 ps), 21.8 ps at the top's own and 60.9 ps inside each
  partition.

Not run
=======

- The B0 ECO estimate (``make checks-eco``), which reads the top's
  sign-off parasitics: the second run, which emptied that folder, was
  killed before its extraction.
- The whole top run with ``--record``, so ``record`` still errs.
