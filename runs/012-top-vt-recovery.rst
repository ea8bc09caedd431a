==================================
012: the top's SLVT share recovered
==================================

The own check of run 010 found 30.0% of the top's cells in SLVT, against
the specification's 25%. The repair on extracted wires had reached the long
lane and weight paths with SLVT cells, and many of them ended with slack to
spare once the rounds that followed had mended the rest.

A new step of the final stage (``vt_recovery.tcl``) reads the final
database with its extracted parasitics at SS and FF, takes every SLVT cell
off the clock trees in order of the setup slack at its output, most first,
and swaps it for its LVT twin. A swap is undone if the slack at the cell
falls below 25 ps, which covers every path through it, and the step stops
at 24% of the logic cells. The twins have the same footprint and pins, so
the routing and the parasitics stay as they were::

    SLVT before: 19980 of 66701 logic cells, 30.0%, 19933 of them off the clock trees; target 16008
    SLVT after: 3972 swapped to LVT, 16008 of 66701 cells, 24.0%
    corner SS: setup -28.3 ps, hold 21.4 ps
    corner FF: setup 180.0 ps, hold 10.8 ps

The stage ran on the routed database of run 010 (``make -f
flow/scoter_rtr/top.mk final gds``, commit 9fe7c35). The route
itself was not run again: its only change since run 010 is the setup bound
of the global route, which that run passed.

.. list-table::
   :header-rows: 1

   * - own check
     - run 010
     - after this step
   * - SLVT share of the top
     - 30.0% (fail)
     - 24.0% (pass)
   * - flat setup at SS, hold at SS and FF
     - -33.5, +2.1, +11.4 ps
     - -33.5, +2.1, +11.4 ps
   * - hold buffers of the top
     - 1.12%
     - 1.12%
   * - B0 estimate of the top
     - 18.62% of the instances
     - 19.10% (LVT cells drive less, so more nets need a repeater at
       100 ps)

Sign-off
========

Sign-off read this layout with ``--only structure,routing,levels`` (six
cores, 58 minutes), and all three passed::

    PASS  structure    7 of 7 items passed, 157 s
            note: unread inputs that are listed: 8
    PASS  routing      6 of 6 items passed, 3016 s
    PASS  levels       1 of 1 items passed, 1 s

Not checked
===========

Sign-off's timing, electrical, clock, drop, DRC and LVS checks have not
read this layout. Its timing reports of run 010 stand for the setup, hold
and slew figures in the README, and the swap did not change the worst
setup or hold slack in the flow's own timing.
