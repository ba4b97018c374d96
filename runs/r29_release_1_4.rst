r29: release run of release 1.4
===============================

This run rebuilt a clean clone of the release commit f9e176f with ``make signoff`` (eight
threads, 05:01 to 06:11 UTC, 71 minutes, ``make`` returned 0), and ran ``signoff run --release`` on each
configuration of the same build with six threads, side by side with it, once its final database
and views were built. Release 1.3's final database is byte for byte r27's and r28's, and so is
the ECO's.

::

    make signoff:   SIGNOFF PASS bluefish_rsd: 32 passed; not applicable: frozen, levels
                    SIGNOFF PASS bluefish_rsd_eco: 33 passed; not applicable: levels
    --release:      SIGNOFF PASS bluefish_rsd: 32 passed; not applicable: frozen, levels
                    SIGNOFF PASS bluefish_rsd_eco: 33 passed; not applicable: levels

The record check passed for each configuration against r27's rows, and every own check of both
passed, the spare check with its 20 listed spares and its self-test among them. In the ECO's
release run the bench runs the reset case in scan mode, and mutant 16 of r28 is caught: mutants
100% (30 of 30), control 95% (19 of 20, the known survivor in the ring cell), branches 99.5%.

Figures of the ECO's release run, against r23 (release 1.3), as in r27's table: setup +0.623 ns
(+0.624), hold +0.070 ns (+0.070), insertion 1.730 ns and skew 0.350 ns with the SRAM clock pins
(the same), clock slew 142.2 ps (the same), power 32.51 mW and clock power 7.24 mW (the same),
no cell added, removed, moved or resized, and 58 nets rerouted.
