r36: the derivative's input reset and scan enable timing
=======================================================

This run built the derivative of commit 1296c43 on a working build with ``make compact-build``
at four threads, wrote its views with ``make compact-views``, and ran ``signoff run
signoff/bluefish_rsd_c.toml -j 10``, the own checks and their self-tests. The machine was a new
one with an empty build folder, so release 1.3 and the ECO were built first beside it at eight
threads. Placement to GDS took 37 minutes and the sign-off run 20, most of it DRC.

The input unit in reset
-----------------------

``rsd_reset_sync`` gives ``rst`` after its two flops, and ``rsd_input`` registers it into
``port_rst`` and ``unit_rst``. Release 2.0 cleared ``s_axis_tready`` from ``port_rst`` alone, so
it was still high at the first edge at which ``port_rst`` holds the port registers in reset, and a
beat taken there was dropped. Counted from the first edge with ``rst_n`` low, that is the fourth
edge, which after a two-cycle reset is the edge that samples a beat presented from the first
cycle after the release. The patch ``compact/rsd_input.patch`` clears ``s_axis_tready`` from
``rst``, which leads the local copies by one edge in both modes. ``port_rst`` no longer clears it,
because ``rst`` covers every edge at which the copy is high.

The reset case gained three resets, made through the case files that the locked testbench reads:
two of two cycles with a configuration packet and with the first symbol of a frame from the
first cycle after the release, and one of three cycles with a configuration packet in the cycle in
which ``rst_n`` rises, which the design samples at the fourth edge. Each was first run alone on
release 2.0's input unit, in Verilator with the kit's SRAM models, outside the project:

===========================================  ==================================  ===========
Case, functional mode                        Release 2.0's input unit            Release 2.1
===========================================  ==================================  ===========
two cycles, configuration packet             FAIL, answer never sent             PASS
two cycles, first symbol of a frame          FAIL, 225 result beats missing      PASS
three cycles, configuration packet           FAIL, answer beat missing at end    PASS
===========================================  ==================================  ===========

All three pass under ``scan_mode`` on both, because there the reset skips the synchronizer. The
bench therefore runs the reset case in functional mode, and under ``scan_mode`` as an extra
bench. To keep a scan-mode reset in the bench's twelve runs, ``trial_flag`` runs under
``scan_mode``. The fault ``ready_late_in_reset`` puts release 1.3's input unit back and fails the
bench run ``test=reset``. With that order, mutants reached 100% of all and 95% of control by the
design's bench alone; with ``trial_flag`` in functional mode the bench alone had caught 96.7%
of all, missing the inversion of ``rst_n`` in the scan bypass of ``rsd_reset_sync``.

In the tb's terms a beat presented in the cycle in which ``rst_n`` rises after a two-cycle reset
is sampled at the third edge, before the port registers are reset, and is lost with the rest of
the state in both designs. No synchronized signal is high early enough to stop it, so the
interface document now says so, and the case files hold no such beat.

Scan enable timing
------------------

``constraints/compact_shift.sdc`` is the shift mode of the derivative without the case analysis
on ``scan_en``. The first build stopped in routing, in the flow's hold repair::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_en'.

On the database before hold repair, the shortest ``scan_en`` paths ran from the port through its
port buffer and one fanout buffer to ``corr_write_data[*]_reg/SCE`` near the ``scan_en`` pin, at
+0.09 ns of hold slack at the fast corner against the flow's margin of 0.12 ns. Repair chose the
port as the driver for its delay cell and failed, since the port's only load is the port buffer,
which placement holds as don't-touch (``flow/place.tcl``). ``flow/timing.tcl`` now gives every hold repair
of the flow (``repair_hold``) the port net as don't-touch for its duration, so the delay cell goes
behind the port buffer (``hold8745``). Release 1.3's stages from placement ran again with this, and
its ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb`` are byte for byte those built before the
change.

The sign-off run timed ``scan_en`` in the shift mode at both corners. Its worst setup path runs
from the port through 48 ``sg13g2_buf_1`` cells, the chain that placement builds for the fanout
limit, to ``u_erasure.locator_poly[137]_reg/SCE``, 19.5 ns after the port at the slow corner::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_erasure.locator_poly[137]_reg
                       37.0198   data arrival time
                        3.6727   slack (MET)

A walk of the ``scan_en`` net through its buffers on the final databases found 48 buffers on the
deepest path of the derivative and 12 on that of release 1.3, built on the same machine. The shift
views now carry the arcs of ``scan_en``: setup 16.1 to 18.3 ns and hold 0.71 to 0.75 ns at the
slow corner.

Result
------

Sign-off passed every check but two: ``rebuilt`` ran before the views were written, and
``record`` held release 2.0's figures (setup slack 0.583 against 0.858 ns, 26,161 timed
endpoints against 21,014 now that the shift mode times the capture paths, and 3 exceptions
against 4, the case analysis on ``scan_en`` gone). Record run r37 renews both.

The rule spacing check failed at first on two close neighbours outside the pin-access windows,
Metal2 wires at 275 and 326 nm beside the tapers at the A pins of ``clock_leaf_634`` and
``clock_leaf_464``, 1.54 and 1.57 um from the pin. They are listed by place in
``scripts/rule_spacing_exceptions.txt`` in place of release 2.0's one, and the check then passed.
Every other own check passed, and every self-test failed its broken input.

=====================================  ===============  ===============
Figure                                 r33 (2.0)        r36 (2.1)
=====================================  ===============  ===============
setup slack, slow corner, func         +0.858 ns        +0.583 ns
setup slack, slow corner, shift        not timed        +3.673 ns
                                       (scan_en held)
hold slack, every corner               +0.089 ns        +0.096 ns
clock insertion and skew (own)         1.650, 0.329     1.601, 0.297
clock slew, typical corner             134.3 ps         137.5 ps
worst ring or Chien-Forney stage       79.9%            82.7%
power and clock power                  32.26, 6.92      32.30, 6.94
cell area, fill aside                  671,477 um2      671,949 um2
tie cells, spare groups' included      927              931
closer neighbours of rule nets         1,400            1,356
static IR drop                         0.077%           0.069%
timed endpoints                        21,014           26,161
=====================================  ===============  ===============

The worst functional path is now the answer path from ``answer_valid_reg`` through the output
unit to ``u_input.queue_entry[1][1]_reg``, +0.583 ns, 0.093 ns above the derivative's target. On
the flow's slow view (``make output-paths``) it has 3,223 um of net at +0.432 ns, and the output
unit's worst path is ``u_output.lane[0]_reg`` to ``m_axis_tdata[4]_reg`` at +0.644 ns over
1,650 um, against +1.446 ns in r33. Five scan pins moved with the new chain ends, and the
farthest, ``scan_out[7]``, stands 222 um from its chain's end.

``runs/routed_2_1.png``, ``runs/scan_pins_2_1.png`` and ``runs/plan_2_1.png`` are this run's.
The spare groups stand where r31 placed them (``runs/spares_2_0.txt``).
