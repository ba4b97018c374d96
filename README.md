# Bluefish-RSD

Bluefish-RSD is a CCSDS RS(255,223) errors-and-erasures decoder with generalized minimum distance
(GMD) trials, built as a hard macro in IHP SG13G2 for 144 MHz. It takes one dual-basis symbol with a
4-bit reliability every three cycles on an AXI4-Stream input, runs up to four trials that erase 0, 8,
16 or 24 of the least reliable symbols, and sends the 223 corrected data symbols and two status beats
of every frame at a constant latency of 704 cycles. The key equation is solved by a ring of eight
modified-Euclidean cells. The macro holds five single-port SRAMs.

![Routed macro, run r23](runs/routed.png)

The macro is **signed off** as release 1.3, commit 9de2a58. Release 1.3 is a respin at release
1.1's outline, pins and abstract with release 1.2's function in the RTL, synthesis that maps each
unit on its own, and 69 groups of spare cells for metal-only changes. Its record run r23 rebuilt
a clean clone of commit a33c396 and got `SIGNOFF PASS` with 31 checks. The release run r24
rebuilt a clean clone of the same flow, updated to the release commit 9de2a58, which adds r23's
record and changes no input of the flow, and got `SIGNOFF PASS` from `make signoff` and from
`signoff run --release` with 32 checks, the record check among them, and a final database byte
for byte r23's. Every own check passed in both runs. Release 1.3 replaces release 1.2, which was
not signed off, and carries its function. The list of open items, `tb/pending`, is empty.
Release 1.1 is commit d3a8ff2.

## Release 1.3

Release 1.3 rebuilds the macro from its RTL at release 1.1's outline, pins and abstract. It
carries release 1.2's function in `rsd_input`, where the short-packet count is cleared whenever
an answer takes it, and the bench run `short_count` and the fault `count_not_cleared` cover it.
Each unit is synthesized in a Yosys run of its own, and 69 groups of spare cells are placed for
metal-only changes after tape-out. The clock tree's slew limit is lower, and each SRAM clock
has a delay stage, which keeps the skew with the SRAM clock pins within release 1.1's. The
integration notes list the timing arcs that moved. The LEF that the flow builds is release
1.1's, byte for byte.

Synthesis per unit keeps each unit's netlist as it was when another unit changes. `make
synth-compare` synthesizes a copy of the RTL with one gate changed inside `u_input` (an AND
made an OR) and compares the two netlists unit by unit: `u_input` differs in 963 places, and no
other unit and no cell of the top differs (run r23). Against the flat synthesis of the same RTL,
the runs per unit give 130 fewer cells, 307 um2 more area and five flops more, which the flat run
had removed across unit boundaries. The worst placed path had more slack, +0.280 ns against
+0.132 ns (r21 against r19), so the lost optimization cost no timing. Two flops exceeded the
24-load rule after the change and were cloned in the RTL.

The spare groups each hold an XNOR2, an XOR2, a NAND2, a NOR2, an OAI21, a MUX2, an INV, a BUF
and a scan flop, with three tie cells, as the specification derives from the design's own cell
mix. The 828 spare cells take 11,643 um2, 1.66% of the design's cell area, and no point of the
standard-cell rows is more than 99.1 um from a group. They are placed before timing repair,
held dont_touch through every later step, left out of the scan chains, and their flops are
clocked from the tree. `runs/spares.png` and `runs/spares.txt` give their places. The
floorplan check counts the groups, measures their spread, fails on a spare pin on a live net,
and runs on the placed and the final database.

| Figure | Release 1.1 (r15) | Release 1.3 (r23) | Target of 1.3 |
|---|---|---|---|
| Cells, buffers and ties aside (sign-off `logic_cells`) | 33,006 | 32,811 | at most 90,000 |
| Cells synthesized, ties and buffers included | 38,585 | 38,408 | |
| Spare cells, ties included | none | 828 in 69 groups, 11,643 um2 | at most 2% of the cell area |
| Placed cells and cell area, spares included (sign-off) | 695,697 um2 | 45,155 cells, 711,459 um2 | |
| Utilization, final, spares included | 56.8% | 57.7% | |
| Setup slack, slow corner | +0.541 ns | +0.624 ns | at least 0 |
| Hold slack, fast corner | +0.072 ns | +0.070 ns | at least 0 |
| Worst stage, ring and Chien-Forney | 85.0% | 82.1% (Chien-Forney sum) | at most 90% |
| Clock insertion delay, SRAM pins included | 1.697 ns | 1.730 ns | at most 1.731 ns (1.1 plus 2%) |
| Clock skew, SRAM pins included | 0.358 ns | 0.350 ns | at most 0.365 ns (1.1 plus 2%) |
| Clock slew, typical corner | 145.3 ps | 142.2 ps | at most 145.3 ps, aim 142.5 ps |
| Power, sustained workload | 31.47 mW | 32.51 mW | at most 39 mW |
| Clock power, sustained workload | 6.72 mW | 7.24 mW | at most 13 mW |
| LEF | release 1.1's | byte for byte release 1.1's | equal |

Power rose 1.0 mW and clock power 0.5 mW. The tree now holds 878 cells against 847, with the 69
spare flops among its sinks and the lower slew limit; how the rise splits between these was not
measured. Insertion delay is 1 ps inside its target.


## Release 1.2

Release 1.2 cleared the short-packet count of answer beat 1 whenever an answer takes it, as an ECO
of nine cells on release 1.1's routed database. It was **not signed off**: sign-off's equivalence
check left two registers of the Chien-Forney sum undecided at its solver's fixed conflict limit,
because the patched RTL's flat synthesis mapped those unchanged cones differently. Release 1.3
replaces it and carries its function in the RTL. Release 1.2 is commit 632e57d, and `make
signoff` in a checkout of that commit rebuilds release 1.1 and then the ECO of release 1.2. Its
runs are r16 to r18.

| Target of 1.2 | Limit | Result (r18, equal to r17) |
|---|---|---|
| Cells added (`cells_added`) | at most 30 | 9 |
| Cells moved (`cells_moved`) | 0 | 0 |
| Nets rerouted (`nets_rerouted`) | at most 100 | 24 |
| Clock power and power, sustained workload | 13 mW and 39 mW | 6.72 mW and 31.47 mW |
| New cases fail on release 1.1's RTL | every new scenario that the change affects | 6 of the 7 scenarios of `short_count` fail there; the reset scenario passes on both, as it must (bench runs of record r16) |
| Equivalence with the resynthesized patched RTL | proved, no undecided point | 5,063 of 5,065 registers proved by sign-off, 2 undecided (tool row); the own stand-in proves both |
| Setup and hold slack | at least 0, every corner | +0.541 ns slow, +0.072 ns fast, as release 1.1 |
| Clock insertion, skew and slew | within 2% of release 1.1 | 1.698 ns, 0.358 ns and 145.3 ps, against 1.697 ns, 0.358 ns and 145.3 ps |

## Release 1.1

Release 1.1 recovers clock power and keeps every target of release 1.0. The clock tree is now
built by the flow's own script, level by level, with every register behind the same eight cells
and every cell sized for its load, in place of the tree builder's tree and the delay buffers that
balanced it. The clock network takes 6.72 mW under the sustained workload, against 20.93 mW, and
the macro 31.47 mW, against 45.96 mW. The RTL, the testbench, the constraints, the floorplan and
the abstract are those of release 1.0. The integration notes list what changed for an integrator.

Release 1.1 is commit d3a8ff2, and a checkout of that commit rebuilds it. Run r14 rebuilt a clean
checkout of commit d30ad39 with `make signoff SIGNOFF_ARGS=--record` and renewed
`runs/signoff.csv`; commit d3a8ff2 adds its figures and documents and changes no input of the
flow. Run r15 rebuilt a clean checkout of d3a8ff2 with `make signoff`: `SIGNOFF PASS` with 31
checks, among them the record check against r14's `runs/signoff.csv` and the rebuilt check of the
five committed views, and every own check passed. Its final database is byte for byte the one of
r14. `signoff run signoff/bluefish_rsd.toml --release` on the same build then gave `SIGNOFF PASS`
with no check left out and nothing open.

| Clock cell | Release 1.0 (r11) | Release 1.1 (r14) |
|---|---|---|
| `sg13g2_buf_16` | 1,048 | 23 |
| `sg13g2_buf_8` | 52 | 75 |
| `sg13g2_buf_4` | 140 | 82 |
| `sg13g2_buf_2` | 488 | 555 |
| `sg13g2_buf_1` | 0 | 42 |
| `sg13g2_slgcp_1` (clock gates and copies) | 54 | 70 |
| all | 1,782 | 847 |
| switched capacitance, ungated nets | 12.4 pF | 8.3 pF |
| switched capacitance, below the gates | 45.7 pF | 27.0 pF |

## Release 1.0

Release 1.0 is commit b55cc53, and a checkout of that commit rebuilds it. Run r12 rebuilt a clean
checkout of it with `make signoff`: `SIGNOFF PASS` with 31 checks, among them the record check
against r11's `runs/signoff.csv` and the rebuilt check of the five committed views, and every own
check passed. `signoff run signoff/bluefish_rsd.toml --release` on the same build then gave
`SIGNOFF PASS` with no check left out and nothing open.

## Targets and results

Figures are from run r23, the record run of release 1.3 (clean clone of commit a33c396, `make
gds views`, then `make signoff SIGNOFF_ARGS=--record` in the same checkout, which rebuilt
nothing), unless the row says otherwise. The release run r24 of commit 9de2a58 rebuilt the same
final database byte for byte and gave the same figures. Records of each run are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Decoded output bit-exact against the reference model | every frame | 12 of 12 bench runs pass, and 24 of 24 netlist simulations | r23 |
| Sustained input rate (`bench_throughput_mbps`) | at least 384 Mb/s | 384.25 Mb/s | r23 |
| Latency, last symbol in to first data symbol out | at most 720 cycles, constant | 704 on every frame | r23 |
| Coverage of lines and branches | 90% | 100% and 99.5% | r23 |
| Mutants caught | 85% of all, 70% in control | all: 100 %, 30 of 30 caught; control: 95 %, 19 of 20 caught, 2 set aside | r23 |
| Fault `count_not_cleared` (the count without its clear) | caught | fails bench run `short_count` | r23 |
| Cells, buffers and ties aside (locked ceiling) | 90,000 (60,000 planned) | 32,811 (38,408 synthesized, with about 5,600 tie cells), and 828 spare cells apart | r23 |
| Die area (locked goal) | 1,715,000 to 1,726,000 um2 | 1,720,661 um2 (1649.28 x 1043.28 um) | r23 |
| Setup at 6.94 ns, 0.21 ns uncertainty, 5% derate | slack at least 0 | +0.624 ns slow corner, routed | r23 |
| Hold, every corner, 0.05 ns uncertainty | slack at least 0 | +0.070 ns fast corner | r23 |
| Port budgets, 3.1 ns in and 2.8 ns out | met | met in both modes at every corner | r23 |
| Clock insertion delay, SRAM clock pins included | 2.7 ns (2.4 ns budget) | 1.730 ns | r23 |
| Clock skew, SRAM clock pins included | 0.6 ns (0.5 ns budget) | 0.350 ns (0.335 ns over registers alone, sign-off) | r23 |
| Ring and Chien-Forney stages after routing, setup time counted | 90% of the period (87% aim) | 82.1% worst (Chien-Forney sum) | r23 |
| Flop fanout after placement | 24 loads | 24 at most | r23 |
| Starting utilization | 54% | 54.1% at the frozen outline, 56.1% placed | r23 |
| Slew and capacitance | Liberty's limits | no pin over; clock slew 142.2 ps against 150 ps | r23 |
| Static IR drop | 3% per rail | 0.07% (feed points as the integration notes assume) | r23 |
| Clock power, sustained workload (`clock_power_mw`, goal from 1.1) | at most 13 mW | 7.24 mW | r23 |
| Power, sustained workload (`power_mw`, goal from 1.1) | at most 39 mW | 32.51 mW | r23 |
| DRC and LVS | clean | both clean, 0 router markers | r23 |
| Scan shift and four-state checks | pass | eight chains shift 5,072 flops without a mismatch, 69 spare flops left out; no control output unknown after reset | r23 |
| Spare groups (own floorplan check, final database) | spread about 100 um, at most 2% of the cell area, no pin on a live net | 69 groups, 99.1 um, 1.66%, no pin on a live net | r23 |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass, with `--record` (r23); 32 checks pass, the record check against r23 among them, and with `--release` SIGNOFF PASS (r24) | r23, r24 |

Sign-off's notes say what its checks leave out, and the log of r23 prints them. The equivalence
check compares the RTL and the final netlist with `scan_en` and `scan_mode` at 0 only, and it is
not a full proof: 32 of 16,430 compare points, among them the exit stop degrees
(`exit_stop_degree`) and `u_chien_forney.decide_stop`, rest on 20,000 random cycles. DRC does
not check density. The SRAMs are black boxes in DRC and LVS, which check the kit's macros only
at their boundary.

## RTL freeze

The RTL was frozen at commit ac0bbd3, the last change that the reports called for then. Synthesis
of the frozen RTL with scan flops gave 646,848 um2 of cells and 248,412 um2 of SRAM macros. At 54%
starting utilization and a 1.6:1 aspect this gives a core of 1629.12 x 1020.60 um and a die of
1649.28 x 1043.28 um, which the floorplan keeps since then.

Three RTL changes followed, each with a reason from a report, and none moved the outline (651,439
um2 of cells after them, 54.1% of the frozen core):

| Commit | Change | Reason |
|---|---|---|
| 8792493 | one register copy per half of each Chien-Forney inverse-table slice | fanout report of r04, one flop at 25 loads |
| 8792493 | the frame store's byte lane registered once per bank | sign-off electrical of r04, bit-mask nets across both banks |
| 84746b3 | the ring's exit flags in three kept copies | fanout report of a trial placement, two flops at 29 loads |
| e5b1b4d | the short-packet count cleared when an answer takes it (release 1.3, the function of release 1.2) | interface change of release 1.2 |
| d66af68 | a third copy of the output start, and a copy of the output burst flag for the port registers | fanout report of the first placement with synthesis per unit, flops at 28 and 25 loads |

The closure work of runs r08 to r11 changed no RTL, and the RTL changes of release 1.3 moved no
part of the outline. The frozen outline is also a locked goal of
the sign-off limits (`die_area_um2`).

## What is closed and what is open

Closed: the specification, interface, integration and design-review documents, the reference model
and its self-checks, the full RTL of every unit, the self-checking testbench with its eleven runs,
the constraints of both modes, and the flow from synthesis to GDS with scan stitching, a clock tree
built level by level and sized to its loads, routing with a parasitic estimate fitted to the
sign-off extraction, an ECO stage that repairs the routed database, the hand-off views and `make
signoff`. In r23 every sign-off check and every own check passed.

Open, or weak:

- Synthesis per unit optimizes nothing across units. Five flops of `rsd_output` hold a constant
  or a copy of another unit's register (`list_parity` and four bits of `status_beat1`), 245 um2
  in all, which the flat synthesis removed. Removing them needs a change of the unit's interface.
- The spare cell check on the final database fails once an ECO connects a spare. An ECO must give
  the check the names of the spares that it uses, which no script does yet.
- The spare cells were placed and checked, but no metal-only ECO has used them yet.
- The worst setup path is again an output path of release 1.1's kind, from
  `u_output.lane[0]_reg` (a low position bit) through a `sg13g2_nand3_1` that drives 70 fF at
  0.96 ns of slew to `m_axis_tdata[5]_reg` at the east edge, +0.624 ns at the slow corner. Its
  cause, the output unit's logic placed some 400 um from the output registers held at their pins,
  was not fixed in release 1.3.
- The clock insertion delay, 1.730 ns, is 1 ps inside release 1.1's figure plus 2%. The later
  SRAM clocks of the delay stage set it no later, but the latest registers sit 0.155 ns after the
  mean.
- The reset synchronizer's own group is clocked 0.155 ns ahead of the register mean at the slow
  corner (sign-off's port skew), because the smallest sizes cannot delay its light load further.
  The skew with the SRAM clock pins, 0.358 ns, stays 0.142 ns under its 0.5 ns budget.
- Sign-off holds the nets with the double-spacing rule to the LEF's spacing, not to the rule's, so
  the rule was left to the router and not checked.
- One Chien-Forney write-select register drives exactly 24 loads.
- The stage check reads the four paths of least slack into each register, not every path, so a
  longer path with more slack behind launch-clock skew could be missed.
- The fitted estimate leaves the placement estimate's resistance low, because `set_wire_rc` has no
  via term, so placement and the clock tree stage keep the platform's wire values.
- One mutant survives in the ring cell (a hold register that is read only on head slots is loaded
  on every slot). No test can see it, because nothing reads that register on other slots.

## Using the repository

You need the tools of the machine this project runs on: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, the flow platforms
in `$FLOW_HOME`, and the sign-off command `signoff`, which judges every check of the sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, generated cases up to date, bench, coverage and mutants, then the flow through placement with its checks and the early sign-off run |
| `make model` | the reference model's self-checks |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | lock, design and bench checks of `signoff` |
| `make place` | synthesis, floorplan, power grid and placement into `build/bluefish_rsd/` |
| `make signoff` | the whole flow to GDS, the full sign-off run and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | LEF with antenna areas, Liberty of both modes at the slow and fast corner, netlist, SPEF, SDC and the stage and fanout reports in `build/bluefish_rsd/views/` |
| `make rc-correlation` | fits the per-layer parasitics to a sign-off extraction and writes `flow/layer_rc.tcl` and `runs/rc_correlation.txt` |
| `make own-checks` | scan shift, four-state, clock, per-stage, fanout, utilization and spare cell checks |
| `make own-checks-self-test` | each own check on a broken input, where it must fail |
| `make check-floorplan` | floorplan, pins, scan and spare groups of the placed database |
| `make synth-compare` | synthesizes a copy of the RTL with one gate changed in `u_input` and shows that no other unit's netlist changes |
| `make spares-map` | a picture of the spare groups over the placed layout |
| `make clock-power` | the clock power of the sign-off run by tree level and cell size, from sign-off's power report |
| `make clock-power-estimate` | the same breakdown of a tree before routing, under the activity of a sign-off run (`ESTIMATE_ODB`, `ESTIMATE_ACTIVITY`) |

`build/` is the output folder. Stages are rebuilt when the content of their inputs changes.

## Hand-off views

The LEF and the four Liberty files of the signed-off layout are committed in `views/`. To rebuild
them with the netlist, SPEF, SDC, GDS and the stage and fanout reports, run `make signoff` (or
`make gds views`) from a clean checkout. The views appear in `build/bluefish_rsd/views/` and the GDS
is `build/bluefish_rsd/6_final.gds`. The sign-off configuration lists each committed view under
`[[rebuilt]]`, so every sign-off run shows that the committed files equal the rebuilt ones. The
integration notes (`doc/integration.rst`) say how to place the macro, connect its supplies, share
its clock root and load the timing views of each mode.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `bluefish_rsd` |
| `tb/` | the self-checking top-level testbench, locked, and `tb/pending`, the list of open items |
| `model/` | the Python reference model, the case generator and the model's checks |
| `tests/cases/` | stimulus and expected output, generated by `model/gen_cases.py` |
| `tests/faults/` | deliberate faults that sign-off's faults check plants in a copy of the project |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the floorplan check and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv`, which `signoff run --record` writes |
| `views/` | the LEF and Liberty views of the release, written by `make views` from the final database; sign-off compares them with the rebuilt ones |
