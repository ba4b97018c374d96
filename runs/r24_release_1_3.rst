r24: the release run of release 1.3
===================================

This run built a clean clone of commit a33c396 with ``make synth-units gds`` (eight threads, 23:50
to 00:12 UTC), updated the checkout to the release commit 9de2a58, which adds r23's record and
changes no input of the flow, and ran ``make views`` there, which rebuilt only the view reports.
It then ran ``make signoff`` and ``signoff run signoff/bluefish_rsd.toml --release`` side by side
on the same build (eight and six threads, 00:21 to 00:46). The final database is byte for byte
r23's.

Verdicts
--------

From the logs::

    make signoff:   SIGNOFF PASS bluefish_rsd: 32 passed; not applicable: frozen, levels
    --release:      SIGNOFF PASS bluefish_rsd: 32 passed; not applicable: frozen, levels

The record check passed 17 of 17 items against r23's ``runs/signoff.csv``, and ``rebuilt`` passed
5 of 5. Under ``--release`` nothing was left open and no check was left out.

Own checks
----------

Every own check passed after ``make signoff``, as in r23: scan shift of 5,072 flops in eight
chains with the 69 spare flops left out, the four-state check, insertion delay 1.730 ns and skew
0.350 ns with the SRAM clock pins, the worst stage at 82.1%, 24 loads at most, and the spare
groups on the final database. The clock power breakdown matched sign-off's 7.24 mW.

A CI rehearsal, ``.ci/run`` on a clean clone of 9de2a58 with an empty home, passed in 8 minutes
16 seconds beside these runs.
