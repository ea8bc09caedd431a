==============================
008: scoter_port signed off
==============================

Run 007 left the partition with two failing items, the port skew (58.4 ps
against 55.6 ps) and slew (42 pins over 140 ps after the fix of run 007a).
This run found the cause of each, changed the clock-tree stage and the
repair on extracted wires, and ended in a full sign-off run that passed::

    PASS  electrical   13 of 13 items passed, 879 s
    PASS  slack        36 of 36 items passed, 883 s
    PASS  clocks       10 of 10 items passed, 5088 s
    SIGNOFF PASS scoter_port: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

The run was ``signoff run signoff/scoter_port.toml -j 8 --record`` at
commit fdfc1e4, on eight cores in 85 minutes, most of it in the constraint
audit of the slow corner. Its figures are in ``runs/signoff.csv``.

.. image:: 008-port-signoff.png
   :width: 400

Causes and fixes
================

Each bank's clock buffer hangs on the input net of the nearest ungated
leaf of the register tree. The buffer stood at the bank's pin, so the
leaf's input net carried up to 39 um of wire to it. Behind a BUFx2 that
made the leaf's 17 registers 31 ps late at the tree stage, some of them
on port paths. The buffer now stands beside the leaf and drives the wire to
the bank itself.

The repair on extracted wires aimed at the design setting of 100 ps. Every
round buffered about 100 nets, lost 20 to 80 ps of setup on the rerouted
nets and was undone, so slew stayed as the global route had left it. The
repair now aims at 125 ps with the tool's further limit rounds. The first
round fixed 62 of 63 pins and the second the last one, and setup came back
to within 11 ps of the repair's own target::

    RCX-0910 Routed: setup slack -15.913, total -74.134, hold slack 13.058, pins at or over limits 63.
    RCX-0911 Round 1 kept: setup slack -15.718, total -44.308, hold slack 13.058, pins at or over limits 1.
    RCX-0911 Round 2 kept: setup slack -10.976, total -26.570, hold slack 13.058, pins at or over limits 0.

A first try of the new repair left one pin at 148 ps, the scan enable of a
lane register, whose net of four pins spanning 29 um had been routed in
86 um. The timer gives a net under case analysis no slew, so the repair
never saw it. The case analysis on ``scan_en`` and ``test_mode`` is now
lifted for the repair.

A try of the layout tool's own evening of the routed tree (skew bounded at
40 ps) took the tree's skew from 105 to 68 ps but cost 43 ps of setup and
gave 2 ps of hold misses, so it was dropped.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 007 (``full3``)
     - this run
   * - setup at SS
     - +10.5 ps
     - +8.6 ps (``xbar_select[18]`` to a column 3 output register)
   * - hold at FF
     - +12.0 ps
     - +11.9 ps
   * - port registers against their mean at SS
     - 58.4 ps, 6 of 1,726 over
     - 49.5 ps (limit 55.6 ps)
   * - pins over 140 ps
     - 18, worst 195 ps
     - 0, worst 118 ps
   * - static drop, VDD and VSS
     - 1.06%, 0.98%
     - 1.06%, 0.98%
   * - power at TT on the workload
     -
     - 40.55 mW
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The static drop and the power rest on the register file's typical-only view
and are estimates.

Not checked
===========

``levels``, ``goals``, ``faults`` and ``record`` had nothing to judge in
this run (the partition holds no hardened block, its goals are the top's,
and ``--record`` wrote the figures in place of comparing them). The pins
between 100 and 125 ps, which the B0 transition limit will need to mend,
are counted by the B0 estimate and not by this run.
