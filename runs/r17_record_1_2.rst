r17: record run of release 1.2
==============================

This run rebuilt both configurations from a clean clone of commit 6a9101f with ``make signoff
SIGNOFF_ARGS=--record`` and eight threads, from 14:20 to 15:20 UTC: release 1.1's flow to GDS
and its sign-off, then the short-packet count ECO on a copy of 1.1's final database and the ECO's
sign-off, and the own checks of both. ``make`` returned 0. The ``runs/signoff.csv`` that it wrote
is byte for byte the committed one (rows of r16 for the ECO and of r14 for release 1.1), and both
final databases (``6_final.odb`` and the ECO's ``7_final.odb``) are byte for byte those of the
working build that r16 read.

Sign-off verdicts
-----------------

From the log::

    SIGNOFF PASS bluefish_rsd: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN bluefish_rsd_eco1 (not signed off): 31 passed; open: equiv; not applicable: levels, record

In the ECO configuration, ``frozen`` passed with 0 changes to ports, pins, pin order, outline,
clock tree and placement, and the figures 9 cells added, 0 removed, 0 resized, 0 moved and 24 nets
rerouted; ``goals`` passed 9 of 9, ``faults`` 1 of 1 (release 1.1's input unit put back fails
``bench:run/test=short_count``), ``bench`` 15 of 15, ``mutants`` with all 30 of 30 caught and 19 of
20 in control (survivor 106 as before), DRC and LVS clean. ``equiv`` proved ports, 13 outputs,
clocks, resets and 770 macro inputs, and left two registers undecided:
``u_chien_forney.sum_numerator[1][4]_reg`` and ``[2][2]_reg``, the row in ``tb/pending``.

==============================  ==========  ==========
Figure                          1.1         ECO
==============================  ==========  ==========
setup slack, slow corner        +0.5406 ns  +0.5406 ns
hold slack, fast corner         +0.0717 ns  +0.0717 ns
clock slew                      145.289 ps  145.289 ps
clock skew (sign-off)           0.2534 ns   0.2488 ns
power, sustained workload       31.466 mW   31.468 mW
clock power                     6.720 mW    6.720 mW
static IR drop                  0.062%      0.062%
==============================  ==========  ==========

Own checks
----------

Every own check passed at both: eight chains shift 5,065 flops, no unknown control output in
2,171 cycles after reset, insertion delay 1.697 ns (1.698 ns on the ECO) and skew 0.358 ns, worst stage 85.0% (the
Chien-Forney sum), 24 loads at most, utilization 55.4%. The new stand-in for the two undecided
points, ``make eco1-check-points`` (``scripts/check_points.py``), proved
``sum_numerator[1][4]`` (184 and 260 cells, 144 cut points, 1.6 s) and ``[2][2]`` (208 and 279
cells, 153 cut points, 2.2 s) and the eight count registers ``u_input.answer_new[0..7]``. Its
self-tests passed: one inverted gate in each of the ten layout cones was found, and release 1.1's
layout netlist differed from the patched synthesis at each of the eight count registers.
