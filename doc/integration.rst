Bluefish-RSD integration
========================

Bluefish-RSD is delivered as a hard macro in IHP SG13G2. It sits between the demodulator and the
deframer of one downlink channel and shares their 144 MHz clock. The five SRAMs, the clock tree and
the power grid up to TopMetal1 are inside the macro. Its supply pins are TopMetal1 stripes, and
TopMetal2 over the macro belongs to the chip.

Placement
---------

The outline is 1649.28 x 1043.28 um (the SIZE of the abstract), with its origin at the lower left
corner. Place the macro in R0, which puts the demodulator side on the west edge and the deframer
side on the east edge. The abstract states no symmetry and serves R0 only. A rotation by 90
degrees is ruled out in any case, because it would turn the TopMetal1 stripes parallel to the
chip's horizontal TopMetal2 straps.

===============================================  ==============  =========  ===========================
Pins                                             Edge            Layer      Position (um)
===============================================  ==============  =========  ===========================
``clk``                                          west            Metal3     y = 521.64
``rst_n``, ``s_axis_*``                          west            Metal3     y = 515.3 to 528.8
``m_axis_*``                                     east            Metal3     y = 517.0 to 526.3
``scan_in``, ``scan_out``                        south           Metal2     x = 10.1 to 24.5
``scan_en``, ``scan_mode``                       south           Metal2     x = 366.2 and 367.2
``VDD``, ``VSS``                                 over the core   TopMetal1  upright stripes, see Power
===============================================  ==============  =========  ===========================

The abstract gives the exact pin shapes. It obstructs Metal1 to TopMetal1 over the whole outline,
and chip signals may cross the macro on TopMetal2 only. Below TopMetal2 the chip connects nothing
to the macro except its own supply straps, which land on the TopMetal1 pins through TopVia2.

Every signal pin of the abstract carries the antenna areas of the cell pins that its net reaches
inside the macro, on the layer of the pin. An input pin gets the gate area of its port buffer as
``ANTENNAGATEAREA`` (``scan_mode``, which has no port buffer, gets the sum of the gates it drives),
and an output pin gets the diffusion area of its driving buffer as ``ANTENNADIFFAREA``. Your
antenna check therefore counts the macro's side of each connection, and a diode beside a macro pin
is needed only where that check asks for one.

Views
-----

``make views`` writes the views below into ``build/bluefish_rsd/views/`` from the final database
``6_final.odb``, and ``make gds`` writes the layout. The targets ``lef``, ``liberty``,
``netlist``, ``spef``, ``sdc`` and ``view-reports`` write one kind each. ``VIEW_SOURCE`` names
another database of the flow (``3_place``, for example) when you need early views, whose parasitics
are then estimated from the placement. Early views contain no check reports. ``make eco-views`` writes the views of the release 1.4 ECO
into ``build/bluefish_rsd_eco/views/`` from its final database ``7_final.odb``.

=================  ===================================  ============================================
View               File                                 Contents
=================  ===================================  ============================================
layout             ``build/bluefish_rsd/6_final.gds``   GDS of the routed macro
abstract           ``bluefish_rsd.lef``                 outline, pins with antenna areas, and
                                                        obstructions
timing, slow       ``bluefish_rsd_func_slow.lib``,      slow corner, 1.08 V, 125 C, functional and
                   ``bluefish_rsd_shift_slow.lib``      scan shift mode
timing, fast       ``bluefish_rsd_func_fast.lib``,      fast corner, 1.32 V, -40 C (SRAMs at -55 C),
                   ``bluefish_rsd_shift_fast.lib``      functional and scan shift mode
netlist            ``bluefish_rsd.v``                   final netlist without fill and decap cells
                                                        and without supply pins
parasitics         ``bluefish_rsd.spef``                nominal extraction
parasitics         ``bluefish_rsd_slow.spef``,          the nominal extraction with 12% more and
                   ``bluefish_rsd_fast.spef``           12% less capacitance
constraints        ``bluefish_rsd_func.sdc``,           the constraints that the macro was closed
                   ``bluefish_rsd_shift.sdc``           with, one file for each mode
reports            ``check_stages.txt``                 the time each pipeline stage uses after
                                                        routing
reports            ``check_fanout.txt``                 the flop fanout after placement and the
                                                        register clones
=================  ===================================  ============================================

The parasitics come from OpenROAD's extraction with the platform's rules and the kit's via
resistances. The kit's rules are nominal only, and its min and max rule sets lie about 11% from
them. The slow views therefore take 12% more capacitance and the fast views 12% less.

The antenna areas come from the kit's cell LEF, which is read when the abstract is written. The
step fails when a signal pin reaches no cell or gets no area, or when a cell is missing from the
kit LEF, and ``make views-self-test`` shows it failing on such inputs. The two reports are copies
of the ones that ``make check-stages`` and ``make check-fanout`` write. ``make views`` runs both
checks again and copies a report only when its check passes.

Each timing view is written in an OpenROAD session of its own with only its mode and corner loaded,
because with both corners loaded the fast view gets the slow clock-to-output. The ``func`` views
model the functional mode with ``scan_en`` and ``scan_mode`` held low, and the ``shift`` views model
scan shift with both held high and the 40 ns period. ``scan_en`` and ``scan_mode`` have no arcs in
any view, and ``scan_out`` has arcs in the ``shift`` views only. From release 2.1 the derivative's
``shift`` views hold only ``scan_mode`` high and give ``scan_en`` arcs (section "Changes since
release 2.0"). The views are written without the driving cell on the input ports, because the timing
model would otherwise count the driving cell of ``clk`` into every arc. They contain no clock
uncertainty and no OCV derate, which your chip constraints add as for any other cell. ``clk``
carries the insertion delay of the macro's tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and every other arc counts from the ``clk`` pin.

Each library has its own name (``bluefish_rsd_func_slow``, for example), while the cell is
``bluefish_rsd`` in all four files, as in the abstract and your netlist. Read the slow and fast
library of one mode as the two corners of a session, and time the other mode in a session of its
own, because the two modes share the cell name.

The figures below are read from the tables of the views of run r14, at 20 fF where the arc
depends on the load. A row that names a mode holds for that mode only, and the other rows hold for
both.

===============================================  ==============  ==============
Figure of the timing views (ns)                  Slow            Fast
===============================================  ==============  ==============
clock tree path arcs of ``clk``                  1.17 to 1.55    0.50 to 0.66
clock-to-output, ``m_axis_*``                    2.09 to 2.19    0.88 to 0.92
clock-to-output, ``s_axis_tready``               2.28 to 2.34    0.94 to 0.96
worst setup, ``s_axis_*`` inputs                 0.34            0.08
worst hold, ``s_axis_*`` inputs and ``rst_n``    0.89            0.41
worst setup, ``scan_in``                         0.36            0.02
worst hold, ``scan_in``                          0.83            0.37
worst setup, ``rst_n``, ``func``                 -0.38           -0.22
worst setup, ``rst_n``, ``shift``                1.43            0.42
clock-to-output, ``scan_out``, ``shift``         2.37 to 3.28    0.97 to 1.28
===============================================  ==============  ==============

Setup and hold count from the edge at the ``clk`` pin, and a negative setup time lets the data
arrive after that edge. The earliest clock pins are the SRAMs', which the tree clocks about 0.3 ns
ahead of the flops on purpose. To time the chip flat, read the netlist with the corner's SPEF and
``bluefish_rsd_func.sdc`` or ``bluefish_rsd_shift.sdc``.

Clocking
--------

``clk`` is shared with the demodulator and the deframer, and data passes flop to flop at both
interfaces with no retiming. The port budgets count from the mean clock arrival at the macro's
registers. The macro was closed with the budgets below, with 0.21 ns setup and 0.05 ns hold
uncertainty and 5% OCV.

==================================  ========================================================
Item                                Value
==================================  ========================================================
period                              6.94 ns (144 MHz), 40 ns in scan shift
input ports                         3.1 ns outside the macro, 0 ns minimum
output ports                        2.8 ns outside the macro, 0 ns minimum
insertion delay inside the macro    at most 2.7 ns at the slow corner, 1.697 ns in run r14
skew inside the macro               at most 0.6 ns at the slow corner, 0.358 ns in run r14
==================================  ========================================================

Build the chip's tree so that the demodulator's launching flops and the deframer's capturing flops
are clocked together with the macro's registers, that is at the arrival at the ``clk`` pin plus the
macro's insertion delay. A tree builder that reads the clock tree path arcs balances the macro this
way (OpenROAD's ``clock_tree_synthesis`` does, unless it is given ``-no_insertion_delay``).

On the input side, the 3.1 ns must hold the demodulator's clock-to-output, the wire to the pin and
the skew between its flops and the macro's mean arrival. On the output side, the 2.8 ns must hold
the wire from the pin, the deframer's setup time and the skew on that side. Because the minimum
delays are 0 ns, the macro needs its input data to change no earlier than its mean clock arrival,
and its outputs change no earlier than that arrival. A deframer flop that is clocked later than
the macro's registers must therefore cover that skew and its hold time with its wire delay.

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. Both are pins on TopMetal1, as upright
stripes 2.2 um wide that span the core from y = 11.1 to 1032.2 um. Each net has a stripe every
75.6 um, and the two nets alternate every 37.8 um.

=====  ===================================================================
Net    Stripe centres (x, um)
=====  ===================================================================
VDD    66.78 + 75.6 k for k = 0 to 20, so 21 stripes up to 1578.78
VSS    28.98 + 75.6 k for k = 0 to 21, so 22 stripes up to 1616.58
=====  ===================================================================

Inside the macro, the stripes feed horizontal Metal5 stripes and the Metal1 rails, and the SRAMs
get their own Metal5 straps across their Metal4 supply pins. Connect the macro with horizontal
TopMetal2 straps of the chip's grid that cross its TopMetal1 stripes, with a TopVia2 array at each
crossing of a strap and a stripe of the same net.

The macro's IR-drop figure assumes that the chip runs a VDD strap and a VSS strap every 100 um over
the macro, VDD at y = 50, 150, ... 950 um and VSS at y = 100, 200, ... 1000 um, and that each strap
crosses all stripes of its net. The drop inside the macro is computed with a feed point at each
of these crossings, 210 for VDD and 220 for VSS. If your straps are further apart, the drop inside
the macro grows, and it must be computed again with your crossings as the feed points.

The static IR-drop limit is 3% of the supply on each rail, from the chip's supply pads to the
cells. The drop inside the macro and the drop in the chip's grid add, so the chip must hold its own
drop, from its pads to the crossings over the macro, to what the macro leaves of the 3%.

=====  ==============================  ====================================
Rail   Macro, feed points to cells     Chip, pads to feed points, at most
=====  ==============================  ====================================
VDD    0.06% (0.68 mV)                 2.94%
VSS    0.06% (0.74 mV)                 2.94%
=====  ==============================  ====================================

The macro's figures come from sign-off run r14 of the current final layout, at the typical corner
with the power of the testbench's sustained workload. They are computed again with every layout.

Reset
-----

``rst_n`` may come from any source, because both its assertion and its release are synchronized
inside the macro. From release 2.1, ``s_axis_tready`` is low at every edge at which the macro's
input unit is held in reset. A stream of frames that goes on through a reset aligns again by
itself, but a demodulator that sends configuration packets must see the reset, so that it can
send a packet that the reset cut again from its first beat.

The deframer must be reset with the macro. A reset in the middle of an output packet cuts it
without TLAST, and a deframer that is not reset joins the next packet onto the cut one. Drive the
deframer's reset from the same source as ``rst_n`` and release it no later than ``rst_n``, so that
it is ready for the first answer that the macro sends. The behaviour at the ports is given in
Bluefish-RSD interface, section Reset.

Scan
----

The scan ports are on the south edge. The flow stitches every flop of the design into eight
chains of 633 or 634 flops, from ``scan_in[i]`` to ``scan_out[i]``. The spare flops stay out of
the chains, and so do the four that release 1.4 uses. From release 1.4, mask captures into
``u_output.status_beat1[5]_reg``, whose data comes from a flop outside the chains. Shift runs at up to 25 MHz with 40% of the period on
each side for the tester, as ``bluefish_rsd_shift.sdc`` states. During shift, hold ``scan_en`` and
``scan_mode`` high. ``scan_mode`` also bypasses the reset synchronizer, and the tester then drives
the internal reset through ``rst_n``. In functional operation, tie ``scan_en`` and ``scan_mode``
low, as the timing views assume. ``scan_out`` is then 0.

Limits of the hand-off
----------------------

Note these limits of the views:

* The views are written from the final database of the signed-off run (r23 in ``runs/``) and
  change when the design does.
* The antenna areas of the abstract cover the cell pins on each pin's net. They leave out the
  metal of the macro's own wires from the pin to those cells.
* No timing view of release 1.x has arcs for ``scan_en`` or ``scan_mode``, so the change between
  shift and capture can only be timed flat there.

The compact derivative (release 2.0)
------------------------------------

The derivative ``bluefish_rsd_c`` has release 1.4's function in a smaller outline. Its abstract
keeps the macro name ``bluefish_rsd``, so a chip uses either release 1.4's abstract or the
derivative's, never both. Its views are written by ``make compact-views`` into
``build/bluefish_rsd_c/views/`` as ``bluefish_rsd_c.lef``, ``bluefish_rsd_c_func_slow.lib`` and so
on, and its layout is ``bluefish_rsd_c.gds`` there. The LEF and the four Liberty files are also
committed in ``views/``.

The outline is 1538.88 x 975.24 um, with its origin at the lower left corner, and the macro is
placed in R0 as release 1.x is. The pins keep release 1.x's edges, layers, order and pitch.

===============================================  ==============  =========  ===========================
Pins                                             Edge            Layer      Position (um)
===============================================  ==============  =========  ===========================
``clk``                                          west            Metal3     y = 487.62
``rst_n``, ``s_axis_*``                          west            Metal3     y = 481.3 to 494.8
``m_axis_*``                                     east            Metal3     y = 483.0 to 492.2
``scan_in[0]`` to ``scan_in[7]``                 south           Metal2     x = 13.9, 87.8, 170.4, 241.4,
                                                                            325.9, 326.9, 754.6, 755.5
``scan_out[0]`` to ``scan_out[7]``               south           Metal2     x = 783.4, 1211.0, 1212.0,
                                                                            1251.4, 1282.1, 1283.0,
                                                                            1284.0, 1285.0
``scan_en``, ``scan_mode``                       south           Metal2     x = 1285.9 and 1286.9
``VDD``, ``VSS``                                 over the core   TopMetal1  upright stripes, see below
===============================================  ==============  =========  ===========================

The supply stripes keep release 1.x's pitch and offsets, 2.2 um wide, and span the core from
y = 11.1 to 964.1 um.

=====  ===================================================================
Net    Stripe centres (x, um)
=====  ===================================================================
VDD    66.78 + 75.6 k for k = 0 to 19, so 20 stripes up to 1503.18
VSS    28.98 + 75.6 k for k = 0 to 19, so 20 stripes up to 1465.38
=====  ===================================================================

The IR-drop figure of the derivative assumes chip straps as for release 1.x, a VDD strap at
y = 50, 150, ... 950 um and a VSS strap at y = 100, 200, ... 900 um, each crossing every stripe of
its net, which gives 200 feed points for VDD and 180 for VSS.

For an integrator the derivative differs from release 1.4 in these points:

* The outline is 1538.88 x 975.24 um in place of 1649.28 x 1043.28 um, and every pin stands at
  other coordinates. The clock pin is again at the middle of the west edge.
* The scan pins are spread along the south edge, and each chain ends near its pins. The chains
  hold 634 or 635 flops, and every flop of the design is in a chain, the four flops of the
  trial-count flag among them. Capture patterns need no mask for ``status_beat1[5]_reg``.
* The supply stripes stop at x = 1503.18 um (VDD) and 1465.38 um (VSS), so the chip's straps
  over the macro have 20 stripes of each net to land on.
* The timing views are the derivative's own. Its clock insertion delay and skew differ from
  release 1.4's, so the deframer's and demodulator's flops see other clock-to-output and setup
  figures at the ports.

Changes since release 2.0
-------------------------

Release 2.1 is a new layout of the derivative at release 2.0's outline. For an integrator the
changes are these:

* ``s_axis_tready`` goes low one edge earlier in reset, so no beat is taken at the edge at which
  the input unit enters reset. Bluefish-RSD interface, section Reset, gives the edges.
* The ``shift`` views leave ``scan_en`` free, so they model the capture paths too and give
  ``scan_en`` setup and hold arcs. At the slow corner ``scan_en`` must arrive 16.1 to 18.3 ns
  before the ``clk`` edge and stay 0.75 ns after it, and at the fast corner 6.4 to 7.7 ns before
  and 0.32 ns after. Time the change between shift and capture with these views.
* Five scan pins moved with the new chain ends: ``scan_in[0]`` to ``scan_in[3]`` and
  ``scan_out[3]``, at the places of the table above. The other pins, the outline and the supply
  stripes are release 2.0's.
* The GDS, the netlist, the abstract and the four timing views are new.

Changes since release 1.3
-------------------------

Release 1.4 sets status beat 1 bit 5 when a frame's trial count differs from the count of the
previous frame result. The interface document gives the rule. The change is an ECO in the metal
and via layers of release 1.3, which joins 20 spare cells in four spare groups and adds, removes
or moves no cell. For an integrator the changes are these:

* The abstract is release 1.3's, byte for byte, so the chip keeps its LEF.
* The base layers are release 1.3's. The metal and via layers differ in the wires of the changed
  nets and of the few nets that the router moved beside them.
* The GDS, the netlist and the four timing views are new. ``make signoff`` writes them into
  ``build/bluefish_rsd_eco/``, and the timing views are committed as
  ``views/bluefish_rsd_eco_*.lib``. As ``scripts/compare_liberty.py`` reports them, no table value of
  any arc moved by more than 0.001 ns against release 1.3's views. The largest changes are
  0.0008 ns, on the ``scan_in`` setup and hold and the ``scan_out`` clock to output at the slow
  corner, and 0.0002 ns on the ``m_axis_*`` clock to output.
* Latency, throughput, constraints, pins, the supply feed points and the scan chains are those of
  release 1.3. The four new registers are not in the scan chains, so capture patterns must be
  generated again with ``u_output.status_beat1[5]_reg`` masked, as the section on scan says.

Changes since release 1.2
-------------------------

Release 1.3 is a new layout at release 1.1's outline and pins, with release 1.2's function in the
RTL: the short-packet count is cleared whenever an answer takes it, as in release 1.2. The
synthesis maps each unit on its own, and 69 groups of spare cells are placed for metal-only
changes after tape-out. For an integrator the changes are these:

* The abstract is release 1.1's, byte for byte, so the chip keeps its LEF.
* The GDS, the netlist and the four timing views are new. The table gives the arcs that moved
  most against release 1.1's views, as ``scripts/compare_liberty.py`` reports them. The scan
  ports move with the new chain order and are timed in shift mode only.

Each row gives the largest change of any table value in the group, release 1.3's view less
release 1.1's, in the functional views unless the row says otherwise.

=========================================  ===========  ===========
Arcs                                       Slow corner  Fast corner
=========================================  ===========  ===========
``clk``, latest clock tree path            +0.027 ns    -0.016 ns
``clk``, earliest clock tree path          +0.026 ns    +0.008 ns
``m_axis_*``, clock to output              -0.190 ns    -0.074 ns
``s_axis_*`` and ``rst_n``, setup          -0.194 ns    +0.079 ns
``s_axis_*`` and ``rst_n``, hold           -0.205 ns    -0.085 ns
``scan_in`` and ``scan_out``, shift views  -0.388 ns    +0.130 ns
=========================================  ===========  ===========

* Latency, throughput, constraints, pins and the supply feed points are those of release 1.1.
* The layout holds 69 groups of spare cells, named ``spare_*``. The specification's section on
  spare cells gives their content and places.

Changes since release 1.1
-------------------------

Release 1.2 changes what answer beat 1 reports. Release 1.3 carries the same function in its
RTL and replaces release 1.2. The files that this section names are those of release 1.2's
commit, 632e57d. Release 1.1 (commit d3a8ff2) counted the short
packets from reset and held the count at 255, so after 255 short packets in a pass every answer
read 255 until the macro was reset. Release 1.2 clears the count whenever an answer takes it,
whether the configuration value is accepted or refused, so each answer reports the short packets
since the previous configuration packet or reset. To count the short packets of a pass, add up
the answers. Bluefish-RSD interface, section Configuration, gives the rule.

The change is an ECO on release 1.1's routed layout, which adds nine cells in the input unit and
changes nothing else of the function. For an integrator the changes are these:

* The abstract is release 1.1's, byte for byte, so the chip keeps its LEF.
* The timing views are new files, ``bluefish_rsd_eco1_func_slow.lib`` and its three siblings in
  ``views/``. The router moved one clock region net beside the change, which moves the clock
  arrival at the input port registers, so the setup and hold values of ``rst_n``, ``s_axis_tdest``
  and ``s_axis_tvalid`` differ from release 1.1's by up to 10 ps. That is past the tolerance of
  1% or 0.5 ps that sign-off allows between views, so load the new files.
* The GDS and the netlist are new: ``build/bluefish_rsd_eco1/7_final.gds`` and
  ``build/bluefish_rsd_eco1/views/bluefish_rsd.v`` after ``make signoff``.
* Latency, throughput, constraints, pins and power are those of release 1.1.
* The ECO changes every layer in its area, so it is not a metal-only change, and the layout holds
  no spare cells for a later metal-only change.

Changes since release 1.0
-------------------------

Release 1.1 changes only the clock tree inside the macro, and with it the timing views and the
power. Release 1.0 is commit b55cc53. For an integrator the changes are these:

* The abstract is unchanged: outline, pins, layers, obstructions and antenna areas are those of
  release 1.0.
* The clock reaches the registers sooner. The clock tree path arcs of ``clk`` are 1.17 to 1.55 ns
  at the slow corner and 0.50 to 0.66 ns at the fast corner, against 1.52 to 1.99 ns and 0.64 to
  0.84 ns, and the own check's insertion delay is 1.697 ns against 2.155 ns. Balance the
  demodulator's and the deframer's flops to the new arcs, because they exchange data with the
  macro flop to flop.
* The clock-to-output of the ports is 0.3 to 0.4 ns shorter at the slow corner, and the setup and
  hold times of the inputs moved with the tree, as the table under Views gives.
* The macro takes 31.5 mW under the sustained workload, against 46.0 mW, of which the clock
  network takes 6.7 mW against 20.9 mW. The static IR drop inside the macro falls to 0.06%.
* Function, ports, latency (704 cycles from the last symbol in to the first data symbol out),
  throughput and constraints are unchanged.
