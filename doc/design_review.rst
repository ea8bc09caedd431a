=====================
Design review results
=====================

The plan was reviewed before design work by reviewers who had no part in it,
with only the requirements and the plan in hand. They worked concrete cases
through it and reported only faults they could show. A second reading of the
plan added cases R2-1 to R2-3. The layout runs found case L-1, which changed
the plan's floorplan, and a review of that change, made with only the
requirements, the plan and the floorplan document in hand, found L-2 to L-5.
The lane pin plan of run 018, which swaps payload bits in the copies
mirrored in x, was reviewed the same way with the requirements, the
specification and the floorplan document, and that review found L-6 to L-9.
The rank key's starvation guard (a saturated age ranks first) was reviewed
the same way with the requirements and the specification, and that review
found P-1 to P-6.
Each row gives the failing case, its severity,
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
     - Since run 018 the twelve bits that the partition reads stand in the
       middle of the bottom edge and the payload bits in mirror pairs, and
       the mirrored copies carry each payload bit on its partner's pin, so
       only 288 lane nets turn in the knee, by at most 35.28 um. From run
       009 to run 017 the band was 65 um tall with its upper 20 um free of
       cells; LLC at the top of the column (R180) had cost about 130 ps on
       the lanes to E.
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
     - Closed in run 018: with the new lane pins the band is 45 um tall and
       full, and the global route overflowed 2,770 tracks against 6,461 with
       the strip (run 015).
     - runs 009 and 018
   * - L-3
     - The band's origin was rounded up to the row grid, which made the
       channel below it 15.168 um.
     - low
     - Closed in run 018: rounded down, the channel is 14.898 um.
     - runs 009d, 010 and 018 (floorplan logs)
   * - L-4
     - An obstruction 0.2 um inside the notch on every layer opens a strip
       of about 90 um2 of the notch to the router, where wires would lie in
       the tag array's area.
     - medium
     - Closed in run 018: the obstruction lies on the notch's edges and
       stands 0.2 um back only in front of the Core and LLC pins on their
       own layers.
     - runs 009 and 018
   * - L-5
     - The clear strip gives about 1,585 tracks across the column's middle
       after the router's reserve, against 1,656 turning lane nets, so some
       still run over the allocator.
     - low
     - None until run 018, where the strip and the 1,656 turns went with
       the new lane pins.
     - runs 009 and 018
   * - L-6
     - The east copy carries payload bit b on its partner's pin, so with the
       link pins in the pin placer's own order the east edge would give
       bits 8 to 63 in an order unlike the west edge's, and the 224 bits of
       each direction would cross between neighbouring tiles.
     - medium
     - Each link payload bit is held next to its partner on the partition's
       link edge, so the east and core edges differ from the west edge only
       by swaps of neighbouring pins; the integration notes state the rule.
     - the floorplan check (pairs on the link edge); run 018
   * - L-7
     - Nothing would catch a swap applied to the wrong copies (N, which is
       mirrored only in y, for LLC): the testbench, equivalence and LVS
       pass with any swap that fixes data[6:0].
     - medium
     - The top's floorplan stops when a lane net's pins, measured from each
       copy's left edge, spread by over 3 um (payload) or 40 um (the twelve
       middle bits); the floorplan check holds the mirror pairs of the
       master.
     - run 018 (1,368 payload nets within 2.64 um; the old netlist on the
       new pins fails with 1,344 nets over)
   * - L-8
     - The channel below the 45 um knee band stays 15.168 um if its origin
       is rounded up.
     - low
     - The band's origin is rounded down: 14.898 um below, 14.958 um above.
     - run 018 (floorplan log)
   * - L-9
     - Inside E, LLC and Core a payload register bit holds the partner's
       flit bit, so a probe or assertion there misreads 56 bits of a flit,
       and a later change that reads a payload bit breaks those ports.
     - low
     - The specification states the swap (section "Partition ports"); a
       proof that the partition with the swap on all four data buses equals
       the partition holds the rule.
     - the swap proof (see the verification plan)
   * - P-1
     - Inputs 0 and 1 stream 200-flit packets on VC 0 to E, and input 5 has
       one flit on VC 0 for E. Each packet holds E's VC 0 for about 190
       cycles, so the other input's next head and input 5 both saturate, and
       the tie to the lower input hands the output VC to 0 and 1 in turn:
       input 5 has sent nothing after 4,000 cycles.
     - high
     - Between two saturated keys the first input after the output VC's last
       owner goes first (KC step 1); the allocator keeps the input that last
       took each output VC with a head.
     - ``+test=blocking`` (the turn case); the model (input 5 leaves at
       edge 387)
   * - P-2
     - A bound counted from a flit's arrival fails for a flit that waits
       behind earlier packets of its own VC: five 1-flit packets of one VC
       to a congested output, the fifth left 100 cycles after it arrived.
     - medium
     - The bound counts from the latest of the arrival, the VC's previous
       lane read and the release of the output VC by another packet.
     - the specification, section "Request unit"; ``+test=blocking`` holds
       the bound in the stream and late-tail cases, where the arrival is the
       latest of the three edges, and does not run this case
   * - P-3
     - Another input's packet takes the free output VC first and then
       stalls on its tail, so the VC's wait runs past 80 cycles from its
       arrival (124 cycles in the model).
     - medium
     - As P-2: the release of the output VC starts the count.
     - the specification, section "Request unit"; not run in the testbench
   * - P-4
     - The bound's condition "no other VC at the output has a saturated age"
       also excludes saturated VCs that are no candidate or have no
       credits, which take no sub-channel.
     - low
     - The condition names other candidates with credits.
     - the specification, section "Request unit"
   * - P-5
     - With weight 7 or more, 40 flits waiting and little sent, the ratio
       clamps to 15, and an age of 60 to 62 gives the key 0xFF without a
       saturated age.
     - low
     - The ratio of a VC whose age has not saturated is clamped to 14, so
       0xFF means a saturated age.
     - the model's self-tests and the testbench's ranking runs
   * - P-6
     - KC step 1 did not state how candidate ties are broken, and saturated
       keys make ties common.
     - low
     - Step 1 states the tie rules.
     - the specification, section "Switch allocator"
