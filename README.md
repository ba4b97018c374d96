# Bluefish-RSD

Bluefish-RSD is a CCSDS RS(255,223) errors-and-erasures decoder with generalized minimum distance
(GMD) trials, built as a hard macro in IHP SG13G2 for 144 MHz. It takes one dual-basis symbol with a
4-bit reliability every three cycles on an AXI4-Stream input, runs up to four trials that erase 0, 8,
16 or 24 of the least reliable symbols, and sends the 223 corrected data symbols and two status beats
of every frame at a constant latency of 704 cycles. The key equation is solved by a ring of eight
modified-Euclidean cells. The macro holds five single-port SRAMs.

![Routed macro, run r23](runs/routed.png)

## Release 1.3

Release 1.3 is signed off, and a checkout of commit 9de2a58 with `make signoff` rebuilds it. It is
a respin at release 1.1's outline, pins and abstract, with release 1.2's short-packet count clear in
the RTL, synthesis that maps each unit on its own, and 69 groups of spare cells for metal-only
changes. The history of releases 1.0 to 1.3 and the reasons for their changes are in
[doc/release_notes.rst](doc/release_notes.rst), and the record of each run is in [runs/](runs/index.rst).

## Release 1.4 (in progress)

Release 1.4 adds a trial-count change flag in status beat 1 bit 5. It is a metal-only ECO on release
1.3's spare cells, with its own sign-off configuration
[signoff/bluefish_rsd_eco.toml](signoff/bluefish_rsd_eco.toml). Its figures will follow its record run.

## Targets and results

Figures are from record run r23 (a clean clone of commit a33c396, `make gds views`, then `make
signoff SIGNOFF_ARGS=--record` in the same checkout, which rebuilt nothing), unless the row says
otherwise. Release run r24 built a clean clone of the same flow, updated it to commit 9de2a58, and
rebuilt r23's final database byte for byte. Every own check passed in both runs.

| Target | Limit | Release 1.3 (r23) |
|---|---|---|
| Decoded output bit-exact against the reference model | every frame | 12 of 12 bench runs pass, and 24 of 24 netlist simulations |
| Sustained input rate (`bench_throughput_mbps`) | at least 384 Mb/s | 384.25 Mb/s |
| Latency, last symbol in to first data symbol out | at most 720 cycles, constant | 704 on every frame |
| Coverage of lines and branches | 90% | 100% and 99.5% |
| Mutants caught | 85% of all, 70% in control | all: 100 %, 30 of 30 caught; control: 95 %, 19 of 20 caught, 2 set aside |
| Fault `count_not_cleared` (the count without its clear) | caught | fails bench run `short_count` |
| Cells, buffers and ties aside (locked ceiling) | 90,000 (60,000 planned) | 32,811 (38,408 synthesized, with about 5,600 tie cells), and 828 spare cells apart |
| Die area (locked goal) | 1,715,000 to 1,726,000 um2 | 1,720,661 um2 (1649.28 x 1043.28 um) |
| Setup at 6.94 ns, 0.21 ns uncertainty, 5% derate | slack at least 0 | +0.624 ns slow corner, routed |
| Hold, every corner, 0.05 ns uncertainty | slack at least 0 | +0.070 ns fast corner |
| Port budgets, 3.1 ns in and 2.8 ns out | met | met in both modes at every corner |
| Clock insertion delay, SRAM clock pins included | 2.7 ns (2.4 ns budget) | 1.730 ns |
| Clock skew, SRAM clock pins included | 0.6 ns (0.5 ns budget) | 0.350 ns (0.335 ns over registers alone, sign-off) |
| Ring and Chien-Forney stages after routing, setup time counted | 90% of the period (87% aim) | 82.1% worst (Chien-Forney sum) |
| Flop fanout after placement | 24 loads | 24 at most |
| Starting utilization | 54% | 54.1% at the frozen outline, 56.1% placed |
| Slew and capacitance | Liberty's limits | no pin over, clock slew 142.2 ps against 150 ps |
| Static IR drop | 3% per rail | 0.07% (feed points as the integration notes assume) |
| Clock power, sustained workload (`clock_power_mw`, goal from 1.1) | at most 13 mW | 7.24 mW |
| Power, sustained workload (`power_mw`, goal from 1.1) | at most 39 mW | 32.51 mW |
| DRC and LVS | clean | both clean, 0 router markers |
| Scan shift and four-state checks | pass | eight chains shift 5,072 flops without a mismatch, 69 spare flops left out, no control output unknown after reset |
| Spare groups (own floorplan check, final database) | spread about 100 um, at most 2% of the cell area, no pin on a live net | 69 groups, 99.1 um, 1.66%, no pin on a live net |
| LEF (target of 1.3) | equal to release 1.1's | byte for byte release 1.1's |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass, with `--record` (r23); 32 checks pass, the record check against r23 among them, and with `--release` SIGNOFF PASS (r24) |

Sign-off's notes in the log of r23 say what its checks leave out. The equivalence check compares
the RTL and the final netlist with `scan_en` and `scan_mode` at 0 only, and 32 of its 16,430
compare points, among them `exit_stop_degree` and `u_chien_forney.decide_stop`, rest on 20,000
random cycles, not on a proof. DRC does not check density. The SRAMs are black boxes in DRC and
LVS, which check the kit's macros only at their boundary.

## What is open

The list of open items, `tb/pending`, is empty, and the documents, model, RTL, testbench,
constraints and flow are complete. These points are still open or weak (figures from r23 unless
another run is named):

- Synthesis per unit optimizes nothing across units. Five flops of `rsd_output` hold a constant or
  a copy of another unit's register (`list_parity` and four bits of `status_beat1`), 245 um2 in
  all, which the flat synthesis removed. Removing them needs a change of the unit's interface.
- The spare cell check on the final database fails once an ECO connects a spare. An ECO must give
  the check the names of the spares that it uses, and no script does so yet.
- No signed-off release has used the spare cells in a metal-only ECO yet.
- The worst setup path, +0.624 ns at the slow corner, is again an output path of release 1.1's
  kind, from `u_output.lane[0]_reg` (a low position bit) through a `sg13g2_nand3_1` that drives
  70 fF at 0.96 ns of slew to `m_axis_tdata[5]_reg` at the east edge. Its cause, the output unit's
  logic placed some 400 um from the output registers held at their pins, was not fixed.
- The clock insertion delay, 1.730 ns, is 1 ps inside release 1.1's figure plus 2%. The later SRAM
  clocks set it no later, but the latest registers sit 0.155 ns after the mean.
- The reset synchronizer's own group was clocked 0.155 ns ahead of the register mean at the slow
  corner in r14 (sign-off's port skew), because the smallest sizes cannot delay its light load
  further. The skew with the SRAM clock pins was 0.358 ns in r14, 0.142 ns under its 0.5 ns
  budget, and is 0.350 ns in r23.
- Sign-off holds the nets with the double-spacing rule to the LEF's spacing, not to the rule's, so
  the rule was left to the router and not checked.
- One Chien-Forney write-select register drives exactly 24 loads.
- The stage check reads the four paths of least slack into each register, so a longer path with
  more slack behind launch-clock skew could be missed.
- The fitted estimate leaves the placement estimate's resistance low, because `set_wire_rc` has no
  via term, so placement and the clock tree stage keep the platform's wire values.
- One mutant survives in the ring cell. A hold register that is read only on head slots is loaded
  on every slot, and no test can see it, because nothing reads that register on other slots.

## Using the repository

You need Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the IHP
SG13G2 kit in `$PDK_ROOT`, the flow platforms in `$FLOW_HOME`, and the sign-off command `signoff`,
which judges every check of the sign-off. CI runs `.ci/run`, which checks these tools and the kit
and then runs `make ci`. Outputs go to `build/`, and a stage is rebuilt when the content of its
inputs changes.

| Command | What it does |
|---|---|
| `make ci` | model checks, generated cases up to date, bench, coverage and mutants, then the flow through placement with its checks and the early sign-off run |
| `make model` | the reference model's self-checks |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | lock, design and bench checks of `signoff` |
| `make place` | synthesis, floorplan, power grid and placement into `build/bluefish_rsd/` |
| `make signoff` | the whole flow to GDS, the full sign-off run and the project's own checks, and with `SIGNOFF_ARGS=--record` it renews `runs/signoff.csv` |
| `make views` | LEF with antenna areas, Liberty of both modes at the slow and fast corner, netlist, SPEF, SDC and the stage and fanout reports in `build/bluefish_rsd/views/` |
| `make rc-correlation` | fits the per-layer parasitics to a sign-off extraction and writes `flow/layer_rc.tcl` and `runs/rc_correlation.txt` |
| `make own-checks` | scan shift, four-state, clock, per-stage, fanout, utilization and spare cell checks |
| `make own-checks-self-test` | each own check on a broken input, where it must fail |
| `make check-floorplan` | floorplan, pins, scan and spare groups of the placed database |
| `make synth-compare` | synthesizes a copy of the RTL with one gate changed in `u_input` and shows that no other unit's netlist changes |
| `make spares-map` | a picture of the spare groups over the placed layout, as in `runs/spares.png`, with their places in `runs/spares.txt` |
| `make clock-power` | the clock power of the sign-off run by tree level and cell size, from sign-off's power report |
| `make clock-power-estimate` | the same breakdown of a tree before routing, under the activity of a sign-off run (`ESTIMATE_ODB`, `ESTIMATE_ACTIVITY`) |

The LEF and the four Liberty files of the signed-off layout are committed in `views/`. The sign-off
configuration lists each under `[[rebuilt]]`, so every run shows that they equal the rebuilt ones.
`make signoff` (or `make gds views`) rebuilds them in `build/bluefish_rsd/views/`, and the GDS is
`build/bluefish_rsd/6_final.gds`. The integration notes, [doc/integration.rst](doc/integration.rst),
say how to place the macro, connect its supplies, share its clock root and load the timing views.
