r23: the record run of release 1.3
==================================

This run built a clean clone of commit a33c396 with ``make gds views`` (eight threads, 23:28 to
23:49 UTC), then ran ``make signoff SIGNOFF_ARGS=--record`` in the same checkout (23:50 to 00:14),
which rebuilt no stage, since every stage's inputs were unchanged. The views that it built equal
the committed ones, which came from a clean build of commit 6f4f042, byte for byte.

A first attempt on commit 017959a gave ``SIGNOFF FAIL`` on ``grid`` and ``ir``::

    fail pins: 2 supply pins are on no net of their kind (global_connect ties cells that were
    added late): scan_en_port_buffer6211/VDD, scan_en_port_buffer6211/VSS

The scan_en port buffer was held dont_touch before ``global_connect`` ran, and ``global_connect``
skips such cells. Commit a33c396 connects its supplies first. Every other check of that attempt
passed.

Verdict
-------

::

    SIGNOFF PASS bluefish_rsd: 31 passed; not applicable: frozen, levels, record

``rebuilt`` passed 5 of 5, so the LEF equals release 1.1's and the four new Liberty views equal
the rebuilt ones. ``equiv`` passed with no undecided point, ``faults`` caught
``count_not_cleared`` with bench run ``short_count``, and ``goals`` passed 6 of 6. The record
renewed ``runs/signoff.csv``, and the rows of release 1.2's ECO configuration, which no longer
exists, were taken out of it.

Own checks
----------

Every own check passed: scan shift of 5,072 flops in eight chains with the 69 spare flops left
out, the four-state check, insertion delay 1.730 ns and skew 0.350 ns with the SRAM clock pins,
the worst stage at 82.1% (Chien-Forney sum), 24 loads at most after placement, utilization
56.1% placed, and the spare groups on the final database::

    PASS  spare groups        69 groups of 69 planned, each 1 sg13g2_sdfrbpq_1, 1 sg13g2_xnor2_1, ...
    PASS  spare spread        covering radius 99.1 um over the rows (limit 105 um)
    PASS  spare area          11643 um2, 1.66% of 699816 um2 of design cells (limit 2.0%)
    PASS  spare pins off live nets   inputs on 207 spare ties of at most 8 loads, outputs open;
                              exception: 69 spare flop clocks on the clock

Against release 1.1
-------------------

=========================================  ============  ============
Figure                                     r15 (1.1)     r23 (1.3)
=========================================  ============  ============
cells, buffers and ties aside              33,006        32,811
cells synthesized                          38,585        38,408
spare cells                                none          828
cell area, placed, spares included         695,697 um2   711,459 um2
utilization, final                         56.8%         57.7%
setup slack, slow corner                   +0.541 ns     +0.624 ns
hold slack, fast corner                    +0.072 ns     +0.070 ns
worst stage                                85.0%         82.1%
insertion delay, SRAM pins in              1.697 ns      1.730 ns
skew, SRAM pins in                         0.358 ns      0.350 ns
clock slew, typical corner                 145.3 ps      142.2 ps
power                                      31.47 mW      32.51 mW
clock power                                6.72 mW       7.24 mW
=========================================  ============  ============

The worst setup path runs from ``u_output.lane[0]_reg`` to ``m_axis_tdata[5]_reg`` at +0.624 ns,
the same kind of path as release 1.1's worst. A ``sg13g2_nand3_1`` drives 70 fF at 0.96 ns of slew
on it, because the output unit's logic sits some 400 um from the output registers at the east
edge. It was not changed in this release.

Synthesis comparison
--------------------

``make synth-compare`` on the same commit (a checkout of its own, 61 s) gave::

    unit                cells_A      only_A      only_B        type connections  verdict
    (top)                   141           0           0           0           0  same
    u_chien_forney        10842           0           0           0           0  same
    u_input                 641          10           6         316         631  allowed
    u_me_ring             11025           0           0           0           0  same
    ...
    PASS: no difference outside u_input
    synth-compare: PASS, only u_input differs, and the comparison fails when u_input is not allowed

Every unit other than ``u_input``, and the top, came out the same. The netlist of that checkout
equals the one of r21's build byte for byte, although the two were built in different folders.
