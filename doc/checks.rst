============================
Scoter-RTR checks of our own
============================

The sign-off command judges each level alone. A few things it does not look
at: whether the scan chains really shift, whether a control output is
unknown after reset, the floorplan and cell-mix targets of the
specification, the size of the B0 ECO, timing across the partition
boundary with both levels loaded together, and whether the Liberty views of
a received hand-off equal the ones that the checkout builds. We cover these with short scripts
in ``flow/checks``, run from the repository root with ``make checks``. Every
check runs, and the target fails if any of them failed. ``make
checks-cases`` runs each check on its bad case and fails if one of them
passes. The simulator and layout tool commands stand in
``tools/checks.mk``, and the results land in ``build/checks``.

Each check fails when it cannot run: a missing file, a missing summary line
in a tool's log, a tool's non-zero exit or a level that has not reached the
stage the check needs. A check of the top that cannot run yet is reported as
a failure with its reason, never as a pass.

Checks
======

Each result below names the run it comes from.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 26 24

   * - check
     - reads
     - limit
     - fails on, and its bad case
     - last result
   * - scan shift, partition
     - ``build/scoter_port/final/scoter_port.v``, the kit's cell models
     - every chain gives back the pattern after exactly its length
     - a broken, short or long chain, or an unknown bit; chain 3 opened at
       its middle flop in a copy made at run time (``--cut 3``)
     - pass, 8 chains of 708 to 709 flops; the cut chain fails with 64 of
       64 bits unknown
   * - scan shift, top
     - the netlist of the top's newest layout and the partition's routed
       netlist
     - as above, for all 53 chains
     - as above
     - pass, 53 chains: 48 of 708 and 709 flops in the partitions, four of
       777 rclk flops and one of 147 hclk flops of the top's own
   * - unknown controls, top RTL
     - ``design.json``'s files, the bank model, the cell models
     - no ``*_out_valid``, ``*_in_credit``, ``ahb_hreadyout`` or
       ``ahb_hresp`` bit unknown
     - any unknown bit; the AHB slave's transfer state without its reset
       (``unreset_ahb_state.sed``)
     - pass, 14 outputs over 72 cycles; the bad case fails with 18 unknown
       samples
   * - unknown controls, partition netlist
     - ``build/scoter_port/synth/scoter_port.v``
     - no ``req_*``, ``win_add``, ``credit_return`` or ``lane_valid`` bit
       unknown
     - any unknown bit
     - pass, 10 outputs over 72 cycles
   * - partition utilization
     - the synthesized netlist, ``2_1_floorplan.def``
     - 45.5% to 46.5%
     - a core that does not hold the netlist at 46%; ``utilization_bad.def``
       (a 200 x 81 um core)
     - pass, 6,715.4 um2 in 190.728 x 76.680 um, 45.92% (run 027); bad case
       41.45%
   * - channels between partitions
     - ``build/scoter_rtr/floorplan.def``, the partition's abstract
     - 15.000 um
     - a wider plain channel, also the part of a band's gap that holds none
       of its regions; ``channels_bad.def`` (E moved 2 um right)
     - fail: five channels of 15.000 um, but the gap between W and LLC
       holds the knee band's cells only from 15.168 um above W to
       34.992 um below LLC (review table L-2, L-3); bad case 17.000 um
   * - notch
     - the same DEF
     - 20% to 30% of the bounding box
     - a notch outside the band; ``notch_bad.def`` (a 100 x 100 um corner)
     - pass, 23.3%; bad case 5.0%
   * - SLVT share
     - each level's final DEF, the top's newest layout until it is routed,
       and each level's B0 DEF (``checks-b0``)
     - at most 25% of the cells at each level
     - a larger share; ``slvt_bad.def`` (30%)
     - pass, partition 13.2%, top 24.0% (30.0% in run 010, before the
       recovery step)
   * - hold buffers
     - the same DEFs, the cells' LEFs
     - under 8% of the cell area at each level
     - a larger share, or a level with no clock tree; ``hold_bad.def``
       (13.2%)
     - pass, partition 4.14% (3,636 buffers), top 1.12% (1,301)
   * - power sources
     - ``build/scoter_rtr/power_sources.toml``, which the top's grid stage
       writes, and ``signoff/scoter_rtr.toml``
     - every ``sources`` line of the one stands unchanged in the other
     - a line that differs, is missing or is extra;
       ``power_sources_stale.toml`` (a point of an older outline)
     - pass (run 023); the copy of runs 009 to 017 had stopped the IR
       check of run 023
   * - B0 ECO estimate
     - each level's final DEF and parasitics
     - at most 4% of the instances changed, hold buffers under 8% of the
       cell area, at each level
     - either limit; a level without a routed layout;
       ``eco_estimate_bad.txt`` (6.25% changed, 8.5% hold area)
     - pass (run 032): top 69 added and 415 resized of 76,948, 0.63%,
       hold buffers 3.86%, on the flow's copy of sign-off's extraction;
       partition 10 added and 44 resized of 55,357, 0.10%, hold buffers
       2.29%
   * - B0 ECO changes
     - each level's A0 and B0 final DEFs, the cells' LEFs
     - at most 4% of the A0 instances added, resized, moved or removed,
       and hold buffers under 8% of the B0 cell area, at each level
     - either limit, or a level without a B0 layout; ``eco_b0_moved.def``
       (2 of 25 cells moved, 8.00%) and ``eco_b0_hold.def`` (one hold
       buffer, 9.09% of the area), each against ``eco_a0.def``
     - partition pass, 38 added, 74 resized and 30 moved of 58,561
       instances (0.24%), hold buffers 4.14% with none added (run 019);
       top fail, no B0 database (its trial resized 4.39%, run 020)
   * - flat timing
     - both levels' netlists, the partition's sign-off extraction for each of
       its six copies, the top's sign-off extraction
     - setup and hold slack of at least 0 in both modes at SS and FF, with
       sign-off's extraction at both levels
     - negative slack, a level timed on the layout tool's own extraction, or
       a top without parasitics; a partition layout that no extraction
       belongs to
     - fail on run 032, since no whole sign-off of its top had ended: on
       the flow's extraction setup +5.3 ps (func, SS, an N link input into
       N) and hold +9.7 ps at FF; rclk registers of all levels within
       102.1 ps of each other
   * - Liberty against a rebuild (``make checks-liberty``)
     - the Liberty files of a received hand-off folder, and of the same
       folder under ``build/handoff`` as this checkout builds it
     - every attribute and table value equal
     - a file without a partner, a value that differs or a file that cannot
       be read; ``liberty_rebuilt_bad.lib`` (one hold constraint 2 ps apart)
     - not in ``make checks``, since it needs a received folder; pass on the
       partition's views of run 017 against their hand-off copies (738,866
       values in the SS view), not yet on a real rebuild; the bad case fails
       with one difference

Scan shift
==========

The script traces every chain through the netlist from ``scan_in[k]`` to
``scan_out[k]``, through buffers, inverters and, at the top, into a
partition copy and out again. The trace gives each chain its length and the
number of inversions on it. Every SDFH flop inverts, because its only output
is QN, and so does every inverter on the chain. A pattern that enters as
``b`` therefore leaves as ``b`` after an even number of inversions and as
``not b`` after an odd one. So far every chain has an even count.

A generated testbench then holds ``scan_en`` and ``test_mode`` at 1, clocks
every clock port at 10 ns and drives a pseudo-random pattern into each
chain for its length plus 64 cycles. Simulation starts from the unknown
state of every flop, so before the first bit arrives the scan output must be
unknown. A known bit there means the chain is shorter than traced. After
that every bit must equal the pattern, inverted as traced. A chain whose
trace failed is still simulated with the longest traced length, so the
simulator shows the fault too.

Unknown control outputs
=======================

The testbench holds every input at 0, the resets asserted for 12 rclk
cycles, and releases them. It samples the control outputs at every falling
rclk edge from the 8 last cycles of reset through 64 cycles after it.
Note that the RTL simulation takes the else branch of an ``if`` on an
unknown condition, so a register without a reset that is loaded from known
inputs looks clean after one cycle. The bad case therefore removes the reset
of a register that keeps its own value (the AHB transfer state). The
partition's synthesized netlist runs with the kit's cell models, which are
more pessimistic.

Liberty against a rebuild
=========================

A receiver of the hand-off confirms its Liberty views by building the same
commit and comparing the two sets. Sign-off's ``rebuilt`` check cannot do
this for us, because it compares committed views with the build, and we
commit no views. The script reads both files with a small Liberty parser
and pairs every attribute by its place in the library. Pins and other named
groups are paired by name, and unnamed groups such as ``timing()`` by their
related pin, timing type, timing sense, ``sdf_cond`` and ``when``. A table
is compared with its axes taken from its template, because the template
numbers follow the order in which the views were written. A rebuild of the
same commit gives the same values, so the check asks for equality, and its
``--tolerance`` (percent) is there for a rebuild with other tool versions.

Floorplan targets
=================

Utilization is counted as the partition's floorplan script counts it: the
cells of the synthesized netlist, every flop at the size of its scan twin,
and the four banks, over the core of the rows. Rounding the rows and sites
moves it by about 0.1%, so the band is half a point either way.

A channel is the gap between two partitions that face each other with no
third one between them. A gap that holds a placement region (the knee band
between W and LLC) is not a plain channel and is listed but not judged. The
notch is the corner of the die that the placement blockage covers, or the
area that a rectilinear die outline leaves out of its bounding box.

Cell mix and hold buffers
=========================

Both shares count logic cells alone: no fillers, tap cells, decaps, banks
or partitions. A hold buffer is an instance whose name starts with
``hold``. The layout tool's hold repair gives that name to every buffer it
inserts, and no other step uses it. A level without clock tree buffers
(``clkbuf_*``) has not been through hold repair, so its count would mean
nothing and the check fails there.

B0 ECO estimate
===============

The estimate loads the level's final DEF with its parasitics at SS and FF,
the A0 constraints, and then the B0 margins: 10 ps of hold uncertainty on
every clock and a 100 ps transition limit on the data nets. On a scratch
copy that is never saved, it takes the level's own ECO steps up to the
first route (``eco/common.tcl``, ``flow/common/route_repeaters.tcl``):
hold repair where an end misses, four passes that move each driver of a
pin over the limit to the next larger size, and then repeaters for the
pins still over, at the middle of their routed wires at the top and by the
layout tool's slew repair in the partition. It counts the instances that
were added or resized. The parasitics are those of the sign-off run that
read this very DEF, found by its hash, and otherwise the layout's own
extraction, which is the same at every corner. The ECO's later rounds,
which route the changed nets and repair again on their new wires, are not
modelled, so the figure is a lower bound of the real ECO.

B0 ECO changes
==============

Once the B0 ECO has run, the estimate gives way to a count of what it
did. The script reads the A0 and the B0 final DEF of a level and pairs
their instances by name. An instance that only B0 has is added, one that
only A0 has is removed, one whose cell differs is resized, and one with
the same cell in another place or orientation is moved. Logic cells and
macros count, fillers and taps do not, and the share is taken of the A0
instances. The hold buffers are counted in the B0 DEF as in the hold
buffer check, those of A0 included, because the limit holds for the
stepping as a whole.

The partition's ECO also checks its own input. It starts only if the
report of the sign-off run whose parasitics it reads shows the hash of the
A0 DEF that it starts from (``eco/same_layout.py``, bad case
``eco_other_layout.json``). The top's ECO reads the SPEF that the A0 top's
final stage extracts from its own DEF with sign-off's extractor, so it
needs no such check.

Flat timing
===========

The router is linked flat from the netlist of the top's newest layout and
the partition's routed netlist. Each of the six copies reads the partition's
parasitics with ``-path``, and the top reads its own. Both come from the
sign-off run that read the same DEF, corner by corner. The layout tool's own
extraction stands in before sign-off, but such a run never passes: on run
017's layout it read the top's lane wires about 22 ps faster than sign-off's
extraction, and flat timing then ranked the allocator above the lanes. The
constraints are the top's, with the clocks propagated. The run is made once
for each mode and corner, and each level's own sign-off figures stand beside
the flat ones.

The flat run must stay in the layout tool, whose timer joins the two halves
of a net that crosses a partition pin, the partition's wire from its SPEF
and the top's from the top's. OpenSTA 3.1 (``sta``), given the same files,
left out the partition's half of such nets (it loaded the worst lane's
output buffer with 2.3 fF against 6.8 fF) and read that lane 12 ps better.

Besides the worst path of each run, the script reports the worst setup and
hold path through a partition pin, which neither level sees alone. The clock
arrival at every register is listed for each clock, each copy and the top's
own logic. In the last run (run 021) the partitions' registers were
clocked 417.2 to 540.1 ps after the rclk port at SS and the top's 441.4 to
463.2 ps, so flat skew on rclk was 122.9 ps against 21.8 ps inside the top
and 60.9 ps inside a partition. The worst setup path was a lane from Core
to W (-38.9 ps at SS), and the worst hold path across the boundary was
W's credit return to its port (13.6 ps at FF).
