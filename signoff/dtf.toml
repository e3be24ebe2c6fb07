include = "signoff/dtf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/dtf/1_synth.v"
odb = "build/flow/dtf/6_final.odb"
gds = "build/flow/dtf/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dtf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtf_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dtf_bist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it, so the synthesized netlist has none"

# POWER
[power]
workload = "test=mbist"
