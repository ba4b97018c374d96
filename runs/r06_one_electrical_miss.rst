r06: every check but one capacitance pin
========================================

This run rebuilt the macro from a clean clone of commit c935674 (``make signoff
SIGNOFF_ARGS=--record``, eight threads), with the fixes that run r05 called for: slew repair with
a 40% margin before and after hold repair at global route, a buffer at each scan output, and no
read-port registers in synthesis. It ran to its end. The verdict was ``SIGNOFF FAIL`` on
electrical alone, and every own check passed.

Sign-off checks
---------------

From the sign-off log::

    FAIL  electrical   17 of 19 items passed, 183 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input7376/X 328.5 fF
            (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst input7376/X 328.5 fF
            (at most 300)
    PASS  slack        30 of 30 items passed, 185 s
    PASS  rtl          7 of 7 items passed, 523 s
    PASS  lvs          12 of 12 items passed, 644 s
    PASS  drc          3 of 3 items passed, 2470 s
    SIGNOFF FAIL bluefish_rsd (not signed off): 28 passed; failed: electrical; not applicable:
    frozen, rebuilt, levels, faults, record

``input7376`` is the port buffer of ``scan_in[7]``. Chain 7 runs through the east strip of the
core, and the scan pins sit at the west end of the south edge, so the buffer drives about 1.4 mm
of wire to the chain's first flop.

============================  ============  ============  ====================================
Figure                        r04           r06           Note
============================  ============  ============  ====================================
setup slack, slow corner      +0.485 ns     +0.382 ns     func mode
hold slack                    +0.054 ns     +0.048 ns     fast corner, worst of all six
clock skew (sign-off)         0.587 ns      0.388 ns      registers only
port register spread          n/a           0.143 ns      slow corner, against 0.5 ns
slew misses                   8             0
capacitance misses            1             1             scan_in[7] port buffer
DRC markers                   0             0             2,470 s
IR drop, worst rail           0.13%         0.10%
power                         47.1 mW       49.6 mW       workload run, typical corner
cells (size check)            n/a           33,006        buffers and ties aside
utilization                   59.6%         60.1%         cells, diodes and macros
============================  ============  ============  ====================================

Own checks
----------

==========================  ======  =====================================================
Check                       Result  Figure
==========================  ======  =====================================================
scan shift                  pass    5,065 of 5,065 flops on eight chains, 0 mismatches
four-state after reset      pass    0 of 2,171 cycles with an unknown control output
clock insertion delay       pass    2.699 ns against 2.7 ns
clock skew, SRAM pins in    pass    0.452 ns against 0.6 ns
per-stage use               pass    worst 89.9% (Chien-Forney sum), worst ring cell 83.2%
fanout                      pass    worst flop 24 loads (a Chien-Forney write select)
utilization                 pass    55.3% placed
==========================  ======  =====================================================

The clock insertion delay, the Chien-Forney sum stage and the fanout all pass within 1 ps, 0.1%
and 0 loads of their limits. They are weaknesses of this result, not margins.

Diagnosis and fix
-----------------

The global-route repair held capacitance to 80% of the limit on the estimate, whose Metal5
capacitance is about 0.64 of the extracted value. The margin is now 50%, on both repair calls
(commit 3c627d0).

The latest registers are those of ring cell 7, whose gate took six balancing buffers and ended
level with the latest group's mean, but with a wider spread above it (2.63 ns at the clock tree
stage, 2.699 ns extracted). The balancing step delays early groups and never shortens the latest
one, so the insertion delay is set by the deepest gated branch and by the spread of the groups
that are brought up to it.
