=============================================================
016: both levels rebuilt, the top's whole run with its record
=============================================================

The machine was new again and the build folder empty. Both levels were
built from commit 469d865, whose flow and RTL equal d6cf46e of run 015:
``make -j2 port-gds port-views port-logic-netlist synth-rtr``, then
``make gds final-picture``. Each flow repeated run 015 line for line (top:
tree -12.5 ps, final -31.3 ps setup at SS, hold +29.3 ps at SS and
+10.8 ps at FF, SLVT 24.0%), and the top's DEF equals that of run 015, so
its picture stands (``015-both-levels-signoff.png``).

Sign-off
========

The partition's whole run (``taskset -c 7-14 signoff run
signoff/scoter_port.toml -j 8``, 1,777 s) passed as before::

    SIGNOFF PASS scoter_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's whole run, alone on the machine, wrote the top's figures to
``runs/signoff.csv`` (``taskset -c 0-8 signoff run signoff/scoter_rtr.toml
-j 8 --record``, 7,070 s, peak 14.6 GB in the command's own process). All
that failed stands in ``signoff/pending``::

    OPEN  electrical   7 of 13 items passed, 3583 s
            fail slew/func/SS: 25 pins over; worst load_slew133754/A 0.1658 ns (at most 0.14)
    OPEN  slack        35 of 36 items passed, 3589 s
            fail setup/func/SS: -0.053539 ns (at least 0), u_port_core/lane_data[203] to u_port_w/xbar_data[971]; 267 of 17046 endpoints miss, by 3.148 ns in all
    OPEN  ir           0 of 2 items passed, 6397 s
            fail drop/VDD: 2.9164 % (at most 1.5), 20.4 mV at u_port_n (115.812, 434.835)
            fail drop/VSS: 3.2696 % (at most 1.5), 22.9 mV at input330 (435.078, 247.86)
    PASS  routing      6 of 6 items passed, 6966 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN scoter_rtr (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals run 015's: 29,506 cells of synthesis, 286.8 mW,
setup -53.5 ps at SS and +124.0 ps at TT, hold +29.9 ps at SS and +8.9 ps
at FF, clock skew 25.3 ps at the top's own registers.

The project's checks, beside the top's run on cores 9 to 14, also repeated
run 015: scan shift, X check, utilization, SLVT and hold buffers pass;
channels fail (15.168 and 34.992 um); flat setup -20.0 ps at SS inside the
allocator, flat hold +29.3 ps at SS and +10.8 ps at FF.

The drop, read
==============

The voltage lists of ``ir`` show two causes, neither of them the bumps.

VDD: the six partitions are the only nodes over 1.5% (2.82% to 2.92%);
the top's own cells reach 1.18% at most. The solver gives an instance one
node and joins it to the middle of each of its pin shapes, so each
partition's 57.9 mA enters its fourteen 189 um M6 straps at their
middles, about 4.1 mA each, and has to run up to 5.4 um along the strap
to the nearest M7 via of the top (1.3 ohm per um of strap). The partition
draws the current where its own M5 straps meet the M6 straps, every
5.4 um, so spread along the strap the same current drops about 0.4 mV
there, against about 15 mV as one load in the middle.

VSS: the 895 other nodes over 1.5% all lie on one rail, the last VSS rail
under the notch (y = 247.86 um), from x = 375 um to the east edge. The
power grid built its stacked vias before the pins were moved clear of the
straps, and the core port's M5 pins along that edge stood in their way:
the rail has no via east of x = 374.4 um and is fed over 64 um of M1 and
M2 rail. The VDD rail above it (y = 248.13 um) lost its vias east of
x = 369.0 um the same way.

The B0 estimate
===============

``make checks-eco`` on this run's sign-off parasitics, at 10 ps of hold
uncertainty and a 100 ps transition::

    scoter_port: 140 added and 129 resized of 58561 instances, 0.46% (at most 4%), hold buffers 307.9 of 7317.3 um2, 4.21% (under 8%)
    scoter_rtr: 7999 added and 4514 resized of 66221 instances, 18.90% (at most 4%), hold buffers 91.4 of 9388.4 um2, 0.97% (under 8%)
    scoter_rtr: after repair, hold 24.9 ps (SS) 5.7 ps (FF), 0 hold endpoints and 290 slew pins left

The top's share fell from 27.93% (run 013) with the clock loads buffered,
but the transition target still touches nearly one instance in five.
