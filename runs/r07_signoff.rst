r07: SIGNOFF PASS
=================

This run rebuilt the macro from a clean clone of commit 3c627d0 (``make signoff
SIGNOFF_ARGS=--record``, eight threads). Its only change against run r06 was the 50%
capacitance margin of the global-route repair. The verdict was ``SIGNOFF PASS``, and every own
check passed. The run wrote ``runs/signoff.csv``, which later runs are held to. The picture of its
routed macro is ``routed.png`` in this folder.

Sign-off checks
---------------

From the sign-off log::

    PASS  electrical   19 of 19 items passed, 153 s
    PASS  slack        30 of 30 items passed, 158 s
    PASS  clocks       10 of 10 items passed, 235 s
    PASS  gatesim      22 of 22 items passed, 279 s
    PASS  routing      6 of 6 items passed, 471 s
    PASS  rtl          7 of 7 items passed, 564 s
    PASS  lvs          12 of 12 items passed, 696 s
    PASS  drc          3 of 3 items passed, 2416 s
    SIGNOFF PASS bluefish_rsd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The command gave its reasons for the checks not applicable: the configuration freezes nothing,
no ``[[rebuilt]]`` view is listed, no macro is a hardened block, no ``[[fault]]`` is listed, and
the record's 15 figures were written to ``runs/signoff.csv``, not compared.

============================  ============  ============  ====================================
Figure                        r06           r07           Note
============================  ============  ============  ====================================
setup slack, slow corner      +0.382 ns     +0.430 ns     func mode
hold slack                    +0.048 ns     +0.051 ns     fast corner, worst of all six
worst slew, slow corner       n/a           0.494 ns      u_frame_ram1 A_DIN[7], limit 0.595
capacitance misses            1             0
clock skew (sign-off)         0.388 ns      0.386 ns      registers only
port register spread          0.143 ns      0.147 ns      slow corner, against 0.5 ns
clock slew                    111.4 ps      110.5 ps      typical corner, limit 150 ps
DRC markers                   0             0             2,416 s
IR drop, worst rail           0.10%         0.10%
power                         49.6 mW       49.6 mW       of which 24.5 mW in the clock tree
cells (size check)            33,006        33,006        buffers and ties aside
cell area                     751,064 um2   751,290 um2   with the tree and repair buffers
utilization                   60.1%         60.1%         cells, diodes and macros
============================  ============  ============  ====================================

Own checks
----------

==========================  ======  =====================================================
Check                       Result  Figure
==========================  ======  =====================================================
scan shift                  pass    5,065 of 5,065 flops on eight chains, 0 mismatches
four-state after reset      pass    0 of 2,171 cycles with an unknown control output
clock insertion delay       pass    2.698 ns against 2.7 ns
clock skew, SRAM pins in    pass    0.450 ns against 0.6 ns
per-stage use               pass    worst 89.1% (Chien-Forney sum)
fanout                      pass    worst flop 24 loads (a Chien-Forney write select)
utilization                 pass    55.3% placed
==========================  ======  =====================================================

Weak points
-----------

The macro passes, but three figures sit at their limits and can flip on a small change:

* The clock insertion delay is 2 ps under its limit. Its latest registers are syndrome
  registers at 2.698 ns (in r06 they were ring cell 7's). Balancing only delays early branches,
  so the latest branch after it sets the insertion delay. Shortening the deepest gated branches
  (the Chien-Forney unit has 1,028 registers on one gate) would lower the target for all of them.
* The Chien-Forney sum stage uses 89.1% of the period against 90%.
* One write-select register drives exactly 24 loads, the limit.
