Bluefish-RSD release notes
==========================

Bluefish-RSD is released as a hard macro in IHP SG13G2. Each release is fixed by one commit, and
you rebuild it by checking out that commit and running ``make signoff``. The record run of a
release renews the sign-off record, and its release run rebuilds the release commit from a clean
clone, which has given the record run's final database byte for byte in every release so far.
Every run named here has its own record beside the run table.

=======  ========  ===============  ==========  ===========
Release  Commit    Sign-off         Record run  Release run
=======  ========  ===============  ==========  ===========
2.1      5271800   signed off       r37         r38
2.0      5ef0e79   signed off       r34         r35
1.4      f9e176f   signed off       r27         r29
1.3      9de2a58   signed off       r23         r24
1.2      632e57d   not signed off   r17         r18
1.1      d3a8ff2   signed off       r14         r15
1.0      b55cc53   signed off       r11         r12
=======  ========  ===============  ==========  ===========

Release 2.1
-----------

Release 2.1 is a new layout of the compact derivative with two faults of release 2.0 repaired.
Release 2.0's ``s_axis_tready`` stayed high at the first edge at which the input unit is held in
reset, so a beat taken at that edge was lost, and after a two-cycle reset that was a beat
presented from the first cycle after the release. Release 2.1 clears ``s_axis_tready`` from the
unit's reset input, one edge earlier, with the patch in ``compact/``; the interface document's
section Reset gives the edges. Release 2.0's sign-off held ``scan_en`` at a constant in both
modes, so its paths to the scan and test enables were timed in neither. Release 2.1's shift mode
leaves it free, and those paths and the capture paths are timed at 40 ns with the tester's budget
at both corners. Its shift views have ``scan_en`` arcs, and five scan pins moved with the new
chain ends, so the abstract is new; the integration notes, section "Changes since release 2.0",
list what differs for an integrator. Working run r36 and record run r37 give the figures: setup
+0.583 ns (the answer path), shift setup +3.673 ns, hold +0.096 ns, insertion delay 1.601 ns, skew
0.297 ns, clock slew 137.5 ps, worst stage 82.7%, 32.30 mW and 6.94 mW of clock power. Releases
1.3 and 1.4 keep both faults and rebuild byte for byte. Release run r38 rebuilt a clean clone of
5271800 with ``make signoff`` and ran ``signoff run --release`` on all three configurations, all
``SIGNOFF PASS``, with every final database byte for byte that of the working build.

Release 2.0
-----------

Release 2.0 adds the compact derivative ``bluefish_rsd_c``, release 1.4's function in a die of
1538.88 x 975.24 um (1,500,777 um2, 87% of release 1.x's). It shares its tie cells (927 in all,
against 5,788), keeps the input and output units in regions at their edges, spreads the scan
pins along the south edge at the ends of chains that hold every flop, the four of the
trial-count flag among them, and is closed to its own targets in record run r34: setup
+0.858 ns, hold +0.089 ns, insertion delay 1.650 ns, skew 0.329 ns, clock slew 134.3 ps, worst
stage 79.9% of the period, 32.26 mW and 6.92 mW of clock power. Its first record run r32 failed
its clock slew (145.45 ps against 145 ps) and its rebuilt views: the placement regions took
their members in an order that changed between runs, and one clock leaf of the output unit was
sized at the edge of the tree's slew limit. Both are fixed (runs r32 and r33). The
specification's section "Compact derivative (release 2.0)" gives the plan and the figures, and
the integration notes, section "The compact derivative (release 2.0)", what differs for an
integrator. Releases 1.3 and 1.4 rebuild byte for byte in r34 and r35, and their configurations
are unchanged but for the supply feed points, which moved to ``signoff/bluefish_rsd.power.toml``.

Release 1.4
-----------

Release 1.4 sets status beat 1 bit 5 when a frame's trial count differs from the count of the
previous frame result, or from 4 for the first result after a reset. The interface document gives
the rule. The change is a metal-only ECO on release 1.3's final database: it joins 20 spare cells
of four spare groups (4 flops, 4 MUX2, 4 NOR2, 3 XOR2, 3 INV, 1 NAND2 and 1 BUF) and adds,
removes, moves or resizes no cell. The specification's section "Trial-count change flag (release
1.4)" gives the gate mapping and the routing, and the integration notes, section "Changes since
release 1.3", what changed for an integrator. The LEF is release 1.3's byte for byte, and no arc
of the rebuilt timing views moved by 0.001 ns.

Release 1.3's RTL, tests and flow stay as they are, so a checkout of the release commit rebuilds
release 1.3's database byte for byte, and the ECO's RTL, model and case generator changes are the
patches in ``eco/``. The ECO has its own sign-off configuration, ``signoff/bluefish_rsd_eco.toml``,
whose ``[frozen]`` table keeps the base layers, the clock tree, the ports, pins, pin order and
outline, with goals of no cell added, removed, moved or resized and at most 100 nets rerouted.
The bench run ``trial_flag`` covers the rule, and the faults ``eco_flag_stuck_low`` (release 1.3's
sequencer) and ``eco_flag_wrong_frame`` fail it. Run r25 gives the routing trials, and r26 the
first sign-off on a working build.

Record run r27 rebuilt a clean clone of commit 54c9c19 with ``make signoff SIGNOFF_ARGS=--record``
and got ``SIGNOFF PASS`` for release 1.3 with 31 checks and for the ECO with 32, and every own
check passed. Release 1.3's final database is byte for byte r24's, and the ECO's r26's. After it,
the bench run ``trial_flag`` gained a scenario with a short packet after a change, from the design
review. Release run r28 of commit 9d3e117 gave ``SIGNOFF PASS`` for both configurations, with and
without ``--release``, but in the ECO's release run one mutant of the reset bypass survived,
because the scan-mode reset run was an extra bench, which a release run leaves out. The ECO's
bench now runs the reset case in scan mode. Release run r29 rebuilt a clean clone of the release
commit f9e176f with ``make signoff`` and ran ``signoff run --release`` on both configurations, and
every one of these gave ``SIGNOFF PASS``, with every own check passing and both final databases
byte for byte r27's.

Release 1.3
-----------

Release 1.3 rebuilds the macro from its RTL at release 1.1's outline, pins and abstract. It carries
release 1.2's function in ``rsd_input``, where the short-packet count is cleared whenever an answer
takes it, and the bench run ``short_count`` and the fault ``count_not_cleared`` cover it. Each unit
is synthesized in a Yosys run of its own, and 69 groups of spare cells are placed for metal-only
changes after tape-out. The clock tree's slew limit is lower, and each SRAM clock has a delay
stage, which keeps the skew with the SRAM clock pins within release 1.1's. The LEF that the flow
builds is release 1.1's, byte for byte. The timing arcs that moved are listed in the integration
notes, section "Changes since release 1.2". Release 1.3 replaces release 1.2, which was not signed
off.

Record run r23 built a clean clone of commit a33c396 with ``make gds views`` and then ran ``make
signoff SIGNOFF_ARGS=--record`` in the same checkout, which rebuilt nothing. It gave ``SIGNOFF
PASS`` with 31 checks, and every own check passed. The release commit 9de2a58 adds r23's record and
changes no input of the flow. Release run r24 built a clean clone of the same flow, updated it to
commit 9de2a58, and got ``SIGNOFF PASS`` with 32 checks, the record check among them, from ``make
signoff`` and from ``signoff run --release``. Its final database is byte for byte r23's, and every
own check passed.

Synthesis per unit keeps each unit's netlist as it was when another unit changes. ``make
synth-compare`` synthesizes a copy of the RTL with one gate changed inside ``u_input`` (an AND made
an OR) and compares the two netlists unit by unit. In run r23 ``u_input`` differs in 963 places,
and no other unit and no cell of the top differs. Against the flat synthesis of the same RTL, the
runs per unit give 130 fewer cells, 307 um2 more area and five flops more, which the flat run had
removed across unit boundaries. The lost optimization cost no timing, because the worst placed path
had more slack, +0.280 ns against +0.132 ns (r21 against r19).

Each spare group holds an XNOR2, an XOR2, a NAND2, a NOR2, an OAI21, a MUX2, an INV, a BUF and a
scan flop, with three tie cells, a mix that the specification derives from the design's own cells
in its section "Spare cells". The 828 spare cells take 11,643 um2, 1.66% of the design's cell
area, and no point of the standard-cell rows is more than 99.1 um from a group. The groups are
placed before timing repair, held dont_touch through every later step and left out of the scan
chains, and their flops are clocked from the tree. The floorplan check counts the groups, measures
their spread and fails on a spare pin on a live net. It runs on the placed and on the final
database.

===========================================================  =================  ==========================  ==================================
Figure                                                       Release 1.1 (r15)  Release 1.3 (r23)           Target of 1.3
===========================================================  =================  ==========================  ==================================
Cells, buffers and ties aside (sign-off ``logic_cells``)     33,006             32,811                      at most 90,000
Cells synthesized, ties and buffers included                 38,585             38,408
Spare cells, ties included                                   none               828 in 69 groups,           at most 2% of the cell area
                                                                                11,643 um2
Placed cells and cell area, spares included (sign-off)       695,697 um2        45,155 cells, 711,459 um2
Utilization, final, spares included                          56.8%              57.7%
Setup slack, slow corner                                     +0.541 ns          +0.624 ns                   at least 0
Hold slack, fast corner                                      +0.072 ns          +0.070 ns                   at least 0
Worst stage, ring and Chien-Forney                           85.0%              82.1% (Chien-Forney sum)    at most 90%
Clock insertion delay, SRAM pins included                    1.697 ns           1.730 ns                    at most 1.731 ns (1.1 plus 2%)
Clock skew, SRAM pins included                               0.358 ns           0.350 ns                    at most 0.365 ns (1.1 plus 2%)
Clock slew, typical corner                                   145.3 ps           142.2 ps                    at most 145.3 ps, aim 142.5 ps
Power, sustained workload                                    31.47 mW           32.51 mW                    at most 39 mW
Clock power, sustained workload                              6.72 mW            7.24 mW                     at most 13 mW
LEF                                                          release 1.1's      byte for byte release       equal
                                                                                1.1's
===========================================================  =================  ==========================  ==================================

Power rose 1.0 mW and clock power 0.5 mW. The tree now holds 878 cells against 847, with the 69
spare flops among its sinks and the lower slew limit. How the rise splits between these was not
measured. The insertion delay is 1 ps inside its target.

Two RTL changes belong to this release, and neither moved any part of the outline.

=======  ===============================================  ===============================================
Commit   Change                                           Reason
=======  ===============================================  ===============================================
e5b1b4d  the short-packet count cleared when an answer    interface change of release 1.2
         takes it (the function of release 1.2)
d66af68  a third copy of the output start, and a copy of  fanout report of the first placement with
         the output burst flag for the port registers     synthesis per unit, flops at 28 and 25 loads
=======  ===============================================  ===============================================

Release 1.2
-----------

Release 1.2 cleared the short-packet count of answer beat 1 whenever an answer takes it, as an ECO
of nine cells on release 1.1's routed database. It was not signed off. Sign-off's equivalence check
left two registers of the Chien-Forney sum undecided at its solver's fixed conflict limit, because
the flat synthesis of the patched RTL mapped those unchanged cones differently. The project's own
stand-in check proves both points. Release 1.3 replaces release 1.2 and carries its function in the
RTL.

Release 1.2 is commit 632e57d, and ``make signoff`` in a checkout of that commit rebuilds release
1.1 and then the ECO of release 1.2. Its runs are r16 to r18. In release run r18, release 1.1 gave
``SIGNOFF PASS`` with and without ``--release``. The ECO gave ``SIGNOFF OPEN`` on the equivalence
row alone, and ``SIGNOFF FAIL`` under ``--release``, where nothing may be open.

==============================================  ============================  =====================================================
Target of 1.2                                   Limit                         Result (r18, equal to r17)
==============================================  ============================  =====================================================
Cells added (``cells_added``)                   at most 30                    9
Cells moved (``cells_moved``)                   0                             0
Nets rerouted (``nets_rerouted``)               at most 100                   24
Clock power and power, sustained workload       13 mW and 39 mW               6.72 mW and 31.47 mW
New cases fail on release 1.1's RTL             every new scenario that the   6 of the 7 scenarios of ``short_count`` fail there,
                                                change affects                and the reset scenario passes on both, as it must
                                                                              (bench runs of record r16)
Equivalence with the resynthesized patched RTL  proved, no undecided point    5,063 of 5,065 registers proved by sign-off,
                                                                              2 undecided (tool row), both proved by the own
                                                                              stand-in
Setup and hold slack                            at least 0, every corner      +0.541 ns slow, +0.072 ns fast, as release 1.1
Clock insertion, skew and slew                  within 2% of release 1.1      1.698 ns, 0.358 ns and 145.3 ps, against 1.697 ns,
                                                                              0.358 ns and 145.3 ps
==============================================  ============================  =====================================================

Release 1.1
-----------

Release 1.1 recovers clock power and keeps every target of release 1.0. The flow's own script now
builds the clock tree level by level, with every register behind the same eight cells and every
cell sized for its load, in place of the tree builder's tree and the delay buffers that balanced
it. The clock network takes 6.72 mW under the sustained workload, against 20.93 mW, and the macro
31.47 mW, against 45.96 mW. The RTL, the testbench, the constraints, the floorplan and the abstract
are those of release 1.0. What changed for an integrator is listed in the integration notes,
section "Changes since release 1.0".

Release 1.1 is commit d3a8ff2. Record run r14 rebuilt a clean checkout of commit d30ad39 with
``make signoff SIGNOFF_ARGS=--record`` and renewed the sign-off record. Commit d3a8ff2 adds its
figures and documents and changes no input of the flow. Release run r15 rebuilt a clean checkout
of d3a8ff2 with ``make signoff`` and gave ``SIGNOFF PASS`` with 31 checks, among them the record
check against r14 and the rebuilt check of the five committed views, and every own check passed.
Its final database is byte for byte r14's. ``signoff run signoff/bluefish_rsd.toml --release`` on
the same build then gave ``SIGNOFF PASS`` with no check left out and nothing open.

=============================================  =================  =================
Clock cell                                     Release 1.0 (r11)  Release 1.1 (r14)
=============================================  =================  =================
``sg13g2_buf_16``                              1,048              23
``sg13g2_buf_8``                               52                 75
``sg13g2_buf_4``                               140                82
``sg13g2_buf_2``                               488                555
``sg13g2_buf_1``                               0                  42
``sg13g2_slgcp_1`` (clock gates and copies)    54                 70
all                                            1,782              847
switched capacitance, ungated nets             12.4 pF            8.3 pF
switched capacitance, below the gates          45.7 pF            27.0 pF
=============================================  =================  =================

Release 1.0
-----------

Release 1.0 is commit b55cc53. Release run r12 rebuilt a clean checkout of it with ``make
signoff`` and gave ``SIGNOFF PASS`` with 31 checks, among them the record check against r11 and
the rebuilt check of the five committed views, and every own check passed. ``signoff run
signoff/bluefish_rsd.toml --release`` on the same build then gave ``SIGNOFF PASS`` with no check
left out and nothing open.

The RTL was frozen at commit ac0bbd3, after the last change that the reports then called for.
Synthesis of the frozen RTL with scan flops gave 646,848 um2 of cells and 248,412 um2 of SRAM
macros. At 54% starting utilization and a 1.6:1 aspect this gives a core of 1629.12 x 1020.60 um
and a die of 1649.28 x 1043.28 um, which the floorplan has kept since then and which the sign-off
limits lock as a goal (``die_area_um2``). Three RTL changes followed, each for a reason from a
report, and none moved the outline. After them the cells take 651,439 um2, 54.1% of the frozen
core. The closure work of runs r08 to r11 changed no RTL.

=======  ===============================================  ===============================================
Commit   Change                                           Reason
=======  ===============================================  ===============================================
8792493  one register copy per half of each Chien-Forney  fanout report of r04, one flop at 25 loads
         inverse-table slice
8792493  the frame store's byte lane registered once per  sign-off electrical of r04, bit-mask nets across
         bank                                             both banks
84746b3  the ring's exit flags in three kept copies       fanout report of a trial placement, two flops
                                                          at 29 loads
=======  ===============================================  ===============================================
