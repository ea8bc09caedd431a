=====================================================
029: make signoff from an empty build folder
=====================================================

``make signoff`` on a clean checkout at commit 024dd43 stopped before the
top's first stage::

    make[1]: *** No rule to make target 'build/scoter_rtr/provisional/scoter_rtr.sdc', needed by 'build/scoter_rtr/final/inputs.sha'.  Stop.
    make: *** [Makefile:92: signoff] Error 2

Run 028 built the levels one make target at a time, each after the files
it reads existed, so the fault did not show.

Cause and fix
=============

The top's make include chose the partition's views and the top's netlist
when make started, and fell back to a provisional set, which no rule makes,
where the real files were missing. These variables are exported, so the
makes that ``make signoff`` starts later took the parent's choice, made
before the views and the netlist existed. They now always name the real
files, each of which has its rule (commit 417ae89).

A dry run, ``make -n signoff``, on a copy of the committed files shows the
fault in about 4 s. On the fixed make include it found two more files that
a stage writes beside its own target and that had no rule: the top's final
SPEF, which the top's B0 reads, and the B0 partition's Liberty views, which
the top's B0 views read. Both now have an empty rule on the target that
writes them, as the A0 views had. CI runs the dry runs of ``make signoff``
and ``make handoff`` as ``ci-plan``. With the step added to commit 024dd43
it fails::

    make[2]: *** No rule to make target 'build/scoter_rtr/provisional/scoter_port.lib', needed by 'build/scoter_rtr/final/inputs.sha'.  Stop.
    ci-plan: make signoff fails on a clean checkout

CI on a clean clone with an empty home passed at commit 1aaa287 in 768 s
(``ci-plan`` about 11 s of it).

The run
=======

``make signoff`` was started at commit 1aaa287 on an empty build folder,
on 15 cores with 47 GB of memory.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition A0 from synthesis to GDS, views and logic netlist
     - 20:50 to 20:54 UTC on 2026-12-26 (the sign-off began then)
   * - partition A0 sign-off
     - SIGNOFF PASS, 29 checks (setup +19.6 ps at SS, hold +13.3 ps at FF,
       42.6 mW, IR 1.40%)
   * - partition B0 to GDS and sign-off
     - SIGNOFF PASS, 30 checks (hold +7.9 ps at FF with 10 ps of
       uncertainty; 20 added, 60 resized, 34 moved)
   * - top synthesis, ``make gds``
     - passed the stage inputs that stopped 024dd43; tree +2.8 ps at SS,
       +3.7 ps hold at FF, as in run 028
   * - top global route (route stage)
     - overflow 5,216 tracks, setup -109.3 ps at SS, as in run 028
   * - top route stage end
     - setup +10.05 ps at SS, 1,566 pins at or over the 100 ps step, as
       in run 028
   * - top route_eco end
     - setup +13.8 ps at SS, hold +10.9 ps at FF, 21 pins over 140 ps,
       as in run 028
   * - top final, SLVT recovery
     - 12,408 cells back to LVT, SLVT 24.0% (17,803 of 74,182), as in run
       028
   * - top final slew fix, GDS
     - 26 added, 28 resized, no pin over 140 ps; setup +13.8 ps at SS,
       hold +10.9 ps at FF; GDS written
   * - top sign-off
     - started at 01:41 UTC on 2026-12-27, not ended when this was
       written

From the sign-off reports of the partition (``signoff run
signoff/scoter_port.toml -j 8``, then ``signoff/scoter_port_b0.toml``)::

    PASS  bench        15 of 15 items passed, 551 s
    PASS  slack        36 of 36 items passed, 682 s
    PASS  gatesim      24 of 24 items passed, 965 s
    PASS  mutants      2 of 2 items passed, 1125 s
    PASS  ir           2 of 2 items passed, 1268 s
    SIGNOFF PASS scoter_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scoter_port_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's final picture of this run is byte for byte that of run 028
(``runs/028-top-grid.png``), so it is not committed again.

Every stage of the top gave run 028's figures, so the layout repeats
exactly at five threads, and sign-off is expected to read run 028's
figures again, including the open static drop on VDD (1.59% against
1.5%). The top's sign-off, its B0 and B0 sign-off, and the own checks
that ``make signoff`` runs last had not run when this was written.

The partition's sign-off bench ran the new ``onevc`` step (four VCs of N
streaming to four outputs, each at least 0.5 flits a cycle) on the RTL and
on both netlists, and passed.
