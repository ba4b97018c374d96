Runs
====

Each row is one run of the flow at the commit named. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.21 ns setup uncertainty, and are taken with ideal clocks until
the clock tree exists. Rows r08 and r10 give the ECO stage's figures on the flow's extraction.
Row r08 is timed at a 6.0 ns period, and in row r10 the ring and Chien-Forney registers carry
the flow's 0.95 ns stage uncertainty, as does row r22's WNS. Rows r17, r18 and r25 to r29 give
the ECO configuration's figures where a run signed off both, and rows from r30 on give the
compact derivative's. Row r30's WNS is placement's, with ideal clocks and the derivative's stage
uncertainty of 0.65 ns. A record of each run that
decided something follows the table.

=====  ========  ==============  ========  =======  ===============  ========  =====  ================
Run    Commit    Stage reached   WNS (ns)  TNS      Hold WNS (ns)    Overflow  DRC    Area (um2)
=====  ========  ==============  ========  =======  ===============  ========  =====  ================
r01    070eec0   synthesis       n/a       n/a      n/a              n/a       n/a    568,360 cells
r02    070eec0   placement       +0.975    0        -0.295 (fast)    n/a       n/a    580,009 cells,
                                                                                          248,412 macros
r03    86909ba   sign-off        +0.283    0        -0.047 (slow)    0         36856  739,506 cells,
                                                                                          248,412 macros
r04    624d646   sign-off        +0.485    0        +0.054 (fast)    0         0      737,269 cells,
                                                                                          248,412 macros
r05    84746b3   sign-off,       +0.480    0        +0.045 (fast)    0         n/a    740,674 cells,
                 stopped in DRC                                                           248,412 macros
r06    c935674   sign-off        +0.382    0        +0.048 (fast)    0         0      746,029 cells,
                                                                                          248,412 macros
r07    3c627d0   sign-off        +0.430    0        +0.051 (fast)    0         0      751,290 cells,
                                                                                          248,412 macros
r08    2f7f396   ECO stage on    -0.140    n/a      +0.035 (fast)    n/a       0      r07's routed
                 r07, 6.0 ns                                                              database
r09    09059ff   clock tree on   n/a       n/a      n/a              n/a       n/a    r07's placement
                 r07, 13 ways
r10    09059ff   final, trial    +0.131    0        +0.082 (fast)    n/a       0      n/a
r11    20ce8fe   sign-off        +0.691    0        +0.073 (fast)    0         0      744,695 cells,
                                                                                          248,412 macros
r12    b55cc53   sign-off and    +0.691    0        +0.073 (fast)    0         0      744,695 cells,
                 release                                                                  248,412 macros
r13    d30ad39   sign-off,       +0.541    0        +0.072 (fast)    0         0      695,697 cells,
                 working build                                                            248,412 macros
r14    d30ad39   sign-off        +0.541    0        +0.072 (fast)    0         0      695,697 cells,
                                                                                          248,412 macros
r15    d3a8ff2   sign-off and    +0.541    0        +0.072 (fast)    0         0      695,697 cells,
                 release                                                                  248,412 macros
r16    9596f53   ECO sign-off    +0.541    0        +0.072 (fast)    0         0      695,779 cells,
                 on r15, open                                                             248,412 macros
r17    6a9101f   sign-off of     +0.541    0        +0.072 (fast)    0         0      as r16
                 both, record
r18    632e57d   sign-off and    +0.541    0        +0.072 (fast)    0         0      as r16
                 release, both
r19    e5b1b4d   sign-off,       +0.902    0        +0.042 (fast)    n/a       n/a    see record
                 trial
r20    e5b1b4d   final, trial    n/a       n/a      n/a              n/a       n/a    see record
r21    4dbde15   sign-off        +0.801    0        +0.086 (fast)    n/a       n/a    see record
r22    d66af68   final           +0.079    0        +0.053 (fast)    n/a       n/a    see record
r23    a33c396   sign-off,       +0.624    0        +0.070 (fast)    0         0      711,459 cells,
                 record                                                                   248,412 macros
r24    9de2a58   sign-off and    +0.624    0        +0.070 (fast)    0         0      711,459 cells,
                 release                                                                  248,412 macros
r25    74172d7   ECO route,      n/a       n/a      n/a              n/a       0      as r24
                 three trials
r26    74172d7   ECO sign-off    +0.623    0        +0.070 (fast)    0         0      711,459 cells,
                 on r24                                                                   248,412 macros
r27    54c9c19   sign-off of     +0.623    0        +0.070 (fast)    0         0      711,459 cells,
                 both, record                                                             248,412 macros
r28    9d3e117   sign-off and    +0.623    0        +0.070 (fast)    0         0      711,459 cells,
                 release, both                                                            248,412 macros
r29    f9e176f   sign-off and    +0.623    0        +0.070 (fast)    0         0      711,459 cells,
                 release, both                                                            248,412 macros
r30    7eeeacb   derivative,     +0.393    0        n/a              0         n/a    896,102 cells
                 placement and                                                            and macros
                 global route
r31    6c246a6   derivative      +0.848    0        +0.073 (fast)    0         0      670,780 cells,
                 sign-off                                                                 248,412 macros
r32    6c246a6   sign-off of     +0.880    0        +0.087 (fast)    0         0      670,677 cells,
                 all three,                                                               248,412 macros
                 record
r33    b60be6d   derivative      +0.858    0        +0.089 (fast)    0         0      671,477 cells,
                 sign-off                                                                 248,412 macros
r34    882610f   sign-off of     +0.858    0        +0.089 (fast)    0         0      671,477 cells,
                 all three,                                                               248,412 macros
                 record
r35    5ef0e79   sign-off and    +0.858    0        +0.089 (fast)    0         0      671,477 cells,
                 release, all                                                             248,412 macros
                 three
r36    1296c43   derivative      +0.583    0        +0.096 (fast)    0         0      671,949 cells,
                 sign-off                                                                 248,412 macros
r37    4c61636   derivative,     +0.583    0        +0.096 (fast)    0         0      671,949 cells,
                 record                                                                   248,412 macros
r38    5271800   sign-off and    +0.583    0        +0.096 (fast)    0         0      671,949 cells,
                 release, all                                                             248,412 macros
                 three
=====  ========  ==============  ========  =======  ===============  ========  =====  ================

Records
-------

* ``r01_first_synthesis.rst``: cell count per unit and the choice of RING_CELLS.
* ``r02_first_placement.rst``: the first placement on the planned floorplan.
* ``r03_first_signoff.rst``: the first routed macro and its first full sign-off run. Its slack
  figures are sign-off's, with extracted parasitics and propagated clocks.
* ``r04_rebuild_signoff.rst``: a clean rebuild with the fixes of r03, open only on electrical
  and record once the stale pending rows are removed.
* ``r05_balanced_tree.rst``: the balanced clock tree and the r04 fixes; electrical and RTL
  comparison misses with their causes, stopped during DRC.
* ``r06_one_electrical_miss.rst``: every check passes but one port buffer's capacitance.
* ``r07_signoff.rst``: the same design with a wider capacitance margin at global route:
  ``SIGNOFF PASS`` and every own check passes.
* ``r08_eco_side_run.rst``: the ECO stage repairs setup on r07's routed database timed at 6.0 ns
  and routes the change without a marker.
* ``r09_clock_structure.rst``: thirteen clock structures on r07's placement, and the one the flow
  keeps (gate copies, longer steps, smaller buffers, split drivers).
* ``r10_closure_trial.rst``: the closure flow to the final database. Setup repair at global route
  follows from it, and the ECO stage fixes the stages past their aim.
* ``r11_closure_signoff.rst``: the closure run under the current limits: ``SIGNOFF PASS``, every
  own check passes, insertion delay 2.155 ns, skew 0.456 ns, worst stage 83.2%.
* ``r12_release.rst``: the release run of commit b55cc53, equal to r11, with the record, the
  rebuilt views and the release bars passing.
* ``r13_clock_power.rst``: where the clock power of r11 went, two trial trees on r11's placement,
  and the first full run of the scripted clock tree: clock power 6.72 mW against 20.93 mW.
* ``r14_record.rst``: the record run of release 1.1 from a clean clone.
* ``r15_release.rst``: the release run of commit d3a8ff2, equal to r14, with the record, the
  rebuilt views and the release bars passing.
* ``r16_short_count_eco.rst``: the short-packet count ECO on release 1.1's routed database,
  nine cells and 24 nets rerouted, every check passing but two undecided equivalence points.
* ``r17_record_1_2.rst``: the record run of both configurations from a clean clone of commit
  6a9101f: release 1.1 ``SIGNOFF PASS``, the ECO ``SIGNOFF OPEN`` on the two undecided points,
  which the new own check proves.
* ``r18_release_1_2.rst``: the release run of commit 632e57d: release 1.1 ``SIGNOFF PASS`` with and
  without ``--release``; the ECO ``SIGNOFF OPEN`` on the equivalence row, and ``SIGNOFF FAIL``
  under ``--release``, where nothing may be open.
* ``r19_rtl_count_trial.rst``: the count clear in the RTL with the flat synthesis and a lower
  clock slew limit: slew 134.0 ps, but 0.394 ns of skew with the SRAM clock pins.
* ``r20_sram_delay_stage.rst``: a delay stage on each SRAM clock, skew 0.301 ns.
* ``r21_first_respin.rst``: the first build with synthesis per unit and spare cells, two flops
  over 24 loads, and the comparison of placed paths with the flat synthesis.
* ``r22_clones_abstract.rst``: the clones, and the scan_en and m_axis_tvalid faults of the rebuilt
  views.
* ``r23_record_1_3.rst``: the record run of release 1.3 from a clean clone of commit a33c396:
  ``SIGNOFF PASS`` with 31 checks, every own check passing.
* ``r24_release_1_3.rst``: the release run of commit 9de2a58, equal to r23, with the record, the
  rebuilt views and the release bars passing.
* ``r25_flag_eco_routing.rst``: three ways to route the trial-count flag ECO on release 1.3's
  database, and why the changed nets are routed under the clock rule.
* ``r26_flag_eco_signoff.rst``: the first sign-off of the ECO, every check passing but the record,
  which had no ECO row yet, with the spares used and the timing of the new cells.
* ``r27_record_1_4.rst``: the record run of both configurations from a clean clone of commit
  54c9c19: ``SIGNOFF PASS`` for release 1.3 and for the ECO, every own check passing, and the table
  of the ECO against r23.
* ``r28_release_run_9d3e117.rst``: the release run of commit 9d3e117, equal to r27, every check
  and own check passing, and the reset mutant that survived in the ECO's release run.
* ``r29_release_1_4.rst``: the release run of release 1.4, commit f9e176f, equal to r27, with
  ``SIGNOFF PASS`` for both configurations with and without ``--release`` and the reset mutant
  caught.
* ``r30_compact_placement.rst``: the placement trials of the compact derivative (ring region,
  regions of the input and output units, tie sharing) and its first placement and global route,
  with no overflow.
* ``r31_compact_signoff.rst``: the first sign-off of the derivative on the working build, every
  check passing but those that need the committed views and the record, with the table against
  r23 and r29, the cell area by kind and the output unit's paths.
* ``r32_record_2_0.rst``: the record run of all three configurations from a clean clone of
  6c246a6: releases 1.3 and 1.4 signed off, byte for byte r29, and the derivative failing its
  clock slew by 0.45 ps and the rebuilt views, with the cause of the differing rebuild.

* ``r33_compact_slew.rst``: the derivative's working sign-off of commit b60be6d, with its clock
  tree sized for 0.20 ns of slew at its loads: 134.3 ps at the typical corner, every own check
  passing, and the views that it gave committed.
* ``r34_record_2_0.rst``: the record run, releases 1.3 and 1.4 from a clean clone of b60be6d and
  the derivative from a clean clone of 882610f: ``SIGNOFF PASS`` for all three, 1.3 and 1.4 byte
  for byte r29, the derivative byte for byte r33, and its record rows.
* ``r35_release_2_0.rst``: the release run of release 2.0, commit 5ef0e79: ``SIGNOFF PASS`` for
  all three configurations with and without ``--release``, every own check and self-test
  passing, every final database byte for byte r29's or r34's.
* ``r36_compact_reset_scan_en.rst``: the derivative of release 2.1 on the working build of
  1296c43: ``s_axis_tready`` cleared from the input unit's reset input, the new reset cases against
  release 2.0's input unit, ``scan_en`` timed in the shift mode, the RSZ-3009 stop in hold repair
  and its fix, and every check passing but ``rebuilt`` and ``record``.
* ``r37_record_2_1.rst``: the record run of the derivative on r36's build with its views
  committed (4c61636), and its rows of ``runs/signoff.csv``.
* ``r38_release_2_1.rst``: the release run of release 2.1, commit 5271800: ``SIGNOFF PASS`` for
  all three configurations with ``make signoff`` and with ``--release``, every own check passing,
  every final database byte for byte that of the working build, with their SHA-256.
