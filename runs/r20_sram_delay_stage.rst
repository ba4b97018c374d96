r20: a delay stage on each SRAM clock
=====================================

This run continued r19's checkout from the clock tree stage with one ``sg13g2_buf_1`` added
between the driver and the leaf of each SRAM clock, the SRAM heads sized through three cells in
place of two, and a lead of 0.22 ns (six threads, ``make gds check-clock``, 20:57 to 21:39 UTC).
Sign-off was not run.

At the clock tree stage the heads took ``sg13g2_buf_8`` and the SRAM pins landed 0.14 to 0.17 ns
ahead of the register mean, later than the 0.22 ns aimed at, because the delay stage adds more
than the largest head can take back. The routed tree gave::

    latency min / mean / max      1.410 / 1.588 / 1.711 ns
    PASS  insertion delay 1.711 ns (limit 2.7 ns, plan budget 2.4 ns)
    PASS  skew 0.301 ns (limit 0.6 ns, plan budget 0.5 ns)

The earliest pins are now the reset synchronizer's two stages (1.410 ns), which have a group of
their own, and then ``u_corr_ram`` (1.435 ns). The skew of 0.301 ns is 0.057 ns under release
1.1's, and the insertion delay of 1.711 ns is within 1% of it.

The ECO stage's own timing, which gives the ring and Chien-Forney capture registers 0.95 ns of
setup uncertainty for the stage aim, ended at -0.088 ns on one Chien-Forney sum register with
one slew miss, where r19 ended at +0.175 ns. That figure is the stage aim of 87%, not sign-off's
setup, and the stage check allows 90%. Sign-off was not run on this layout, so hold at the SRAM
inputs with the later SRAM clocks was first measured in r21.
