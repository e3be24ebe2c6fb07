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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["st*_addr[0]", "st*_addr[1]", "st*_addr[2]"]
reason = "stores are watched by 64-bit word, and the byte enables stand for the byte offset, so address bits 2:0 are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core and ring clock trees; each is open while its launching flop's clock is low and drives only the next flop's scan input, so a hop tolerates up to half a shift period of skew"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_control.command_acknowledge", "u_control.snapshot_acknowledge", "u_control.core_active",
  "u_ring.command_bist", "u_ring.command_request", "u_ring.snapshot_request"]
reason = "request and acknowledge levels of the command and snapshot handshakes, and the core's out-of-reset flag, each held until the other side answers and taken through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first"]
reason = "asynchronous assertion, release through the core's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_reset_sync.first"]
reason = "asynchronous assertion, release through the ring's two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.ranges"]
to = ["u_control.active_ranges"]
reason = "range registers are copied in the commit sequence only after the synchronized request, and the ring refuses writes to them until the synchronized acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_control.snapshot_lost", "u_control.snapshot_fail", "u_control.snapshot_bist_state"]
to = ["u_ring.lost", "u_ring.bist_fail", "u_ring.bist_state"]
reason = "the snapshot is held in the core from before its acknowledge rises until the next request, and the ring loads it on the synchronized acknowledge"

# POWER
# The supply enters the M9 mesh at the specification's feed points, 54 um apart across the straps and 50 um along
# them, on every twelfth strap of each rail.
[power]
workload = "test=mbist"
sources.VDD = [
  ["M9", 11.18, 15.0],
  ["M9", 11.18, 65.0],
  ["M9", 11.18, 115.0],
  ["M9", 11.18, 165.0],
  ["M9", 65.18, 15.0],
  ["M9", 65.18, 65.0],
  ["M9", 65.18, 115.0],
  ["M9", 65.18, 165.0],
  ["M9", 119.18, 15.0],
  ["M9", 119.18, 65.0],
  ["M9", 119.18, 115.0],
  ["M9", 119.18, 165.0],
  ["M9", 173.18, 15.0],
  ["M9", 173.18, 65.0],
  ["M9", 227.18, 15.0],
  ["M9", 227.18, 65.0],
]
sources.VSS = [
  ["M9", 3.78, 15.0],
  ["M9", 3.78, 65.0],
  ["M9", 3.78, 115.0],
  ["M9", 3.78, 165.0],
  ["M9", 57.78, 15.0],
  ["M9", 57.78, 65.0],
  ["M9", 57.78, 115.0],
  ["M9", 57.78, 165.0],
  ["M9", 111.78, 15.0],
  ["M9", 111.78, 65.0],
  ["M9", 111.78, 115.0],
  ["M9", 111.78, 165.0],
  ["M9", 165.78, 15.0],
  ["M9", 165.78, 65.0],
  ["M9", 219.78, 15.0],
  ["M9", 219.78, 65.0],
]

