# Release 2.0: the compact derivative, release 1.4's function in a smaller outline
include = ["signoff/bluefish_rsd_c.limits.toml", "signoff/bluefish_rsd_c.setup.toml", "signoff/bluefish_rsd_c.power.toml"]
design = "compact/design.json"
patience = 4

# The RTL is release 1.3's with the patches of eco/ and compact/, which the flow applies to a copy
[files]
synth = "build/bluefish_rsd_c/1_synth.v"
odb = "build/bluefish_rsd_c/6_final.odb"
gds = "build/bluefish_rsd_c/6_final.gds"

# Clock slew of release 1.3 (142.2 ps) plus 2%
[limits]
clock_slew_ps = 145

# Outline of the derivative
[[goal]]
figure = "die_area_um2"
max = 1550000

# Slack of release 1.3 (+0.624 ns) less 2% of the period, in both modes
[[goal]]
figure = "setup_slack_ns"
min = 0.49

[[goal]]
figure = "hold_slack_ns"
min = 0

# Power of release 1.3's workload, release 1.3's figures plus 2%
[[goal]]
figure = "power_mw"
max = 33.2

[[goal]]
figure = "clock_power_mw"
max = 7.4

# The bench allows twelve runs. It runs the reset case in functional mode and trial_flag under
# scan_mode, and the reset case runs under scan_mode as an extra bench, which coverage and
# mutants run
[[extra_bench]]
top = "bluefish_rsd_tb"
files = ["tb/bluefish_rsd_tb.sv"]
plusargs = ["+test=../../build/bluefish_rsd_c/src/tests/cases/reset +scan_mode"]

# The count clear is caught by the short-packet count run
[[fault]]
name = "count_not_cleared"
build = "patch -d build/bluefish_rsd_c/src -p1 --forward --batch < tests/faults/count_not_cleared.patch"
fails = "bench:run/test=short_count"

# Release 1.3's sequencer leaves the flag at 0
[[fault]]
name = "eco_flag_stuck_low"
build = "cp rtl/rsd_sequencer.sv build/bluefish_rsd_c/src/rtl/rsd_sequencer.sv"
fails = "bench:run/test=trial_flag,scan_mode"

# The first frame after a reset is compared with the last frame before it
[[fault]]
name = "eco_flag_wrong_frame"
build = "patch -d build/bluefish_rsd_c/src -p4 --forward --batch < tests/faults/eco_flag_wrong_frame.patch"
fails = "bench:run/test=trial_flag,scan_mode"

# Release 1.3's input unit drops tready one edge late, so the beat in the first cycle after a
# two-cycle reset is taken and lost
[[fault]]
name = "ready_late_in_reset"
build = "cp rtl/rsd_input.sv build/bluefish_rsd_c/src/rtl/rsd_input.sv"
fails = "bench:run/test=reset"

# Hand-off views of the derivative, committed under views/ and rebuilt by make compact-views
[[rebuilt]]
committed = "views/bluefish_rsd_c.lef"
built = "build/bluefish_rsd_c/views/bluefish_rsd_c.lef"

[[rebuilt]]
committed = "views/bluefish_rsd_c_func_slow.lib"
built = "build/bluefish_rsd_c/views/bluefish_rsd_c_func_slow.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_c_func_fast.lib"
built = "build/bluefish_rsd_c/views/bluefish_rsd_c_func_fast.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_c_shift_slow.lib"
built = "build/bluefish_rsd_c/views/bluefish_rsd_c_shift_slow.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_c_shift_fast.lib"
built = "build/bluefish_rsd_c/views/bluefish_rsd_c_shift_fast.lib"
