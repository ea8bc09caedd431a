=====================
Design review results
=====================

The plan was reviewed before design work by reviewers who had no part in it,
with only the requirements and the plan in hand. They worked concrete cases
through it and reported only faults they could show. A second reading of the
plan added cases R2-1 to R2-3. The layout runs found case L-1, which changed
the plan's floorplan, and a review of that change, made with only the
requirements, the plan and the floorplan document in hand, found L-2 to L-5. Each row gives the failing case, its severity,
the fix, and the test or run that covers it. Test names are the testbench's
plusargs (see the verification plan).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Flits of two VCs arrive in one cycle and map to the same bank; a bank
       has one write port and the link cannot stall, so flits are lost.
     - high
     - A write queue of floor(3V/4) = 4 entries per bank, from the bound of
       L + 3V/4 writes in any L cycles; refills read queued flits.
     - ``+test=bank`` (two and four VCs in phase); the input unit's overflow
       assertion; the pipeline Murphi model
   * - 2
     - An offer runs past the tail of packet A and sends the head of packet B
       to A's output.
     - high
     - The request counts only the current packet's flits up to its tail, and
       carries the next packet's count, tail and route apart. The allocator
       serves the next packet only once its in-flight grants cover the
       counted tail.
     - ``+test=packets`` (back-to-back packets to different outputs on one
       VC); the pipeline Murphi model
   * - 3
     - Capping the offer before subtracting in-flight grants leaves a VC
       offering nothing for three cycles, about 2.3 flits per output per
       cycle.
     - high
     - The allocator subtracts its in-flight grants first and caps after.
     - the cycle-level model; ``+test=workload`` (FIGURE
       saturation_throughput, a locked goal)
   * - 4
     - Two heads of one VC number take one free output VC in the same cycle
       and interleave two packets against too few credits.
     - high
     - Each output VC has at most one candidate per cycle, its lock owner or
       the best-ranked head of that number.
     - ``+test=packets`` (two heads at low credit); the scoreboard's packet
       and credit checks; the link Murphi model
   * - 5
     - Grants name flits that are not yet in the head window, so stale flits
       are sent.
     - high
     - The allocator keeps a window count per input VC and grants only from
       it; windows of six flits; bypass only when the VC has nothing in
       banks, queues or in flight.
     - ``+test=onevc`` (one VC at two flits a cycle); ``+test=bank``
       (colliding refills); the pipeline Murphi model
   * - 6
     - Transfers are lost around resets: a credit in the first cycle after
       reset, counts reset to Q with flits in flight, an AHB write completing
       inside reset.
     - high
     - Senders reset counts to 0 and receivers return Q; ``rrst_n`` resets
       the mesh together; the raw reset gates link outputs; ``hrst_n`` is
       synchronous; counter accesses during an rclk reset end in ERROR.
     - ``+test=rrst``, ``+test=hrst``, ``+test=ahb``
   * - 7
     - ASAP7's scan flops have no reset pin, so flops with an asynchronous
       reset cannot be on a chain.
     - high
     - Every flop is reset synchronously and the clocks run during reset.
     - the scan insertion report and the scan shift simulation (not yet run)
   * - 8
     - The B0 transition fixes would need one more repeater on about 1,650
       lane nets, twice the ECO's 4% allowance.
     - high
     - The A0 flow repairs data transition to 100 ps as a design setting.
     - the B0 estimate at the first full pass (not yet run)
   * - 9
     - About 2,100 to 2,250 nets cross between the two columns, about 140% of
       the tracks of two 15 um channels.
     - high
     - 40 um rings along the bottom edge and the inner edge of the horizontal
       arm; lane pins on three edges of the partition.
     - the top's first global route and its overflow map
   * - 10
     - With the trim to four lanes inside the loop, the allocator's loop is
       about 36 gate levels and misses 1.111 ns at SS.
     - high
     - Lanes are split at KC from registered offers (R2-3 rules out the other
       option), and each output picks among at most V candidates.
     - placed timing of the allocator at SS
   * - 11
     - Pairwise comparison of all 36 keys needs 630 comparators and doubles
       the top.
     - medium
     - Only keys that can meet are compared: 180 comparators of 8 bits.
     - the top's cell count at the first synthesis
   * - 12
     - A weight of zero starves a VC that holds an output VC.
     - low
     - A weight of zero counts as one.
     - ``+test=onevc`` (one weight at zero under load)
   * - R2-1
     - A router leaves reset 12 cycles before its neighbour and returns its
       initial credits while the neighbour's counts are held at zero; the
       credits are lost for good.
     - high
     - Initial credits are returned 16 cycles after the router's reset ends,
       and link partners must leave reset within 16 cycles of each other.
     - ``+test=rrst`` (partner skew of 15 cycles either way); the link Murphi
       model
   * - R2-2
     - With lanes split at KC from offers that ignore credits, VCs without
       credits take an input's lanes every cycle and block a VC whose output
       is idle.
     - high
     - At KC only VCs that had credits and a free or owned output VC in the
       cycle before get lanes, in rotating order.
     - ``+test=blocking``; the pipeline Murphi model
   * - R2-3
     - Cancelling a grant one stage after SA reorders flits or frees a lock
       before the packet's earlier flits have left.
     - high
     - That option is not used; lanes are split at KC.
     - the cycle-level model (throughput of both options)
   * - L-1
     - LLC is mirrored, so every one of the 1,656 lane nets turns to its pin
       at LLC's bottom edge, and all of them cross the middle of the left
       column between W and LLC, where the 45 um knee band is full of the
       allocator's cells. The first detailed route of the top ended with
       10,374 violations, 7,000 of them there.
     - high
     - The knee band is 65 um tall and keeps its upper 20 um free of cells,
       which makes the die 20 um taller. Putting LLC at the top of the
       column instead (R180, with N unmirrored below it) relieved the knee
       as much but cost about 130 ps on the lanes to E.
     - runs 005e and 009 (global route overflow 32,687 and 8,582 tracks on
       the same netlist); in run 013 a clean build's detailed route left
       1,084 markers at the turn up to LLC. With the router's time limit
       (run 014, trial t4) the same spot routed clean in the router's
       second start, as it did in run 015's clean build with the clock
       loads buffered, though the global route still asks 160% of what
       detailed routing can fill at (117.4, 304.4) um
   * - L-2
     - The band's upper 20 um without cells and the 15 um channel above it
       make a 35 um strip without cells between the allocator and LLC,
       over the 15 um that the requirements allow a plain channel.
     - high
     - Open. A band at a quarter of the density overflowed as the 45 um band
       did (33,123 tracks, 203% at (85.5, 303.2) um), and LLC at the top of
       the column costs about 130 ps on the lanes to E. The strip stays
       until the allocator's area or the lane pins change.
     - run 009 (trials s65, v1, ta)
   * - L-3
     - The band's origin was rounded up to the row grid, which made the
       channel below it 15.168 um.
     - low
     - Open. Rounded down, the channel is 14.898 um; that layout (run 009d)
       routed clean, but its repair on extracted wires left 2,042 pins at
       their limits against 7, so run 010 stands.
     - runs 009d and 010 (floorplan logs)
   * - L-4
     - An obstruction 0.2 um inside the notch on every layer opens a strip
       of about 90 um2 of the notch to the router, where wires would lie in
       the tag array's area.
     - medium
     - Open. The obstruction on the edge, and 0.2 um back only in front of
       the pins on their layers, was tried with L-3 in run 009d.
     - run 009
   * - L-5
     - The clear strip gives about 1,585 tracks across the column's middle
       after the router's reserve, against 1,656 turning lane nets, so some
       still run over the allocator.
     - low
     - None. The rest of the overflow stays within the router's reserve,
       and the detailed route closes.
     - run 009
