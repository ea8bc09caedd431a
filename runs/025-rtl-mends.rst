=====================================================================
025: mended RTL laid out at both levels, hold and IR causes removed
=====================================================================

The RTL changed in four places, so both levels were laid out again from
synthesis: the next packet reached the allocator a cycle late, the refill
arbiter held banks for VCs that could not use them, a VC with few flits
could starve, and HREADYOUT was low at the first hclk edge of ``hrst_n``.
The build also carries the two fixes that run 024's sign-off called for:
the flow reads its constraints again after each extraction and repairs
hold in ``route_eco``, and the bumps are spread from edge to edge.

Throughput
==========

Scratch measurements on the RTL, then the testbench's own runs:

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
     - specification's model
   * - one VC, 1 / 2 / 4 / 8-flit packets (flits a cycle)
     - 0.400 / 0.800 / 1.334 / 1.333
     - 0.500 / 1.000 / 1.500 / 1.600
     - 0.50 / 1.00 / 1.50 / 1.60
   * - 1/9 mix, seeds 1 to 4 (flits per output per cycle)
     - 2.756 / 2.753 / 2.767 / 2.754
     - 2.817 / 2.828 / 2.824 / 2.834
     - 2.813 to 2.828 (seeds 1 to 6)
   * - ``workload``: uniform, mix
     - 2.932, 2.759
     - 2.952, 2.823
     -

The landing head and the next-packet scan gave the model's single-VC
rates but left the mix at 2.78. The rest was the refill arbiter: a bank
went to the first VC in the rotating order that asked for it, even when
that VC had already lost an earlier bank of its run and could not use it,
so the bank stayed idle (three VCs of one input with 9-flit packets to
three outputs: 3.359 flits a cycle, 3.641 with the two-pass rule). The
model was changed to the same rule.

Partition outline
=================

The mends add 4.5% of cell area (38,037 cells, 6,723.3 um2 counted as the
floorplan counts it). At 46% the core needed the next row and site step, a
die of 192.888 x 78.840 um (15,207 um2), over the specification's die goal
of 14,692 um2, and a top of 440.802 x 480.330 um. The outline is now fixed
at the one of RTL freeze (190.728 x 76.680 um), and the partition starts at
47.85%, which the own utilization check reports as a miss.

First top on the mended partition
==================================

The first top (partition before the weight register) reached ``route_eco``
with sign-off's extraction and the constraints read again after it:

::

    eco route eco, sign-off's limit of 140 ps, SS: setup -44.0 ps, hold 31.2 ps
    eco route eco, sign-off's limit of 140 ps, FF: setup 148.7 ps, hold 10.2 ps
    eco route eco, sign-off's limit of 140 ps: 241 setup ends, 0 hold ends, 0 pins over the transition limit

Hold at FF now reads +10.2 ps in the flow where run 024's flow read +9.0 ps
and sign-off -5.5 ps. The setup misses were the AHB slave's ``cfg_weight``
registers at the knee to every partition: 355 ps from the clock pin to the
partition pin, then a setup arc of 566 ps, since the weights feed the rank
key's multiply and leading-one chain without a register. The partition now
registers ``cfg_weight`` and ``cfg_shift`` at its edge. The raw ``rrst_n``
tree to E's link credit gates stayed at -18.2 ps after the rounds, which
size cells only, so ``route_eco`` now ends with a setup repair that may add
buffers. At global route the setup estimate went from -306.0 ps to
-123.3 ps.

Second top, on the registered weights
=====================================

The partition was laid out again with the weight register (run 025's
partition: setup +9.7 ps at SS and hold +11.6 ps at FF at sign-off, SIGNOFF
PASS with ``--record``), and the top built again from synthesis. The
weights' paths are gone, but the top ends 77.3 ps short at SS:

::

    global route: overflow 4499, setup -123.3 ps
    eco route, aim 120 ps, SS: setup -87.9 ps, hold 32.0 ps
    eco route eco, sign-off's limit of 140 ps, SS: setup -77.3 ps, hold 32.0 ps
    eco route eco, sign-off's limit of 140 ps, FF: setup 134.3 ps, hold 9.8 ps
    eco route eco, sign-off's limit of 140 ps: 292 setup ends, 0 hold ends, 5 pins over the transition limit
    SLVT after: 791 swapped to LVT, 16189 of 67457 cells, 24.0%

Three groups of ends miss, and the setup repair that may add buffers
changed nothing on them:

.. list-table::
   :header-rows: 1

   * - group
     - worst (flow, SS)
     - cause
   * - raw ``rrst_n`` to E's and S's link outputs (``e_out_valid[0]``)
     - -77.3 ps
     - 261 ps of top buffering from the pin to ``u_port_e``, then 295 ps
       inside the partition to ``link_out_valid``, against 501 ps in all.
       The partition's constraints let its gate take up to about 390 ps
       (max delay 1111 ps with 720 ps outside and no input delay), which
       leaves the top about 110 ps to cross the die. The partition needs an
       input delay on ``rrst_n`` for the top's tree.
   * - lanes into E and Core (``u_port_e/xbar_data[236]``)
     - -61.0 ps
     - the crossbar inputs of the right column, as in runs 018 to 023
   * - the allocator's KC registers (``ahead_held``, ``lanes``) and
       ``grant_count``
     - -44.9 ps
     - the turn rule among saturated keys puts a 2-to-1 choice after each
       pairwise key compare of the candidate step

Hold at FF reads +9.8 ps in the flow, now with the constraints read on
the extracted wires, where run 024's flow read +9.0 ps and sign-off
-5.5 ps. The bumps are spread from edge to edge (13 columns by 14 rows,
140 sites).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - level
     - run
     - result
   * - partition A0, first layout (commit afeb59a)
     - whole, ``--record``
     - SIGNOFF PASS, 28 checks: setup +23.0 ps at SS, hold +10.4 ps at FF
   * - partition A0 with the weight register (commit 7013acf)
     - whole, ``--record``
     - SIGNOFF PASS, 28 checks: setup +9.7 ps at SS, hold +11.6 ps at FF,
       37,727 cells, 43.0 mW, die 14,625 um2
   * - partition B0 on that A0
     - whole, stopped in the timing audit
     - every check up to the audit passed except electrical: two pins over
       100 ps, ``clkbuf_edge36012/A`` 104.7 ps (the frozen clock tree's edge
       buffer behind ``rclk``) and ``input22940/A`` 102.1 ps
   * - top A0
     - ``--only slack,ir,electrical,clocks``, stopped after the func mode at
       SS to leave the machine to CI
     - setup -68.1 ps at SS (``rrst_n`` to ``e_out_valid[0]``), hold +38.7
       ps at SS; FF, electrical and IR not reached

The partition's B0 ECO changed 0.29% of its instances (67 added, 92
resized, 6 moved) with setup +0.6 ps at SS and hold +8.7 ps at FF on its
own extraction, and both B0 DEFs of the partition hold the SLVT share
(17.9%). The top's B0 was not run, since its A0 misses setup.

Not run on this layout: the top's whole sign-off, flat timing, scan shift,
the X check and the B0 estimate. The commit message of afeb59a says that
``route_eco`` closes the ``rrst_n`` tree; it did not.
