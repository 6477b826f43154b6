# Engine top level
include = "signoff/engine.limits.toml"
design = "designs/engine.json"
patience = 4

[files]
synth = "build/flow/engine/results/asap7/engine/base/1_2_yosys.v"
odb = "build/flow/engine/results/asap7/engine/base/6_final.odb"
gds = "build/flow/engine/results/asap7/engine/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/engine_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/engine_mbist.sdc"]

# Hardened lane, placed four times
[[macro]]
name = "bce_lane"
lef = "build/flow/lane/results/asap7/lane/base/bce_lane.lef"
gds = "build/flow/lane/results/asap7/lane/base/6_final.gds"
lib = { slow = "build/flow/lane/results/asap7/lane/base/bce_lane_slow.lib", fast = "build/flow/lane/results/asap7/lane/base/bce_lane_fast.lib" }

# Staging buffers and record banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Per-cycle table
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"
