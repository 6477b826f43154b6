# Lane partition
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/flow/lane/results/asap7/lane/base/1_2_yosys.v"
odb = "build/flow/lane/results/asap7/lane/base/6_final.odb"
gds = "build/flow/lane/results/asap7/lane/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lane_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lane_mbist.sdc"]

# Port budgets of the partition, derived in the specification (Lane port budgets)
# scan_out leaves a lockup latch that opens half a cycle late, so the top's first flop keeps 40% of the period
[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Record banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The top's SRAMs, in the engine bench that tests the lane where it stands
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Lockup latches
# A DLLx1 at the end of each chain segment, and at every clk to hclk hop, that the flow's scan stitching adds
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments and clock domains, open while their clock is low"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

# Utilization on the routed lane, at least the specification's 56% and within two points of it
[[goal]]
figure = "utilisation_pct"
min = 56.0
max = 58.0
