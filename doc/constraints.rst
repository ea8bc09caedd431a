======================
Scoter-RTR constraints
======================

Each level has two modes. In the functional mode rclk runs at 1111 ps and hclk
at 2500 ps, and ``scan_en`` and ``test_mode`` are held at 0. In the shift mode
every clock port runs at 10 ns from the tester, and both are held at 1. The
constraints are in picoseconds and femtofarads, as the ASAP7 libraries are.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
   * - ``constraints/scoter_rtr.sdc``
     - ``scoter_rtr``
     - functional
   * - ``constraints/scoter_rtr_shift.sdc``
     - ``scoter_rtr``
     - shift
   * - ``constraints/scoter_port.sdc``
     - ``scoter_port``
     - functional
   * - ``constraints/scoter_port_shift.sdc``
     - ``scoter_port``
     - shift

Both levels use the specification's margins: setup uncertainty of 30 ps on
rclk and 75 ps on hclk and in shift, 5 ps of hold uncertainty, derates of 5%
early and late on cells and nets, and 10% on the register file, whose view is
typical only. Transition is limited to 140 ps on data and 100 ps on clocks.
Every input is driven by a BUFx4 and every port delay counts from the mean
clock arrival at the registers, so a budget keeps its meaning once the clock
tree is built.

Router ports
============

The router's budgets are the specification's. They count from the neighbour
or the fabric, so the router keeps the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (ps)
     - note
   * - ``n_*``, ``e_*``, ``s_*``, ``w_*``
     - rclk
     - 610
     - mesh links, the neighbour is a tile away
   * - ``core_*``, ``llc_*``
     - rclk
     - 450
     - core and LLC ports
   * - ``ahb_*``, ``hrst_n``
     - hclk
     - 1000
     - ``hrst_n`` is released on hclk by the fabric
   * - ``tile_x``, ``tile_y``
     - rclk
     - 100
     - static straps tied at the tile's edge; the partitions' 300 ps for
       them also holds the top's tree to all six (about 180 ps in run 026)
   * - ``scan_in``, ``scan_out``
     - rclk, hclk (bit 52)
     - 300
     - chain ends

Outputs are loaded with 5 fF. The raw ``rrst_n`` has no register between the
pin and the link output gates, so it is bounded from the pin to the
neighbour's capture at one period. The clocks are asynchronous, and every
crossing passes a ``scoter_sync`` handshake whose data is held until the
request is seen. Each crossing is therefore bounded to one rclk period with
``set_max_delay -ignore_clock_latency``, and its hold check is removed. We do
not use clock groups, because they would remove the bound as well.

Partition ports
===============

Every path between a partition and the top or another partition starts and
ends at a register, so the partition's budgets follow from the top's
floorplan. A register-to-register path has 1081 ps (one period less the setup
uncertainty). We share it between the partition, the top's wiring and the far
end, and the partition's port delay is everything that lies outside its pin.

Two figures set the top's share. The longest lane, from E to N, runs about
620 um between its pins (from E's bottom edge to N's top edge and one
column pitch across), and its repeated wiring took 369 ps at SS in run 018,
about 0.6 ps per um with the transition held under 100 ps. Requests and
grants travel at most about 300 um between a partition's edge and the
allocator at the knee. Until run 018 the lanes were budgeted at 250 ps for
490 um, which left the crossbar column 631 ps inside the far partition, and
the top's worst paths were lanes that the partition's view gave up to
320 ps of setup time at a crossbar input. The link edges face the die edge, and the corner
escapes of S, N and Core add up to about 200 um to the router's port buffer.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - outside (ps)
     - inside (ps)
     - derivation
   * - ``link_in_*`` data, ``link_out_credit*``
     - in
     - 720
     - 361
     - the mesh budget of 610 ps, the router's port buffer and up to 200 um of
       the ring
   * - ``link_out_*`` data, ``link_in_credit*``
     - out
     - 720
     - 361
     - the same path in the other direction
   * - ``lane_*``
     - out
     - 880
     - 201
     - the lane register drives the pin; 400 ps of top wiring and the far
       partition's crossbar column (481 ps) take the rest
   * - ``xbar_valid``, ``xbar_vc``, ``xbar_tail``, ``xbar_data``
     - in
     - 600
     - 481
     - 201 ps in the sending partition and 400 ps for the longest lane's top
       wiring
   * - ``xbar_select*``, ``grant_count``
     - in
     - 300
     - 781
     - the allocator's register and up to 300 um of top wiring
   * - ``req_*``, ``win_add``, ``credit_return``
     - out
     - 830
     - 251
     - registered at the partition edge and registered again on arrival at
       the allocator (AI)
   * - ``rx_flits``, ``tx_flits``
     - out
     - 830
     - 251
     - registered, counted on rclk in the AHB slave at the knee
   * - ``cfg_weight``, ``cfg_shift``, ``reset_in``, ``tile_x``, ``tile_y``
     - in
     - 300
     - 781
     - rclk registers of the AHB slave and of the reset pipeline at the knee,
       or the tile's static straps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 300, 830
     - 781, 251
     - treated as requests and configuration

The lanes show how the shares add up. A lane register in the E partition has
201 ps to get its data to the pin, the top then has 400 ps to carry it about
620 um to N, and the crossbar column in N has the remaining 481 ps to select
it and set up the output register: 201 + 400 + 481 = 1082 ps, within a
picosecond of the cycle's 1081 ps.

Partition outputs are loaded with 10 fF, which stands for the pin and about
50 um of wire to the top's first repeater. The raw ``rrst_n`` reaches only the
gates on ``link_out_valid`` and ``link_in_credit``, and it is bounded like the
router's, from the router's pin to the neighbour's capture at one period. The
link output budget of 720 ps is part of that bound, and an input delay of
250 ps on ``rrst_n`` stands for the top's buffer tree from the router's pin to
the farthest partition (261 ps to E in run 025), so the gate keeps 141 ps.

In shift mode every port has a fifth of the 10 ns period outside, and
``rrst_n`` is bounded to one shift period.

Partition timing views
======================

The top times the six copies through Liberty views of the routed
partition, one for each corner, which the layout tool writes from the
partition's constraints less the driving cells. A lane output has a
clock-to-output arc from ``rclk`` that takes in the partition's own clock
tree, and a crossbar input has a setup arc that takes in the path to the
column register less the capture tree. On the worst lane at SS
(``lane_data[203]`` of Core to ``xbar_data[971]`` of W) the tree is 274 ps
of a 396 ps arc, and the setup arc is 250 ps where the register itself
needs 16.5 ps.

The top derates the output arcs as it does its own cells. The setup arcs
carry the partition's derates already, because the top derates no checks.
An output arc's table starts at the partition's own wire behind the pin
(4.0 fF on ``lane_data[203]``), which the view gives as the pin's
capacitance, so the top adds its own wire and loads to it. The 10 fF
output load of the partition's constraints does not enter the views.

The views are written from sign-off's extraction of the same layout, so
the partition must be signed off first. Until then they take the layout
tool's own extraction, which gives the partition's wires about 8% more
capacitance. With it the top read the boundary paths up to 15 ps worse
than flat timing (run 021). With sign-off's extraction the 44 worst
boundary paths at SS agree with flat timing within 3.2 ps, and the 42 worst
hold paths at FF within 0.6 ps. What remains comes from the pin
capacitances, which a view lumps at the pin, although the partition's wire
shields part of them from the top's driver.

Layout settings
===============

The layout flow repairs data transition to 100 ps at both levels, although
the constraints allow 140 ps. The later stepping tightens the limit to
100 ps, and the repeaters that would then be needed on the lane nets would
exceed the instance count that its ECO may change.

That setting holds through placement, the clock tree and the global route.
In the partition the repair on extracted wires after the detailed route
aims at 125 ps instead: at 100 ps each of its rounds buffered about 100
nets, lost 20 to 80 ps of setup and was undone, which left 42 pins over
the sign-off limit (run 007a). The pins that end between 100 and 125 ps
are the B0 ECO's, and the ECO estimate counts them.

At the top that repair brings slew down in three steps, 130, 115 and
100 ps, because aimed at 100 ps at once it put 4,400 repeaters on about
5,000 pins, its short reroute could not close them, and it took the round
back (run 018). Its setup aim is 15 ps, for the longest lanes, which
sign-off's extraction read about 19 ps slower than the flow's in run 018.
The stage ``route_eco`` then extracts the routed top whole and repairs
what is left over 120 ps, so that fewer pins are left over B0's 100 ps: a
repeater that a partition's pin drives alone moves onto that pin, drivers
grow, repeaters come in a first round, sizes mend setup toward 30 ps, and
the changed nets are routed again in full, in three rounds (run 023).

The final stage repairs what is still over 130 ps after the threshold
recovery, which slows drivers without reading their slews. A driver grows
first, and a pin still over gets a repeater at the middle of its routed
wire, the point of the wire that is as far from the driver as from the
pin. The straight line between them, which the repair's own buffering
follows, can cross a partition that the wire goes round, and a pin on a
partition takes its repeater with the partition's dont_touch lifted for
that insertion alone. In run 027 this took 153 pins over 130 ps to none in
two rounds, with 90 repeaters and 97 larger drivers.

From ``route_eco`` on, the top is extracted as sign-off extracts it. The
layout tool's own extraction read the lanes 19.2 to 28.2 ps faster than
sign-off in runs 018 and 023, and one lane from N to E 40 ps faster. Both
extractions give the same resistance and capacitance in total, but
sign-off's extractor keeps a long straight wire as one resistor with its
coupling at the far end, and the layout tool's splits it into pieces of
about 50 ohms. The flow therefore writes the routed DEF and has OpenROAD's
extractor, which sign-off runs, extract it with the cut resistances of the
platform's RC settings. On run 023's layout the SPEF so made equalled
sign-off's byte for byte, and the final stage and the threshold recovery
time on it too (run 024). During that
repair the case analysis on ``scan_en`` and ``test_mode`` is lifted, since
the timer gives a held net no slew and a detoured ``scan_en`` branch
otherwise reached 148 ps unseen.

The same holds at the top's placement. The placement estimate gives a net
under case analysis no wire, and the port buffers pass such inputs by, so
in run 013 ``test_mode`` ran from its pin to all six partitions without a
buffer and reached them at 768 ps. The top's placement therefore lifts the
case analysis on both inputs for its port buffers and its repair, with a
fresh estimate, and sets it again before the timing repair.

B0 stepping
===========

The B0 constraints (``constraints/*_b0.sdc``) are the A0 files with two
lines changed in each mode: the hold uncertainty of every clock is 10 ps
instead of 5 ps, and the transition limit on the design is 100 ps instead
of 140 ps. ``constraints/b0_sdc.py`` writes them from the A0 files and
stops if an A0 file lacks either line; CI checks that the committed files
agree with it, so a change to an A0 budget reaches B0 by running it. The clock paths keep their 100 ps limit, and every budget,
derate and exception stays as it is. The hold uncertainty holds at every
corner, so TT is held to 10 ps as well, which costs nothing there (the
partition's hold is +15.0 ps at TT in run 019).

The B0 ECO times with these files and sign-off's parasitics of A0. Note
that the layout tool reads the port budgets against the reference
register's early clock arrival, where sign-off reads its late one, so the
partition's lane and link outputs look 25 to 35 ps worse in the ECO's
reports than at sign-off (run 019).
