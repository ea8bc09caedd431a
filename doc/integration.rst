===========================
Scoter-RTR integration
===========================

Scoter-RTR is the router of one tile of the 8x8 mesh, and the chip places it
64 times, once beside each core and LLC slice. It is delivered as one hard
block, ``scoter_rtr``, with six copies of the hardened partition
``scoter_port`` inside, and the chip sees only the top's pins, its abstract
and its timing views. The block runs on rclk at 1.111 ns (900 MHz at SS,
0.63 V, 100 C) and on the AHB clock hclk at 2.5 ns. What a link partner and
the AHB fabric see at each port is specified in the interface document
(Scoter-RTR interface), and this note adds what the chip's floorplan,
clocks, power grid and test need.

The block is not signed off yet. Its last whole sign-off runs (runs 016 and
017, one layout since run 015) end SIGNOFF OPEN, with setup at SS, 25 pins
over the transition limit and the drop on one VSS rail still open (see
"Open points" below). Figures below that depend on the layout name the run
they come from.

Outline and notch
=================

The block is an L around the corner of the LLC slice's tag array. Its
outline is the L's bounding box with the upper right corner cut out as the
notch, which the block keeps free of cells and wires on every layer, so the
tag array can stand there.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 440.802 x 480.330 um (211,729 um2)
   * - notch, from (232.956, 252.720) um to the upper right corner
     - 207.846 x 227.610 um, 22.3% of the box
   * - area of the L
     - 164,421 um2

Coordinates are from the lower left corner of the bounding box::

      y (um)
    480.330 +--------------------+
            |  N     (MX)        |
            |                    |
            |  LLC   (MY)        |<- llc_*        notch, no cells and no wires
            |                    |                207.846 x 227.610
            |  knee band         |                                  core_*
    252.720 |  u_alloc, u_ahb    +-------------------------------------vvvvvv+
            |  W     (R0)        |  Core  (R180)                             |
            |                    |                                           |
            |  S     (R0)        |  E     (MY)                               |
          0 +----------------------------------------------------------------+
            0                 232.956                                   440.802
                                                                        x (um)

The layout of run 015, which runs 016 and 017 judged again:

.. image:: ../runs/015-both-levels-signoff.png
   :width: 400

The notch's routing obstruction stands 0.2 um inside the notch's edges on
every layer, to keep the end-of-line spacing of the LLC and Core pins on
those edges (review table L-4, open). A chip wire must therefore keep 0.2 um
away from the notch's edges. The top's abstract is written with every layer
that the block uses obstructed. No check has read it yet, and a chip that
puts the tag array into the notch must confirm that the abstract leaves the
notch open.

Pins
====

Every port stands on the die edge that faces its partner. The top routes
signals on M2 to M7, and its pins use two layers of one direction on each
edge, M4 and M6 on vertical edges and M5 and M7 on horizontal ones.

.. list-table::
   :header-rows: 1

   * - ports
     - die edge
     - span
     - layers
   * - ``n_*``
     - top
     - x from 2 to 60 um
     - M5, M7
   * - ``s_*``
     - bottom
     - x from 2 to 60 um
     - M5, M7
   * - ``w_*``
     - left
     - from 15 um below the W partition to the knee band
     - M4, M6
   * - ``e_*``
     - right
     - from 20 um below the E partition to the bottom of Core
     - M4, M6
   * - ``core_*``
     - inner edge of the horizontal arm (y = 248.400 um)
     - the 60 um next to the right edge
     - M5, M7
   * - ``llc_*``
     - inner edge of the vertical arm (x = 231.660 um)
     - the LLC partition's height, and 10 um more at each end
     - M4, M6
   * - ``ahb_*``, ``hclk``, ``hrst_n``, ``rclk``, ``rrst_n``, ``tile_*``,
       ``scan_en``, ``test_mode``, ``scan_in[52:48]``, ``scan_out[52:48]``
     - left, beside the knee band
     - the band's height
     - M4, M6
   * - ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]``
     - left for N, S, W and LLC, right for E and Core
     - the partition's own height, less 5 um at each end
     - M4, M6

The pins on the two inner edges are placed in the order of the partition
pins that they meet. Pins that landed on a supply strap are moved along
their edge to clear it (in the first routed layout 123 of the 792 M7 pins,
by up to 1.1 um), so the exact place of every pin is the one in the
abstract of the revision that the chip takes. With the change now being
built the knee band is 20 um lower and LLC and N move down by as much, and
the spans beside them move with them.

Bit order on the link edges
---------------------------

Sub-channel ``k`` of a link uses bits ``[64k+63:64k]`` of its data bus, and
within each 64-bit flit the router reads only data bits [6:0] of a head.
The change now being built uses that. On the partition's lane and crossbar
edge the twelve bits that the partition reads of each flit (valid, the three
VC bits, tail and data [6:0]) stand in the middle, and the payload bits
stand in mirror pairs, data bit ``8+j`` against data bit ``36+j`` for j = 0
to 27. A copy that is mirrored in x (its x coordinates flipped, in orientation MY
or R180) then finds each payload bit at its partner's place, so the top connects it there and the lanes run straight.
Payload passes through the router untouched, so nothing inside needs to know.

Through a mirrored copy each payload bit must then also enter and leave on
its partner's link pin, and on the partition's link edge each payload bit's
pin stands next to its partner's pin. The top's link pins follow the
partition pins that they meet, which gives one rule for the three ports
whose partition is mirrored in x:

.. list-table::
   :header-rows: 1

   * - port
     - partition orientation
     - data bit ``64k+8+j`` of the link meets the partition pin of
   * - ``w_*``, ``s_*``, ``n_*``
     - R0, R0, MX
     - bit ``64k+8+j``, its own
   * - ``e_*``, ``llc_*``
     - MY
     - bit ``64k+36+j``, its partner, next to its own (and bit ``64k+36+j``
       meets the pin of bit ``64k+8+j``)
   * - ``core_*``
     - R180
     - as for ``e_*``

So the east edge gives the link bits in the west edge's order, but for
swaps of neighbouring pins. For example, where the west edge has
``w_in_data[8]`` and then ``w_in_data[36]``, the east edge has
``e_in_data[36]`` and then ``e_in_data[8]``, and in sub-channel 1 the same
holds for bits 72 and 100. Valid, VC, tail, credit and data bits [7:0] of
every flit keep the west edge's order. A mesh link from one router's east
edge to the next router's west edge therefore crosses each swapped pair
once, between neighbouring pins. The Core and LLC edges have the same swaps
against the order of an unmirrored copy. The port names are never swapped,
so ``e_in_data[8]`` always carries bit 8.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - domain
   * - ``rclk``
     - 1.111 ns, 30 ps of setup uncertainty
     - 10 ns
     - partitions, allocator, the AHB slave's rclk side
   * - ``hclk``
     - 2.5 ns, 75 ps of setup uncertainty, asynchronous to rclk
     - 10 ns
     - the AHB slave's hclk side

Every crossing between the two clocks passes a handshake inside the block,
and the handshake's time sets the one relation that the chip must keep:
rclk must run at least as fast as hclk. A counter access then waits at most
15 hclk cycles, and at most 13 when it falls in the six cycles after
``hrst_n`` rises. At the rated clocks it waits at most 9, and at most 11 in
those six cycles. These counts were taken in a simulation of the AHB slave
alone over random clock phases, with each synchronizer taking a change up to
one cycle late. A slower rclk breaks the slave's own check of 16 wait
cycles, and below about half the hclk rate an answer from before ``hrst_n``
can be taken for a new request. Both trees are built inside the
block. The timing views give their insertion delay as minimum and maximum
clock tree path arcs on the clock pins, as the partition's views show, and
the top's views are written the same way.

Every port budget counts from the mean clock arrival at the block's own
registers of that clock. In the functional constraints the budgets name the
register closest to that mean as their reference. The arrivals below are
counted from the clock pin.

.. list-table::
   :header-rows: 1

   * - registers
     - SS
     - TT
     - FF
     - run
   * - top's own rclk registers, mean arrival
     - 422.8 ps
     - 312.3 ps
     - 249.7 ps
     - 017
   * - the farthest of the top's 8 rclk port registers from that mean
     - 10.0 ps
     - 11.5 ps
     - 12.4 ps
     - 017
   * - top's own hclk registers, mean arrival
     - 74.6 ps
     - 54.7 ps
     - 44.4 ps
     - 017
   * - the farthest of its 147 hclk port registers from that mean
     - 0.7 ps
     - 0.7 ps
     - 0.7 ps
     - 017
   * - partition's 1,726 port registers, mean arrival from its own rclk pin
     - 270.9 ps
     - 192.0 ps
     - 148.0 ps
     - 016
   * - the same, farthest register from the mean
     - 49.5 ps
     - 37.0 ps
     - 32.3 ps
     - 016

Flat across both levels, rclk reached all 37,152 registers from 417.0 to
539.8 ps after the rclk pin at SS, the top's own within 21.8 ps of each
other and each partition's within 60.9 ps (run 015). The worst clock
transition was 38.6 ps at TT against a limit of 100 ps (run 017). These
figures will change with the rebuild.

Resets
======

``rrst_n`` resets the whole mesh together, because flits and credits in
flight on a link are lost when only one end resets. The rules for link
partners, from the interface document (Scoter-RTR interface, sections
"Credits" and "Resets"), are these:

* While ``rrst_n`` is low, every ``P_out_valid`` and ``P_in_credit`` is
  forced low at once, with no register between the pin and the link
  outputs. That path is bounded to one rclk period from the ``rrst_n`` pin
  to the neighbour's capture, with the 610 ps link budget inside it
  (+2.1 ps at SS, ``rrst_n`` to ``e_in_credit[2]``, run 017).
* ``rrst_n`` must stay low for at least six rclk cycles while rclk runs.
  It reaches the logic through two synchronizer stages and two registers,
  so a shorter pulse opens the raw-reset gates again while the logic still
  holds its old state, and stale flits and credits reach the partners.
* The router's logic leaves reset four rclk cycles after ``rrst_n`` rises,
  and ignores flits on its inputs until then (Scoter-RTR interface,
  "Resets", gives the edges).
* A sender's credit counts are 0 after reset. From sixteen cycles after its
  internal reset ends, the router returns 40 credits for every VC of each
  input, four a cycle, between the credits of normal traffic.
* Link partners (the neighbouring routers, the core and the LLC slice) must
  leave reset within 16 cycles of each other, so no credit reaches a
  partner that is still in reset. The chip's ``rrst_n`` tree must keep the
  release of every pair of partners within that bound.

``hrst_n`` resets only the AHB slave's hclk side and its registers. The
fabric must release it synchronously to hclk, since it is timed like the AHB
inputs. Traffic goes on during it.

Port budgets
============

The budgets are the specification's. The outside delay is what the
neighbour, core, LLC slice or fabric may take, counted from the mean clock
arrival above, and the block keeps the rest of the period. Inputs are
assumed to be driven by a BUFx4 and outputs see 5 fF. The minimum outside
delay is 0 everywhere, so hold is judged with data that changes at the
reference clock edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, in and out
     - the block keeps (period less uncertainty and outside delay)
   * - ``n_*``, ``e_*``, ``s_*``, ``w_*``
     - rclk
     - 610 ps
     - 471 ps
   * - ``core_*``, ``llc_*``
     - rclk
     - 450 ps
     - 631 ps
   * - ``ahb_*``, ``hrst_n``
     - hclk
     - 1.0 ns
     - 1.425 ns
   * - ``tile_x``, ``tile_y``
     - rclk
     - 100 ps (static straps, tied at the tile's edge)
     - 981 ps
   * - ``scan_in``, ``scan_out``
     - rclk, hclk for bit 52
     - 300 ps
     - 781 ps, 2.125 ns
   * - every port in shift mode
     - both
     - 2 ns
     - 7.925 ns

Note that the reference is the block's own mean, so a clock skew between
two neighbouring routers is taken from the 610 ps on the link between them.

The port paths at the last sign-off, all passing (run 017):

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
     - worst path
   * - output setup
     - +2.1 ps
     - +124.0 ps
     - +189.7 ps
     - ``rrst_n`` to ``e_in_credit[2]``
   * - output hold
     - +110.4 ps
     - +75.6 ps
     - +55.8 ps
     - ``w_in_credit[0]``
   * - input hold
     -
     -
     - +8.9 ps
     - ``scan_in[46]`` to the LLC partition

At SS the worst setup endpoints lie inside the block (-53.5 ps, lanes across
the knee), so the sign-off report gives no separate input setup figure
there. At TT and FF the worst setup path of the block starts at an input
(``n_in_vc[4]``, +166.3 ps and +233.8 ps).

Power
=====

The block has one supply pair, VDD and VSS. The top's grid runs from the M1
and M2 rails up to M9, with M8 straps across (1.984 um every 6.0 um) and M9
straps upright (1.984 um every 6.0 um). The chip reaches the grid only through
bumps over the block.

Bump sites stand on a checkerboard spread over the die's bounding box, 17.5
um in from every edge, at most 35 um apart: 13 columns 33.817 um apart and 14
rows 34.256 um apart on this outline. Counting columns i and rows j from the
lower left site, a site is VDD where i + j is even and VSS where it is odd,
so the bumps of one rail are about 47 um apart. A site whose 16 um pad would
reach into the notch is left out, which leaves 140 sites. Under each pad lie
the M9 straps of its net that run its whole height, and those strap pieces
are the block's supply pins in the abstract.

The static drop limit of the specification is 3% per rail, shared as 1.5% in
the partition and 1.5% in the top's grid, because the drops of the two
levels add. The block's analysis feeds the grid at three points, 6 um
apart, on each strap piece under a pad, so it counts from the bump pads,
and the drop in the package and the bumps is not in the figures below. A
chip that moves a bump off its site changes them.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - run
   * - partition, alone
     - 1.06%
     - 0.98%
     - 008, 013
   * - top's grid, worst
     - 1.19%
     - 3.27% on the last VSS rail under the notch (open)
     - 017
   * - top's grid, off that rail
     - 1.19%
     - 1.01%
     - 017
   * - power, functional workload at TT
     - 286.8 mW, of which 243.3 mW in the six partitions
     -
     - 015 to 017

The VSS rail under the notch lost its stacked vias east of x = 374.4 um to
the core port's pins, and the fix is open (see "Open points").

Scan and test
=============

Every flop is a scan flop, and every chain stays inside one clock domain
and one partition. In shift mode ``scan_en`` and ``test_mode`` are held at 1
and every clock port runs at 10 ns from the tester. In functional mode both
are held at 0. The clock gates open on ``scan_en``. ``test_mode`` reaches
every partition, but no cell reads it, because every flop is reset
synchronously and no clock gate needs it.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
     - flops on each chain
   * - 8p to 8p+7, for port index p (n 0, e 1, s 2, w 3, core 4, llc 5)
     - eight in partition p
     - rclk
     - 708 or 709
   * - 48 to 51
     - four in the top
     - rclk
     - 777
   * - 52
     - one in the top
     - hclk
     - 147

That is 53 chains, 48 of them in the partitions. Every chain has an even
number of inversions, so a bit leaves as it entered, and a shift simulation
of the routed netlists passed through all 53 (runs 015 and 016). The chains
are stitched by the placement of their flops, so the order of the flops on
each chain is in the final netlist of each revision.

Registers
=========

The AHB-Lite slave is 32 bits wide with a 12-bit address. Its register map
(CONFIG, WEIGHT, STATUS, and the per-port flit counters RX_FLITS and
TX_FLITS), the response to every kind of transfer and the outcome where
requests meet are given in the interface document (Scoter-RTR interface,
sections "AHB registers" and "Where requests meet").

Revisions A0 and B0
===================

Both revisions are delivered. B0 is A0 with a timing-only ECO for the B0
stepping's tighter margins, run on A0's routed partition and top and
equivalent to the frozen netlist.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - hold uncertainty, at SS and FF
     - 5 ps
     - 10 ps
   * - transition limit on data nets
     - 140 ps
     - 100 ps
   * - transition limit on clock nets
     - 100 ps
     - 100 ps
   * - setup uncertainty
     - 30 ps on rclk, 75 ps on hclk
     - the same
   * - instances added, resized or moved, at each level
     -
     - at most 4%
   * - RTL, macros, pins, outline, partition placement, clock tree
     -
     - frozen, as in A0

For the chip, B0 keeps A0's outline, pins and clock trees, so its abstract
matches A0's, and the floorplan and clock network need no change. Its GDS,
netlist, SPEF, Liberty views and constraints are new. The B0 ECO has not
been run yet. An estimate on run 016's layouts changes 0.46% of the
partition's instances and 18.90% of the top's, nearly all for the 100 ps
transition on the lanes, so the top's B0 is open.

Hand-off views
==============

``make handoff`` builds both levels from the checkout and copies the views of
each level and revision into one folder, ``build/handoff/a0/scoter_rtr/``
and ``build/handoff/a0/scoter_port/`` for A0, and the same under ``b0/``
once the B0 ECO's make include exists. In the table LEVEL stands for
``scoter_rtr`` or ``scoter_port``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the layout, with the register files as empty cells
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, each written in a session with only its corner loaded,
       from the functional constraints without driving cells
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the parasitics of the final layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of the functional and the shift mode
   * - ``manifest.sha256``
     - the commit that built the folder, and the sha256 of every file

The kit gives one set of extraction rules, so the three SPEF files hold the
same extraction under each corner's name, and the manifest shows them with
one hash. The constraints are written out from the final database, so each
port delay names its reference register and needs nothing but the netlist.
A receiver checks a copied folder with ``sha256sum -c manifest.sha256``
inside it. The top's abstract and Liberty views have not yet been read by
any check.

Confirming the Liberty views
----------------------------

The sign-off command's ``rebuilt`` check compares views that a project
commits with the ones it has just built. We commit no views, so that check
has nothing to compare and was not applicable in runs 015 to 017. A
receiver confirms the Liberty views by building them again instead:

1. Check out the commit that the manifest names, and run ``make handoff``.
2. Run ``make checks-liberty HANDOFF_RECEIVED=FOLDER
   HANDOFF_REBUILT=build/handoff/a0/scoter_rtr`` with the received folder.

The check pairs the Liberty files by name and compares every attribute and
every table value, with each table's axes taken from its template, so a
renumbered template does not count as a difference. It fails on a file
without a partner, on a value that differs, and on a file that it cannot
read. The values must be equal, because the flow repeats itself exactly
(runs 015 and 016 built the same layout from the same flow and RTL). For a
rebuild made with other tool versions the script takes a tolerance in
percent. Its bad case, one hold constraint 2 ps apart, fails. On the partition's
views of run 017 against their hand-off copies it passes (738,866 values in
the SS view), but it has not yet compared a real rebuild.

Estimates
=========

The register file ``fakeregfile_64x64`` of the kit has a typical view only
and no layout. Its delays are derated by 10% each way at SS and FF, and its
power is counted at the specification's 1.5 mW a macro. Every figure that
rests on the register file's timing or power is therefore an estimate:

* the partition's own setup and hold (+8.6 ps at SS, +11.9 ps at FF,
  run 016), which its sign-off judged with the register file derated;
* the power of both levels (286.8 mW) and every static drop figure above.

The ports of the partition all end at registers outside the banks, so the
arcs of the timing views do not pass a register file.

The block's GDS holds the 24 register files as empty cells, so the chip must
merge the real macro's layout before its own DRC and LVS.

Open points
===========

These stand in the pending list of the last sign-off (run 017) and will be
judged again on the rebuild:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - setup at SS
     - -53.5 ps on 267 ends, lanes across the knee and the allocator's loop
     - 015 to 017
   * - transition
     - 25 pins over 140 ps at SS, worst 165.8 ps on a lane repeater
     - 015 to 017
   * - static drop on VSS at the top
     - 3.27% on the last rail under the notch, against 1.5%
     - 016, 017
   * - setup flat across both levels
     - -20.0 ps at SS, inside the allocator
     - 015, 016
   * - B0 estimate of the top
     - 18.90% of the instances, against 4%
     - 016
   * - knee band
     - a 35 um strip without cells above the band and a 15.168 um channel
       below it, against 15 um (the change now being built removes the
       strip)
     - 013
