r38: release run of release 2.1
===============================

This run rebuilt a clean clone of commit 5271800 with ``make signoff NUM_THREADS=8``, one command
for all three configurations, and then ran ``signoff run --release -j 5`` on each of them side by
side. ``make signoff`` took 2 hours 3 minutes and exited 0, and the three release runs 12 minutes.

A first attempt on commit 396ff6a was stopped 15 minutes in, when a review of the change found two
wording faults in the interface and the integration notes, and commit 5271800 fixed them. One
OpenROAD process of that attempt outlived the stop in its deleted folder. It wrote four lines into
the new run's log (``eco.tcl, 16 couldn't write file``) and exited, and wrote nothing into the new
build, whose final databases are those below.

==========================  ==============================  ==============================
Configuration               ``make signoff``                ``--release``
==========================  ==============================  ==============================
``bluefish_rsd`` (1.3)      SIGNOFF PASS, 32 checks         SIGNOFF PASS, 32 checks
``bluefish_rsd_eco`` (1.4)  SIGNOFF PASS, 33 checks         SIGNOFF PASS, 33 checks
``bluefish_rsd_c`` (2.1)    SIGNOFF PASS, 32 checks         SIGNOFF PASS, 32 checks
==========================  ==============================  ==============================

Every own check passed. The self-tests that ``make signoff`` runs, the ECO's spare check and the
derivative's tie, rule spacing and floorplan checks, each failed on its broken inputs, the rule
spacing one on release 1.3's final database as well. The derivative's own checks gave what
r36 gave: insertion delay 1.601 ns, skew 0.297 ns, 931 ties, no unlisted close neighbour of the
1,356, 5,076 flops on the chains.

The final databases are byte for byte those of the working build of r36 and r37:

=====================================  ====================================================================
File                                   SHA-256
=====================================  ====================================================================
``build/bluefish_rsd/6_final.odb``     ccbd01d75a514a4ed6ba8a59cea13e8985066645cfd6135451dacd55f01a613e
``build/bluefish_rsd_eco/7_final.odb`` 19039423f48a147d4a33647b034922b6ec49b35277e3c2f42b95109a7d649d6f
``build/bluefish_rsd_c/6_final.odb``   1b718954a729424a632f1fa68c1df502ed7df5bf38b2ffccd93c7b51eb0c1778
=====================================  ====================================================================

The GDS files were not compared with the working build's, because their header carries the date.
A rehearsal of ``.ci/run`` on a clean clone of 396ff6a with an empty HOME passed in 721 seconds.
Commit 5271800 changes only documents against it.
