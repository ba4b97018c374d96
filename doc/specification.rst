Bluefish-RSD specification
==========================

Bluefish-RSD decodes the CCSDS RS(255,223) code with errors and erasures. It runs up to four
generalized minimum distance (GMD) trials on every frame, and each trial erases a larger set of the
least reliable symbols. One macro serves one downlink channel of the demodulator at the top coded
rate of 48 MB/s, which is one symbol every three cycles of the 144 MHz clock. The macro is built in
IHP SG13G2 with five single-port SRAMs. The top module and the sign-off level are both named
``bluefish_rsd``, and there is no hardened partition below it.

You send symbols with a 4-bit reliability on an AXI4-Stream input. For every frame you receive the
223 corrected data symbols and two status beats at a fixed latency, with no back-pressure.
Configuration packets on the same input set the trial count. The ports are specified in the
Bluefish-RSD interface document.

Code and arithmetic
-------------------

The code and its dual basis are those of TM Synchronization and Channel Coding, section 4.

=================  ==========================================================================
Item               Value
=================  ==========================================================================
Field              GF(2^8), p(x) = x^8 + x^7 + x^2 + x + 1 (0x187), alpha = 0x02
Generator roots    beta^(112+k) for k = 0 to 31, with beta = alpha^11
Positions          first received symbol is 254, the 255th is 0, locator X_i = beta^i
Data and parity    data in positions 254 to 32 (223 symbols), parity in 31 to 0
Port basis         dual basis z_k = Tr(x gamma^k) with gamma = alpha^117, port bit 7 carries z_0
=================  ==========================================================================

The input converts each symbol to the conventional basis and the output converts it back, with
``dual_to_conv`` and ``conv_to_dual`` from ``rsd_gf_pkg``. Everything between the two works in the
conventional basis.

The syndromes S_k = r(beta^(112+k)) for k = 0 to 31 are accumulated by Horner's rule as the symbols
arrive. The first symbol of a frame loads S_k = r, and every later symbol gives
S_k = S_k beta^(112+k) + r.

The sorter keeps the 24 least reliable positions of the frame, the least reliable in entry 0.
Reliability 0 is the least reliable, and on a tie the earlier received position counts as less
reliable.

Trial k (k = 0 to 3) erases the first rho = 8k entries of the sorted list. Its erasure locator is
G(x), the product of (1 + Y x) over the erased locators Y, with G = 1 for trial 0. Its modified
syndromes are T(x) = S(x) G(x) mod x^32, and its stopping degree is D = 16 + rho/2 = 16 + 4k. The
ring turns T and G into the errata locator sigma and the evaluator Omega. The Chien-Forney unit
then finds the roots of sigma and the error values, and the lowest trial that passes the trial rule
corrects the frame.

Units
-----

======================  ====================================================================
Module                  Job
======================  ====================================================================
``rsd_reset_sync``      two flops on ``rst_n``, bypassed under ``scan_mode``
``rsd_input``           AXI4-Stream slave, packet state, spacing check, basis conversion,
                        symbol index, frame number, trial count, four-entry answer queue
``rsd_syndrome``        32 Horner accumulators with constant multipliers
``rsd_sorter``          stable 24-entry list of (reliability, locator), written to ``u_list_ram``
``rsd_erasure``         G and T of every trial on one set of 25 multipliers, into ``u_poly_ram``
``rsd_me_ring``         RING_CELLS cells (``rsd_me_cell``) in a 34-cycle loop
``rsd_chien_forney``    roots and error values at four positions per cycle, trial result,
                        corrections into ``u_corr_ram``
``rsd_frame_store``     received symbols into the two frame banks, reads for the output
``rsd_output``          fixed-time result burst, correction merge, status beats, answers
``rsd_sequencer``       frame timeline, trial injection, winner and status
``rsd_sram_256x16``,    wrappers of the kit SRAM macros
``rsd_sram_256x32``,
``rsd_sram_256x64``
``rsd_clock_gate``      wrapper of the integrated clock gate ``sg13g2_slgcp_1``
======================  ====================================================================

The input presents each kept data beat two cycles after its handshake, with its index (0 for the
first beat of a frame, up to 254) and its frame number. The frame number has three bits and
advances after every closed frame, but not after a short packet. Frame n uses frame bank n[0] and
bank slot n[2:1], and its parity n[0] selects its regions in ``u_list_ram``, ``u_poly_ram`` and
``u_corr_ram``.

The syndrome unit feeds its 32 accumulators from two copies of the registered input symbol, 16 loads
each. The syndromes stand in cycle 4 of the frame timeline and stay stable until at least cycle 6,
because the next frame's first symbol can reach the unit in cycle 5.

The sorter forms the locator beta^(254-n) of beat n with a running register that is multiplied by
beta^-1 at every beat. At frame end it copies its 24 locators into a second bank, which lets it
restart with the next frame's first beat while it writes the list one entry per cycle.

The erasure unit copies S into its own register when the syndromes stand. It writes trial 0
(T = S, G = 1) first, one word per cycle, so that trial 0 can enter the ring early. For each further
trial below the frame's trial count it reads the eight new locators from ``u_list_ram``, multiplies
G by (1 + Y x) for one root Y per cycle on 24 of its multipliers, and then forms each T_j as the sum
of G_i S_(j-i) on all 25, one coefficient per cycle. The root register is kept in two copies.

Modified-Euclidean ring
-----------------------

Slot stream
~~~~~~~~~~~

A trial travels through the ring as 34 slots in consecutive cycles, from the head (slot 33) down to
slot 0. Every slot carries the coefficients ``rem_r``, ``rem_q``, ``loc_l`` and ``loc_u``
and the sideband fields ``valid``, ``head`` and ``lap``. The head slot also carries the frame
parity, the trial number, the stopping degree D (``stop_degree``), the nominal degrees dR and dQ
(``deg_r``, ``deg_q``) and the ``done`` flag.

The stream holds the pairs (R, L) and (Q, U), and each pair is aligned to the top of the window by
its nominal degree d. In the remainder lane slot s holds the coefficient of x^(s - 33 + d), and in
the locator lane the coefficient of x^(s - 32 + d). At injection dR = 32 and dQ = 31. R[33] is then
1 and every other R slot is 0, L is 0, Q[s] = T_(s-2) and U[s] = G_(s-1), so Q[1], Q[0] and U[0]
are 0.

Iteration
~~~~~~~~~

Every cell performs one iteration on one pass of the stream. It takes a = R[33] and b = Q[33] from
the head slot. The trial is done when dR < D or dQ < D. A done trial passes the cell unchanged, and
the flag stays set. Otherwise exactly one pair moves, chosen by the first row that applies.

=================  ============  =========================================================
Condition          Moving pair   Update before the shift
=================  ============  =========================================================
a = 0              (R, L)        none
b = 0              (Q, U)        none
dR >= dQ           (R, L)        R = b R + a Q and L = b L + a U, slot by slot
dR < dQ            (Q, U)        Q = b R + a Q and U = b L + a U, slot by slot
=================  ============  =========================================================

The moving pair is then shifted up by one slot in both lanes and its degree falls by one. Slot s
takes the old slot s - 1, slot 0 becomes 0, and the old slot 33 is dropped. The other pair keeps
every slot. Because dR + dQ starts at 63 and falls by one per iteration, 32 iterations always reach
done.

The pair whose degree is below D gives the result, (R, L) if dR < D and otherwise (Q, U). With d
its degree and o = 33 - d, Omega_k = rem[o + k] for k = 0 to 27 and sigma_k = loc[o - 1 + k] for
k = 0 to 28. Slots outside 0 to 33 read as 0, and the zero polynomial has degree -1. The locator
sigma is always a multiple of G. A trial whose T has a degree below D stops before its first
iteration with sigma = G and Omega = T. This is the case for every clean frame and for every trial
whose erasures cover all the errors.

Cell and loop
~~~~~~~~~~~~~

A cell delays every lane by exactly two cycles. The shift means that output slot s + 1 of the moving
pair is formed from input slot s, which arrives one cycle after input slot s + 1. That update (two
general GF(2^8) multiplies, the XOR and the lane select) is one register stage, and the lanes that
do not move pass through two registers to stay aligned. The cell latches a, b and its choice from
the head slot and holds them for the 34 slots. When the next head slot enters, the moving lanes load
0, which becomes slot 0 of the previous trial.

The ring chains cells 0 to RING_CELLS - 1 and closes the loop with 34 - 2 x RING_CELLS slot
registers, so the loop is exactly 34 cycles long, which an RTL assertion checks. A trial's head
meets its own tail and the ring never idles inside a trial. The closure increments ``lap``,
and it drops the slots of a trial whose lap was the last. A trial makes ceil(32/RING_CELLS) laps.
Because D and ``done`` travel in the head slot, no control net fans out to every cell.

The sequencer starts trial k with ``inject_start`` in cycle c. The injector reads the trial's nine
words from ``u_poly_ram``, one every four cycles from cycle c, and the head enters cell 0 in cycle
c + 2, the trial's entry cycle E_k. The head leaves the last cell on its final lap in cycle
E_k + 34 x laps - (34 - 2 x RING_CELLS), and that lap goes to the Chien-Forney unit.

Ring size
~~~~~~~~~

The lap count is 4 from 8 to 10 cells, 3 from 11 to 15 and 2 at 16. Any value other than 8, 11 and
16 adds cells that only pass the stream, so RING_CELLS is one of those three. Seven cells would need
five laps, and trial 3 would then finish too late for the output.

==========  =====  =================  ================  =====================  ==================
Cells       Laps   Closure registers  Cycles per trial  Ring cycles per frame  Last slot to next
                                                                               head
==========  =====  =================  ================  =====================  ==================
8           4      18                 136               544                    103
11          3      12                 102               408                    69
16          2      2                  68                272                    35
==========  =====  =================  ================  =====================  ==================

RING_CELLS is the sizing parameter. It is set once, from the first synthesis, to the value whose
total cell count comes nearest 30,000 cells. The count of one cell in that run gives the totals at
the other two values. The first estimates are about 25,000 cells at 8, 27,500 at 11 and 31,500 at
16. The RTL default is 8 until the run and the choice are recorded in ``runs/``.

Chien-Forney unit and trial rule
--------------------------------

The unit captures Omega and sigma, realigned as above, while the trial's last lap passes. It then
tests four positions per cycle, i = 254 - 4m - j for j = 0 to 3 and m = 0 to 63, and skips i = -1.
Position i is a root when sigma(beta^-i) = 0, and its error value is
e_i = beta^(-112 i) Omega(beta^-i) / sigma_odd(beta^-i). Here sigma_odd holds the odd-degree terms
of sigma, and 1/0 is taken as 0. The unit writes one (position, value) pair per root to
``u_corr_ram`` in descending position order. A group of four with more than one root stalls the
search for the extra writes. After 28 roots it counts further roots without writing them, and such
a trial fails because deg sigma is at most 28.

From the last captured slot to the trial result the unit takes at most 64 + 21 + P cycles. Here 64
is the search, 21 is the largest stall (28 writes packed four to a group in seven groups) and P is
the unit's pipeline depth. A capture set stays busy until its search ends. At 8 cells the next
trial's head arrives 103 cycles after the last slot, so one set is enough while P is below 18. At 11
and 16 cells a worst-case search outlasts that gap, and the unit keeps a second capture set that
loads while the other is searched. At 16 cells a new trial also comes every 68 cycles, which is
less than a worst-case search, so searches can queue. The timeline below must then be derived again
before 16 is chosen.

A trial succeeds when every condition in the table holds.

====================================  ==========================================================
Condition                             Reason
====================================  ==========================================================
sigma is not 0                        a zero locator makes every position a root
root count equals deg sigma           every root of sigma lies on a position of the frame
deg sigma is at most D                the errata are within the trial's reach
Omega is 0 or deg Omega < deg sigma   a true errata evaluator has a lower degree than its
                                      locator
====================================  ==========================================================

The last condition rejects a trial that stops early on syndromes that are not those of a
correctable pattern. Take a frame with 17 errors in its 17 least reliable symbols, with error values
that make S_16 to S_31 zero. Such values exist for any 17 positions. T of trial 0 then has a degree
below D = 16, so trial 0 stops before its first iteration with sigma = 1 and Omega = S. It finds no root,
which equals deg sigma, and it would succeed with the 17 errors left in place and a status of
0 errors. With the degree test it fails, and trial 1, which erases 8 of the errors, corrects the
frame.

The winner is the lowest successful trial among those run, which are the trials below the frame's
trial count. A corrected symbol at root position i is r_i XOR e_i, converted to the dual basis. With
no successful trial the frame leaves uncorrected and flagged. The status fields are given in the
interface document, section "Frame results".

Frame timeline
--------------

Cycle 0 is the cycle in which the frame's 255th data beat is accepted at the port. The input
presents that beat internally in cycle 2. The table gives the schedule at 8 cells.

=======================================================  ==================
Event                                                    Cycle
=======================================================  ==================
next frame's first data beat accepted, at the earliest   3
sorted list written to ``u_list_ram``                    3 to 32
syndromes stand and are copied into the erasure unit     4
trial 0 words in ``u_poly_ram``                          by 16
trial k enters the ring (E_k)                            20 + 136k
trial k's head leaves the ring                           138 + 136k
trial k's last slot leaves the ring                      171 + 136k
trial k decided, at the latest                           262 + 136k
winner decided and its status latched (DECIDE)           671
output start                                             696
first data beat of the result on the port (L_OUT)        704
last correction read                                     922
last data beat and last status beat                      926 and 928
next frame's cycle 0, at the earliest                    765
next frame's first correction write, at the earliest     937
=======================================================  ==================

Trial 0 enters in cycle 20 because its words are stored by cycle 16 and a trial must be in
``u_poly_ram`` four cycles before its entry. The trial results use the bound above with a
pipeline depth P of 6. The output start comes 8 cycles (OUTPUT_LEAD) before the first data beat,
and the constants are checked against each other by assertions in ``rsd_sequencer``.

Every frame follows the same schedule, whatever its trial count and errors. Trials beyond the
frame's count are not run, and their ring passes and search stay idle with their clocks gated.
DECIDE waits for the worst case of trial 3 in every frame, so L_OUT is constant. The winner's
status is latched at DECIDE, so the next frame's results cannot change it. The sequencer's last
action for a frame is the output start, and the next frame's cycle 0 comes at 765 or later, so one
counter serves every frame.

L_OUT also keeps ``u_corr_ram`` free of overlap. A frame reads its corrections while its data beats
go out. At the minimum frame spacing the next frame's first correction write comes 15 cycles after
that frame's last read. The output and the Chien-Forney unit therefore never use the macro in the
same cycle, and an RTL assertion checks this. With fewer laps at 11 or 16 cells trial 0 would leave
the ring earlier, so the sequencer moves its entry to cycle 34 or 58 to keep the same order. RTL
assertions also check that each trial's polynomials were stored before its injection and that each
result came before DECIDE.

Memories
--------

The macros are the kit's single-port RM_IHPSG13_1P_256x16_c2_bm_bist, 256x32 and 256x64 parts.
Every macro is reached through its wrapper, with ``A_DLY`` tied to 1 and the BIST inputs tied
inactive. The wrapper drives ``A_MEN`` from its select, ``A_WEN`` from its write and ``A_REN`` from
select and not write. A register inside the wrapper captures the read data with no logic between it
and the macro, so read data is usable two cycles after the request.

==================================  ===========  ==============================================
Instance                            Size         Address for frame n
==================================  ===========  ==============================================
``u_frame_ram0``, ``u_frame_ram1``  256 x 32     bank n[0], word {n[2:1], index[7:2]}, lane
                                                 index[1:0]
``u_list_ram``                      256 x 16     {parity, 2'b00, j[4:0]} for entry j
``u_poly_ram``                      256 x 64     {parity, k[1:0], 1'b0, w[3:0]} for word w of
                                                 trial k
``u_corr_ram``                      256 x 16     {parity, k[1:0], j[4:0]} for entry j of trial k
==================================  ===========  ==============================================

The frame banks hold the received symbols in the conventional basis, 64 words per frame and four
frames per bank. The list holds the 24 sorted locators of a frame, the polynomial store nine words
of T and G per trial, and the correction list up to 28 corrections per trial.

================  ==============================================================================
Memory            Word layout
================  ==============================================================================
frame bank        lane l in bits 8l+7 to 8l, so lane 0 is in bits 7:0
sorted list       bits 15:8 zero, bits 7:0 locator
polynomial store  word w holds slots 33-4w, 32-4w, 31-4w and 30-4w in bits 63:48, 47:32, 31:16
                  and 15:0, each field {Q[s], U[s]} = {T_(s-2), G_(s-1)}, and zero outside T_0 to
                  T_31, outside G_0 to G_24 and for slots below 0
correction list   bits 15:8 position, bits 7:0 error value in the conventional basis
================  ==============================================================================

The bit masks are tied on in ``u_list_ram``, ``u_poly_ram`` and ``u_corr_ram``, where whole words
are written. The frame banks take one byte-masked write per kept data beat.

Clocking, reset and test
------------------------

The macro has one clock, ``clk`` (SDC name ``clk``), with a period of 6.94 ns in the ``func`` mode
and 40 ns (25 MHz) in the scan ``shift`` mode. There is no other clock and no clock crossing,
because configuration arrives in-band.

``rsd_reset_sync`` samples ``~rst_n`` through two plain flops with no asynchronous clear, so both
assertion and release are synchronized to ``clk``. Under ``scan_mode`` the internal reset ``rst``
follows ``~rst_n`` directly, which gives the tester control of reset. Every unit registers ``rst``
once into its own ``(* keep *)`` copy, so that no reset net has a large fanout. Control registers
are reset synchronously, and datapath registers that are qualified by a valid flag are not reset.
From release 2.1, ``s_axis_tready`` is cleared from ``rst`` itself, one edge ahead of the input
unit's copies, so that it is already low at the first edge at which they hold the unit in reset.

Every flop of the design is a scan flop. The flow stitches them into eight chains by placement order, between
``scan_in`` and ``scan_out``, which the RTL declares with the outputs tied low. Each ``scan_out``
is driven by the AND of its chain's last flop and ``scan_mode``, so it reads 0 in operation, also
where the last flop has no reset. Clock gates are
``rsd_clock_gate`` instances, each with its test enable on ``scan_en``, so every gated flop is
clocked during shift. The gated groups are:

* the syndrome accumulators, enabled by an incoming symbol
* the sorter, the erasure unit, the Chien-Forney unit and the output
* each ring cell and the closure delay, enabled while a trial is present

The clock tree stage gives each gate one copy per group of at most 64 of its registers, as described
under Clock tree. Control registers that must see reset stay on the free clock, or their gate enable
includes ``rst``.

Floorplan
---------

The core is a 1.6:1 rectangle, wide from east to west, sized at RTL freeze for 54% utilization of
cells and macros. The five macros take 248,000 um2 in their LEF views. With the first estimate of
500,000 um2 of cells this gives about 1.39 mm2, or 1,490 x 930 um. The outline is set from the
synthesized area at RTL freeze and recorded in ``runs/``.

==================================  ==================  ===========  ==============================
Macro                               Place               Orientation  Neighbours
==================================  ==================  ===========  ==============================
``u_list_ram``                      north edge, west    R0           sorter and erasure unit
``u_poly_ram``                      north edge, centre  R0           erasure unit and ring injector
``u_frame_ram0``, ``u_frame_ram1``  south edge, centre  MX           input and output
``u_corr_ram``                      south edge, east    MX           Chien-Forney unit and output
==================================  ==================  ===========  ==============================

The macros sit flush with the core edge, 40 um apart, with their pins facing the logic. The logic
runs from west to east through the middle band. Input, syndrome and sorter are at the west, the
erasure unit under ``u_poly_ram``, and the ring in the centre as a loop of two rows with a short
closure. The Chien-Forney unit is at the centre-east and the output at the east edge.

The input port and ``rst_n`` are on the west edge with ``clk`` at its middle, the output port is on
the east edge, and the scan pins are on the south edge west of the frame banks. Pins use Metal3 on
the west and east edges and Metal2 on the south edge. Signals route on Metal1 to Metal5.

The power grid uses Metal1 rails, horizontal Metal5 stripes that also cross the SRAM supply pins on
Metal4, and vertical TopMetal1 stripes that are the macro's supply pins. TopMetal2 is left to the
chip. Static IR drop is judged with feed points where the chip's TopMetal2 straps cross the
TopMetal1 pins, at the pitch given in the integration notes.

The output registers are placed at their pins on the east edge, because the deframer samples them
flop to flop and a register far from its pin drives the whole wire.

Clock tree
----------

The clock tree is built by the clock tree stage's own script, level by level, so that every
register sees the same eight cells from the clock pin (three trunk buffers, a region, a branch, a
group head, a group driver and a leaf) and every cell is sized for its own load.
Liberty's fanout limit of 8 binds the clock cells too, so no clock cell drives more than eight
loads.

==============  =========================================  ======  ===============================
Level           Drives                                     Cells   Size
==============  =========================================  ======  ===============================
trunk           the next trunk buffer, the last one the    3       ``sg13g2_buf_16``
                regions, 400 um apart from the pin to the
                core centre
region          3 branches in one quarter of the core      4       ``sg13g2_buf_16``
branch          7 or 8 group heads                         12      ``sg13g2_buf_8``
group head      the group driver beside it                 90      clock gate copy, or
                                                                   ``sg13g2_buf_1`` for ungated
                                                                   registers
group driver    at most 8 leaves across the group          90      ``sg13g2_buf_2`` to
                                                                   ``sg13g2_buf_16``, sized
leaf            at most 8 registers, or one SRAM clock     674     ``sg13g2_buf_1`` to
                pin                                                ``sg13g2_buf_8``, sized
SRAM delay      the SRAM leaf                              5       ``sg13g2_buf_1``
==============  =========================================  ======  ===============================

A group holds at most 8 x 8 = 64 registers. Each clock gate of the RTL gets one copy for every 64 of
its registers, found by splitting the registers' placement in halves along the wider side, and
each copy stands at its group's centre. Every copy shares the enable, the scan enable and the clock
of its gate, so each group stays gated by one enable. The 4,365 gated registers behind the 14 gates
form 71 groups. The 776 ungated registers, the 69 spare flops among them, form 14 more, each with
a ``sg13g2_buf_1`` as its head, and one of them holds the two stages of the reset synchronizer
alone. On leaves of different groups
the two stages would be skewed apart, and hold repair would put a buffer between them. The gate's
output drives only its group driver, which stands beside it, because the gate's weak output would
otherwise make its delay depend on the spread of its group. Branches take the 90 heads (85 groups
and 5 SRAM heads) split by place into 12 sets, and regions take the branches in four sets of
three. These counts are those of run r23, whose tree holds 878 cells.

The sizes follow from the loads: 2.9 fF for a register clock pin, 2.6 fF for an ``sg13g2_buf_2``
input and about 0.15 fF per um of wire at the typical corner. A leaf of eight registers within
some 40 um sees about 40 fF, which an ``sg13g2_buf_2`` drives with a slew inside the limit. A group
driver sees its leaves' inputs and the group's wire, 70 fF on average, which suits an
``sg13g2_buf_4``. A branch sees about 120 fF over some 400 um and takes an ``sg13g2_buf_8``. The
regions see about 110 fF and the trunk's last buffer 270 fF over up to 800 um, and they take
``sg13g2_buf_16``, the only place where that size is needed. These loads are the averages that
``make clock-power`` gives for run r14.

The tree is balanced by sizing, not by delay buffers. The stage measures the mean arrival below
each group driver and gives each driver the smallest size whose group lands within 30 ps of the
mean of the gated groups. It then sizes each leaf to within 40 ps of the same target. A size is
allowed only where the slew at its loads stays within 0.21 ns at the slow corner on placement
parasitics. With 0.22 ns the routed tree of run r14 reached 145.3 ps at the typical corner
against the limit of 150 ps, and release 1.3 lowers the limit to keep that margin. Each SRAM
clock pin hangs on a branch through a head, a driver, a delay stage and a leaf of its own, placed
beside the pin on the macro's core side. Their loads are light, so the pin is clocked ahead of
the registers, and the head is sized to bring it to 0.22 ns before the registers' mean arrival at the slow corner
on placement parasitics,
which gives the reads setup margin and the inputs hold margin. Releases 1.0 to 1.2 had no delay
stage and aimed at 0.3 ns. Because the skew with the SRAM clock pins runs from the earliest SRAM
pin to the latest register, that lead reached 0.394 ns of skew in a trial of release 1.3, and
the delay stage and the smaller lead bring it back under release 1.1's 0.358 ns. Each SRAM clock pin is on the macro's core-facing edge,
so no branch crosses a macro.

The nets above the leaves, from the trunk to the group drivers, carry a non-default rule of double
spacing on Metal1 to Metal5, which leaves a free track beside them against coupling. The leaf nets
keep the default rule. The copies and groups are listed with their clock nets in
``4_cts_gate_copies.txt``, and the cells of each level in ``4_cts_clock_cells.txt``, among the
clock tree stage's reports.

At the clock tree stage of run r13 the tree has 847 cells, against 1,782 in the tree of release
1.0, and switches about 9 pF on its ungated nets and 28 pF below the gates, against 12 pF and 46
pF. Under the activity of the sustained workload its cells take an estimated 2.4 mW of internal
power and 4.6 mW of switching power, 7.0 mW in all, against 13.8 mW and 7.1 mW (20.9 mW) that
sign-off measured for the tree of release 1.0. Sign-off measured 6.72 mW for the routed tree of
run r14. Sign-off counts the internal power of the register clock pins as sequential power, so it
is in neither figure.

Synthesis
---------

Each unit instance of the top is synthesized in a Yosys run of its own, and a last run joins
the mapped units to the top's glue logic and flattens them. A unit's run reads only the unit's
own files and the parameter values that the top gives it, and it names every internal cell and
net after the unit (``u_input._123_``). A change inside one unit therefore leaves the mapped
cells, the connections and the net names of every other unit as they were. After a later ECO,
the equivalence check compares the layout of each unchanged unit with the same synthesized
netlist that the release was signed off against, and only the changed unit's cones are new. In one flat run, a change in
``rsd_input`` shifted Yosys's internal numbering, ABC mapped unchanged XOR cones of the
Chien-Forney unit differently, and the equivalence check of that ECO could not decide two of
them.

The steps inside a unit's run are those of the flat run: the ``keep`` attribute carried to the
flops, the coarse steps without memory widening, flop mapping, the ABC script against the slow
corner, and one tie cell per constant pin. The join renames each flop after the net on its
output, so that a flop that drives a unit port takes the top net's name as before
(``m_axis_tvalid_reg``). Port buffers are added in the join only.

Nothing is optimized across a unit boundary. A constant or a duplicate that one unit passes to
another stays a register in the receiving unit, because removing it would make one unit's
netlist depend on another's. Five such flops remain in ``rsd_output``: ``list_parity`` equals a
bit of the frame number that ``rsd_sequencer`` also sends, and four bits of ``status_beat1``
are constant. The table compares the two ways on the same RTL.

==============================  ==============  ================
Figure                          One flat run    One run per unit
==============================  ==============  ================
cells                           38,522          38,392
cells, buffers and ties aside   32,943          32,797
flops                           5,065           5,070
cell area                       577,355 um2     577,662 um2
==============================  ==============  ================

The runs per unit take 25 s against 44 s for the flat run, because the units are mapped in
parallel, and a run after a change in one unit maps only that unit and joins again.

Spare cells
-----------

Spare cells let a later function change be made in the metal layers alone. They are placed in
69 groups, each of two abutting rows, over the standard-cell area that the SRAMs and their
halos leave free. The group follows the design's own logic. Of the 27,548 cells of the kinds
below in release 1.1's placed netlist, XNOR2 and XOR2 make 36%, NAND2 and NOR2 28%, OAI21 and
AOI21 15%, INV 10%, BUF 10% and MUX2 0.6%, beside 5,065 scan flops. Each group therefore holds one cell of each kind, with
the two XOR cells and the two NAND and NOR cells as the largest shares, one scan flop of the
design's type, and three tie cells:

====================  =====  ================================================
Cell                  Count  Inputs
====================  =====  ================================================
``sg13g2_xnor2_1``    1      tied high
``sg13g2_xor2_1``     1      tied high
``sg13g2_nand2_1``    1      tied low
``sg13g2_nor2_1``     1      tied low
``sg13g2_o21ai_1``    1      tied low
``sg13g2_mux2_1``     1      tied low
``sg13g2_inv_1``      1      tied low
``sg13g2_buf_1``      1      tied low
``sg13g2_sdfrbpq_1``  1      D, SCD and SCE tied low, RESET_B tied high, CLK on the clock tree
``sg13g2_tielo``      2      shared by the group's low inputs, at most 8 loads each
``sg13g2_tiehi``      1      shared by the group's high inputs
====================  =====  ================================================

A group takes 168.7 um2, and the 69 groups take 11,643 um2, 1.7% of the design's cell area
against a ceiling of 2%. The groups stand on a staggered lattice whose pitch is sqrt(3) times
100 um, so that no point of the standard-cell rows is more than about 100 um from a group.
Lattice points that fall inside an SRAM or its halo are dropped, and each of the others moves to
the nearest two rows with room for a group. Placement reports the covering radius that it
measures over the rows, 99.1 um, and writes each group's place to ``spares.txt``.

The spare cells are named ``spare_<group>_<cell>`` and their tie nets
``spare_<group>_<level>_<index>``. They are created before global placement with a fixed
status, so that placement works round them, and they are marked dont_touch, so that no repair
step resizes, buffers, moves or removes them. The scan stitching leaves them out.

Each spare flop's clock pin is on the clock tree, where the tree builder hangs it on the
nearest leaf like any ungated register. A flop with a tied clock would leave its data pin as an
unconstrained endpoint, which the timing checks reject. The 69 flops add 69 clock pin loads to
the 5,072 of the design, about 1.4% of the clock tree's sinks. The tree releases the flops'
dont_touch while it connects their clock pins and sets it again before timing repair.

The floorplan check counts the groups and their cells, measures the covering radius against
105 um, checks the spare area against 2% of the cell area, and fails if a spare input is on any
net other than its group's tie nets, if a spare output is connected, or if a spare flop is in a
scan chain. The spare flops' clock pins are the one exception, on the clock tree. The check
runs on the placed and on the final database.

Trial-count change flag (release 1.4)
-------------------------------------

From release 1.4, status beat 1 bit 5 flags a frame whose trial count differs from the count of
the previous frame result, or from 4 for the first result after a reset. The interface document
gives the rule. The change is made after release 1.3's base layers, so it is an ECO in the metal
and via layers alone, on release 1.3's final database. Release 1.3's RTL and flow stay as they
are, and the RTL change is a patch that the build applies to a copy.

In the RTL the sequencer holds the trial count of the last decided frame in three registers,
``previous_trials_offset``, loaded at the decision and cleared by the unit reset. Bit 2 is held
inverted, so that 0 stands for the count of 4 after reset, and each register then clears to 0.
The flag is loaded with the rest of ``output_status1`` at the decision, so a frame that closes
between a decision and its output burst cannot change it. A short packet never reaches the
sequencer, so it gives no result and changes no count held there. Release 1.3 drives
``output_status1[5]`` from a tie cell into the output unit's ``status_beat1[5]`` register, which
synthesis per unit kept as a flop, so the output unit needs no change.

The ECO maps the new logic by hand onto four spare groups, 16 logic cells and 4 flops:

==========================  ===================================================================
Function                    Spare cells
==========================  ===================================================================
count bit 0 and 1 held      flop, D = NOR(reset, NOT(decide ? count : held)), with MUX2, INV, NOR2
count bit 2 held inverted   flop, D = NOR(reset, decide ? count : NOT held), with INV, MUX2, NOR2
compare                     one XOR2 per bit, count against held value
flag                        NAND2(NOR2(XOR 0, XOR 1), XOR 2), since bit 2 is held inverted
status bit 5                flop, D = decide ? flag : itself, with MUX2, drives ``output_status1[5]``
reset copy                  BUF on the sequencer's ``unit_rst``, for the three NOR2 cells
==========================  ===================================================================

The stage finds each joined net by query: the trial count as the outputs of the
``decode_trials`` registers, the decision as the select of the mux that loads
``output_frame_number[2]`` from ``decode_number``, traced back through buffers, the reset as the
output of ``u_sequencer.unit_rst_reg``, and the status input as the tie cell's net. It takes the
four free groups nearest the centre of that logic and gives the status flop the group nearest the
output unit's status mux. Every net keeps at most 8 loads, the Liberty limit. The tie cell that
drove bit 5 stays in place on a net of its own.

The router of a new session would route all 199 clock nets of the double-spacing rule again. The
stage therefore takes the rule off them, routes the changed nets under the rule so that the new
wires keep away from the clock trunks, and puts the start wires of every clock net back where the
router left their geometry unchanged. The rule is not held exactly. The router still moves a few
clock nets and neighbouring nets, which can then sit closer than the rule's spacing to a clock
net, and no check measures that spacing (the same holds for release 1.3). No cell is added, removed, moved or resized, fill included, and the
stage fails on any change of a cell, on a router marker or on an antenna violation. The LEF is
release 1.3's.

The used flops stay on the clock leaves where release 1.3 hung them, and they stay out of the scan
chains, so the chains, their lengths and the tester's chain description remain release 1.3's. A
stitch by metal would also need a scan enable net brought to each flop. The cost falls on the
capture patterns, which must be generated again for release 1.4 in any case, because
``status_beat1[5]_reg`` no longer captures a constant 0. The four flops are not scan flops for
the pattern generator. They cannot be loaded by shift, and ``output_status1[5]`` has no reset, so
a capture into ``status_beat1[5]_reg`` while ``start_copy[2]`` is 1 must be masked. The 20 new
cells get no stuck-at coverage from scan, and the bench run ``trial_flag`` and the gate
simulation cover their function. The scan shift check runs on the ECO's netlist and covers the
eight chains as they stand. The stage writes the list of used
spares, and the spare check on the final database lets a listed spare sit on live nets and fails
on any other.

The new paths start at the ``decode_trials`` registers and the decision and end at the four new
flops, and the status flop feeds only the output unit's status mux and its own hold mux. None of them is on the worst
setup path of release 1.3, which ends at ``m_axis_tdata[5]_reg`` from the output unit's lane
registers.

Compact derivative (release 2.0)
--------------------------------

The level ``bluefish_rsd_c`` is release 1.4's function in a smaller outline, with the same top
module, ports, clock and modes. Its RTL is release 1.3's with the patches of ``eco/`` and then
those of ``compact/``, which the build applies to a copy under ``build/bluefish_rsd_c/src``, so
the four flag flops of release 1.4 are ordinary RTL registers and become scan flops like every
other. The derivative runs the
flow of release 1.3 in ``build/bluefish_rsd_c`` with settings of its own (``flow/compact.mk``),
and every setting left unset gives release 1.3's run. Its hand-off views are named
``bluefish_rsd_c``, while the LEF macro and the Liberty cell keep the module's name
``bluefish_rsd``, so a chip uses one abstract or the other.

Outline
~~~~~~~

Synthesis gives one tie cell to every constant pin, 5,584 ties of 7.26 um2 (40,526 um2), most
of them on the RESET_B pins of datapath scan flops without a reset. The derivative shares them
during placement, so the core is sized with one tie for every eight constant pins of a level,
699 ties or 5,073 um2:

===============================  ==================================================
Figure                           Value
===============================  ==================================================
synthesized cells, scan flops    651,772 um2
less the ties, plus shared ties  616,319 um2
macros                           248,412 um2
starting utilization             60%
core area                        (616,319 + 248,412) / 0.60 = 1,441,218 um2
core, 1.6:1                      1,518.72 x 952.56 um (sites and rows rounded up)
die, with the 1.x margins        1,538.88 x 975.24 um = 1,500,780 um2
===============================  ==================================================

The die is 87.2% of release 1.3's 1,720,661 um2 and under the goal of 1,550,000 um2. The
outline was sized once the derivative's synthesis was settled and is kept at that size
(``FLOORPLAN_CORE`` in ``flow/compact.mk``), so that later netlist changes do not move it.

Floorplan
~~~~~~~~~

The macros keep release 1.3's arrangement, which follows the data flow from west to east, and
the floorplan stage places them by the same rules in the smaller core. ``u_list_ram`` stands in
the north-west corner beside the sorter and the erasure unit, ``u_poly_ram`` at the north centre
over the erasure unit and the ring's injector, the frame banks at the south centre between the
input, which writes them, and the output, which reads them, and ``u_corr_ram`` in the south-east
corner between the Chien-Forney unit and the output. Every macro has its pins toward the core
and stands flush with the core edge, 40 um or more from its neighbour.

==================  =============================  ===========  ==========================
Macro               Place (um)                     Orientation  Channel to the west
==================  =============================  ===========  ==========================
``u_list_ram``      (10.08, 845.12) north-west     R0           core edge
``u_poly_ram``      (377.28, 845.12) north centre  R0           130.4 um
``u_frame_ram0``    (332.64, 11.34) south centre   MX           322.6 um of core edge
``u_frame_ram1``    (789.28, 11.34) south centre   MX           40.0 um
``u_corr_ram``      (1292.00, 11.34) south-east    MX           86.1 um
==================  =============================  ===========  ==========================

.. figure:: ../runs/plan_2_1.png
   :width: 100%

   Floorplan of the derivative in run r36: the macros in grey, the input and output units'
   regions in orange and the signal pins in red, over the placed cells

Two exclusive placement regions hold the units at the ports. The output unit's cells and the 12
output port registers share a region at the east edge, centred on the output pins, and the input
unit's cells and ``s_axis_tready_reg`` share one at the west edge, centred on the input pins.
Each holds its cells at 45% (output) or 50% (input) density and is 1.5 times as tall as it is
wide, which keeps the unit's own nets short. A cell that repair or the clock tree adds joins a
region when every load on its outputs is a member, or when it was placed inside the region (a
trunk buffer of the clock tree, for example), because the detailed placer would otherwise move
it out, away from its loads. Spare groups that the lattice puts inside a region join it.

The ring is left to the placer. Its loop, from cell 0 through cell 7 and the closure back to
cell 0, is measured as the sum of the distances between the median places of its nine parts.
An exclusive region for the ring at the core's centre shortened the loop from about 3.4 mm to
1.9 mm, but every unit then had to be placed round it. The paths between the input and the
output unit and the ring's own update paths lost 0.3 to 0.8 ns at placement, so the derivative
has no ring region (run r30 gives the trials).

Tie cells
~~~~~~~~~

Once placement is legal, every tie outside the spare groups is removed and its constant pins are
grouped by level and region. Each new tie serves at most 8 pins within 60 um (Manhattan, from
the tie's pin to each load pin), and the new ties are legalized in the gaps that the old ones
leave. Eight is the Liberty's default fanout limit, which sign-off applies to tie outputs. Routing
puts an antenna diode beside every SRAM input of release 1.3, but none beside an SRAM input on a
tie net in the derivative, because the tie's own output diffusion on the same short net
discharges it, so an SRAM input counts once. The 60 um keep the
worst tie net, eight RESET_B pins (39 fF) and a star of eight 60 um wires (96 fF at 0.2 fF/um),
under half the 0.3 pF capacitance limit. The groups are formed within 50 um, which leaves 10 um
for the moves of legalization, the clock tree and routing. The 68 spare groups keep their three
ties each, 204 in all, and the target of fewer than 1,000 ties counts them. The tie check counts
the ties on the final database by unit and gives each tie net's loads and span.

Pins and scan chains
~~~~~~~~~~~~~~~~~~~~

The pins keep release 1.x's edges, layers and order. The west and east pins keep their pitch
and their distance from ``clk``, which stands at the middle of the west edge to the nearest
Metal3 track. On the south edge the scan pins keep release 1.x's order, ``scan_in[0]`` to
``scan_in[7]``, then ``scan_out[0]`` to ``scan_out[7]``, ``scan_en`` and ``scan_mode``, but are
spread along the edge.

Each chain pairs a strip of the western half with the strip eight places east of it, of sixteen
strips of equal flop count. It walks its western strip north in five columns, crosses to its
eastern strip at the north edge and walks that strip south in five columns, so that it starts
near its ``scan_in`` pin and ends near its ``scan_out`` pin, and every chain has one crossing of
about half the core's width. Placement then moves each scan pin to the free place of the south
edge nearest its chain's end, in order, where free means outside the macros on the core's bottom
edge and 5 um beside them. Pins of chains that end above a frame bank or ``u_corr_ram`` take
the nearest free place beside that macro, and placement lists each pin's target and place in
``3_scan_pins.txt``. Only 419 um of the south edge are free, so 11 of the 16 chain ends lie above
a macro, and the farthest pin (``scan_out[7]``) stands 222 um from its chain's end. The chains hold 634 or 635 flops each, every flop of
the design among them, the spares aside.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The clock tree is release 1.3's structure, built by the same stage in the smaller core. The
nets above the leaves keep the double-spacing rule. The detailed router holds the rule in open
routing, but it routes a rule net with the default width and spacing within three tracks of
each of its pins (its taper), which the router does not let a script change. The rule spacing
check therefore measures every neighbour of every rule net on the final database and fails on
any that is closer than the rule and not listed. Its list of exceptions,
``scripts/rule_spacing_exceptions.txt``, holds two kinds of pin access, a Metal1 neighbour within
1.3 um and a Metal2 neighbour within 1.5 um of the rule net's own driver or sink pins, which
cover the taper's three tracks (1.26 um and 1.44 um), and every other close neighbour by place
with its reason. On release 1.3's final database the check without the list finds 1,483 close
neighbours, and with the list it fails on the 2 that lie outside the windows.

The clock tree stage can balance a group only by making its drivers smaller, so a group that
stands near the clock pin stays early. In the derivative the two stages of the reset
synchronizer came 0.37 ns before the latest register. The ECO round therefore gives every clock
net whose sinks all come more than 0.34 ns before the latest register or SRAM clock pin one
``sg13g2_buf_1`` in front of them, and repairs hold after it.

The tree sizes each leaf to the smallest cell that brings its registers to the target arrival,
among the cells whose slew at their loads stays within a limit at the slow corner, estimated
from placement. Release 1.3's limit is 0.21 ns. In the derivative's record run r32 a leaf of the
output unit at that edge reached 0.227 ns after routing, 8% over its estimate, and 145.45 ps at
the typical corner against the target of 145 ps, so the derivative's limit is 0.20 ns
(``CTS_SINK_SLEW``), about 138 ps at the typical corner. In run r33 the worst clock pin had
134.3 ps, for 373 um2 more of clock cells and 0.10 mW more clock power.

The derivative's own targets are tighter than the limits: insertion delay at most 1.76 ns, skew
at most 0.357 ns and clock slew at most 145 ps, setup slack at least +0.49 ns at the slow corner
in both modes, and no ring or Chien-Forney stage above 85% of the period after routing. Setup is
repaired at global route to a margin of 0.6 ns and in the ECO round to +0.55 ns. The margins
add to the setup uncertainty that the flow gives the ring and Chien-Forney capture registers,
0.65 ns in the derivative against 0.95 ns in release 1.3, so those stages are aimed at
6.94 - 0.65 - 0.6 = 5.69 ns, 82% of the period, at global route.

=====================================  ===============  =====================================
Figure                                 Target           Run r36, release 2.1
=====================================  ===============  =====================================
die area                               1,550,000 um2    1,500,777 um2
tie cells, the spare groups' included  below 1,000      931 (727 shared, largest span 56.3 um)
setup slack, slow corner, both modes   +0.49 ns         +0.583 ns (func), +3.673 ns (shift)
hold slack, every corner               0                +0.096 ns (fast)
clock insertion, SRAM pins included    1.76 ns          1.601 ns
clock skew, SRAM pins included         0.357 ns         0.297 ns
clock slew, typical corner             145 ps           137.5 ps
worst ring or Chien-Forney stage       85%              82.7% (Chien-Forney sum)
power and clock power                  33.2 and 7.4 mW  32.30 and 6.94 mW
static IR drop, worst rail             3%               0.069%
utilization after routing                               63.6%
=====================================  ===============  =====================================

Scan enable timing
~~~~~~~~~~~~~~~~~~

From release 2.1 the derivative's shift mode (``constraints/compact_shift.sdc``) holds
``scan_mode`` high and leaves ``scan_en`` free. Sign-off then times the paths from ``scan_en`` to
the 5,076 scan enables and to the clock gates' test enables at the 40 ns period, with the
tester's 40% of the period outside, at both corners, and the capture paths with them. The flow
leaves ``scan_en`` free in every stage with 0 ns of hold outside, as before, and repairs its hold
at the functional period. Hold repair that takes the ``scan_en`` port itself as the driver of a
short path stops with RSZ-3009, so every hold repair of the flow holds the port net and puts the
delay cells behind the port buffer.

Placement buffers ``scan_en`` for the fanout limit of 8 in a chain of ``sg13g2_buf_1`` cells, so
the farthest scan enable is reached through 48 buffers, 19.5 ns after the port at the slow
corner. That leaves the shift mode's worst setup path 3.67 ns of slack in run r36.

Sizes and margins
-----------------

Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV and 50 ps hold uncertainty, and
hold also at the fast corner.
A general GF(2^8) multiply is about six gate levels, and a cycle allows about 12 to 15.

=================================  ==============================================================
Path                               Budget
=================================  ==============================================================
register to register               6.94 ns less 0.21 ns setup uncertainty is 6.73 ns
ring cell update, Chien-Forney     at most 5.6 ns after placement, at most 90% of the period
stage                              (6.25 ns) after routing
SRAM read                          about 5.2 ns clock to output (5.5 ns derated) and 0.3 to
                                   0.5 ns setup of the capture flop, against 6.73 ns plus the
                                   early SRAM clock, which leaves about 1.1 ns for the wire
SRAM inputs, hold                  0.7 to 1.0 ns (slow) and 0.25 to 0.37 ns (fast) against 0.35
                                   and 0.16 ns flop clock to output, met by the early SRAM clock
                                   and 300 to 600 delay cells at the macro pin edges
input port                         3.1 ns outside, 3.63 ns left to the input flop at the west
                                   edge
output port                        2.8 ns outside, 3.93 ns left from the clock root, or about
                                   1.5 ns after 2.4 ns of insertion delay, for the output flop
                                   at the east edge
clock tree                         2.4 ns insertion and 0.5 ns skew planned, SRAM clock pins
                                   included, against limits of 2.7 ns and 0.6 ns
=================================  ==============================================================

A stage uses the time from the clock arrival at its launching register until the data must be stable
at the capturing register, which is the data path to the D pin plus the library setup time of that
check at the slow corner. The flow aims every such stage at 87% of the period, so that routing
cannot take one over the limit. During repair it gives the capture registers of the ring and the
Chien-Forney unit 0.95 ns of setup uncertainty in place of 0.21 ns, and sign-off keeps 0.21 ns.

No flop drives more than 24 loads after placement, counting sinks behind buffers and inverters. The
planned clones, each marked ``(* keep *)`` and listed with the net it splits, are the input symbol
register, the sorter's incoming reliability and locator registers, the erasure root register and
each ring cell's swap and pass selects. Three more were added after placement. The Chien-Forney
denominator has one register copy for each half of each inverse-table slice. The ring's exit flags
have three copies, one for their single uses and one for each half of the Chien-Forney write
vectors. The frame store registers its byte lane once for each bank, so that each bank decodes its
own write mask. Release 1.3 adds two more, because synthesis per unit no longer shares logic
between units. The sequencer's output start has a third copy, so that each status beat of the
output unit has a start of its own, and the output unit's burst flag ``compute_run`` has two
copies, one for each half of its position counter.

The limits stand in ``signoff/bluefish_rsd.limits.toml``. The derived figures below hold at 8 cells.
Slack, cell count, area and insertion delay are measured at the first synthesis and placement and
recorded in ``runs/``.

==============  ================================================================================
Figure          Derivation
==============  ================================================================================
frame period    255 symbols at 3 cycles is 765 cycles, against 4 x 34 x 4 = 544 ring cycles, so
                221 cycles spare
throughput      8 bits every 3 cycles of 6.94 ns is 384.25 Mb/s, above the 384 Mb/s goal
latency         704 cycles against the limit of 720, so 16 cycles spare
correction RAM  15 cycles from a frame's last read to the next frame's first write
IR drop         at most 3% per rail, the macro's share of the chip's budget
==============  ================================================================================

The sizes and margins below are those of sign-off run r14, the record run of release 1.1, against
the budgets above. Sign-off gives the slack, hold, IR-drop and utilization rows, and the project's
own checks give the clock and stage rows. The hold rows at the SRAM inputs are sign-off's, and the
SRAM read row is read from the same database and its slow SPEF view.

===================================  ================  ======================================
Figure                               Budget            Run r14
===================================  ================  ======================================
clock insertion delay, SRAM pins in  2.4 ns            1.697 ns
clock skew, SRAM pins in             0.5 ns            0.358 ns
worst stage, setup time counted      87% aim, 90%      85.0% (Chien-Forney sum), 78.8% next
setup slack, slow corner             0                 +0.541 ns (an output port register)
hold slack, any corner               0                 +0.072 ns (fast corner, an SRAM input)
hold slack at the SRAM inputs        0                 +0.253 ns slow, +0.072 ns fast
setup slack of the SRAM reads        0                 +0.917 ns slow
static IR drop, worst rail           3%                0.06% (VSS)
utilization, placed                  54% at the start  55.4% placed, 56.8% with the tree and
                                                       repair buffers
===================================  ================  ======================================

The testbench measures the throughput from the first beat of the first frame to the first beat of
the last frame, with frames back to back and no configuration traffic in that window. It reports
the output data rate and the largest latency separately.
