=========================
Scoter-RTR top floorplan
=========================

The top level ``scoter_rtr`` is an L around the corner of the LLC slice's tag
array. The six copies of ``scoter_port`` sit in two columns: S, W, LLC and N
on the left with the allocator's knee band between W and LLC, and E and Core
on the right. The die is the L's bounding box, and the notch is blocked for
cells and for wires on every layer. The scripts are in ``flow/scoter_rtr`` and
run from the repository root with ``make -f flow/scoter_rtr/top.mk groute``.
They read the partition's size from its abstract, so every figure below
follows from the partition size and the margins in the first table.

The top routes signals on M2 to M7. Over a partition it may use M7 alone,
which runs upright, so everything that passes over a partition runs
vertically on M7, and everything that runs across does so in the channels and
rings. The pin plan and the outline below follow from that.

Margins
=======

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - reason
   * - ring along the left, right and top die edges
     - 20
     - port buffers, repeaters and the corner escapes of S, N and Core
   * - ring along the bottom edge and above Core
     - 40
     - the horizontal traffic between the columns runs here
   * - channel between partitions
     - 15
     - the requirements allow at most 15 um
   * - knee band height
     - 45
     - allocator and AHB slave, as wide as a partition (see "Knee band"
       below)

Partition outline
=================

The partition's core holds the synthesized netlist (38,037 cells, 6,723.3
um2 with every flop counted as its scan twin) at 46% utilization with an
aspect of 2.5. Its rows and sites are rounded to 4 past a multiple of 8,
which gives 284 rows of 3,532 sites, a core of 190.728 x 76.680 um and a die
of 192.888 x 78.840 um (15,207 um2). Two reasons set the shape:

* The lanes of all six partitions (1,656 nets) pass over every partition of
  the left column on M7, so the partition's width sets the vertical tracks of
  a column. At 192.9 um a column has 3,013 M7 tracks.
* The 1,380 crossbar inputs and the 276 lane outputs share the bottom edge,
  one M5 pin every 2.4 tracks. At the earlier 168 um they took every second
  track of the edge.

The rounding puts both the width and the height 24 nm past a multiple of the
48 nm pitch of M4 and M5. The partition's pins lie on its own tracks, 12 nm
past the 48 nm grid, and a mirror takes a pin at x to W - x. With W = 48m + 24
a pin at 12 + 48k lands at 12 + 48(m - k), again on a track, so a copy in any
orientation has its pins on the top's tracks once its origin is on the 48 nm
grid. The side pins use M4 alone, because M4 and M6 tracks are offset
unlike (12 and 16 nm) and no origin puts both on the grid after an MX mirror.
``check_tracks.tcl`` checks every pin of every copy after the partitions are
placed and stops the floorplan if one is off track.

Outline
=======

The table below compares the plan with the floorplan as built. The die is
440.802 x 480.330 um (211,729 um2 of bounding box), with a notch of
207.846 x 227.610 um from (232.956, 252.720), 22.3% of the box, and
164,421 um2 of L.

With a partition of width W and height H, the die is

* width = 20 + W + 15 + W + 20 = 2W + 55
* height = 40 + H (S) + 15 + H (W) + 15 + 45 (knee band) + 15 + H (LLC) + 15 + H (N) + 20 = 4H + 165

The partition origins are rounded to the 48 nm grid, up for a ring and down
for a channel, so no channel is wider than 15 um and the rings are a few
nanometres over their width. The die is rounded up to the site grid (0.054
um in x, one row of 0.270 um in y). The inner edge of the vertical arm lies
20 um right of the left column, and the inner edge of the horizontal arm
40 um above Core.

.. list-table::
   :header-rows: 1

   * - item
     - plan (W = 140, H = 70)
     - as built (W = 192.888, H = 78.840)
   * - die
     - 335 x 445 um
     - 440.802 x 480.330 um
   * - inner edge of the vertical arm
     - x = 180
     - x = 232.956
   * - inner edge of the horizontal arm
     - y = 235
     - y = 252.720
   * - notch
     - 155 x 210 um, 21.8% of the box
     - 207.846 x 227.610 um, 22.3% of the box

The notch has no rows, a placement blockage and a routing obstruction on M1
to M9. The obstruction lies on the notch's edges, except in front of the
LLC and Core pins on their own layers (M4 and M6 along the vertical edge
within 15 um of LLC's height, M5 and M7 along the horizontal edge within
65 um of the die's right edge), where it stands 0.2 um back so that the
pins' ends keep their end-of-line spacing to it. Flush in front of the
pins, each of those 1,170 pins broke that rule (run 009). The row just
below the notch is removed too, because its upper rail would lie on the
notch edge and be cut off from the grid.

Partitions
==========

The partitions are placed by instance name with ``place_macro``, which keeps
a position that is already on the tracks.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
     - link edge faces
     - crossbar and lane edge faces
   * - ``u_port_s``
     - (20.016, 40.032)
     - R0
     - left ring, then round the corner to the bottom edge
     - bottom ring
   * - ``u_port_w``
     - (20.016, 133.872)
     - R0
     - left ring
     - channel to S
   * - ``u_port_llc``
     - (20.016, 287.568)
     - MY
     - inner edge of the vertical arm
     - channel to the knee band
   * - ``u_port_n``
     - (20.016, 381.408)
     - MX
     - left ring, then round the corner to the top edge
     - top ring
   * - ``u_port_e``
     - (227.904, 40.032)
     - MY
     - right ring
     - bottom ring
   * - ``u_port_core``
     - (227.904, 133.872)
     - R180
     - right ring, then round the corner to the inner edge
     - ring above Core

The knee band spans (20.016, 223.290) to (211.608, 268.290). Its origin is
rounded down to a row, which makes the channel below it 14.898 um, and the
channel above it to LLC is 14.958 um. ``u_ahb``, the reset synchronizer
and its register are held in the left 30 um of the band and ``u_alloc`` in
the rest, both as inclusive regions, so repeaters may still use the band.
This works because synthesis keeps both modules whole and names
every cell after its instance path (``u_alloc.*``). Tap cells are placed every
25 um in the rows outside the partitions, with a 2 um halo round each
partition.

Partition pins
==============

.. list-table::
   :header-rows: 1

   * - pins
     - edge of the master
     - layer
     - count
     - order
   * - ``link_*``, ``rrst_n``
     - left
     - M4
     - 585
     - by the pin placer, each payload bit next to its mirror partner
   * - ``xbar_valid``, ``xbar_vc``, ``xbar_tail``, ``xbar_data``,
       ``lane_valid``, ``lane_vc``, ``lane_tail``, ``lane_data``
     - bottom
     - M5
     - 1,656
     - by slice (one bit of every lane), the twelve bits that the
       partition reads in the middle and payload bits in mirror pairs
       around them; in a slice by lane, then crossbar slot, with the own
       lane's pin in the middle of its five crossbar inputs
   * - ``rclk``
     - top, middle
     - M5
     - 1
     -
   * - ``req_*``, ``win_add``, ``credit_return``, ``rx_flits``,
       ``tx_flits``, ``grant_count``, ``xbar_select*``, ``cfg_*``,
       ``tile_*``, ``reset_in``, ``scan_en``, ``test_mode``
     - top, right end, every third track
     - M5
     - 222
     - by name
   * - ``scan_in``, ``scan_out``
     - right, in eight bands
     - M4
     - 16
     - chain 0 at the top

Every pin that the top reaches over the partitions stands on M5 on the top or
bottom edge, so a wire leaves it straight into the channel and climbs to M7.
Pins on the sides would face a 15 um channel whose wires must run upright,
which is where the first route overflowed.

The crossbar inputs and the lanes share the bottom edge. In S, E and Core that
edge faces a 40 um ring, so the lanes of E and Core leave through the rings
and not through the channel above E, and no channel has two crossbar edges
facing each other. The edge is cut into 69 slices, one for each bit of a
lane (valid, vc, tail and 64 data bits), and a slice holds that bit's 24
pins: for each lane, its five crossbar inputs with the own lane's pin in
the middle.

E, LLC and Core are mirrored in x, so a slice at x in the master lands at
W - x in them. The partition reads only twelve bits of a flit (valid, vc,
tail and the route bits data[6:0]) and carries the 57 payload bits through
untouched. The twelve take slices 28 to 33 and 35 to 40 in the middle of
the edge, data[7] takes slice 34 in the centre, and the payload bits stand
in mirror pairs around them: data[8 + k] at slice k and data[36 + k] at
slice 68 - k, for k = 0 to 27. The top connects every flit of a mirrored
copy, on the link, lane and crossbar buses alike, through the swap of
those pairs, so bit 9 of a flit enters E on ``link_in_data[37]``, is
stored and sent on as bit 37 inside E, and leaves E's lane on
``lane_data[37]``, which stands at W - x(37) = x(9). Every lane net thus
meets its pins at the same x in all six copies, within one slice for a
payload bit (2.64 um in run 018) and within the twelve middle slices for
the rest (35.28 um). For example, W sends bit 9 of its lane 0 from
``lane_data[9]`` at x = 4.956 um, and E sends it from ``lane_data[37]``,
which stands at 184.476 um in the master and so 7.116 um from E's left
edge. Before run 018 the
slices went in field and bit order, a mirrored copy had each lane bit at
W - x, and the far-end bits ran up to 300 um between the columns (the
worst path of runs 015 to 017, ``u_port_core/lane_data[203]`` to
``u_port_w/xbar_data[971]``), while all 1,656 LLC lane nets jogged W/2 on
average in the knee band.

On the link edge the pin placer orders the pins, with each payload bit
held next to its partner. The east and core edges of the die then give the
link bits in the order of the west edge but for swaps of neighbouring pins
(bit 8 + k with bit 36 + k), which the integration notes state for the
mesh. The floorplan check holds both rules on the placed partition, and
``check_tracks.tcl`` stops the top's floorplan if a lane net's pins spread
by more than 3 um (payload) or 40 um (the twelve middle bits).

The allocator's pins stand together at the right end of the top edge. In
every copy that end faces a 20 um ring or the channel between the columns
(N: inner edge of the vertical arm, LLC: left ring, S, W, E and Core: the
channel between the columns), so their wires reach the knee band there and
leave M7 over the partitions to the lanes.

Top pins
========

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um)
     - layers
   * - ``n_*``
     - top
     - x 2 to 60
     - M5, M7
   * - ``s_*``
     - bottom
     - x 2 to 60
     - M5, M7
   * - ``w_*``
     - left
     - from 15 um below W to the knee band
     - M4, M6
   * - ``e_*``
     - right
     - from 20 um below E to the bottom of Core
     - M4, M6
   * - ``core_*``
     - inner edge of the horizontal arm
     - the 60 um next to the right edge
     - M5, M7
   * - ``llc_*``
     - inner edge of the vertical arm
     - LLC's height, and 10 um more at each end
     - M4, M6
   * - ``ahb_*``, ``hclk``, ``hrst_n``, ``rclk``, ``rrst_n``, ``tile_*``,
       ``scan_en``, ``test_mode``, ``scan_*[52:48]``
     - left, beside the knee band
     - the band's height
     - M4, M6
   * - ``scan_*[8p+7:8p]``
     - left (N, S, W, LLC) or right (E, Core)
     - the partition's own height, less 5 um at each end
     - M4, M6

The link pins of S, N and Core stay near the corner that their partition's
link edge escapes round, so the escapes stay off the crossing tracks of the
rings. Core's escape turns twice, so its highest pin takes the innermost
place. The pins on the two inner edges are placed by script, in the order of
the partition pins that they meet, because the pin placer only uses the
die's outer edges. They end 0.5 um inside the die.

The pins are placed before the power grid, so some M7 pins on the top, bottom
and inner edges come to lie on an M7 strap or beside it, and the router finds
no way into them. The power grid stage moves each M7 pin within 0.1 um of a
strap along its edge to the nearest track that no other pin takes, which in
the first routed layout moved 123 of the 792 M7 pins, none by more than
1.1 um.

Track budget
============

Every lane goes to all five other partitions, so all 1,656 lane nets span
the left column from S to N and cross between the columns. The allocator
adds 186 nets for each partition (144 requests and counts out, 42 grants and
selects in), and configuration, straps, reset and test controls about 35
more that reach all six. Before repeaters 2,650 nets have pins on both sides of the channel
between the columns.

The global router keeps 25% of the tracks of M2 to M5 in reserve for pin
access, and 15% of M6 and M7, which carry only long straight wires at the
top. Upright, over one partition of the left column:

.. list-table::
   :header-rows: 1

   * - resource
     - tracks
   * - M7 over 192.888 um at 0.064 um
     - 3,013
   * - less the M7 supply straps (0.544 um every 10.88 um)
     - 2,815
   * - after the router's reserve of 15%
     - 2,390
   * - 15 um channel between the columns, M3, M5 and M7, after the reserve
     - 750
   * - 20 um ring on the far side, after the reserve
     - 1,000

The lanes need 1,656 of the 2,390 M7 tracks over each partition, and the
allocator's nets run in the channel and the rings beside the column. With
the allocator's pins spread along the top edge, a partition 168 um wide and
the reserve at 25%, the nets over LLC needed about 2,060 tracks against
1,850, and M7 over LLC overflowed.

Across, between the columns: the bottom ring, the channel row between S and
W and between E and Core, and the ring above Core give 95 um of height, about
58.6 tracks per um on M2, M4 and M6 and about 4,300 after the reserve. The
lanes of the left column reach E in the bottom ring and Core in the ring
above it, and the lanes of E and Core leave through the same rings.

Across, in the knee region (W's top to LLC's bottom, 95 um since run 009):
about 4,300 tracks after the reserve. The LLC jogs cross the middle of the
column there, all 1,656 of them, on top of the allocator's own wiring. This
is the most crowded part of the top. The allocator's cells take M2 and much
of M4 in the lower 45 um of the band, so the jogs run mostly in the upper
20 um and the channel above it, 35 um without cells and about 1,585 tracks
after the reserve, and the rest of them over the allocator.

Knee band
=========

The first detailed route of the top (run 005e) ended with 10,374
violations, 7,000 of them at the middle of the column just below LLC,
where the jogs met the allocator's cells in a 45 um band. Run 009 tried a
taller band and LLC at the top of the column, judged at the first global
route on the same netlist.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow (tracks)
     - worst spot
     - setup at SS (ps)
   * - knee band 45 um
     - 32,687
     - 184% at (115.1, 283.9)
     - -163.7
   * - knee band 65 um, upper 20 um clear
     - 8,582
     - 158% at (136.8, 132.2)
     - -152.3
   * - knee band 65 um, upper 20 um at a quarter of the density
     - 33,123
     - 203% at (85.5, 303.2)
     - -461.7
   * - LLC at the top (R180), N below it, 40 um top ring
     - 10,031
     - 178% at (102.6, 283.9)
     - -286.2

The clear band is kept. It leaves 35 um without cells between the
allocator and LLC, which is more than the 15 um the specification allows a
plain channel. The sparse band did not relieve the knee, and LLC at the top
made its lanes to E about 130 ps slower, so this stands as an open point in
the review table (L-2).

Global route
============

.. list-table::
   :header-rows: 1

   * - item
     - first route (002b)
     - this floorplan
   * - partition
     - 170.694 x 86.670 um
     - 185.112 x 76.680 um
   * - die
     - 396.468 x 512.460 um
     - 425.250 x 471.960 um
   * - nets across the columns before repeaters
     - 5,016
     - 2,650
   * - port buffers, repeaters
     - 3,693, 40,914
     - 3,693, 26,688
   * - worst setup slack after placement
     - -728 ps
     - +5.5 ps
   * - overflow, M2 to M7
     - 597,912
     - 20,487, with no gcell edge short of tracks
   * - worst setup slack at global route
     - -926 ps
     - -162 ps

The remaining overflow lies within the router's reserve, in the knee band
below the middle of LLC and on M7 over the middle of LLC, where the LLC jogs
and the allocator's wiring meet (the run record "004: pin plan of the top"
has the map). At global route the configuration paths from the AHB slave at
the left end of the band to E and Core are the worst (-162 ps), followed by
the allocator's own loop (-105 ps), whose wires in the crowded band come out
longer and lower than placement estimated them.

Power
=====

The top's grid runs from M1 and M2 rails in its own rows up to M9. The
partitions' M6 supply straps meet M7 straps over them, and M8 and M9 carry the
supply to bump sites on M9.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - connects to
   * - M1, M2
     - rails
     - 0.018
     - 0.540
     - cells of the top
   * - M7
     - vertical
     - 0.544
     - 10.8
     - M2 (stacked vias), M6 pins of the partitions
   * - M8
     - horizontal
     - 1.984
     - 6.0
     - M7, M9
   * - M9
     - vertical
     - 1.984
     - 6.0
     - bumps

The M7 straps start 4.5 um from the left die edge, snapped to the M7
tracks, which puts VSS at 4.224 + 10.88k um and VDD 5.44 um to the right.
That keeps every strap and its stacked vias clear of the die's right edge
and of the notch's edge, where the link pins of E and LLC stand on M4 and
M6. At the first offset of 2.7 um a VSS strap lay on each of those edges,
and the vias down to the rails took 1,200 of the router's violations
(run 009). M7 pins within 0.1 um of an M7 strap, and M5 pins within 0.2 um,
move along their edge to the nearest free track, since the stacked vias
under an M7 strap cross M5.

M8 and M9 carry no signals, and at the kit's 0.4 ohm a square they hold
most of the static drop between the bumps. Their straps take the deck's
widest metal (2 um) at its least spacing between long edges (1 um), which
gives each net a third of each layer. With 1.6 um straps every 8 um, a fifth
of each layer a net, run 027's top read 2.031% on VDD in the strip below S
and E.

Via cut pitches are 0.078 um from M6 and M2 to M7, 0.080 um from M7 to M8 and
0.114 um from M8 to M9. The kit's default arrays put cuts closer than the
design rules allow above M6.

Bumps sit on a checkerboard spread from edge to edge, 17.5 um in from every
edge of the bounding box and at most 35 um apart, VDD and VSS alternating, so
the bumps of one rail are about 47 um apart and no edge is farther from them
than the middle of the die. Each bump's 16 um pad feeds the M9 straps of its
net that run its whole height. Those strap pieces are the block's supply
pins, and three points on each are the sources of the static drop analysis
(``build/scoter_rtr/power_sources.toml``, for the sign-off configuration's
``[power]`` table). The outline has 140 bump sites.

The static drop limit of 3% is shared as 1.5% in the partition and 1.5% at
the top. A drop analysis at the top feeds an instance's current into the
middle of each of its pin shapes. The partition draws its current where
its M5 straps meet the M6 pin straps, every 5.4 um, so its abstract gives
each M6 strap in pieces, one around each M5 strap. With whole straps each
partition's 57.9 mA entered at fourteen points and read 2.92% at the top
(run 016).

The grid is built once, the edge pins move clear of its straps, and it is
built again, because pdngen leaves out a stacked via wherever a pin
stands. Built only once, it left the last VSS rail under the core port's
pins along the notch without vias east of x = 374.4 um, and that rail read
3.27% (run 016).

The channel between the left column and E and CORE holds rows 11 um long
that end 2 um short of the right column. The regular M7 pitch puts a VDD
strap near their left end and a VSS strap near their middle, so two more
straps serve them: a VSS strap just inside their left end, and a VDD strap
4.4 um from the right column. Without the VDD one, the last 9 um of each
VDD rail there were fed from the left alone, and the rows at the channel's
foot, where the crossing repeaters stand, read 1.59% on VDD (run 028). The
VDD strap is drawn by the route stage, after the clock tree: drawn with the
rest of the grid, its stacked vias changed the placement, and the tree
built on that placement missed timing (run 030).
