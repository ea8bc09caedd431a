=========================
Scoter-RTR specification
=========================

Scoter-RTR is the router of one tile of the 8x8 server mesh. It has six ports
(north, east, south, west, core and LLC, port index 0 to 5 in this order), and
every link direction is four sub-channels wide, so a port can take in and send
out four 64-bit flits a cycle. The switch allocator ranks the virtual channels
(VCs) that want an output by a proportional-fair ratio and then by age, and the
winner takes as many sub-channels as it can fill. Flits of one VC stay in
order, and a packet holds its output VC from head to tail.

The router is built in ASAP7 at 900 MHz (rclk, 1.111 ns, SS 0.63 V 100 C) as
six copies of one hardened partition, ``scoter_port``, and a top level,
``scoter_rtr``, that holds the switch allocator ``u_alloc`` and the AHB-Lite
slave ``u_ahb``. What is seen at the ports and registers is specified in the
interface document (Scoter-RTR interface); this document covers the inside.

Sizes
=====

.. list-table::
   :header-rows: 1

   * - name
     - value
     - derivation
   * - V (``NUM_VCS``)
     - 6
     - sizing parameter, 4 to 8 allowed; V = 6 is the smallest count that
       meets the throughput target in the model (see Model results)
   * - R (rows per VC per bank)
     - 10
     - floor(64 / V)
   * - Q (credits per VC)
     - 40
     - 4R; 240 of the 256 buffer rows are used
   * - window depth D
     - 6
     - the window-count loop is three cycles long (see Head window), so six
       flits let one VC send two flits a cycle
   * - write queue depth
     - 4 per bank
     - floor(3V/4), from the bound of L + 3V/4 writes to one bank in any L
       cycles
   * - rank key
     - 8 bits
     - 4-bit ratio, then 4-bit age
   * - initial credit delay
     - 16 cycles
     - longer than any difference between link partners' reset release
   * - scan chains
     - 8 per partition, 4 rclk and 1 hclk at the top
     - 708 or 709 flops a chain in the partition, 777 on each rclk chain of
       the top and 147 on its hclk chain

A flit of sub-channel ``k`` uses bits ``[64k+63:64k]`` of a data bus and
``[3k+2:3k]`` of a VC bus. A flit of one lane or one sub-channel is 69 bits:
valid, VC (3), tail and data (64).

Pipeline
========

Edge n ends cycle n-1. A flit arrives at edge 0.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - where
     - what is registered
   * - RX
     - 0
     - input unit
     - the flit, in the receive register
   * - RK
     - 1
     - input and request units
     - the flit in its write queue or bank, and in its head window if it
       bypasses; the VC's request (count, tail, route, rank key) and window
       additions at the partition edge
   * - AI
     - 2
     - allocator
     - requests of all 36 input VCs
   * - KC
     - 3
     - allocator
     - candidate of each output VC, rank order of the candidates at each
       output, the offer cap of each input and the lane split of each input
   * - SA
     - 4
     - allocator
     - grant counts per input VC, after the pick and the state update
   * - XS / LN
     - 5
     - allocator / input unit
     - crossbar selects at the allocator; lane registers, read from the head
       windows, in the input partition
   * - OR
     - 6
     - output unit
     - the output register, after the lane has crossed to its output
       partition and the crossbar column

A head flit that meets no contention therefore leaves six cycles after it
arrives, against the specification's limit of seven.

Partition ports
===============

The partition master is placed six times with no parameter, so it does not
know its port index. Its link ports therefore have neutral names; the top
connects them to the ``P_*`` ports of the router.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rclk``
     - in
     - 1
     - router clock
   * - ``rrst_n``
     - in
     - 1
     - raw router reset; forces ``link_out_valid`` and ``link_in_credit`` low
       at once
   * - ``reset_in``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, active high
   * - ``tile_x``, ``tile_y``
     - in
     - 3, 3
     - mesh coordinates, static
   * - ``cfg_weight``, ``cfg_shift``
     - in
     - 24, 3
     - VC weights (4 bits each) and smoothing shift, from the AHB slave's rclk
       side
   * - ``link_in_valid``, ``link_in_vc``, ``link_in_tail``, ``link_in_data``
     - in
     - 4, 12, 4, 256
     - incoming link
   * - ``link_in_credit``, ``link_in_credit_vc``
     - out
     - 4, 12
     - credits returned upstream
   * - ``link_out_valid``, ``link_out_vc``, ``link_out_tail``,
       ``link_out_data``
     - out
     - 4, 12, 4, 256
     - outgoing link, from the output register
   * - ``link_out_credit``, ``link_out_credit_vc``
     - in
     - 4, 12
     - credits returned by the downstream router
   * - ``req_count``
     - out
     - 5 per VC
     - flits of the VC's current packet that have arrived and are not yet
       read onto a lane, up to and including its tail, saturating at 31
   * - ``req_tail``
     - out
     - 1 per VC
     - the tail is among those flits (never set while the count saturates)
   * - ``req_route``
     - out
     - 3 per VC
     - output of the current packet
   * - ``req_key``
     - out
     - 8 per VC
     - rank key: ratio (7:4), age (3:0)
   * - ``req_next_count``, ``req_next_tail``, ``req_next_route``
     - out
     - 5, 1, 3 per VC
     - the same for the packet after the current one, while the current
       packet's tail is counted (else 0)
   * - ``win_add``
     - out
     - 3 per VC
     - flits that entered, or will enter by the next edge, the VC's head window
   * - ``grant_count``
     - in
     - 3 per VC
     - flits granted to the VC, 0 to 4, at most 4 over all VCs
   * - ``lane_valid``, ``lane_vc``, ``lane_tail``, ``lane_data``
     - out
     - 4, 12, 4, 256
     - the partition's four lane registers
   * - ``xbar_valid``, ``xbar_vc``, ``xbar_tail``, ``xbar_data``
     - in
     - 20, 60, 20, 1280
     - the lanes of the other five partitions, in increasing port index, four
       lanes each
   * - ``xbar_select``, ``xbar_select_valid``
     - in
     - 20, 4
     - per output sub-channel, the crossbar input to take: 0 to 3 are the
       partition's own lanes, 4 + j is ``xbar`` lane j
   * - ``credit_return``
     - out
     - 3 per VC
     - credits returned by the downstream router in the cycle before, per VC
   * - ``rx_flits``, ``tx_flits``
     - out
     - 3, 3
     - flits received on the incoming link and sent on the outgoing link, per
       cycle, for the AHB counters
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     -
     - 1, 1, 8, 8
     - scan; ``scan_out`` is tied low in the RTL and driven by the chains
       after scan insertion

Per-VC buses are packed with VC 0 in the low bits. Every partition output is
driven by a register, and every input other than the link, ``tile_*``,
``cfg_*`` and scan goes to a register or to logic that ends at a register in
the same cycle (``grant_count`` to the lane and refill logic, ``xbar_*`` to the
crossbar column).

The partition reads only the route bits ``data[6:0]`` of a flit besides its
valid, VC and tail, and carries ``data[63:7]`` through unchanged. Copies
that the floorplan mirrors in x (east, core and LLC) are therefore wired
with their payload bits swapped in pairs: at every ``link_in_data``,
``link_out_data``, ``lane_data`` and ``xbar_data`` pin of such a copy, bit
``b`` of a flit is on pin bit ``b + 28`` for ``b`` = 8 to 35 and ``b - 28``
for ``b`` = 36 to 63, and on its own pin otherwise. Inside those copies a
register's payload bit ``i`` thus holds flit bit ``b`` of the swap, and a
probe or assertion there must apply the same swap. A partition change that
reads any bit of ``data[63:7]`` breaks those three ports. The reason is the
pin plan (see the floorplan document, section "Partition pins").

Input unit
==========

Receive and write
-----------------

The receive register takes the four sub-channels every cycle (its valid bits
are cleared in reset). In the next cycle each valid flit is given the next
sequence number s of its VC, counted modulo Q; when several flits of one VC
arrive in one cycle, the lower sub-channel is earlier. Flit s of VC v goes to
bank ``s mod 4`` at row ``v*R + floor(s/4)``, so four consecutive flits of one VC
lie in four different banks. Each flit is put in its bank's write queue, and
each bank writes the oldest entry of its queue every cycle. A flit that meets
an empty queue is written the same cycle. A flit keeps its bank row until it is
read onto a lane, so every flit is written to its bank even when the head
window already holds a copy.

The queues need floor(3V/4) entries. Over any L cycles a VC that receives n
flits puts at most ceil(n/4) <= n/4 + 3/4 of them on one bank, and all VCs
together receive at most 4L, so one bank is asked for at most L + 3V/4 writes
and completes L. The tail bit of each slot is kept in flops beside the banks.

Head window
-----------

Every VC has a window of D = 6 flits in flops (data, tail), holding copies of
the VC's oldest flits in order. The four lanes read only from the windows. A
window is filled from three places, always in sequence order: from the receive
register (bypass), from a write queue entry whose bank write has not completed,
or from its bank. A flit bypasses only when its VC has nothing in its bank, in a
write queue or on its way from a bank, which keeps the order.

The allocator keeps a count per input VC of flits in the window that are not
yet granted, and grants only from it. The partition reports on ``win_add`` at
edge E each flit that will be in the window by edge E+1. The allocator adds
``win_add`` to its count at edge E+1, so the earliest grant is registered at
E+2 and its lane read is at E+3, a cycle after the flit is there. When a grant
for k flits of a VC comes in, the partition knows in that same cycle that k
window slots will be free at the next edge, and issues refill reads for them
at once. The refill is therefore reported one edge after the grant, and the
loop from a grant to the next grant of the refilled slot is three cycles. Six
slots let one VC send two flits a cycle.

Each bank has one read port, so refills of several VCs can collide on a bank.
The VCs are taken in an order that rotates by one VC every cycle. Each VC asks
for the banks of its next flits, which are consecutive, and keeps them up to
the first one it loses, because its window fills in sequence order. A bank
goes to the first VC in the order that asks for it, but a VC gives up the rest
of its run from the first bank that an earlier VC is sure to keep. A VC is
sure to keep a bank when no earlier VC asks for that bank or for an earlier
bank of its run. A bank is therefore not held for a VC that cannot use it.

Lanes and credit return
-----------------------

The grant of cycle t gives each VC a count; the partition takes the VCs in
increasing order and gives each its next lanes, so lane ``base_v + i`` carries
the i-th flit of VC v, where ``base_v`` is the sum of the grants of the VCs
below v. The allocator computes the same lane numbers for the crossbar selects.
A lane register holds valid, VC, tail and data.

When a flit is read onto a lane its slot is freed and one credit of its VC is
owed upstream. Each VC has an owed-credit counter. Every cycle up to four
credits are returned on ``link_in_credit``, one per sub-channel, taken from the
VCs with owed credits in rotating order (a VC with several owed may use several
sub-channels). After reset each counter starts at Q, but returns begin only 16
cycles after the partition's reset ends; link partners must leave reset within
16 cycles of each other, so no credit reaches a partner that is still in reset.

Request unit
============

For each VC the request unit registers, at the partition edge:

* ``req_count``: flits of the current packet (the oldest one in the buffer)
  that have arrived and are not yet read onto a lane, up to and including its
  tail, saturating at 31. It is 0 while the packet's head has not yet reached
  the window.
* ``req_tail``: the current packet's tail is among those flits, and the count
  does not saturate.
* ``req_route``: the output of the current packet, computed from its head flit.
* ``req_key``: the rank key.
* ``req_next_count``, ``req_next_tail``, ``req_next_route``: the same three
  fields for the next packet, given only while ``req_tail`` is set. The next
  packet's count is 0 while its head has not reached the window.

A head is in the window from the edge at which it lands there, whether it
bypasses from the receive register or lands from a refill read, so the
request registered at that edge already counts its packet. In the cycle in
which a grant completes the current packet, the request shows the next packet
as the current one and the packet after it as the next one.

The route is dimension order: x first, then y, with x increasing to the east
and y to the north. A head flit's bits [2:0] give the destination x, [5:3] the
y and [6] the local port (0 core, 1 LLC). The route unit does not check that a
route is minimal, so a U-turn is legal.

The rank key is ``{ratio[3:0], age[3:0]}``. With ``waiting`` the flits of the VC
in the buffer and in the receive register (all packets), ``weight`` the VC
number's weight from the AHB slave (0 counts as 1) and ``sent_avg`` the
smoothed sent-flit counter::

    sent_avg <= sent_avg - (sent_avg >> shift) + (sent << 4)     14 bits
    ratio     = clamp(L(weight * waiting) - L((sent_avg >> shift) + 1) + 7, 0, 14)
                (0 when waiting is 0; L(x) is the position of the leading one, L(0) = 0)

``sent`` is the number of the VC's flits read onto lanes in the cycle. The age
is a 6-bit saturating count of the cycles since the VC was last empty or last
sent a flit, and the key takes bits [5:2]. A larger key ranks first.

A VC whose age has saturated (63 cycles with flits waiting and none sent)
takes ratio 15 whatever its counts, and the ratio of every other VC is
clamped to 14, so the key 0xFF marks a saturated age and ranks ahead of
every other key. Without this a VC with one flit waiting keeps ratio 7,
while streams with about 40 flits waiting and 0.8 flits a cycle sent keep
ratio 9 and take every sub-channel of its output. Between two saturated
keys for one free output VC, the first input after the one that last took
that output VC with a head goes first (Switch allocator, KC step 1).

No waiting VC starves. A VC whose output VC is free or its own, with
credits, sends its oldest flit at most 80 cycles after the latest of three
edges: the flit's arrival edge, the VC's previous lane read, and the
release of the output VC by another packet. This holds while no other
candidate with credits at the output has a saturated key. A VC that waits
for an output VC that other packets hold takes it after at most five more
of them, once its age has saturated.

VCs of equal weight and waiting rank equal while their sent rates lie within
a factor of two, so saturating VCs of equal weight can get shares up to twice
one another, the lower input the larger. The age guard bounds the wait of a
VC that is passed over, not the shares of VCs that are served.

Output unit
===========

Each of the four output sub-channels has a 24-to-1 crossbar column over the
partition's own four lanes and the twenty lanes of the other partitions. At
the OR edge the output register takes the lane that ``xbar_select`` names, or
clears its valid bit. ``link_out_valid`` is the register's valid bit, forced low
by the raw ``rrst_n``.

Credits from the downstream router are registered, counted per VC (0 to 4)
and registered again onto ``credit_return``. The allocator keeps the only
credit count of each output VC.

Switch allocator
================

The allocator is at the top, in rclk. Its state, updated at every SA edge:

.. list-table::
   :header-rows: 1

   * - state
     - per
     - width
     - meaning
   * - credit count
     - output VC
     - 6
     - credits held; reset to 0, minus grants, plus ``credit_return``
   * - window count
     - input VC
     - 3
     - flits in the window not yet granted; plus ``win_add``, minus grants
   * - in-flight grants
     - input VC
     - 3 x 3
     - grants of the last three SA edges, which the request at KC has not yet
       seen
   * - lock
     - output VC
     - 1 + 3
     - the output VC is held by a packet, and the input that holds it or
       last took it with a head

AI registers the requests. In the allocator, the packet that a VC's next grant
serves is its current packet, or, once the in-flight grants cover the current
packet's counted tail, the next packet::

    served = (tail and inflight >= count and next_count > 0)
             ? next packet, with next_count - (inflight - count) flits left
             : current packet, with count - inflight flits left

Its route is the one the candidate choice and the pick use. KC then does all
the key comparisons, which do not depend on the allocator's state:

1. For each VC number, the six inputs' keys are compared pairwise (15
   comparators). The candidate of output VC (o, v) is its lock owner if it is
   locked, else the best-ranked input whose VC v has a served packet routed to
   o with flits left. Ties go to the lower input, except between two
   saturated keys (0xFF), where the first input after the last owner goes
   first. The lock state used is the one of the cycle before.
2. At each output, the keys of its V candidates are compared pairwise (15
   comparators), giving their rank order. Ties go to the lower input index,
   then to the lower VC number.
3. For each input, the offer cap: 2 if its VCs with flits left route to two or
   more outputs, else 4.
4. For each input, the lane split. A VC is eligible only if it is the
   candidate of its output VC, and its output VC had credits and was free or
   owned by the input in the state of the cycle before. The eligible VCs, in
   rotating order from a pointer that advances every cycle, each get
   ``min(cap, flits left - lanes, window + win_add - lanes, credit)`` lanes,
   up to the four lanes of the input, where ``lanes`` is what the previous KC
   gave the VC for the SA in progress. The rotation gives every eligible VC
   that has flits in its window lanes within V cycles, and VCs without
   credits never hold lanes.

That is 15V + 3V(V-1) = 180 comparators of 8 bits at V = 6.

SA makes the pick and the state update in one cycle. At output o the candidate
of output VC v, from input p, is dropped if the lock changed since KC, unless
the change is that p itself took the lock at the previous edge. It is also
dropped if its served packet no longer routes to o. Its offer is::

    e = min(cap(p), flits left(p,v), window(p,v), credit(o,v), lanes(p,v))

and the candidates take sub-channels in rank order, each ``min(e, 4 - S)`` where
S is the sum of the offers of the candidates ranked above it. A grant of a head
locks the output VC to its input; a grant that reaches the counted tail frees
it. The allocator subtracts its in-flight grants before it applies the cap, so
the request's lag costs no throughput. The served packet is chosen at KC, and
its flits left and tail are registered there, so the early next head adds
nothing to the SA loop. This is exact because the lane estimate already nets
out the grant in progress: a VC whose grant in progress finishes its current
packet gets no lanes for the next SA.

XS then turns the registered grants into crossbar selects: output o's
sub-channel s takes lane ``base + (s - S)`` of the granted input, numbered as the
partition numbers its lanes, and mapped to the input's place among o's
crossbar inputs.

AHB slave
=========

The slave runs on hclk. Its registers, its crossing to rclk and its behaviour
in reset are given in the interface document. The weight and shift registers
are sent to rclk by a four-phase handshake through ``scoter_sync``; their rclk
copies feed every partition. The per-port flit counters live in rclk, and each
AHB access to a counter is a request and an answer across the same kind of
handshake, while HREADYOUT is low.

Clocks, resets and scan
=======================

rclk runs the partitions and the allocator; hclk runs only the AHB slave's
hclk side. They are asynchronous, and every crossing goes through
``scoter_sync``.

``rrst_n`` reaches the logic through a two-stage ``scoter_sync`` at the top and
two more registers, one at the top and one in each partition, so the
allocator and all partitions leave reset in the same cycle, four cycles after
``rrst_n`` rises. Every flop is reset synchronously (ASAP7's scan flops have
no reset pin), and the clocks run during reset. ``hrst_n`` is released
synchronously to hclk by the fabric and is used directly.

Every flop is a scan flop. Chains stay inside one clock domain and one
partition, and every clock gate (``scoter_clock_gate``) passes the clock while
``scan_en`` is high.

Model results
=============

The cycle-level model (Scoter-RTR allocation model, in model/) runs the rules
above with the real pipeline lag, head windows and write queues. Under uniform
random traffic at saturation with 4-flit packets, and with equal numbers of 1-
and 9-flit packets, it gives (flits per output per cycle):

.. list-table::
   :header-rows: 1

   * - V
     - uniform 4-flit
     - 1/9 mix
   * - 4
     - 2.55
     - 2.40
   * - 5
     - 2.79
     - 2.65
   * - 6
     - 2.93
     - 2.81
   * - 7
     - 3.02
     - 2.92
   * - 8
     - 3.06
     - 2.99

V = 6 is the smallest count that meets 2.8 with both patterns. Three of the
rules above came from the model's traces, because the first form of the rules
gave only 1.78 at V = 6: a candidate is kept when it took the lock itself at
the previous edge, only candidates get lanes and the lane estimate nets out the
SA in progress, and the next packet is served early. Grants cancelled after SA
(the other way of keeping the four-lane trim out of the loop) gave at best 2.79
and 2.59, need give-back logic in front of the loop's registers, and reorder
flits unless every later grant of the VC is cancelled too, so they are not
used.

One VC alone sends 2.00 flits a cycle within long packets with D = 6. With
4-flit packets it sends 1.50. The write queues reach exactly floor(3V/4) entries with all VCs in
step, so that depth is both needed and enough.

Two Murphi models (Scoter-RTR Murphi models, in model/murphi) check the link
and output-VC ownership protocol and the allocator pipeline at the smallest
size at which requests collide, two inputs, one output and two VCs. Both pass:
3.9 million states in 75 s for the link model and 56,000 states in 13 s for
the pipeline. Writing them settled four rules that are stated above: a
request's count is 0 only until its packet's head is in the window, a VC is
eligible for lanes only if its output VC had a credit and was free or its own,
a credit return and a grant on one count both apply, and the initial credits
may start no earlier than the end of the reset-skew bound (a variant that
starts them one cycle earlier loses a credit). The pipeline model has no flit
arrival, banks or write queues, scales lanes and sub-channels to two, and was
written against the first form of the lane split (each eligible VC asks for
min(cap, count) lanes) without the early next head, so those two rules rest on
the cycle-level model and the testbench. Dropping a candidate whose lock
changed since KC is not reached at that size either.

