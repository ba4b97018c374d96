r27: the record run of release 1.4
==================================

This run rebuilt both configurations from a clean clone of commit 54c9c19 with ``make signoff
SIGNOFF_ARGS=--record`` and eight threads, from 02:32 to 03:36 UTC (64 minutes): release 1.3's
flow to GDS and its sign-off, then the ECO on a copy of that final database and the ECO's
sign-off, and the own checks of both. ``make`` returned 0. Release 1.3's final database is byte
for byte r24's, and the ECO's final database byte for byte r26's. The record added the ECO
configuration's rows to ``runs/signoff.csv`` and left release 1.3's rows as they were.

Verdicts
--------

::

    SIGNOFF PASS bluefish_rsd: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS bluefish_rsd_eco: 32 passed; not applicable: levels, record

Every own check of both passed, the spare check of the ECO with its list of 20 used spares, and
the spare check's self-test failed the check, as it must, on the list with ``spare_31_mux2`` left
off and on no list::

    PASS  used spares                        20 spare cells in 4 groups listed in build/bluefish_rsd_eco/reports/eco_spares_used.txt
    eco-check-spares-self-test: PASS, the check failed on a used spare left off the list and without the list

The bench of this run held the cases of commit 54c9c19. The ``trial_flag`` scenario with a short
packet after a change came later, from the design review, and release run r28 is its first
clean run. On the working build it passed the bench and the gate simulation, and both faults
still failed it (``signoff run --only bench,gatesim,coverage,mutants,faults``).

Against release 1.3
-------------------

===================================================  ===============  ===============
Figure                                               r23 (1.3)        r27 (1.4 ECO)
===================================================  ===============  ===============
spare cells used                                     none             20: 4 flops, 4 MUX2, 4 NOR2,
                                                                      3 XOR2, 3 INV, 1 NAND2, 1 BUF
cells added, removed, moved, resized                 n/a              0, 0, 0, 0
nets rerouted (``frozen``)                           n/a              58
logic cells (sign-off)                               32,811           32,827
registers (sign-off)                                 5,072            5,076
setup slack, slow corner                             +0.624 ns        +0.623 ns
hold slack, fast corner                              +0.070 ns        +0.070 ns
slack through the new cells (flow extraction)        n/a              setup +2.720 ns, hold +0.200 ns
insertion delay, SRAM pins in (own check)            1.730 ns         1.730 ns
skew, SRAM pins in (own check)                       0.350 ns         0.350 ns
clock slew, typical corner                           142.2 ps         142.2 ps
power, sustained workload                            32.51 mW         32.51 mW
clock power, sustained workload                      7.24 mW          7.24 mW
worst stage                                          82.1%            82.1%
wire length                                          1,952,462 um     1,954,833 um
LEF                                                  1.1's            1.3's, byte for byte
===================================================  ===============  ===============

The worst setup path is still release 1.3's, from ``u_output.lane[0]_reg`` to
``m_axis_tdata[5]_reg``, and no new cell is on it. Equivalence with the patched RTL, synthesized
unit by unit, was proved with no undecided point. In the ``rtl`` check, 31 of 16,440 compare
points rest on random cycles, as in release 1.3 (32 of 16,430).

What was not checked
--------------------

The spacing of the clock nets of the double-spacing rule is not checked by sign-off or by a
project script, so the 13 neighbours closer than the rule that the design review counted in this
layout stand unchecked. No capture pattern was generated, so the masking that the integration
notes ask for was not tried.
