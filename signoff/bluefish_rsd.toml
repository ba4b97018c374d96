include = ["signoff/bluefish_rsd.limits.toml", "signoff/bluefish_rsd.setup.toml", "signoff/bluefish_rsd.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/bluefish_rsd/1_synth.v"
odb = "build/bluefish_rsd/6_final.odb"
gds = "build/bluefish_rsd/6_final.gds"

# Power of the sustained workload, kept from release 1.1 on
[[goal]]
figure = "clock_power_mw"
max = 13

[[goal]]
figure = "power_mw"
max = 39

# Hand-off views of the release, committed under views/ and rebuilt by make views
[[rebuilt]]
committed = "views/bluefish_rsd.lef"
built = "build/bluefish_rsd/views/bluefish_rsd.lef"

[[rebuilt]]
committed = "views/bluefish_rsd_func_slow.lib"
built = "build/bluefish_rsd/views/bluefish_rsd_func_slow.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_func_fast.lib"
built = "build/bluefish_rsd/views/bluefish_rsd_func_fast.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_shift_slow.lib"
built = "build/bluefish_rsd/views/bluefish_rsd_shift_slow.lib"

[[rebuilt]]
committed = "views/bluefish_rsd_shift_fast.lib"
built = "build/bluefish_rsd/views/bluefish_rsd_shift_fast.lib"

# The count clear is caught by the short-packet count run
[[fault]]
name = "count_not_cleared"
patch = "tests/faults/count_not_cleared.patch"
fails = "bench:run/test=short_count"
