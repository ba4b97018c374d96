r30: placement of the compact derivative
========================================

These runs took the derivative ``bluefish_rsd_c`` from its synthesis to the clock tree, each in
a folder of its own, to settle the outline, the regions and the tie sharing before detailed
routing. Every run used the same synthesis (38,483 cells, 5,093 flops, 579,280 um2 before scan)
and the same floorplan, 1,518.72 x 952.56 um of core in a 1,538.88 x 975.24 um die. Placement
ran at four or six threads, the committed configuration at eight. Slack is at the slow corner
with ideal clocks at placement and with the built tree after it.

Outline
-------

The floorplan report gives the sizing at 60% with the ties counted as shared::

    cell area (synthesized)  651772 um2
    tie cells, synthesized   40526 um2, 407 low and 5177 high pins
    tie cells, shared        5073 um2, 699 ties of up to 8 pins
    cell area, ties shared   616319 um2
    macro area               248412 um2
    core area needed         1441218 um2
    die                      1538.88 x 975.24 um
    utilization at this size 59.8 %

The die takes 1,500,780 um2 against the goal of 1,550,000 um2 and release 1.3's 1,720,661 um2.

Trials
------

Trial A placed the derivative with the output unit's region at the east edge as a strip of
78 x 450 um and the ties shared right after global placement within 40 um. The ring was left to
the placer, and its loop of eight cells and closure, measured between the parts' median places,
came out at 3.67 mm against 3.02 mm in release 1.3's placement. Cells 4 and 5 stood at the west
edge (x = 240 to 265 um).

Trials B and C gave the ring an exclusive region of 1.6:1 at the core's centre, at 62% and 50%
density. The loop fell to 1.68 and 1.88 mm. At 62% the ring's own update paths lost 0.64 ns
(cell 0, ``take_closure_rl_reg`` to ``cell_out[23]``, -0.072 ns). At 50% placement gave
+0.278 ns, but the design review found the input unit pushed to the east half, with
``s_axis_tready_reg`` 1,170 um from its pin, and part of the Chien-Forney unit west of the ring.
Its clock tree stage then reached 1.962 ns of insertion delay and 0.389 ns of skew, because the
trunk buffers at the core's centre were moved out of the ring's region, and hold repair stopped
on the ``scan_en`` port::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_en'.

A cell placed inside a region now joins it, and so does a cell whose loads are all members.
With that, trial D (ring region at 45% of the width, thin input and output strips of 44 and
95 um by 450 um) had 1.705 ns and 0.255 ns, but the output unit spread along its 450 um strip
and its paths fell to -2.316 ns (``u_output.position[6]_reg`` to ``m_axis_tdata[7]_reg``). The
regions of the input and output units are now 1.5 times as tall as they are wide.

Trials E and F differ only in the ring's region. With it, the configuration answer path from
``answer_valid_reg`` through the output unit to the input unit's answer queue fell to
-0.426 ns, because the units had to be placed round the region. Without it, placement gave
+0.393 ns, and the ring's loop measured 3.40 mm. The derivative therefore has no ring region,
and the loop stays about 0.4 mm longer than release 1.3's.

Ties were first shared right after global placement. Legalization and repair then moved the
loads, and one tie of the output region ended 60.6 um from a load against 50 um. The ties are
now shared once placement is legal, within 50 um of the tie for a reach of 60 um, and the new
ties are legalized in the gaps. An SRAM input counted twice, because routing puts an antenna
diode beside each, until the memory inputs on tie nets were left without a diode in trials E
and F.

===============================  ========  ========  ========  =========  ========  ========
Figure                           A         C         D         E          F         1.3 (r23)
===============================  ========  ========  ========  =========  ========  ========
ring region                      none      50%       50%, 45%  50%        none      none
setup at placement (ns)          +0.326    +0.278    -2.316    -0.426     +0.393    +0.521
stage uncertainty (ns)           0.95      0.95      0.65      0.65       0.65      0.95
ring loop (mm)                   3.67      1.88                           3.40      3.02
shared ties                      1,124     853       796       732        723       5,581
clock insertion, skew (ns)       1.685,              1.705,              1.709,    1.808,
                                 0.311               0.255               0.278     0.342
setup after the tree (ns)        +0.144              -0.092              +0.210    +0.327
===============================  ========  ========  ========  =========  ========  ========

Trial A's ties are counted within 40 um right after global placement, those of C within 35 um
with each SRAM input counted twice, D within 50 um with SRAM inputs twice, and E and F within
50 um with SRAM inputs once. The clock tree figures are the tree stage's own, at the slow corner
on placement parasitics, and the release 1.3 column gives r23's tree stage.

Committed configuration
-----------------------

The committed settings are trial F's, ``flow/compact.mk`` at eight threads, which gave trial F's
figures again. These are the first placement's figures, before detailed routing:

=====================================  ====================================================
Figure                                 Value
=====================================  ====================================================
utilization after placement            62% (896,102 um2 of cells and macros)
worst setup, placement                 +0.393 ns, ``u_chien_forney.advance_clone[4].enable_reg``
worst setup, clock tree                +0.210 ns, same register group
worst setup, global route              +0.417 ns (``u_chien_forney.sum_numerator[3][7]_reg``),
                                       +0.520 ns outside the stages (``answer_beat1[0]_reg``)
hold, global route                     +0.101 ns fast, +0.299 ns slow
global route overflow                  0 on every layer, Metal2 60.4% and Metal3 58.8% used
ties                                   723 shared, largest 8 loads, longest reach 50.9 um,
                                       and 204 in the 68 spare groups
scan chains                            634 or 635 flops, 10.8 to 13.2 mm each
=====================================  ====================================================

The stage slacks carry the flow's 0.65 ns of uncertainty on the ring and Chien-Forney capture
registers. The global route figures are after the route stage's repair to a margin of 0.6 ns.
