================================
004: pin plan of the top
================================

These runs took ``scoter_rtr`` through floorplan, power grid, placement with
repair and global route (``make -f flow/scoter_rtr/top.mk groute pictures``)
after the first route of run 002 had overflowed by 597,912. Each run changed
what the one before had shown. The partition was taken through floorplan,
placement and clock tree with its own make targets (``port-cts``, in a build
folder under ``build/scoter_rtr``), and its slow view and abstract were
written from the placed database with the tree, so the top saw the real pins.
Timing is at SS with OCV and 30 ps of setup uncertainty, ideal clocks at the
top, placement estimates after placement and global-route parasitics after
the route.

.. image:: 004-top-pin-plan.png
   :width: 420

The picture is the overflow of run 004g per 2 um bin, from the router's own
congestion report (``flow/scoter_rtr/congestion.py``): partitions grey, the
notch black, overflow from yellow to red.

Causes and fixes
================

Synthesis flattened the top, so only the registers kept the ``u_alloc`` and
``u_ahb`` names and the rest of the allocator spread over the die. The two
modules are now kept whole and written flat with every cell named after its
path. Their 26,704 cells, with the reset synchronizer, are held in the knee
band. The nets across the columns fell from 5,016 to 2,650, of which 1,656
are lanes.

The partition's side pins used M4 and M6, which cannot both meet the tracks
after a mirror. The side pins now use M4 alone, every other pin is on M5 on
the top or bottom edge, and the partition's width and height are 24 nm past
a multiple of 48 nm, so every copy is on track (the track check passes on
14,880 pins, and fails on run 002b's floorplan with 4,960 pins of N and Core
off track).

Run 004a placed with timing-driven global placement, which kept 5,644 um2
of the placer's own buffers, and repair then left 72,852 repeaters.
Legalizing after the timing repair moved cells by up to 422 um, among them an
AHB inverter that the repair had buffered towards E and that its region
pulled back to the knee, and setup ended at -1,289 ps. From 004b on, global
placement is not timing-driven and each repair runs on legal places.

In 004b the lanes and the allocator's pins of E and Core sat on the top
edge, which faces the 15 um channel above E, and that channel overflowed
across. Moving the lanes to the bottom edge beside the crossbar inputs (004c)
cleared it, because the lanes of E and Core now leave through the rings. In
004c the repeaters also fell from 43,077 to 31,114, mostly from the estimates
on M4 and M7 in place of the platform's mean over all layers.

.. image:: 004-top-pin-plan-004c.png
   :width: 420

Run 004c's map (the router lists only its 20,000 worst gcells, so the map
shows 139,000 of the 235,000).

In 004b and 004c the channel between the columns and the ring beside the
notch overflowed upright, and the lane trunks ran down the 20 um rings with
their repeaters:

::

    source u_port_n/lane_data[5] at (46.032, 477.732)
      load_slew8765 BUFx12f_ASAP7_75t_SL (22.626, 480.6)
        load_slew8766 BUFx16f_ASAP7_75t_L (17.226, 392.31)
          load_slew8767 BUFx5_ASAP7_75t_L (10.962, 293.76)

The repair's default estimate leads a wire round every area where all layers
of one direction are closed, and over a partition the horizontal layers are.
M7 is open upright there, and the estimate by gcell centres (004d) keeps the
trunk at x = 45.5 um over the partitions, with one repeater in each channel.
That took the overflow from 234,968 to 84,379 and left no gcell edge short of
free tracks.

What remained in 004d and 004e was M7 over the middle of LLC and W and the
knee band below LLC. Over LLC the lanes, the allocator's nets of LLC and N
and the configuration needed about 2,060 tracks against 1,850. Moving the
allocator's pins to the right end of the top edge (004e) took their nets to
the rings and the channel, but the overflow stayed at 84,734, because the
lanes alone nearly fill M7. A partition of aspect 2.5, 185 um wide, gives a
column 10% more M7 (004f, 46,489). M6 and M7 carry only long straight wires
at the top, and with a reserve of 15% on them instead of 25% (004g) the
overflow fell to 20,487.

From the router's report of 004g::

    M6             1374521        428335           31.16%             2 /  0 / 2158
    M7             2870542       1472374           51.29%             0 /  2 / 5522
    Total         12045266       4368347           36.27%             9 /  9 / 20487

No gcell edge is short of free tracks, so the overflow lies within the
router's reserve.

Results
=======

Every run has 3,693 port buffers.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition (um)
     - repeaters
     - setup after placement (ps)
     - overflow
     - edges short of tracks
     - setup at global route (ps)
   * - 002b
     - first route
     - 170.694 x 86.670
     - 40,914
     - -728
     - 597,912
     - 142,213
     - -926
   * - 004a
     - modules kept whole, pins on M4 and M5, timing-driven placement
     - 169.128 x 85.320
     - 72,852
     - -1,289
     - 380,345
     - 101,936
     - -914
   * - 004b
     - placement without timing, repair on legal places
     - 169.128 x 85.320
     - 43,077
     - -55.8
     - 245,005
     - 70,216
     - -203
   * - 004c
     - lanes on the bottom edge, estimates on M4 and M7
     - 168.264 x 83.160
     - 31,114
     - +34.1
     - 234,968
     - 58,136
     - -194
   * - 004d
     - estimate by gcell centres
     - 168.264 x 83.160
     - 30,410
     - +28.9
     - 84,379
     - 0
     - -227
   * - 004e
     - allocator's pins at the right end of the top edge
     - 168.264 x 83.160
     - 28,646
     - +22.7
     - 84,734
     - 0
     - -143
   * - 004f
     - partition aspect 2.5
     - 185.112 x 76.680
     - 29,344
     - +30.6
     - 46,489
     - 0
     - -131
   * - 004g
     - reserve of 15% on M6 and M7
     - 185.112 x 76.680
     - 26,688
     - +5.5
     - 20,487
     - 0
     - -162
   * - 004h
     - 004g's flow on newer allocator RTL (29,927 cells)
     - 185.112 x 76.680
     - 29,230
     - -2.3
     - 31,668
     - 1
     - -99

The partition's netlist was synthesized again from newer RTL between 004b and
004c, which changed its size at the same aspect. Its own placement met timing
in every run (+50.3 ps placed and +8.7 ps after the tree at SS in 004f).

In 004g the remaining overflow is within the router's reserve: 9,209
horizontal and 5,981 upright in the knee band below LLC, and 4,320 upright
on M7 over the middle of LLC. LLC is mirrored, so its pin for a lane bit lies
at W - x while S, W and N have theirs at x, and every lane net jogs across the
middle of the column there, on top of the allocator's wiring.

At global route 304 endpoints of 004g miss setup. The worst are the
configuration paths from the AHB slave's registers at the left end of the
knee band to E and Core (-162 ps, 24 endpoints), then the allocator's own
loop (-105 ps, 271 endpoints), whose wires in the crowded band are longer and
lower than placement estimated, and three grant paths (-44 ps). The raw reset
to E's link outputs, which missed by 203 ps at 004b's route, now meets with
22 ps.

Run 004h repeated 004g on a later allocator RTL, which synthesizes to 3,200
more cells. Placement stays within 2.3 ps of the period, and the overflow
rises to 31,668, nearly all of it in the knee band (24,706), where the larger
allocator and the LLC jogs share the tracks. It is here for comparison, and
the floorplan document quotes 004g.

Not checked
===========

No detailed route was run, so whether the overflow within the reserve
routes is open. The views were written from the partition's placed database
with its tree, not from a routed one. Hold, the clock tree of the top, the
static drop and the sign-off runs were not looked at. The OpenROAD picture
of the ``pictures`` target comes from OpenROAD's own short route of the same
placement and shows more congestion than the layout tool's route.
