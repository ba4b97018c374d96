# Release 1.2: release 1.1's layout with the short-packet count ECO
include = ["signoff/bluefish_rsd.limits.toml", "signoff/bluefish_rsd.setup.toml"]
design = "eco/design.json"
patience = 4

# The reference of the equivalence check is the patched RTL, synthesized again
[files]
synth = "build/bluefish_rsd_eco1/1_synth.v"
odb = "build/bluefish_rsd_eco1/7_final.odb"
gds = "build/bluefish_rsd_eco1/7_final.gds"

# Only fill gives way to the new cells
# Detailed placement of the new cells needs empty sites, so every filler is taken out and the
# rows are filled again around them. The check counts no filler as moved or removed, and an
# except that matches no change fails, so the fillers need no except. logic and netlist are
# not kept, because the function changes: the ECO adds a clear to the count's next state,
# which equiv proves against the patched RTL.
[frozen]
start = "build/bluefish_rsd/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the short-packet count ECO adds nine cells in free sites and changes no other cell"

# Size of the change
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# Power of the sustained workload, as in release 1.1
[[goal]]
figure = "clock_power_mw"
max = 13

[[goal]]
figure = "power_mw"
max = 39

# The abstract is release 1.1's
[[rebuilt]]
committed = "views/bluefish_rsd.lef"
built = "build/bluefish_rsd_eco1/views/bluefish_rsd.lef"

# Timing views of their own
# The router moved one clock region net beside the change, which moves the clock arrival of the
# input port registers by up to 10 ps, past the tolerance against release 1.1's views.
[[rebuilt]]
committed = "views/bluefish_rsd_eco1_func_slow.lib"
built = "build/bluefish_rsd_eco1/views/bluefish_rsd_func_slow.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_eco1_func_fast.lib"
built = "build/bluefish_rsd_eco1/views/bluefish_rsd_func_fast.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_eco1_shift_slow.lib"
built = "build/bluefish_rsd_eco1/views/bluefish_rsd_shift_slow.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_eco1_shift_fast.lib"
built = "build/bluefish_rsd_eco1/views/bluefish_rsd_shift_fast.lib"

# The new case fails on release 1.1's input unit
[[fault]]
name = "count_not_cleared"
build = "cp rtl/rsd_input.sv build/bluefish_rsd_eco1/src/rtl/rsd_input.sv"
fails = "bench:run/test=short_count"
