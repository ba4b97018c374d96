r33: the derivative's clock tree sized for slew margin
=====================================================

This run built the derivative of commit b60be6d on the working build at eight threads with
``make compact-signoff``: placement to GDS, the views, ``signoff run
signoff/bluefish_rsd_c.toml``, the own checks and their self-tests. It took 43 minutes.

The cause
---------

In record run r32 seven register clock pins of the output unit had 145.37 to 145.45 ps of slew
at the typical corner, against the derivative's 145 ps, and the next pin had 136.5 ps. All seven
hang on one leaf, ``clock_leaf_106``, an ``sg13g2_buf_1`` that drives seven flops of
``u_output.word``. The tree sizes each leaf to the smallest cell that brings its registers
within 0.04 ns of the target arrival, among the cells whose slew at their loads stays within a
limit at the slow corner. That leaf came early, so it took the smallest cell, whose estimated
slew lay just under the limit of 0.21 ns. After routing it was 0.227 ns at the slow corner, 8%
over the estimate, and 145.45 ps at the typical corner.

The fix
-------

The derivative's setting ``CTS_SINK_SLEW=0.20`` lowers that limit to 0.20 ns. With the routed
slew 8% over the estimate and a typical-to-slow ratio of 0.64, that is about 138 ps at the
typical corner. Release 1.3 keeps 0.21 ns: the setting is unset there.

Result
------

Sign-off passed every check but three, each for a reason outside the design: ``rebuilt`` (the
committed Liberty views were r31's), ``record`` (no row of the level) and ``clocks``, which
passed every item but asked for the pending slew row to be removed. Every own check passed and
every self-test failed its broken input. The views were then committed and the pending rows
removed, and ``signoff run --only lock,rebuilt,clocks`` passed all three.

======================================  =============  =============
Figure                                  r31            r33
======================================  =============  =============
clock slew, typical corner              144.92 ps      134.34 ps
clock insertion and skew (own)          1.645, 0.327   1.650, 0.329
setup slack, slow corner                +0.848 ns      +0.858 ns
hold slack, every corner                +0.073 ns      +0.089 ns
worst ring or Chien-Forney stage        82.5%          79.9%
power and clock power                   32.14, 6.82    32.26, 6.92
cell area, fill aside                   670,780 um2    671,477 um2
clock cells                             11,627 um2     12,000 um2
static IR drop, VDD and VSS             0.076%, 0.065% 0.077%, 0.065%
tie cells, spare groups' included       927            927
closer neighbours of rule nets          1,402          1,400, one outside the windows, listed
mutants, control mutants                100%, 95%      100%, 95%
======================================  =============  =============

The slew limit cost 373 um2 of clock cells and 0.10 mW of clock power. The output unit's paths
on the flow's slow view: ``u_output.lane[0]_reg`` to ``m_axis_tdata[5]_reg`` +2.348 ns over
617 um of nets, the worst output-unit path +1.446 ns, and the macro's worst path on that view is
an SRAM read into ``poly_rdata[51]_reg`` at +0.833 ns. ``runs/checks_2_0.txt`` holds excerpts of
this run's reports, and the pictures ``runs/routed_2_0.png``, ``plan_2_0.png``,
``scan_pins_2_0.png`` and ``spares_2_0.png`` are this run's.
