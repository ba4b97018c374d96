r21: first build with synthesis per unit and spare cells
=========================================================

This run built a clean clone of commit 4dbde15 with ``make gds views`` (eight threads, 21:49 to
22:10 UTC, 20 minutes), then ran ``signoff run`` on the same build with four threads (33 minutes).
It was the first build of the flow of release 1.3: synthesis per unit, 69 spare groups, the clock
slew limit of 0.21 ns and the SRAM delay stage.

The flow stopped in ``make views``, whose fanout report failed::

    flops 5139, mean loads 5.6, worst 28 (u_output.compute_run_reg)
    FAIL  2 flops above 24 loads
            28  u_output.compute_run_reg
            25  u_sequencer.g_start[1].start_reg

Synthesis per unit no longer shares gates between units, so these two flops drove more loads than
in the flat netlist. Commit d66af68 gives the sequencer's output start a third copy, one for each
status beat, and registers the output unit's burst flag twice from one next state, the copy
driving the port registers. The fanout report of a placement of that RTL gave 24 loads at most,
with both pairs listed as clones. Two other splits were tried first and dropped: a copy of the
flag for the position counter, which took only 3 of its loads, and four copies, which Yosys
merged with the unkept flag.

Sign-off gave ``SIGNOFF FAIL`` on ``rebuilt`` (the four Liberty views, as expected before they
are committed; the LEF equalled release 1.1's) and ``record``. Every other check passed:
``equiv`` with no undecided point and the 828 spare cells, 69 of them flops, in the layout,
``structure``, ``constrained``, ``lvs``, ``drc``, ``mutants`` and ``goals`` among them. The
project's clock check on the same build gave::

    latency min / mean / max      1.437 / 1.585 / 1.718 ns
    PASS  insertion delay 1.718 ns (limit 2.7 ns, plan budget 2.4 ns)
    PASS  skew 0.281 ns (limit 0.6 ns, plan budget 0.5 ns)

=================================  ===========  ===========
Figure                             r15 (1.1)    r21
=================================  ===========  ===========
setup slack, slow corner           +0.541 ns    +0.801 ns
hold slack, fast corner            +0.072 ns    +0.086 ns
clock slew, typical corner         145.3 ps     130.2 ps
power                              31.47 mW     32.11 mW
clock power                        6.72 mW      6.94 mW
=================================  ===========  ===========

Placement of the netlists of both synthesis methods, on the RTL of release 1.3 before the clones
(r19 for the flat run, this run for the runs per unit), gave::

    flat, r19:      worst setup slack +0.132 ns, design area 920,436 um2
                    u_chien_forney.sum_numerator[3][3]_reg/D  +0.132
                    u_chien_forney.sum_numerator[3][0]_reg/D  +0.436
                    u_chien_forney.sum_odd[3][0]_reg/D        +0.466
    per unit, r21:  worst setup slack +0.280 ns, design area 931,332 um2 with 11,643 um2 of spares
                    u_me_ring.g_cell[0].cell_out[31]_reg/D    +0.280
                    u_me_ring.g_cell[0].cell_out[23]_reg/D    +0.284
                    u_chien_forney.sum_numerator[3][4]_reg/D  +0.292

The worst placed paths are the same Chien-Forney sums and ring cell outputs in both, and the runs
per unit placed them with more slack, so the lost optimization across units cost no timing that
placement had to win back. The cost is in area and flops, given in the synthesis comparison of
r23.
