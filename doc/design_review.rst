=====================
Design review results
=====================

The plan was reviewed before design work by reviewers who had no part in it,
with only the requirements and the plan in hand. They worked concrete cases
through it and reported only faults they could show. A second reading of the
plan added cases R2-1 to R2-3. Each row gives the failing case, its severity,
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
