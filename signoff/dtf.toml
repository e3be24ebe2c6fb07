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

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.47]
load_ff = 10

# SCAN SHIFT AT 10 NS
[[timing.port]]
name = "st*"
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tr_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 10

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
