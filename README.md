# Bluefish-RSD

Bluefish-RSD is a CCSDS RS(255,223) errors-and-erasures decoder with generalized minimum distance
(GMD) trials, built as a hard macro in IHP SG13G2 for 144 MHz. It takes one dual-basis symbol with a
4-bit reliability every three cycles on an AXI4-Stream input, runs up to four trials that erase 0, 8,
16 or 24 of the least reliable symbols, and sends the 223 corrected data symbols and two status beats
of every frame at a constant latency of 704 cycles. The key equation is solved by a ring of eight
modified-Euclidean cells. The macro holds five single-port SRAMs.

![Routed compact derivative of release 2.1, working run r36, equal to record run r37](runs/routed_2_1.png)

## Release 2.1, the compact derivative

The level `bluefish_rsd_c` is release 1.4's function in a die of 1538.88 x 975.24 um, 87% of
release 1.x's, with the same ports on the same edges in the same order. Its RTL is release 1.3's
with the patches of `eco/` and then those of `compact/`, so the four flops of the trial-count flag
are ordinary scan flops. It runs release 1.3's flow in `build/bluefish_rsd_c/` with the settings
of `flow/compact.mk`, which size the core at 60% with shared tie cells, give the input and output
units regions at their edges, spread the scan pins along the south edge at the ends of their
chains, and aim the repair at the derivative's tighter targets. Every setting left unset gives
release 1.3's run, so release 1.3 and the 1.4 ECO rebuild byte for byte. Its sign-off
configuration is `signoff/bluefish_rsd_c.toml`, and `make signoff` builds and signs off release
1.3, the ECO and then the derivative. The specification's section "Compact derivative (release
2.0)" gives the plan, `runs/scan_pins_2_1.png` the scan chains and their pins, and
`runs/spares_2_0.png` the spare groups, which stand where release 2.0 has them.

Release 2.1 is a new layout of the derivative that repairs two faults of release 2.0:

- Release 2.0 drops `s_axis_tready` one edge after its input unit enters reset, so a beat taken
  at that edge is lost. After a two-cycle reset that is a beat presented from the first cycle
  after the release. Release 2.1 clears `s_axis_tready` from the unit's reset input, one edge
  earlier (`compact/rsd_input.patch`). The bench's reset case now runs in functional mode, with
  two-cycle and three-cycle resets followed by a beat, and the fault `ready_late_in_reset`
  (release 1.3's input unit) fails it.
- Release 2.0's sign-off holds `scan_en` constant in both modes, so its paths to the scan and
  test enables are timed in neither. Release 2.1's shift mode (`constraints/compact_shift.sdc`)
  leaves it free, so they are timed at the 40 ns period with the tester's budget at both corners.
  The flow's hold repair stopped on the `scan_en` port (RSZ-3009) in this layout, so every hold
  repair now holds that net and puts its delay cells behind the port buffer.

The derivative is **signed off** as release 2.1, commit 5271800. Working run r36 built commit
1296c43, and record run r37 renewed the derivative's rows on that build with its views committed
(4c61636). Release run r38 rebuilt a clean clone of 5271800 with `make signoff`, and ran `signoff
run --release` on all three configurations. Both gave `SIGNOFF PASS` for every configuration,
every own check passed, and the final databases of all three are byte for byte those of the
working build. r37 and r38 give their SHA-256.

Release 2.0 (commit 5ef0e79) is signed off and has both faults. The history of the releases is
in [doc/release_notes.rst](doc/release_notes.rst).

## Release 1.4

Release 1.4 sets status beat 1 bit 5 when a frame's trial count differs from the count of the
previous frame result, so that the ground station can tell from which result a new count applies.
It is release 1.3 with a metal-only ECO: the stage `flow/trial_flag_eco.tcl` joins 20 spare cells
of four spare groups by metal and via changes on release 1.3's final database, and adds, removes,
moves or resizes no cell. Release 1.3's RTL, tests and flow are unchanged, so `make` still
rebuilds its database byte for byte. The RTL, model and case generator changes are the patches in
`eco/`, which the build applies to a copy, and the ECO has its own sign-off configuration,
`signoff/bluefish_rsd_eco.toml`, with a `[frozen]` table. `make signoff` rebuilds release 1.3,
signs it off, then builds the ECO and signs it off. `runs/eco_closeup.png` shows the used spares
and the changed wires, and `runs/eco_spares_used.txt` lists the spares with their groups.

The macro is **signed off** as release 1.4, commit f9e176f. Record run r27 rebuilt a clean clone
of commit 54c9c19 with `make signoff SIGNOFF_ARGS=--record`, and release run r29 rebuilt a clean
clone of f9e176f with `make signoff` and ran `signoff run --release` on both configurations. Each
gave `SIGNOFF PASS` for release 1.3 (31 and 32 checks) and for the ECO (32 and 33 checks), every
own check passed, and the final databases of both runs are byte for byte the same. Release 1.3 is
commit 9de2a58.

The history of releases 1.0 to 1.3 is in [doc/release_notes.rst](doc/release_notes.rst), and the
record of each run is in [runs/](runs/index.rst).

## Targets and results

Release 1.3's figures are from its record run r23, release 1.4's from release run r29, whose
figures equal those of record run r27, and the derivative's from record run r37, which signed off
the final database of working run r36, equal to that of release run r38. Where the derivative has a tighter target of its own, its
cell gives it.

| Target | Limit | Release 1.3 (r23) | Release 1.4 (r29) | Derivative 2.1 (r37) |
|---|---|---|---|---|
| Decoded output bit-exact against the reference model | every frame | 12 of 12 bench runs pass, and 24 of 24 netlist simulations | 12 of 12 bench runs pass, `trial_flag` among them, and 24 of 24 netlist simulations | 12 of 12 bench runs pass, the reset case in functional mode and `trial_flag` under `scan_mode`, and 24 of 24 netlist simulations |
| Sustained input rate (`bench_throughput_mbps`) | at least 384 Mb/s | 384.25 Mb/s | 384.25 Mb/s | 384.25 Mb/s |
| Latency, last symbol in to first data symbol out | at most 720 cycles, constant | 704 on every frame | 704 on every frame | 704 on every frame |
| Coverage of lines and branches | 90% | 100% and 99.5% | 100% and 99.5% | 100% and 99.5% |
| Mutants caught | 85% of all, 70% in control | 100%, 30 of 30; control 95%, 19 of 20 | 100%; control 95% | 100%; control 95% |
| Planted faults | caught | `count_not_cleared` fails `short_count` | `eco_flag_stuck_low` (release 1.3's sequencer) and `eco_flag_wrong_frame` fail `trial_flag` | all four; `ready_late_in_reset` (release 1.3's input unit) fails `reset` |
| Cells added, removed, moved, resized (`[frozen]`) | 0 | | 0, 0, 0, 0 | |
| Nets rerouted (`nets_rerouted`) | at most 100 | | 58 | |
| Spare cells used | | | 20 in 4 groups: 4 flops, 4 MUX2, 4 NOR2, 3 XOR2, 3 INV, 1 NAND2, 1 BUF | none, 68 groups free |
| Equivalence with the patched RTL, synthesized per unit | proved, no undecided point | proved against the RTL | proved, no undecided point | proved, no undecided point |
| Cells, buffers and ties aside (locked ceiling) | 90,000 (60,000 for 2.0) | 32,811, and 828 spare cells apart | 32,827, the 16 used logic spares counted | 32,827 |
| Die area | 1,715,000 to 1,726,000 um2 (2.0: at most 1,550,000) | 1,720,661 um2 | 1,720,661 um2 | 1,500,777 um2 |
| Tie cells, spare groups' included | fewer than 1,000 (2.0) | 5,788 | 5,788 | 931 |
| Setup at 6.94 ns, 0.21 ns uncertainty, 5% derate | slack at least 0 (2.0: +0.49 ns) | +0.624 ns | +0.623 ns | +0.583 ns |
| Hold, every corner, 0.05 ns uncertainty | slack at least 0 | +0.070 ns | +0.070 ns | +0.096 ns |
| Shift mode at 40 ns with `scan_en` timed, tester's 40% outside | slack at least 0, both corners | not timed, `scan_en` held at 1 | not timed, `scan_en` held at 1 | setup +3.673 ns, hold +0.096 ns |
| `s_axis_tready` low at every edge at which the input unit is in reset | every reset | no, high at the first such edge | no, high at the first such edge | yes |
| Slack of the paths through the new cells (flow extraction) | at least 0 | | setup +2.720 ns, hold +0.200 ns | |
| Output unit paths (flow's slow view) | above +1.0 ns, or not the worst (2.0) | +0.462 ns, the worst | | +0.644 ns, not the worst |
| Clock insertion delay, SRAM clock pins included | 2.7 ns (2.0: 1.76 ns) | 1.730 ns | 1.730 ns | 1.601 ns |
| Clock skew, SRAM clock pins included | 0.6 ns (2.0: 0.357 ns) | 0.350 ns | 0.350 ns | 0.297 ns |
| Clock slew, typical corner | 150 ps (2.0: 145 ps) | 142.2 ps | 142.2 ps | 137.5 ps |
| Clock nets' double spacing (own, final database) | every closer neighbour listed (2.0) | 1,483 closer neighbours, 2 outside the pin-access windows | 1,491, 10 outside them | 1,356, two outside them, listed by place |
| Ring and Chien-Forney stages, setup time counted | 90% of the period (2.0: 85%) | 82.1% | 82.1% | 82.7% |
| Static IR drop | 3% per rail | 0.07% | 0.07% | 0.07% |
| Clock power, sustained workload (`clock_power_mw`) | at most 13 mW (2.0: 7.4 mW) | 7.24 mW | 7.24 mW | 6.94 mW |
| Power, sustained workload (`power_mw`) | at most 39 mW (2.0: 33.2 mW) | 32.51 mW | 32.51 mW | 32.30 mW |
| DRC and LVS | clean | clean | clean | clean |
| Scan shift and four-state checks | pass | eight chains, 5,072 flops | eight chains, 5,072 flops, the four new flops outside them | eight chains of 634 or 635, 5,076 flops |
| Spare check (own, final database) | no unlisted spare on a live net | pass | pass, with the 20 listed spares | pass |
| LEF | equal to release 1.3's (1.1's for 1.3) | equal | equal | its own, `views/bluefish_rsd_c.lef` |
| Timing views | rebuilt and committed | `views/bluefish_rsd_*.lib` | `views/bluefish_rsd_eco_*.lib`, no arc moved by 0.001 ns | `views/bluefish_rsd_c_*.lib` |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS (r23, r24) | SIGNOFF PASS, 33 checks with the record, and with `--release` (r29) | SIGNOFF PASS, 31 checks with the record (r37), 32 with `make signoff` and with `--release` (r38) |

Sign-off's notes say what its checks leave out. Equivalence compares with `scan_en` and
`scan_mode` at 0 only, and in the `rtl` check 32 of the 16,430 compare points of release 1.3
rest on 20,000 random cycles, not on a proof (31 of 16,440 in the ECO's working run r26, and 31
of 16,440 in the derivative's r37). DRC does not check density. The SRAMs are black boxes in DRC and LVS.

## What is open

The list of open items, `tb/pending`, is empty. These points of the derivative are open or weak
(figures from r36 and r37 unless another run is named):

- The answer path from `answer_valid_reg` through the output unit to the input unit's answer
  queue crosses the die twice, because the two units stand at opposite edges. It is the macro's
  worst path, +0.583 ns at sign-off against the derivative's +0.49 ns, with 3,223 um of net on the
  flow's view. The output unit's own paths fell to +0.644 ns on that view, from +1.446 ns in r33.
- `scan_en` reaches its farthest scan enable through a chain of 48 `sg13g2_buf_1` cells that
  placement builds for the fanout limit, 19.5 ns after the port at the slow corner. The shift mode
  meets 40 ns with 3.67 ns to spare, but the chain is no tree. Release 1.3's deepest `scan_en`
  path has 12 buffers (its final database on this machine); release 2.0's was not measured.
- A beat presented in the cycle in which `rst_n` rises after a two-cycle reset is taken before the
  input unit enters reset and lost with the rest of the state. No synchronized signal is early
  enough to stop it. The interface document says so, and the bench holds no such beat.
- The ring's loop, from cell 0 through cell 7 and the closure back to cell 0, measured 3.40 mm
  between the parts' median places on r31's placement (measured once, by no committed script),
  against 3.02 mm in release 1.3. It was not measured on release 2.1's placement. An exclusive
  region for the ring shortened it to 1.9 mm but cost the paths between the input and output
  units and the ring's own update paths 0.3 to 0.8 ns at placement (r30), so the ring has no
  region.
- The south edge has 419 um free of macros, so 11 of the 16 chain ends lie above a macro and the
  farthest scan pin (`scan_out[7]`) is 222 um from its chain's end. Every chain crosses the core
  once at its north end to keep the pins in release 1.x's order.
- The ties are shared within 60 um, with the worst tie net's load estimated from wire per um, not
  extracted. The SRAM inputs on tie nets have no antenna diode, which release 1.3 gives them.
- The bench runs the reset case under `scan_mode` only as an extra bench, which coverage and
  mutants run but the bench check, the gate simulation and a release run do not. `trial_flag`
  runs under `scan_mode` in the bench, so a scan-mode reset stays in it.

Releases 1.3, 1.4 and 2.0 keep the two faults that release 2.1 repairs, since they are not laid
out again. Their `s_axis_tready` is high at the first edge at which the input unit is in reset,
so a beat taken there is lost (after a two-cycle reset, the beat presented from the first cycle
after the release), and their sign-off holds `scan_en` constant in both modes, so its paths are
timed in neither. Their own sign-off configurations are unchanged.

These points of release 1.x are still open or weak (figures from r23 unless another run is
named):

- Synthesis per unit optimizes nothing across units. Five flops of `rsd_output` hold a constant or
  a copy of another unit's register (`list_parity` and four bits of `status_beat1`), 245 um2 in
  all, which the flat synthesis removed. Removing them needs a change of the unit's interface.
- The four flops of release 1.4 stay out of the scan chains. Capture patterns must be generated
  again with them as non-scan flops and the capture into `u_output.status_beat1[5]_reg` masked,
  and scan gives the 20 new cells no stuck-at coverage. Their function is covered by the bench
  run `trial_flag` and by the gate simulation.
- The ECO configuration's bench holds twelve runs, the limit, with `trial_flag` among them, so the
  reset case runs there in scan mode only, and in functional mode as an extra bench. Coverage and
  mutants run the extra bench, but the bench check, the gate simulation and a release run do not.
  `trial_flag` resets in mid-traffic through the synchronizer in the bench. Release 1.3's
  configuration runs the reset case in both modes.
- Sign-off holds the nets with the double-spacing rule to the LEF's spacing, not to the rule's.
  The own check `make check-rule-spacing` (from release 2.0) measures every neighbour of each rule
  net. Release 1.3's final database has 1,483 closer than the rule, all but 2 within the router's
  pin-access taper at the rule nets' own pins, and release 1.4's has 1,491, with 10 outside it,
  from the nets that its ECO rerouted. The 1.x releases are not changed for this, and their own
  checks do not run it.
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
| `make ci` | model checks, generated cases up to date, bench, coverage and mutants, the ECO's model and bench checks, the derivative's bench checks and placement with its floorplan check and early sign-off run, then release 1.3's flow through placement with its checks and the early sign-off run |
| `make model` | the reference model's self-checks |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | lock, design and bench checks of `signoff` |
| `make place` | synthesis, floorplan, power grid and placement into `build/bluefish_rsd/` |
| `make signoff` | release 1.3's flow to GDS, its sign-off run and own checks, then the ECO's build, sign-off run and own checks, then the derivative's; with `SIGNOFF_ARGS=--record` each renews its rows of `runs/signoff.csv` |
| `make eco-src` | the patched copy of the RTL, model and case generator, with its cases, in `build/bluefish_rsd_eco/src/` |
| `make eco-bench` | lock, design and bench checks of the ECO configuration |
| `make eco-final` | the ECO stage on release 1.3's final database, then its final database and GDS in `build/bluefish_rsd_eco/` |
| `make eco-views` | the ECO's views in `build/bluefish_rsd_eco/views/` |
| `make eco-signoff` | the ECO's build, timing report, close-up picture, sign-off run, own checks and the spare check's self-test |
| `make compact-src` | the derivative's copy of the RTL, model and case generator, release 1.4's with the patches of `compact/`, with its cases, in `build/bluefish_rsd_c/src/` |
| `make compact-build` | the compact derivative's flow to GDS in `build/bluefish_rsd_c/`, from the patched RTL of `make compact-src` with the settings of `flow/compact.mk` |
| `make compact-views` | the derivative's views, named `bluefish_rsd_c`, in `build/bluefish_rsd_c/views/`, with its GDS |
| `make compact-signoff` | the derivative's build, views, sign-off run, own checks (tie count and rule spacing among them) and their self-tests |
| `make compact-bench` | lock, design and bench checks of the derivative's configuration |
| `make compact-feed-points` | the supply feed points of the derivative's outline, `signoff/bluefish_rsd_c.power.toml`, from its power grid |
| `make cell-kinds`, `make output-paths` | the cell area by kind and the output unit's paths of a final database (`FINAL_ODB`, `TIMING_SPEF`) |
| `make scan-map` | the scan chains in scan order and their picture over the placed layout |
| `make views` | LEF with antenna areas, Liberty of both modes at the slow and fast corner, netlist, SPEF, SDC and the stage and fanout reports in `build/bluefish_rsd/views/` |
| `make rc-correlation` | fits the per-layer parasitics to a sign-off extraction and writes `flow/layer_rc.tcl` and `runs/rc_correlation.txt` |
| `make own-checks` | scan shift, four-state, clock, per-stage, fanout, utilization and spare cell checks |
| `make own-checks-self-test` | each own check on a broken input, where it must fail |
| `make check-floorplan` | floorplan, pins, scan and spare groups of the placed database |
| `make synth-compare` | synthesizes a copy of the RTL with one gate changed in `u_input` and shows that no other unit's netlist changes |
| `make spares-map` | a picture of the spare groups over the placed layout, as in `runs/spares.png`, with their places in `runs/spares.txt` |
| `make clock-power` | the clock power of the sign-off run by tree level and cell size, from sign-off's power report |
| `make clock-power-estimate` | the same breakdown of a tree before routing, under the activity of a sign-off run (`ESTIMATE_ODB`, `ESTIMATE_ACTIVITY`) |

The LEF and the four Liberty files of release 1.3 are committed in `views/`, beside the four
Liberty files of the ECO (`views/bluefish_rsd_eco_*.lib`) and the derivative's LEF and Liberty
files (`views/bluefish_rsd_c.lef`, `views/bluefish_rsd_c_*.lib`). The ECO's LEF is release 1.3's. The sign-off
configuration lists each under `[[rebuilt]]`, so every run shows that they equal the rebuilt ones.
`make signoff` (or `make gds views`) rebuilds them in `build/bluefish_rsd/views/`, and the GDS is
`build/bluefish_rsd/6_final.gds`. The integration notes, [doc/integration.rst](doc/integration.rst),
say how to place the macro, connect its supplies, share its clock root and load the timing views.
