r19: the count clear in the RTL, flat synthesis
================================================

This run built commit e5b1b4d, release 1.1's flow with the short-packet count clear in
``rsd_input`` and the clock tree's slew limit lowered from 0.22 to 0.21 ns, in a checkout of its
own with ``make synth-units gds`` and ``make signoff`` (six threads for the flow, eight for
sign-off, 19:25 to 20:42 UTC). Synthesis was still one flat run, and no spare cell was placed.
It was run to see what the new RTL and the slew limit do to the figures of release 1.1 before
the synthesis and the spare cells changed.

Sign-off gave ``SIGNOFF FAIL`` on two checks that were expected to fail: ``rebuilt``, because
the four Liberty views differ from release 1.1's (the LEF passed), and ``record``, because the
setup slack moved out of the recorded tolerance. The lock check was not applicable, as the
checkout had no locked limits beside it. Every other check passed, ``equiv`` among them with no
undecided point.

=================================  ===========  ===========
Figure                             r15 (1.1)    r19
=================================  ===========  ===========
setup slack, slow corner           +0.541 ns    +0.902 ns
hold slack, fast corner            +0.072 ns    +0.042 ns
clock slew, typical corner         145.3 ps     134.0 ps
insertion delay, SRAM pins in      1.697 ns     1.715 ns
skew, SRAM pins in                 0.358 ns     0.394 ns
power                              31.47 mW     31.36 mW
clock power                        6.72 mW      6.64 mW
=================================  ===========  ===========

The lower slew limit brought the clock slew 11 ps down. The skew with the SRAM clock pins rose
past release 1.1's by 10%. The check printed the earliest pins and the latest::

    earliest pins
       1.321 ns  u_corr_ram.u_macro/A_CLK
       1.331 ns  u_frame_ram1.u_macro/A_CLK
    latest pins
       1.715 ns  u_me_ring.g_cell[4].u_cell.loc_u_delay[1]_reg/CLK

That skew runs from the earliest SRAM clock pin to the latest register, and the SRAM clocks were
0.265 ns ahead of the register mean. At the clock tree stage the SRAM heads had already taken
the sizes that came nearest to the 0.3 ns lead, and a first trial with a 0.25 ns lead moved
nothing, since even the smallest head left the SRAM pins as early (0.384 ns of skew after
routing). The fix in r20 adds one delay stage below each SRAM head.

The worst setup path no longer starts at ``u_output.position[1]_reg``. It is an SRAM read
(``u_poly_ram.u_macro`` to ``poly_rdata[56]_reg``) at +0.902 ns.
