r32: record run of release 1.3, the 1.4 ECO and the derivative
==============================================================

This run cloned commit 6c246a6 into a clean folder and ran
``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``, then
``signoff run signoff/bluefish_rsd_c.toml --release``. It took 111 minutes, alongside a
rehearsal of ``.ci/run`` on another clean clone with an empty HOME, which passed in 10.6 minutes.

Releases 1.3 and 1.4
--------------------

Both gave ``SIGNOFF PASS`` (31 and 32 checks), every own check passed, and both final databases
are byte for byte those of release run r29, so the derivative's settings leave the 1.x flow as
it was. Their rows of ``runs/signoff.csv`` did not change.

The derivative
--------------

The derivative's run failed two checks::

    SIGNOFF FAIL bluefish_rsd_c (not signed off): 30 passed; failed: clocks, rebuilt
    slew/func/typ_1p20V_25C  145.45 ps (at most 145), u_output.word[29]_reg/CLK; 7 of 5144 pins over
    rebuilt  views/bluefish_rsd_c.lef differs from build/bluefish_rsd_c/views/bluefish_rsd_c.lef

The release run gave the same two failures. Every own check passed (insertion 1.644 ns, skew
0.331 ns, 927 ties, no unlisted rule-spacing neighbour, worst stage 82.8%).

The placed database differed from r31's, with the same timing report. Placement added the
members of each region to its group in the order of their handles, which sorts them by memory
address, and that order changes from one run to the next. The group order then moved cells in
detailed placement and the clock tree, so the views and the clock leaves of the output unit came
out otherwise. Members are now added in the order that the stage finds them, by name. Two
placements after the fix, in two folders, gave the same database byte for byte. The clock slew
lies 0.45 ps over the derivative's limit at its worst leaf and 0.08 ps under it in r31, so the
next run must give the output unit's clock leaves margin rather than rely on the rebuild.

======================================  =============  =============
Figure                                  r31            r32
======================================  =============  =============
setup slack, slow corner                +0.848 ns      +0.880 ns
hold slack, every corner                +0.073 ns      +0.087 ns
clock slew, typical corner              144.92 ps      145.45 ps
clock insertion and skew (own)          1.645, 0.327   1.644, 0.331
power and clock power                   32.14, 6.82    32.14, 6.82
cell area, fill aside                   670,780 um2    670,677 um2
mutants, control mutants                100%, 95%      100%, 95%
======================================  =============  =============

The record rows that this run wrote for the derivative were not committed, because the run did
not sign off. Both misses stand in ``tb/pending``.
