Design review
=============

The plan was reviewed before the RTL was written, independently of its writing, and the review
reported only faults that it could show with a concrete case. A second review of the plan gave the
next four rows. A third review, of the changed clock structure and stage figure, gave the next
seven rows, and a fourth, of the scripted clock tree of release 1.1, gave the next five. A fifth
review, of the interface text of the short-packet count change of release 1.2, gave the next
four. It found faults in the wording only, and the table gives each with the wording that replaced
it. A sixth review, of the synthesis per unit, the spare cells and the SRAM clock's delay stage of
release 1.3, gave the next eight. A seventh review, of the trial-count change flag of release 1.4
and the plan of its metal-only ECO, gave the next four. An eighth review, of the plan of the
compact derivative of release 2.0, worked its cases on the derivative's first placement and gave
the next six. A ninth review, of the input reset and the scan enable timing of release 2.1, worked
the reset edge by edge in RTL simulation and gave the last two. It found faults in the wording
only.
Every case was fixed in the specification or answered in the table. Bench runs are named by their
``+test`` name, and flow runs by their row in the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - A clean frame has S = T = 0, but the stop test looked at R only. Every trial went on
       iterating, ended with a wrong locator and failed, so clean frames were flagged.
     - serious
     - The trial stops when R or Q falls below D and takes that pair, so T below D gives sigma = G.
     - clean, erased and config, output also compared with the sent codeword
   * - A cell cannot shift the remainder in one cycle. With two cycles per cell the old closure gave
       a 42-cycle loop, trials collided, and trial 3 ended beyond 720 cycles.
     - serious
     - Two cycles per cell, a second register on the idle lanes, closure of 34 - 2 x RING_CELLS.
     - latency on every frame of every run, RTL assertion on the loop length
   * - A frame without TLAST made the input drop beats up to the next TLAST and lose the next frame.
     - serious
     - A frame closes at its 255th beat and is flagged when TLAST is missing. Short packets are
       dropped and counted.
     - packets
   * - 9, 10 and 12 to 15 cells need as many laps as 8 or 11, so their extra cells only pass the
       stream. At 16 cells the next trial arrives during the search.
     - serious
     - RING_CELLS is 8, 11 or 16, nearest 30,000 cells. A second capture set is used where the next
       trial can arrive during a search.
     - first synthesis, r01 (32,864 cells without ties at 8 cells, so RING_CELLS stays 8), and
       the bench at 8 cells
   * - Input pacing gives exactly the line rate, so a rate taken to the last output, on output data
       or with configuration traffic falls below 384 Mb/s on a correct design.
     - serious
     - The figure counts accepted input bits from the first beat of the first frame to the first
       beat of the last, back to back, with no configuration. Output rate is reported apart.
     - workload, goal ``bench_throughput_mbps``
   * - At minimum spacing the output still read one frame's corrections while the next frame
       wrote its own, and status taken from per-trial registers could change.
     - minor
     - L_OUT puts the last read before the next first write. The winner's status is latched.
     - workload, RTL assertion on ``u_corr_ram`` use
   * - Dedicated multipliers for G and T exceeded the erasure unit's budget, and the clone list
       missed the ring cells' selects and the sorter's incoming reliability.
     - minor
     - one set of 25 multipliers for G and T, root register in two copies, clone list completed.
     - fanout report and clone list after placement, r11 (worst flop 24 loads, none above)
   * - SRAM input hold of up to about 1 ns at the slow corner was not budgeted for about 280 pins.
     - minor
     - Early SRAM clocks, delay cells at the macro pins, masks tied where whole words are written.
     - hold at both corners in sign-off run r11 (worst +0.073 ns, fast corner)
   * - Holding back only a configuration beat made tready a function of tvalid and tdest, with
       0.83 ns left between the port budgets.
     - minor
     - tready comes from a flop and falls only in reset and on a full answer queue.
     - port timing in sign-off run r11 (passed), config with a full queue
   * - A reset in a result burst drops tvalid without TLAST, and a deframer that is not reset joins
       the next result onto the cut packet.
     - minor
     - The cut is specified, and the deframer must be reset with the macro.
     - reset, with a reset in mid-burst followed by a frame
   * - tready fell for two cycles after every beat, so a configuration beat took a symbol slot and
       held the demodulator off its line rate.
     - serious
     - tready stays high between symbols, spacing is checked on data beats, and the answer queue
       holds four answers.
     - config, with configuration beats between symbols at the line rate
   * - A trial could stop early on syndromes of an uncorrectable pattern. Seventeen errors in the
       least reliable symbols with S_16 to S_31 zero let trial 0 pass with sigma = 1.
     - serious
     - A trial also needs Omega = 0 or deg Omega < deg sigma.
     - gmd, which contains such a frame
   * - Asynchronous reset assertion could move tready inside the demodulator's setup window.
     - minor
     - Reset assertion is synchronized too, so the ports change only after a clock edge.
     - reset, port timing in sign-off run r11 (passed)
   * - A configuration packet inside a data frame could be read as part of the frame or on its own.
     - minor
     - TDEST steers every beat, and data and configuration keep separate packet state.
     - config and packets
   * - The 0.95 ns stage uncertainty gives 5.99 ns only with ideal clocks. Repair credits a late
       capture clock that the stage figure does not, so a stage launched 0.25 ns early passes
       repair at 89.9%.
     - serious
     - The routed stage figure is the judge. Repair runs against the uncertainty after the tree,
       at global route and in the ECO stage on the extracted database, and the stage report lists
       every stage over 87%.
     - stage report of sign-off run r11
   * - An SRAM clock 0.3 ns ahead of the flops and a 0.25 ns register window give 0.55 ns of skew,
       and 5% OCV adds more.
     - serious
     - None in the structure. The skew with SRAM pins is measured on late arrivals, as sign-off
       times them, and the clock check holds it to the 0.5 ns budget.
     - own clock check of sign-off run r11
   * - An SRAM read stage into a ring or Chien-Forney register would use 92% under the new figure,
       and the 0.95 ns uncertainty would leave its wire no room.
     - serious
     - None needed. Every SRAM read is captured by a register of the top level beside its macro,
       outside ``u_me_ring`` and ``u_chien_forney``, so neither the stage figure nor the
       uncertainty covers it.
     - stage report (register groups), sign-off setup of r11
   * - Gate copies are added after the fanout report, and their enables are not listed.
     - minor
     - The enables are driven by logic cells, except the syndrome enable flop, which drives four
       loads after copying. The clock tree stage lists every copy with its clock net, and its
       ``repair_design`` buffers the enable nets.
     - gate copy list and sign-off electrical of r11
   * - Equivalence finds about 50 clock gates against 14 in the RTL.
     - minor
     - None needed. Sign-off's equivalence proves clock gates as register enables, so copies of a
       gate are equal enables.
     - equiv of sign-off run r11
   * - Port budgets cover setup only, so a demodulator register clocked late could break hold at
       the macro's inputs.
     - serious
     - None needed. Both modes carry minimum input and output delays of 0 from the mean register
       clock arrival, and sign-off checks hold on them at both corners. The integration notes
       state how the chip shares the clock root.
     - hold and port checks of sign-off run r11
   * - A trunk step of 400 um breaks a rule of a buffer at most every 300 um.
     - minor
     - The 300 um distance applies below the trunk, as the specification now says.
     - none needed
   * - Each gate gets up to 17 copies, all on one enable net. If one flop drove the enables of the
       eight ring cells and the closure, it would reach 32 loads against the 24-load rule, and the
       copies appear only after the placement report.
     - serious
     - None needed. The enables are driven by logic cells, and ``repair_design`` buffers every enable
       net above eight loads. The fanout check run on the clock tree stage's database, with all 70
       copies, finds the worst flop at 24 loads, the same Chien-Forney write select as at placement.
     - fanout check on the clock tree stage of r13
   * - The plan gives no insertion delay or skew for the new tree, and its register path has eight
       cells, not six.
     - minor
     - The specification names the eight cells and gives the measured insertion delay and skew.
     - own clock check of r14
   * - A register 40 ps late at the leaf tolerance and an SRAM pin 0.3 ns early give 0.477 ns of skew
       with OCV, and an SRAM head 40 ps off its target takes it over 0.5 ns.
     - minor
     - None in the structure. The SRAM heads are sized toward the lead, and the sizes at hand left
       the SRAM pins 0.23 to 0.27 ns ahead of the register mean at the clock tree stage. The clock
       check holds the skew with SRAM pins to the budget on late arrivals, as sign-off times them.
     - own clock check of r14
   * - The SRAM read and input-hold rows credit the full 0.3 ns lead, though tolerances and OCV
       leave 0.125 to 0.185 ns, so the hold padding per input grows to about 0.575 ns.
     - minor
     - None in the structure. Hold repair sizes the padding from the timed lead, and sign-off times
       the SRAM reads and inputs at both corners. The measured slacks stand in the specification.
     - sign-off setup and hold of r14
   * - The power comparison of the plan looked like switching power alone against a figure that
       holds internal power too.
     - minor
     - The specification states both parts for both trees, and that register clock pins count as
       sequential power in sign-off.
     - sign-off power of r14
   * - "Short packets since the previous answer" leaves out reset: after a reset with no answer
       since, the count starts from the reset, not from the last answer before it.
     - minor
     - Answer beat 1 counts from the later of the previous configuration packet's first beat and
       the last reset, in the text and in the answer table.
     - ``short_count`` (reset in mid-traffic, then a configuration packet in the first cycle after
       reset, which reads 0)
   * - "No short packet is lost" in the table of requests on one resource is false at 255, where
       the count stops, and across a reset.
     - minor
     - The row says only which answer counts the short packet. The answer text names both
       exceptions: a reset between the two beats, and a count already at 255.
     - ``short_count`` (300 short packets, then an answer that reads 255)
   * - A TLAST beat accepted in the cycle after the first beat was said to make the next answer
       read 1, which holds only when no further short packet comes before it.
     - minor
     - The next answer reads at least 1.
     - ``short_count`` (short packets in the cycles before and after a first beat)
   * - "The count is unchanged" for a refused value could be read as the short-packet count, which
       the same beat clears.
     - minor
     - The configuration text and the table of error cases say "the trial count".
     - ``short_count`` (a refused value, whose answer still clears the short-packet count)
   * - The spare area of 69 groups, 11,638 um2, is 2.01% of the 577,662 um2 of synthesized cells,
       over the 2% ceiling, and the plan named no area to divide by.
     - serious
     - The ceiling is taken against the design's standard cells as placed, scan flops and port
       buffers included, spares and SRAMs left out. The floorplan check states the area that it
       divides by.
     - floorplan check of r23 (placed and final databases)
   * - A lattice of 173 um pitch holds at most 67 points over the core, and a point dropped inside
       an SRAM halo leaves row sites near the halo edge more than 105 um from any group.
     - serious
     - None in the structure. The lattice is stretched to end on the core edges and each point
       moves to the nearest free pair of rows, and the covering radius is measured over every row,
       not derived. It came out at 99.1 um with 69 groups, and the check fails above 105 um.
     - floorplan check of r23
   * - Every ungated group holds exactly 64 registers, so a spare flop hung on the nearest leaf would
       make nine loads, and a spare under a gated leaf would run under an unrelated enable.
     - serious
     - The spare flops join the ungated registers before the tree splits them, so the group count
       follows (775 ungated sinks in 13 groups) and no leaf drives more than eight loads. The
       specification's tree table gives the counts of the run.
     - clock tree stage and fanout check of r23
   * - A spare flop whose D is tied has no clocked arrival at D, so it was expected to be an
       unconstrained endpoint with its clock on the tree as well.
     - serious
     - None. The placement check's check_setup passed with the clocked spare flops, and sign-off's
       constrained check passed on the final layout. A flop with a tied clock was not tried.
     - placement check in CI, sign-off constrained check of r23
   * - Five flops of ``rsd_output`` hold a constant or a copy of another unit's register, because
       synthesis no longer optimizes across units, and they serve no function.
     - serious
     - Not fixed in release 1.3. They are the measured cost of synthesis per unit (five flops,
       245 um2), listed in the README as a weakness. Removing them needs a change of the unit's
       interface in the RTL.
     - synthesis reports of r23
   * - The floorplan check fails on the final database once an ECO connects a spare, so an ECO's
       own checks could never pass.
     - serious
     - Not fixed in release 1.3, which uses no spare. From release 1.4 the ECO stage writes the
       list of the spares that it uses, and the check lets a listed spare sit on live nets.
     - own checks of r26, and the self-test with one used spare left off the list
   * - A metal-only ECO edits the routed database, where unchanged units already differ from their
       synthesized netlists, so a gate-for-gate comparison of unchanged units does not hold.
     - minor
     - The specification now says that unchanged units are compared with the same synthesized
       netlist that the release was signed off against, which is what sign-off's equivalence check
       does.
     - equivalence check of r23
   * - The SRAM delay stage has no row in the tree table, which then miscounts the cells, and the
       0.22 ns lead names no corner, while a delay stage scales differently across corners.
     - minor
     - The table gives the delay stage and the counts of the run, and the lead is stated at the slow
       corner on placement parasitics. Hold at the SRAM inputs is timed by sign-off at every
       corner.
     - sign-off hold of r23
   * - The four new flops stay out of the scan chains and cannot be loaded by shift. A release 1.3
       capture pattern then reads X or 1 from ``u_output.status_beat1[5]_reg`` where it expects
       0, and the 20 new cells get no stuck-at coverage, while the plan's reason spoke of the
       shift patterns only.
     - serious
     - The chains stay as they are. The specification and the integration notes now say that
       capture patterns must be generated again with the four flops as non-scan flops and the
       capture into ``status_beat1[5]_reg`` masked, and that scan gives the new cells no
       coverage. The README lists the loss.
     - trial_flag, and the gate simulation of the ECO's netlist in r27
   * - The plan said that the changed nets keep the clock nets' spacing, but in the ECO's layout
       two clock nets of the rule and two clock leaf nets have new geometry, and 13 new
       neighbours sit 220 to 290 nm from a rule net (``u_sequencer._137_`` 220 nm from
       ``clock_trunk_3_net``), against the rule's 420 nm.
     - minor
     - Not fixed. The text now says that the rule is not held exactly and that no check measures
       it, as in release 1.3, whose layout has 201 such neighbours. The clock arrivals moved by
       at most 2.2 ps. The README lists it.
     - clock check of r26 (insertion 1.730 ns, skew 0.350 ns, as release 1.3)
   * - The ECO's limits on insertion, skew and slew could not be checked from the documents,
       because no record gave them measured as release 1.3's were.
     - minor
     - The run records give the own clock check of the ECO's final database, which measures them
       over the register and SRAM clock pins as for release 1.3, and sign-off's clock slew.
     - clock check and sign-off clocks of r26 and r27
   * - The wording "the flag appears on the first frame that took the new count" fails when a short
       packet takes the new count first, since it gives no result. The plan also said that the
       status flop feeds only the status mux (it also feeds its own hold mux) and that the four
       registers hold only the flag's history (three hold the previous count).
     - minor
     - The interface document now says "the first frame result that took the new count" and that
       a short packet gives no result. The specification's sentences are corrected. trial_flag
       gained a scenario with a short packet after a change.
     - trial_flag
   * - The plan counted 699 shared ties, but placement gave 855, and the 68 spare groups add 204
       more, 1,059 tie cells against the target of fewer than 1,000. The tie check counted only
       the shared ones.
     - serious
     - The check counts every tie cell, the spare groups' included. The reach is 60 um, and the
       SRAM inputs on tie nets get no antenna diode, so each counts once. Placement now gives
       723 shared ties, 927 in all.
     - tie check on the final database, r30 trial F
   * - Legalization after the tie step moved a load of ``tie_hi_9`` in the output region to
       60.6 um from its tie, against the reach of 50 um, and the output region held its cells
       at 55.9%, above its planned density.
     - serious
     - The ties are shared once placement is legal, within 10 um less than the reach, and the
       new ties are legalized in the gaps. The output region is planned at 45%.
     - tie check on the placed and final databases
   * - The route stage's margin of 0.6 ns and the ECO round's target of +0.55 ns are timed on top
       of the stage uncertainty of 1.25 ns, so the ring and Chien-Forney stages were aimed at
       73% of the period, not 82%, and repair would upsize against a power margin of 0.69 mW.
     - serious
     - The stage uncertainty is 0.65 ns, so that with the margins the stages are aimed at 82%
       and 81% of the period.
     - stage check of the final database
   * - The exclusive ring region at the core's centre pushed the input unit to the east half,
       ``s_axis_tready_reg`` 1,170 um from its pin, and split the Chien-Forney unit round the
       ring.
     - serious
     - The ring has no region, and the input unit has one at the west edge. The ring's loop is
       3.40 mm against 3.02 mm in release 1.3, and the README lists it as open.
     - r30 trials E and F
   * - The rule spacing check excused every neighbour within 2 um of a rule net's own pins, wider
       than the router's taper of three tracks (1.26 um on Metal1, 1.44 um on Metal2). Four of
       release 1.3's Metal2 neighbours lie 1.48 to 1.81 um from the pin.
     - minor
     - The windows are 1.3 um on Metal1 and 1.5 um on Metal2, and any other close neighbour must
       be listed by place.
     - rule spacing check of the final database
   * - Only 419 um of the south edge lie outside the macros, so 10 of the 16 chain ends stand
       above a macro, and the farthest scan pin lies 227 um from its chain's end.
     - minor
     - Not fixed. The chains keep strips of equal flop count, which balances them, and each pin
       takes the nearest free place. Placement lists each pin's target and place in
       ``3_scan_pins.txt``, and the README gives the farthest.
     - scan pin report of the placed database
   * - Under ``scan_mode`` the interface said that only a beat accepted at the first edge of a
       reset is lost. A configuration beat accepted one or two edges earlier loses its answer too,
       because the output unit's reset copy stops the answer from the second edge.
     - minor
     - The interface says that under ``scan_mode`` the three edges at which a beat is lost come
       two earlier.
     - RTL simulation of the review, outside the bench
   * - The integration notes said that from release 2.1 the demodulator needs no reset for the
       macro's sake. A demodulator that goes on with a two-beat configuration packet cut by the
       reset has its second beat taken as a new packet, which is answered and sets the trial
       count.
     - minor
     - The notes say that a demodulator that sends configuration packets must see the reset, to
       send a cut packet again from its first beat, as the interface requires.
     - RTL simulation of the review, outside the bench
