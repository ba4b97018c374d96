r28: release run of commit 9d3e117
==================================

This run rebuilt a clean clone of commit 9d3e117 with ``make signoff`` (eight threads, 03:42 to
04:54 UTC, 72 minutes, ``make`` returned 0), and ran ``signoff run --release`` on each
configuration of the same build with six threads, side by side with it, once its final database
and views were built. Both final databases are byte for byte r27's. It was the first clean run of
``trial_flag`` with the scenario of a short packet after a change.

::

    make signoff:   SIGNOFF PASS bluefish_rsd: 32 passed; not applicable: frozen, levels
                    SIGNOFF PASS bluefish_rsd_eco: 33 passed; not applicable: levels
    --release:      SIGNOFF PASS bluefish_rsd: 32 passed; not applicable: frozen, levels
                    SIGNOFF PASS bluefish_rsd_eco: 33 passed; not applicable: levels

The record check passed 17 of 17 items for each configuration, and every own check of both
passed, the spare check's self-test among them.

A mutant that survived
----------------------

A release run leaves out the extra bench, so in the ECO's release run the scan-mode reset run
did not count, and one mutant of the reset synchronizer survived::

    16,all,survived,,"build/bluefish_rsd_eco/src/rtl/rsd_reset_sync.sv:21: u_reset_sync.rst_n inverted in '~rst_n', in the logic of u_chien_forney.rst"

Mutants caught fell to 96.7% (29 of 30), above the 85% bar, and branches to 99.25%. Only a run in
scan mode reaches the reset bypass. The next commit answers with a better test: the ECO's bench
runs the reset case in scan mode, and the functional-mode reset case becomes the extra bench,
since ``trial_flag`` already resets in mid-traffic through the synchronizer. On the working build,
``signoff run --only lock,design,bench,coverage,mutants`` then caught mutant 16 with the bench
run ``reset +scan_mode``. Release run r29 repeats the release on the commit that follows.
