==============
011: RTL freeze
==============

The RTL is frozen as of commit e8fd2cb, the last commit that changed
``rtl/``. From here on a change to the RTL needs a reason from a sign-off
report, the review table or a failing test, and a record in ``runs/``.

The reports of runs 008 to 010 call for no RTL change:

* The partition passes every sign-off check (run 008).
* The top's allocator loop, about 30 gate levels from ``grant_count`` to
  ``lanes``, missed by 229 ps at the global route of run 009 but is not
  among the failing paths once the routed top is extracted (run 010).
* The top's remaining setup misses at SS (-37.4 ps at most) are on the
  longest wires of the die, lanes between the right column and N or W and
  the AHB slave's weights to E, which the layout must shorten or repeat
  better.
* The function checks, the equivalence proofs and the crossing check pass
  on this RTL, and no test fails.

The die outline at freeze is the one of run 010: a bounding box of
438.210 x 491.940 um (215,573 um2) with the notch of 206.550 x 243.540 um
at its upper right corner from (231.660, 248.400), which leaves an L of
165,270 um2. Two open points of the review table (L-2 and L-3) may still
move the knee band and take up to 0.27 um off the height, but nothing
planned makes the box larger.
