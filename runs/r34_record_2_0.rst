r34: record run of release 1.3, the 1.4 ECO and the derivative
==============================================================

This run made the record in two clean clones side by side, each at eight threads:

- a clean clone of commit b60be6d ran ``make signoff-base`` then ``make eco-signoff``, both with
  ``NUM_THREADS=8 SIGNOFF_ARGS=--record``, in 61 minutes;
- a clean clone of commit 882610f, which adds the derivative's rebuilt Liberty views and empties
  ``tb/pending``, ran ``make compact-signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in 43 minutes.

These are the three parts of ``make signoff``. Between the two commits only the derivative's
views and ``tb/pending`` changed, and neither is an input of release 1.3 or of the ECO.

Releases 1.3 and 1.4
--------------------

Both gave ``SIGNOFF PASS`` (31 and 32 checks), every own check and self-test passed, and both
final databases (``6_final.odb`` and the ECO's ``7_final.odb``) are byte for byte those of
release run r29. The GDS files differ from r29's in their header's date only. Their rows of
``runs/signoff.csv`` did not change.

The derivative
--------------

::

    SIGNOFF PASS bluefish_rsd_c: 31 passed; not applicable: frozen, levels, record

``rebuilt`` passed: the clean clone's views equal those committed from the working build r33,
and its final database equals r33's byte for byte. The run wrote the derivative's rows of
``runs/signoff.csv``, which are committed with this record. Every own check passed (insertion
1.650 ns, skew 0.329 ns, 927 ties, 1,400 close neighbours of rule nets with none unlisted, worst
stage 79.9%, no flop above 24 loads).

One self-test did not run: ``check-rule-spacing-self-test`` needs release 1.3's final database,
which the derivative's clone does not build, so make stopped it (``No rule to make target
'build/bluefish_rsd/6_final.odb'``) and the derivative's part ended with exit 2. The
self-tests of the tie and floorplan checks failed their broken inputs as they should. The release
run, which builds all three in one clone, runs it.

=======================================  =============  =============  =============
Figure                                   Release 1.3    Release 1.4    Derivative
                                         (r23)          (r29)          (r34)
=======================================  =============  =============  =============
die area                                 1,720,661 um2  1,720,661 um2  1,500,777 um2
cell area, fill aside                    711,459 um2    711,459 um2    671,477 um2
setup slack, slow corner                 +0.624 ns      +0.623 ns      +0.858 ns
hold slack, every corner                 +0.070 ns      +0.070 ns      +0.089 ns
clock slew, typical corner               142.2 ps       142.2 ps       134.3 ps
clock insertion, skew (own)              1.730, 0.350   1.730, 0.350   1.650, 0.329
worst ring or Chien-Forney stage         82.1%          82.1%          79.9%
power and clock power                    32.51, 7.24    32.51, 7.24    32.26, 6.92
tie cells, spare groups' included        5,788          5,788          927
wire length                              1.952 m        1.955 m        1.938 m
=======================================  =============  =============  =============

A rehearsal of ``.ci/run`` on a clean clone of 882610f with an empty HOME passed in 11.1
minutes alongside the derivative's part.
