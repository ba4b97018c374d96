r18: release run of commit 632e57d
==================================

This run rebuilt a clean clone of commit 632e57d with ``make signoff`` (eight threads, 16:36 to
17:39 UTC, ``make`` returned 0), then ran ``signoff run --release`` on both configurations of the
same build (to 17:51). Both final databases (release 1.1's ``6_final.odb`` and the ECO's
``7_final.odb``) are byte for byte those of r17; the ECO's GDS differs from r17's only in its
header bytes.

Verdicts
--------

From the logs::

    make signoff, release 1.1:   SIGNOFF PASS bluefish_rsd: 31 passed; not applicable: frozen, levels, faults
    make signoff, ECO:           SIGNOFF OPEN bluefish_rsd_eco1 (not signed off): 32 passed; open: equiv; not applicable: levels
    --release, release 1.1:      SIGNOFF PASS bluefish_rsd: 31 passed; not applicable: frozen, levels, faults
    --release, ECO:              SIGNOFF FAIL bluefish_rsd_eco1 (not signed off): 32 passed; failed: equiv; not applicable: levels

The record check passed 17 of 17 items in each configuration against the ``runs/signoff.csv`` of
the commit. Under ``--release`` nothing may be open, so the ECO's one pending row, the two
registers that ``equiv`` leaves undecided (``u_chien_forney.sum_numerator[1][4]_reg`` and
``[2][2]_reg``), fails there. Every other check of the ECO passed, among them ``frozen`` (6 of 6),
``goals`` (9 of 9), ``faults`` (1 of 1), ``bench``, ``mutants``, ``rtl``, DRC and LVS.

Own checks
----------

Every own check passed at both configurations: scan shift through eight chains of 5,065 flops,
the four-state check, insertion delay 1.697 ns (1.698 ns on the ECO) and skew 0.358 ns, the
stage, fanout and utilization checks, and ``make eco1-check-points``, which proved the two
undecided points and the eight count registers and passed its self-tests (a broken gate in each
cone and release 1.1's layout at the count registers both found).
