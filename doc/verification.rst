==========================
Scoter-RTR verification
==========================

The router is checked at its ports by one self-checking testbench,
``scoter_rtr_tb`` (``tb/scoter_rtr_tb.sv``, with its link models and
scoreboard in ``tb/scoter_tb_pkg.sv``). We wrote it from the interface
document (Scoter-RTR interface) and the specification (Scoter-RTR
specification), not from the RTL, so that it checks what a link partner and
the AHB fabric are promised rather than what the RTL happens to do. The
router is instantiated once, as ``dut``, with no parameter changed.

Testbench
=========

Every port has a link partner on each side. The upstream partner keeps a
credit count per VC, which starts at 0 after reset, and sends a flit on a VC
only when it holds a credit for it. It can use any of the four sub-channels,
several for one VC, and puts the earlier flit of a VC on the lower
sub-channel. A run can also give it a list of burst sizes for one VC, and it
then sends exactly the next size of that VC's flits in one cycle as soon as
it holds the credits. The downstream partner returns a credit a set number of
cycles after each flit (3 unless a run changes it, with optional jitter), at
most four a cycle, and a run can withhold the credits of any output VC to
stall it. After an rclk reset each downstream partner returns its 40 credits per
VC 16 cycles after its own reset ends, as the router does.

The partners sample and drive the router at the falling edge of rclk. A flit
driven there arrives at the next rising edge (its arrival edge), and a flit
seen there left at the previous rising edge. Latencies are counted between
these edges.

The scoreboard holds the flits of every input VC in order, split by the
output that the reference route gives them. It checks that:

* every flit leaves on the output of its packet's route, on the VC of the
  same number, with all 64 data bits and its tail bit unchanged;
* flits of one input VC leave one output in order;
* no flit of another packet comes between the head and tail of a packet on
  an output VC;
* the router never sends a flit on a VC for which the downstream partner has
  not given it a credit, so it never holds more than 40 flits' worth;
* the credits returned upstream never exceed the flits sent plus 40 per VC,
  and none arrive while the partner is still in reset;
* ``P_out_valid`` and ``P_in_credit`` are low at once when ``rrst_n`` falls
  and stay low while it is low, and no link output is unknown after reset;
* at the end of a run, after a drain, nothing is lost or duplicated, every
  upstream partner holds 40 credits for every VC again, and every downstream
  count adds up to 40.

A run can also trace the flits that leave each output, with their input, VC
and head bit. The ranking checks read the order of heads from this trace.

Every flit carries 64 random data bits, except that a head keeps the
destination in bits [6:0], as the interface requires. A wire that is missing,
stuck or swapped with another on any data bit therefore changes about half of
the flits that cross it. The payloads have a generator of their own, so they
do not change the traffic that a seed gives. The scoreboard knows a flit by
its data alone: it must equal, with its tail bit, the oldest flit that some
input still owes that output VC, and a flit that equals none of them is
reported against the nearest one. The reference route follows the route
table of the interface, and the tile position is chosen so that every output
is reachable: (3, 4) in the directed runs, (3, 3) in ``onevc`` and a seeded
position between 1 and 6 in the others.

The AHB-Lite master runs on hclk (2.5 ns against rclk's 1.111 ns, a ratio of
2.25), drives at the falling edge and samples at the rising edge, with
``ahb_hready`` tied to ``ahb_hreadyout``. It issues single transfers back to
back or with idle cycles between them and random HBURST and HPROT. It checks
that an ERROR response lasts exactly two cycles (HREADYOUT low, then high,
with HRESP high in both), that an idle bus gets an OKAY response without wait
states, and that CONFIG and WEIGHT answer without wait states and a flit
counter with at least one. At every hclk edge that samples ``hrst_n`` low,
the first one included, HREADYOUT must be high and HRESP low. Every run
checks this from power-up, where ``hrst_n`` is low from time 0. A
counter read during traffic must lie between the scoreboard's count 12
cycles before the request and its count when the answer arrives. After a
drain it must equal the scoreboard's count.

Runs
====

A run is chosen by ``+test=NAME`` and ``+seed=N`` (1 by default). The
simulator's ``+period_ns`` sets the rclk period. Every run starts with both
resets, waits for the router's initial credits, runs its traffic, drains the
router and prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the
number of errors. A watchdog ends a run after 30,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 40 35 15

   * - run
     - drives
     - checks
     - review item
   * - ``routes``
     - one input at a time to every output, U-turns, core and LLC included,
       with single and multi-flit packets; destinations on the mesh edges and
       with bit 6 set on mesh routes; then every input to every output on
       every VC at once; then the 36 input and output pairs six at a time
       (input p to output (p + d) mod 6 for d = 0 to 5), 16 flits on each
       VC
     - route, order, integrity, credits; every pair fills all four
       sub-channels of its output in at least 8 cycles
     -
   * - ``random``
     - random traffic on all ports and VCs, packets of 1 and 9 flits, random
       rates, sub-channels and credit delays, and random output VCs stalled
       for 20 to 120 cycles
     - all scoreboard checks
     -
   * - ``rrst``
     - ``rrst_n`` low for 8 to 15 cycles in mid-traffic, partners leaving
       reset 15 cycles before and after the router, flits sent in the first
       cycle the credits allow, counter reads right after, and a second reset
       falling during a counter read
     - outputs forced low, no credit before a partner leaves reset, 40
       credits back at every partner, counters read 0 after reset, the read
       across the reset completes
     - 6
   * - ``hrst``
     - ``hrst_n`` low in mid-traffic, twice, with a read and then a write in
       the first hclk cycle after it; then twice more, falling between two
       hclk edges (once before and once after the falling edge) while a
       counter read waits
     - traffic goes on, HREADYOUT high during ``hrst_n``, the first transfer
       is accepted, CONFIG and WEIGHT back at their defaults, counters kept;
       the cut read never completes and the next counter read is right
     - 6
   * - ``ahb``
     - every register, unmapped addresses, back-to-back writes and reads,
       HSEL low, every wrong HSIZE, counters after traffic, a write to each
       of the twelve counters, counter writes during traffic, accesses while
       ``rrst_n`` is held low
     - defaults, read-back, wait states, two-cycle ERROR, every counter
       reads back its written value, counters against the scoreboard and
       modulo 2^32, ERROR for counters and OKAY for CONFIG, WEIGHT and
       STATUS during an rclk reset
     - 6
   * - ``latency``
     - one packet at a time (1 and 4 flits) from every input to every output
     - head latency at most 7 cycles
     -
   * - ``workload``
     - every input sends 4-flit packets to uniformly random outputs as fast as
       credits allow, 400 cycles of warm-up, then a 3,000-cycle window; then
       the same with 1- and 9-flit packets in equal numbers, 1,500 cycles of
       warm-up and a 6,000-cycle window
     - throughput at least 2.8 flits per output per cycle with both patterns
     - 3
   * - ``bank``
     - two passes of 240 flits on every VC of every port in bursts of one to
       four flits a cycle, tails on alternate flits; two VCs of one input in
       step (two flits each a cycle) and four VCs in step (one single-flit
       packet each a cycle) while their outputs hold no credits, then released
       together, then with credits trickling back
     - tail bits kept through the banks at every sequence number and place
       in a burst; no flit lost or reordered when writes and refills meet on
       one bank
     - 1, 5
   * - ``packets``
     - two and three heads of one VC number for one output VC holding 1 to 3
       credits, with equal keys and after one input's burst; with shift 0,
       six heads of one VC number on every output VC, every VC number at once
       on every output from 42 maps of VCs to inputs, and heads behind a held
       output VC that differ in age or in waiting flits; back-to-back
       packets of 1 to 5 flits on one VC to changing outputs, alone and under
       load
     - one head granted, lower input first on equal keys and the better key
       first otherwise, the rank order of the next section, credits never
       exceeded, packets unbroken and on their own routes
     - 2, 4
   * - ``onevc``
     - one VC alone sending a 700-flit packet; VC 2 of N alone sending
       back-to-back 4-flit packets to E, then 1-flit packets, as fast as its
       credits allow; then VCs 0, 1 and 2 of N sending back-to-back 9-flit
       packets to E, S and W, with credits returned at once; then VCs 0 to
       3 of N in the same way to E, S, W and LLC; then a VC of weight 0
       against six VCs of weight 1 that keep one output busy
     - at least 2 flits a cycle over 200 cycles; 1.50 and 0.50 flits a cycle
       within 0.002 over 1,200 cycles; the three VCs together at least 3.45
       flits a cycle and each of the four at least 0.5, over 900 cycles
       after 900 of warm-up; every packet of the weight-0 VC leaves within
       400 cycles
     - 5, 12
   * - ``blocking``
     - VCs 0 and 1 of S wait for N, which returns them no credits, while VC 2
       of S sends to idle outputs, alone and under load from other inputs;
       then five inputs stream packets of 200 to 400 flits to E on VCs 0 to
       4 and core adds a 1-flit packet on VC 5; then a packet from LLC holds
       E VC 4 while its tail is held back for 400 cycles in such streams,
       with a packet of N VC 4 waiting behind it; then N and E stream
       200-flit packets to E on VC 0 and S, W and core to E on VCs 1 to 3,
       with E's credits returned at once, and after 100 cycles LLC adds a
       1-flit packet on VC 0
     - each spaced VC 2 packet leaves within 30 cycles of its head (60 under
       load), nothing leaves on the blocked VCs, all drains once released;
       the 1-flit packet and the late tail leave within 80 cycles of their
       arrival, and the head from N within 80 cycles of the tail; the 1-flit
       packet from LLC leaves before a sixth packet takes E VC 0 after its
       arrival, and within 2,500 cycles
     -

Figures
=======

The ``latency`` run prints ``FIGURE head_latency_cycles N``, the largest
number of cycles from a head's arrival edge to the edge at which it leaves,
over packets that meet no other traffic. The specification gives 6, and the
limit is 7.

The ``workload`` run prints ``FIGURE saturation_throughput X``, the flits
seen on all six outputs in the window divided by 6 and by the window length,
for uniform 4-flit packets. It then prints ``FIGURE
saturation_throughput_mix X``, the same measure for 1- and 9-flit packets in
equal numbers. The goal is at least 2.8 for both. The run prints the figures
and fails when the router gives less. Since the run is also the workload for
power, its activity covers both patterns.

Mutants
=======

The sign-off's mutants check of the top catches 28 of its 30 mutants drawn
over all modules and 18 of the 20 in control logic (commit 151127c, on a
clean clone). Its proof now finishes on the whole router, and it showed one
earlier survivor, bit 113 of the landing column's word, to change no output.
We worked three survivors through the RTL and the specification, and none of them changes
what a port or register shows under traffic that keeps to the interface, so
no run can catch them. Each has a target ``mutant-equiv-CASE`` that compares
the module with a copy carrying the mutant (the edits are in
``tests/cases/mutants``) in the equivalence checker, and ``make
mutant-equiv`` runs the cases that it proves (see ``tools/``).

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - mutant
     - why no port shows it
     - equivalence at the module
   * - bit 1 of the age of VC 1 reads inverted in every reader, in the
       request unit of S (``request_age_bit1``)
     - The age then steps through each group of four values in another
       order (2, 1, 0, 3, then 6, 5, 4, 7 and so on), saturates at 63 and
       clears as before. Bits [5:2], the only ones in the rank key, are
       therefore those of the specification in every cycle.
     - equal
   * - bank 0 also reads its row for a refill of VC 3 that its write queue
       serves, in the input unit of LLC (``input_bank_read``)
     - The head window takes the queue's copy, as before. The bank's read
       data is used only in the cycle after a read that the queue did not
       serve, and that read happens in both designs.
     - no answer: the check finds the bank's read register as the only
       difference and no run that shows it at an output
   * - tail bit 15 of VC 4 is cleared in every cycle in which the VC's next
       sequence number is 15 and no flit of it arrives, in the input unit
       of W (``input_tail_write``)
     - Slot 15 then holds a flit only when the VC holds 40 flits and that
       flit is its oldest, whose tail the request unit counted when it
       arrived. Its refill into the head window is asked for from the cycle
       of the grant that makes room for it, and the rotating bank order
       serves it within six cycles, that cycle included. The flits that fill
       the buffer again arrive on the credits of granted flits, so the bit
       is cleared at the end of the sixth cycle at the earliest (credit
       return, link partner, receive register), after the refill has read
       it, with no cycle to spare.
     - not equal: the run that the check finds grants VC 4 five flits a
       cycle and points the request unit's scan past the VC's 40 slots,
       which the allocator and the request unit never do

The partition's own mutants check left mutants in the refill arbiter that
change no flit, only how fast the windows refill. The three VCs of N in the
``onevc`` run hold that rate, and ``onevc`` also runs every VC number alone
at two flits a cycle. Copies of the arbiter with the line 75 condition
inverted, with line 76 stuck at 1 or with line 94 stuck at 0 all fall back
to the older rule and give 3.36 flits a cycle, and the run fails them, as it
fails a copy in which VC 3 reads VC 0's bank 3 the wrong way at line 93
(1.33 flits a cycle for VC 3 alone). A copy that inverts bit 0 of ``c`` in
the line 75 subtraction gives 3.40 and fails, but one that widens its outer
cast to three bits gives 3.48 and passes.

A copy whose rotation stops, with the pointer's wrap condition at line 30
inverted so that the pointer stays at 0, gives the three VCs 3.83 flits a
cycle, more than the router, and passes that step. The four VCs of N that
follow show it: with VC 0 always first, VCs 0 and 1 take 1.50 flits a cycle
each and VCs 2 and 3 only 0.167, and the run fails.

The mutants checks of the top at commit 151127c and of the partition in
run 027 left these survivors:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - test, or why no port shows it
   * - the second bypass flit's sub-channel bit inverted in the lookup of
       W's VC 1 head after next (top)
     - The wrong route reaches ``req_next_route`` only in the cycle in
       which the current packet completes while the next packet's tail
       arrives, and the allocator cannot yet cover that tail when it reads
       this request, so it serves the next packet. The route is right one
       edge later.
   * - W's VC 4 tail write at slot 15 taken as always allowed (top)
     - the ``input_tail_write`` case above
   * - ``arrive_seq`` bit 4 stuck at 0 in VC 4's compare with 32
       (partition)
     - ``arrive_seq`` counts 0 to 39, so bit 4 is 0 whenever bit 5 is set.
   * - VC 5's ``req_tail`` without its reset (partition)
     - It differs only in the first cycle of reset, while the allocator is
       also in reset.
   * - six refill-arbiter mutants in E, S and the partition (lines 60, 75,
       76, 94 and 105)
     - no test: they change only the refill rate, and on the RTL the same
       three-VC traffic gives 3.375 to 3.646 flits a cycle depending on the
       rotation and bank phase that earlier traffic left, which covers the
       mutants' rates

The refill rate's dependence on history is a weakness of its own. Two VCs
of N streaming long packets to two outputs gave 3.92 flits a cycle in some
orders and 3.61 or 3.18 in others (VCs 1 and 4), on the RTL as it stands.

Readings of the specification
=============================

Where the documents leave a choice, the testbench takes the narrowest
reading:

* Order is checked per input VC and output. The interface also keeps the
  packets of one input VC in order across outputs, which the scoreboard
  does not check.
* ``rrst_n`` is held low for at least 8 cycles, longer than the four-cycle
  reset pipeline, so that the router's registers are cleared before it rises.
* The router's logic works normally from the fourth rising edge after the
  first edge that samples ``rrst_n`` high. Link partners leave reset up to 15
  cycles before or after that edge, and the router's first credit may come
  one cycle earlier than 16 cycles after it.
* A counter access that is under way when ``rrst_n`` falls may end with
  ERROR, or with OKAY when the answer left rclk before the reset reached the
  logic. An OKAY count may include the flits that the logic still moved
  behind the forced-low outputs (four a cycle for five cycles).
* Only the defined register bits are compared (CONFIG [2:0], WEIGHT [23:0],
  STATUS [1:0]). A transfer of the wrong size must end in ERROR, and its
  effect on the register is not checked.
* With equal keys the lower input wins an output VC. Two heads have equal
  keys when their VCs have the same waiting count and have never sent. A VC
  that has just sent 40 flits ranks below one that has sent nothing under the
  default smoothing shift, and ties with it under shift 0.
* The ranking checks of the ``packets`` run set the smoothing shift to 0.
  A VC that sent nothing in the cycle before then has ``sent_avg`` 0, so two
  heads that arrive at the same edge with the same number of flits have equal
  keys, and keep them while they wait. The expected order follows from the
  key and the tie rules alone:

  .. list-table::
     :header-rows: 1

     * - heads
       - expected
     * - six inputs, one VC number, one output, 4 flits each, same edge
       - heads leave in input order, N first and LLC last
     * - VC v from input (a v + b) mod 7 (none where that is 6), one output,
         4 flits each, same edge, for a = 1 to 6 and b = 0 to 6
       - heads leave in input order, whatever their VC numbers
     * - two heads behind a packet that holds the output VC, the higher input
         20 cycles before the lower one, 4 flits each
       - the older head leaves first (its age key is 5 higher)
     * - the same, arriving together, 9 flits against 2
       - the head with 9 flits waiting leaves first (a ratio of 9 or 10
         against 8)

  In the second case every candidate offers four flits, so the one ranked
  first takes all four sub-channels and the others follow in rank order. The
  42 maps bring every pair of VC numbers together with every ordered pair of
  inputs.
* Flit s of a VC is stored under sequence number s modulo 40. In the
  ``bank`` run a burst list of ten fours and a one, repeated over 240 flits,
  places every sequence number at every position of a burst after the first
  40 flits, whatever number the VC starts at. The tail bit of flit i is set
  when i + i/40 is odd, so it differs from that of the flit stored under the
  same number 40 flits before. A second pass of 240 flits inverts every tail
  bit, so each sequence number and burst position also meets the value that
  the first pass left clear there. The VC never runs empty after its first
  flits, so the later ones reach the head window from the banks with their
  stored tail bits.
* In the last part of the ``routes`` run each output has exactly one input.
  Four flits that leave one output in one cycle were on four different lanes
  of their input in the cycle before, so a cycle in which one input fills
  all four sub-channels of an output has carried random data over every lane
  of that input and every crossbar input that the output takes them on,
  whether the pair crosses the top or is a U-turn inside one partition. The
  run asks for eight such cycles per pair and sees at least 16.
* One VC alone must send at least 2 flits a cycle, measured as at least 396
  flits in 200 cycles inside one packet. Back-to-back packets of one VC pay
  the gap between a tail and the next head, so only spaced packets get the
  30-cycle bound of the ``blocking`` run.
* With back-to-back 4-flit packets and its 40 slots full, the rules of the
  specification give one VC alone 4, 0, 2, 2, 0, 4, 0, 0 flits at its output,
  over and over, or 1.50 flits a cycle. The same rules give 0.50 with 1-flit
  packets. The window of 1,200 cycles is a multiple of that period, so a
  router that keeps to the rules gives the rate exactly, and the 0.002
  allowed is less than 3 flits.
* Four VCs of one input that stream 9-flit packets to four outputs share
  the input's lanes, and how evenly depends on the order in which their
  refills take the bank read ports, which rotates by one VC every cycle
  (Scoter-RTR specification, Head window). In the ``onevc`` run the router
  gives VCs 0 to 3 1.124, 1.070, 0.888 and 0.766 flits a cycle, and 1.000
  each when the same traffic starts from reset. A fixed order with VC 0
  first gives the last two 0.167. The bound of 0.5 lies between them.
* Three VCs of one input that stream 9-flit packets to three outputs refill
  their windows from the same four banks, so the input's rate shows how the
  bank read ports are shared (Scoter-RTR specification, Head window). The
  router gives 3.64 flits a cycle. The older rule, which held a bank for a
  VC that had already lost an earlier bank of its run, gave 3.36. The bound
  of 3.45 lies between them.
* The starvation bound of 80 cycles (Scoter-RTR specification, Request unit)
  is counted like the head latency, from the flit's arrival edge to the edge
  at which it leaves. For the packet that waits behind the late tail the
  ``blocking`` run counts from the edge at which the tail leaves, which is
  later than the release of the output VC.
* A VC with a saturated age takes an output VC that other packets hold
  after at most five of them (Scoter-RTR specification, Request unit). The
  ``blocking`` run counts from the flit's arrival edge rather than from the
  edge at which its age saturates, and counts every head that leaves on the
  output VC after that edge, even one granted just before it. The two
  streams on that output VC come from N and E, inputs 0 and 1 of the
  interface, which the lower-input tie alone lets take it in turn while the
  packet from LLC waits.
* ``hrst_n`` may fall at any time, so the ``hrst`` run drops it between two
  hclk edges, 0.2 to 2.3 ns after the rising edge.

Running
=======

The sign-off command builds the bench in Verilator and runs the list below
from the repository root. The same files run in the four-state simulator
(see ``tools/``) with the RTL file list, the testbench package and the
testbench. A gate or RTL simulation needs a model of the clock gate cell
``ICGx1_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - plusargs
   * - ``+test=routes``
   * - ``+test=random +seed=1``
   * - ``+test=rrst +seed=1``
   * - ``+test=hrst +seed=1``
   * - ``+test=ahb +seed=1``
   * - ``+test=latency``
   * - ``+test=workload``
   * - ``+test=bank``
   * - ``+test=packets +seed=1``
   * - ``+test=onevc +seed=1``
   * - ``+test=blocking +seed=1``
   * - ``+test=random +seed=2``
