# Release 1.4: release 1.3's layout with the trial-count change flag, by metal and vias alone
include = ["signoff/bluefish_rsd.limits.toml", "signoff/bluefish_rsd.setup.toml", "signoff/bluefish_rsd.power.toml"]
design = "eco/design.json"
patience = 4

# The reference of the equivalence check is the patched RTL, synthesized again unit by unit
[files]
synth = "build/bluefish_rsd_eco/1_synth.v"
odb = "build/bluefish_rsd_eco/7_final.odb"
gds = "build/bluefish_rsd_eco/7_final.gds"

# Metal and vias alone
# The ECO joins spare cells that release 1.3 placed, and adds, removes, moves or resizes no
# cell, fill included. logic and netlist are not kept, because the function changes; equiv
# proves the new function against the patched RTL.
[frozen]
start = "build/bluefish_rsd/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the trial-count change flag is made in the metal and via layers of release 1.3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# Power of the sustained workload, as in release 1.3
[[goal]]
figure = "clock_power_mw"
max = 13

[[goal]]
figure = "power_mw"
max = 39

# The abstract is release 1.3's
[[rebuilt]]
committed = "views/bluefish_rsd.lef"
built = "build/bluefish_rsd_eco/views/bluefish_rsd.lef"

# The bench allows twelve runs. The reset case runs there in scan mode, where only it reaches the
# reset bypass, and in functional mode as an extra bench, which coverage and mutants run but
# bench, gate simulation and a release run do not. trial_flag resets in mid-traffic through the
# synchronizer in the bench.
[[extra_bench]]
top = "bluefish_rsd_tb"
files = ["tb/bluefish_rsd_tb.sv"]
plusargs = ["+test=../../build/bluefish_rsd_eco/src/tests/cases/reset"]

# Release 1.3's sequencer leaves the flag at 0
[[fault]]
name = "eco_flag_stuck_low"
build = "cp rtl/rsd_sequencer.sv build/bluefish_rsd_eco/src/rtl/rsd_sequencer.sv"
fails = "bench:run/test=trial_flag"

# The first frame after a reset is compared with the last frame before it
[[fault]]
name = "eco_flag_wrong_frame"
patch = "tests/faults/eco_flag_wrong_frame.patch"
fails = "bench:run/test=trial_flag"

# Timing views of the ECO's layout, committed beside release 1.3's
[[rebuilt]]
committed = "views/bluefish_rsd_eco_func_slow.lib"
built = "build/bluefish_rsd_eco/views/bluefish_rsd_func_slow.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_eco_func_fast.lib"
built = "build/bluefish_rsd_eco/views/bluefish_rsd_func_fast.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_eco_shift_slow.lib"
built = "build/bluefish_rsd_eco/views/bluefish_rsd_shift_slow.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_eco_shift_fast.lib"
built = "build/bluefish_rsd_eco/views/bluefish_rsd_shift_fast.lib"
