=========================
Scoter-RTR interface
=========================

This is what a link partner, the AHB fabric and a testbench see of the router.
All rclk ports are sampled and driven on the rising edge of rclk, and all AHB
ports on the rising edge of hclk.

Ports
=====

``P`` is one of ``n``, ``e``, ``s``, ``w``, ``core``, ``llc`` (port index 0 to 5
in this order). Sub-channel ``k`` uses bits ``[64k+63:64k]`` of a data bus,
``[3k+2:3k]`` of a VC bus and bit ``k`` of a valid, tail or credit bus.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rclk``
     - in
     - 1
     - router clock, 1.111 ns
   * - ``rrst_n``
     - in
     - 1
     - router reset, active low, shared with the link partners
   * - ``hclk``
     - in
     - 1
     - AHB clock, 2.5 ns, asynchronous to rclk
   * - ``hrst_n``
     - in
     - 1
     - AHB reset, active low, released synchronously to hclk
   * - ``P_in_valid``
     - in
     - 4
     - a flit is on the sub-channel
   * - ``P_in_vc``
     - in
     - 12
     - its VC, 0 to 5
   * - ``P_in_tail``
     - in
     - 4
     - it is the last flit of its packet
   * - ``P_in_data``
     - in
     - 256
     - the flits
   * - ``P_in_credit``
     - out
     - 4
     - one credit returned on the sub-channel
   * - ``P_in_credit_vc``
     - out
     - 12
     - the VC of that credit
   * - ``P_out_valid``, ``P_out_vc``, ``P_out_tail``, ``P_out_data``
     - out
     - 4, 12, 4, 256
     - the outgoing link, as on the incoming one
   * - ``P_out_credit``, ``P_out_credit_vc``
     - in
     - 4, 12
     - credits returned by the downstream router
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - AHB-Lite slave outputs
   * - ``tile_x[2:0]``, ``tile_y[2:0]``
     - in
     -
     - this router's mesh coordinates, static
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 53, 53
     - scan chains: 8 for each partition (bits 8p to 8p+7 for port index p),
       then 4 rclk chains and 1 hclk chain of the top. ``scan_out`` reads 0
       until scan is inserted

Flits and packets
=================

A packet is one or more flits on one VC, the last with its tail bit set. The
first flit after a tail (or after reset) is the head. A head flit carries the
destination in data bits [2:0] (x), [5:3] (y) and [6] (0 for the core port, 1
for the LLC port). The router sends the packet to:

.. list-table::
   :header-rows: 1

   * - condition
     - output
   * - dest x > ``tile_x``
     - east
   * - dest x < ``tile_x``
     - west
   * - dest x = ``tile_x``, dest y > ``tile_y``
     - north
   * - dest x = ``tile_x``, dest y < ``tile_y``
     - south
   * - both equal, bit 6 = 0
     - core
   * - both equal, bit 6 = 1
     - LLC

A route back to the port of arrival is legal. Flits of one VC that arrive in one
cycle are ordered by sub-channel, the lower first. The router keeps every
flit's data, VC number and tail bit. A packet leaves on the VC of the same
number at its output, in order within that VC, and no flit of another packet
comes between its flits on that output VC. Packets of one input VC leave in
the order they arrived, also to different outputs: a packet's first flit
leaves no earlier than the cycle in which the packet before it ends. Packets
of different VCs, and flits of different VCs, may leave in any order relative
to each other, on any sub-channels.

Credits
=======

Each sender holds a credit count for every VC of the downstream buffer, and
sends a flit on a VC only with a credit for it. The router's buffer has Q = 40
flits per VC. A credit is returned when the flit leaves the router's buffer; up
to four credits are returned per cycle, one per sub-channel, and several may be
for one VC. A sender's counts are 0 after reset. Sixteen cycles after the
router's internal reset ends, it returns 40 credits for every VC (60 cycles at
four a cycle, VCs in rotating order), in between the credits of normal
traffic. Link partners must leave reset within 16 cycles of each other.

The router never holds more than Q credits for a downstream VC, and never sends
without a credit. A flit sent to the router without a credit is an error of
the sender; its effect is not specified.

Resets
======

``rrst_n`` resets the whole mesh together, since flits and credits in flight on
a link are lost when only one end resets. While ``rrst_n`` is low, every
``P_out_valid`` and ``P_in_credit`` is forced low at once. ``rrst_n`` must stay
low for at least six rclk cycles while rclk runs.

The logic is in reset from the fifth rclk edge that samples ``rrst_n`` low to
the fourth that samples it high, and ignores flits sampled then. It takes its
first flits at the fifth edge that samples ``rrst_n`` high, and its first credit
is sampled sixteen edges after that. A partner has no credits before the
router returns them, so no flit should arrive earlier. After an rclk reset the
AHB configuration (weights and smoothing shift) is copied again from the hclk
registers, and is in use before the first flit that the router's returned
credits allow reaches the allocator. STATUS bit 1 reads 1 until then. The
per-port flit counters read 0.

``hrst_n`` resets only the AHB slave's hclk side and its registers. Their
defaults are then sent to the rclk side, and traffic goes on. HREADYOUT is high
and HRESP is OKAY at every hclk edge that samples ``hrst_n`` low, since both
outputs also follow ``hrst_n`` without a register. A transfer in the first hclk
cycle after ``hrst_n`` is accepted.

AHB registers
=============

Only word transfers (HSIZE = 2) at word-aligned addresses are supported; any
other size, and a misaligned address, ends with an ERROR response. HBURST and HPROT are ignored. An
address that no register decodes reads 0 and ignores writes, with an OKAY
response. Bits that the table does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - CONFIG
     - RW
     - 0x4
     - bits [2:0]: smoothing shift of the sent-flit counters
   * - 0x004
     - WEIGHT
     - RW
     - 0x111111
     - bits [4v+3:4v]: weight of VC number v, v = 0 to 5; 0 counts as 1
   * - 0x008
     - STATUS
     - RO
     - 
     - bit 0: the rclk domain is in reset (it follows the rclk reset from the
       third hclk cycle after ``hrst_n`` rises, and reads 0 before); bit 1: a
       configuration transfer to rclk is pending
   * - 0x040 + 4p
     - RX_FLITS[p]
     - RW
     - 0 (rclk reset)
     - flits received on port p, modulo 2^32
   * - 0x060 + 4p
     - TX_FLITS[p]
     - RW
     - 0 (rclk reset)
     - flits sent on port p, modulo 2^32

CONFIG and WEIGHT live on hclk and respond without wait states. The new value
reaches the allocation a few rclk cycles later. The counters live on rclk, so
an access to one inserts wait states (HREADYOUT low) while the request
crosses to rclk and the answer comes back. With rclk at least as fast as
hclk, an access waits at most 15 hclk cycles, and at most 13 when it falls in
the six cycles after ``hrst_n`` rises (Scoter-RTR integration notes,
"Clocks"). The
counters count flits one rclk cycle after they cross the port. For six hclk
cycles after ``hrst_n`` rises no counter access crosses, so that an answer to
a request from before the reset is never taken; a transfer in those cycles is
accepted and waits. A counter write that ``hrst_n`` cuts off may or may not
take effect.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two heads of one VC number, from two inputs, want one free output VC in
       the same cycle
     - exactly one is granted (the better rank key, then the lower input
       index); the other waits until the first packet's tail has been granted
   * - a credit return and a grant on one output VC's credit count in one
       cycle
     - both apply: the count ends at count + returned - granted, and the grant
       used only the count before the return
   * - an AHB write to a flit counter and an increment of that counter in one
       rclk cycle
     - the write wins; that cycle's increment is lost
   * - an AHB write to CONFIG or WEIGHT while an earlier value is still being
       sent to rclk
     - the rclk side ends with the last written value
   * - an AHB access to a flit counter while the rclk domain is in reset
     - ERROR response, two cycles, and a write has no effect
   * - ``rrst_n`` falls while a counter access waits
     - the rclk side decides when it takes the request: ERROR if its logic is
       in reset then, else OKAY, after which the reset clears the counter.
       Since ``rrst_n`` reaches the logic four cycles late, either outcome is
       possible
   * - an AHB read of a flit counter in the cycle of an increment
     - the value before the increment is returned
   * - an AHB access to CONFIG, WEIGHT or STATUS while the rclk domain is in
       reset
     - OKAY, as at any other time
