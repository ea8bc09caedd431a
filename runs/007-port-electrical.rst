=====================================
007: electrical items of scoter_port
=====================================

The full sign-off of the routed ``scoter_port`` (run ``scoter_port.full3``)
passed slack, routing, DRC, LVS, equivalence and crossings, and failed two
items of ``electrical``::

    fail port_buffers: 6 ports meet logic with no buffer or pad between:
      cfg_weight[17], cfg_weight[18], cfg_weight[19], cfg_weight[21], cfg_weight[22] and 1 more
    fail slew: 18 pins over 140 ps at SS in func and shift; worst _67295_/A 195 ps,
      load_slew34694/A 178 ps, rebuffer35470/A 164 ps (6 pins over at TT and FF)

This run found the cause of both and changed the clock-tree stage for the
first. The slew item is not closed (see below).

Port buffers
============

The six ports (the sixth is ``cfg_weight[23]``) had a single buffer from
placement repair already (such as ``rebuffer15165``, a BUFx2 in LVT or
SLVT), so ``buffer_ports`` in the tree stage passed them by. The
setup repair that follows counts such a buffer as one of its own and
removed it again, at the tree stage for ``cfg_weight[19]``, ``[21]`` and
``[23]``, and on the global routes for the others. The buffers that ``buffer_ports``
itself inserts (``input*``, ``output*``) were never removed.

``cts.tcl`` now marks the net between a port and its one buffer dont_touch
where that buffer came from placement repair, 26 ports in all. A first try
marked all 2,530 port nets. It kept every buffer too, but the setup slack
after the tree fell from 32.8 to 22.1 ps and after routing from -2.7 to
-20.9 ps in the flow's own timing, so it was dropped.

Slew
====

The pins over the limit sit on two-load data nets behind repair buffers
(``_67295_/A`` is fed by ``load_slew32197``, a BUFx6f), not on the scan
enable tree. They are already over 100 ps at the judgement of the global
route, where the worst was 211 ps. The repair loop on global routes opens
the incremental session only after the repair, so the router reports
``Incremental routing of 0 nets`` and then moves nets round the crowded
gcells, after the last slew repair has run. The detailed route follows
those routes. The repair on extracted wires found 218 pins at or over
100 ps, but it undid each of its rounds (``RCX-0912 Round 2 undone``),
because after routing the changed nets again setup was 30 ps worse.

Two fixes in the flow were tried and dropped, because they broke setup:

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - a last ``repair_design`` on the routed database, case analysis
       lifted, then incremental global and detailed route
     - 119 buffers, SS setup -187.8 ps, worst slew 249 ps on the new
       buffers' inputs
   * - incremental session opened before each repair on global routes,
       and a last slew repair on the final global routes
     - SS setup -151.9 ps at global route, stopped by the flow's -50 ps
       guard

Five rounds in place of three for the layout tool's repair on extracted
wires changed nothing, because the tool stopped after its third round
(``RCX-0970 The rounds end short of the target``), so that setting stayed
at three.

Results
=======

Sign-off read the new layout with ``--only electrical,slack,routing``
(``build/signoff/port.elec``). The port buffers item and routing pass, and
setup and hold gained, but the slew item still fails, with more pins over the limit
than before.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``full3``)
     - after (``port.elec``)
   * - ports without a buffer
     - 6
     - 0
   * - pins over 140 ps at SS, func and shift
     - 18, worst 195 ps
     - 42, worst 199 ps (``rebuffer22278/A``)
   * - pins over 140 ps at TT, FF
     - 6, 6
     - 27, 20
   * - sign-off setup at SS
     - +6 ps
     - +24.7 ps
   * - sign-off hold at FF
     - +10 to +13 ps
     - +12.1 ps
   * - flow: final SS setup, FF hold
     - -1.8 ps, 13.6 ps
     - -9.5 ps, 14.1 ps
   * - design area
     - 8,248 um2
     - 8,295 um2
   * - router violations
     - 0
     - 0

::

    OPEN  electrical   7 of 13 items passed, 381 s
            fail slew/func/SS: 42 pins over; worst rebuffer22278/A 0.1989 ns (at most 0.14),
              load_slew36559/A 0.1638 ns (at most 0.14)
    PASS  slack        36 of 36 items passed, 382 s

The slew item needs the repair on global routes to see the routes that the
router keeps, without the detours that cost setup in both tries above.

Not checked
===========

Only ``electrical``, ``slack`` and ``routing`` read the new layout, and
routing passed 6 of 6 items. DRC, LVS, equivalence and crossings have not
read it, and the views for the top were not written again.

The full run
============

The full sign-off run on the layout before this change (``scoter_port.full3``,
at commit e8fd2cb) took 82 minutes with eight cores and ended::

    SIGNOFF FAIL scoter_port (not signed off): 25 passed; failed: clocks,
      electrical; open: record
    fail port_skew/func/SS/rclk: 0.058379 ns (at most 0.05555),
      u_output.g_column[3].data[20]$_DFF_P_/CLK at 0.33, mean 0.2716;
      6 of 1726 port registers over

Everything else passed, among them bench, coverage and mutants on the
partition's instances, gate-level runs from every start, the RTL and
equivalence proofs, slack at every corner, routing, DRC, LVS, power and
static drop (1.06% on VDD and 0.98% on VSS, against 1.5%, resting on the
register file's stated 1.5 mW). The port skew of six output registers is a
new miss, listed in ``signoff/pending``; the layout of run 007a has not had
a full run.

