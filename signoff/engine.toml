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

# Clock and reset pins: the tester and the board drive them like the other pins
[[timing.port]]
name = "clk"
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "hclk"
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "trst_n"
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The resets are asynchronous in the functional modes; in scan the synchronisers pass the pins, which the tester
# drives like the scan ports
[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "hresetn"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Supply bumps
# VDD and VSS bumps stand in a checkerboard at 50 um pitch, the first at (25, 25) um and VDD where the column and
# row numbers add up to an even number. M9 straps run every 10 um for each net, VDD centred 5 um past each
# multiple of 10 um and VSS on the multiples, so a 16 um VDD pad lands on the one VDD strap under its centre and
# a VSS pad on the two VSS straps 5 um either side of its centre. Each strap under a pad is fed at the pad's
# centre line and 7 um either side.
[power]
sources.VDD = [
  ["M9", 25.0, 18.0], ["M9", 25.0, 25.0], ["M9", 25.0, 32.0], ["M9", 125.0, 18.0], ["M9", 125.0, 25.0], ["M9", 125.0, 32.0],
  ["M9", 225.0, 18.0], ["M9", 225.0, 25.0], ["M9", 225.0, 32.0], ["M9", 325.0, 18.0], ["M9", 325.0, 25.0], ["M9", 325.0, 32.0],
  ["M9", 425.0, 18.0], ["M9", 425.0, 25.0], ["M9", 425.0, 32.0], ["M9", 75.0, 68.0], ["M9", 75.0, 75.0], ["M9", 75.0, 82.0],
  ["M9", 175.0, 68.0], ["M9", 175.0, 75.0], ["M9", 175.0, 82.0], ["M9", 275.0, 68.0], ["M9", 275.0, 75.0], ["M9", 275.0, 82.0],
  ["M9", 375.0, 68.0], ["M9", 375.0, 75.0], ["M9", 375.0, 82.0], ["M9", 475.0, 68.0], ["M9", 475.0, 75.0], ["M9", 475.0, 82.0],
  ["M9", 25.0, 118.0], ["M9", 25.0, 125.0], ["M9", 25.0, 132.0], ["M9", 125.0, 118.0], ["M9", 125.0, 125.0], ["M9", 125.0, 132.0],
  ["M9", 225.0, 118.0], ["M9", 225.0, 125.0], ["M9", 225.0, 132.0], ["M9", 325.0, 118.0], ["M9", 325.0, 125.0], ["M9", 325.0, 132.0],
  ["M9", 425.0, 118.0], ["M9", 425.0, 125.0], ["M9", 425.0, 132.0], ["M9", 75.0, 168.0], ["M9", 75.0, 175.0], ["M9", 75.0, 182.0],
  ["M9", 175.0, 168.0], ["M9", 175.0, 175.0], ["M9", 175.0, 182.0], ["M9", 275.0, 168.0], ["M9", 275.0, 175.0], ["M9", 275.0, 182.0],
  ["M9", 375.0, 168.0], ["M9", 375.0, 175.0], ["M9", 375.0, 182.0], ["M9", 475.0, 168.0], ["M9", 475.0, 175.0], ["M9", 475.0, 182.0],
  ["M9", 25.0, 218.0], ["M9", 25.0, 225.0], ["M9", 25.0, 232.0], ["M9", 125.0, 218.0], ["M9", 125.0, 225.0], ["M9", 125.0, 232.0],
  ["M9", 225.0, 218.0], ["M9", 225.0, 225.0], ["M9", 225.0, 232.0], ["M9", 325.0, 218.0], ["M9", 325.0, 225.0], ["M9", 325.0, 232.0],
  ["M9", 425.0, 218.0], ["M9", 425.0, 225.0], ["M9", 425.0, 232.0],
]
sources.VSS = [
  ["M9", 70.0, 18.0], ["M9", 70.0, 25.0], ["M9", 70.0, 32.0], ["M9", 80.0, 18.0], ["M9", 80.0, 25.0], ["M9", 80.0, 32.0],
  ["M9", 170.0, 18.0], ["M9", 170.0, 25.0], ["M9", 170.0, 32.0], ["M9", 180.0, 18.0], ["M9", 180.0, 25.0], ["M9", 180.0, 32.0],
  ["M9", 270.0, 18.0], ["M9", 270.0, 25.0], ["M9", 270.0, 32.0], ["M9", 280.0, 18.0], ["M9", 280.0, 25.0], ["M9", 280.0, 32.0],
  ["M9", 370.0, 18.0], ["M9", 370.0, 25.0], ["M9", 370.0, 32.0], ["M9", 380.0, 18.0], ["M9", 380.0, 25.0], ["M9", 380.0, 32.0],
  ["M9", 470.0, 18.0], ["M9", 470.0, 25.0], ["M9", 470.0, 32.0], ["M9", 480.0, 18.0], ["M9", 480.0, 25.0], ["M9", 480.0, 32.0],
  ["M9", 20.0, 68.0], ["M9", 20.0, 75.0], ["M9", 20.0, 82.0], ["M9", 30.0, 68.0], ["M9", 30.0, 75.0], ["M9", 30.0, 82.0],
  ["M9", 120.0, 68.0], ["M9", 120.0, 75.0], ["M9", 120.0, 82.0], ["M9", 130.0, 68.0], ["M9", 130.0, 75.0], ["M9", 130.0, 82.0],
  ["M9", 220.0, 68.0], ["M9", 220.0, 75.0], ["M9", 220.0, 82.0], ["M9", 230.0, 68.0], ["M9", 230.0, 75.0], ["M9", 230.0, 82.0],
  ["M9", 320.0, 68.0], ["M9", 320.0, 75.0], ["M9", 320.0, 82.0], ["M9", 330.0, 68.0], ["M9", 330.0, 75.0], ["M9", 330.0, 82.0],
  ["M9", 420.0, 68.0], ["M9", 420.0, 75.0], ["M9", 420.0, 82.0], ["M9", 430.0, 68.0], ["M9", 430.0, 75.0], ["M9", 430.0, 82.0],
  ["M9", 70.0, 118.0], ["M9", 70.0, 125.0], ["M9", 70.0, 132.0], ["M9", 80.0, 118.0], ["M9", 80.0, 125.0], ["M9", 80.0, 132.0],
  ["M9", 170.0, 118.0], ["M9", 170.0, 125.0], ["M9", 170.0, 132.0], ["M9", 180.0, 118.0], ["M9", 180.0, 125.0], ["M9", 180.0, 132.0],
  ["M9", 270.0, 118.0], ["M9", 270.0, 125.0], ["M9", 270.0, 132.0], ["M9", 280.0, 118.0], ["M9", 280.0, 125.0], ["M9", 280.0, 132.0],
  ["M9", 370.0, 118.0], ["M9", 370.0, 125.0], ["M9", 370.0, 132.0], ["M9", 380.0, 118.0], ["M9", 380.0, 125.0], ["M9", 380.0, 132.0],
  ["M9", 470.0, 118.0], ["M9", 470.0, 125.0], ["M9", 470.0, 132.0], ["M9", 480.0, 118.0], ["M9", 480.0, 125.0], ["M9", 480.0, 132.0],
  ["M9", 20.0, 168.0], ["M9", 20.0, 175.0], ["M9", 20.0, 182.0], ["M9", 30.0, 168.0], ["M9", 30.0, 175.0], ["M9", 30.0, 182.0],
  ["M9", 120.0, 168.0], ["M9", 120.0, 175.0], ["M9", 120.0, 182.0], ["M9", 130.0, 168.0], ["M9", 130.0, 175.0], ["M9", 130.0, 182.0],
  ["M9", 220.0, 168.0], ["M9", 220.0, 175.0], ["M9", 220.0, 182.0], ["M9", 230.0, 168.0], ["M9", 230.0, 175.0], ["M9", 230.0, 182.0],
  ["M9", 320.0, 168.0], ["M9", 320.0, 175.0], ["M9", 320.0, 182.0], ["M9", 330.0, 168.0], ["M9", 330.0, 175.0], ["M9", 330.0, 182.0],
  ["M9", 420.0, 168.0], ["M9", 420.0, 175.0], ["M9", 420.0, 182.0], ["M9", 430.0, 168.0], ["M9", 430.0, 175.0], ["M9", 430.0, 182.0],
  ["M9", 70.0, 218.0], ["M9", 70.0, 225.0], ["M9", 70.0, 232.0], ["M9", 80.0, 218.0], ["M9", 80.0, 225.0], ["M9", 80.0, 232.0],
  ["M9", 170.0, 218.0], ["M9", 170.0, 225.0], ["M9", 170.0, 232.0], ["M9", 180.0, 218.0], ["M9", 180.0, 225.0], ["M9", 180.0, 232.0],
  ["M9", 270.0, 218.0], ["M9", 270.0, 225.0], ["M9", 270.0, 232.0], ["M9", 280.0, 218.0], ["M9", 280.0, 225.0], ["M9", 280.0, 232.0],
  ["M9", 370.0, 218.0], ["M9", 370.0, 225.0], ["M9", 370.0, 232.0], ["M9", 380.0, 218.0], ["M9", 380.0, 225.0], ["M9", 380.0, 232.0],
  ["M9", 470.0, 218.0], ["M9", 470.0, 225.0], ["M9", 470.0, 232.0], ["M9", 480.0, 218.0], ["M9", 480.0, 225.0], ["M9", 480.0, 232.0],
]

# Hardened lane, placed four times
[[macro]]
name = "bce_lane"
lef = "build/flow/lane/results/asap7/lane/base/bce_lane.lef"
gds = "build/flow/lane/results/asap7/lane/base/6_final.gds"
lib = { slow = "build/flow/lane/results/asap7/lane/base/bce_lane_slow.lib", typical = "build/flow/lane/results/asap7/lane/base/bce_lane_typical.lib", fast = "build/flow/lane/results/asap7/lane/base/bce_lane_fast.lib" }

# Staging buffers and record banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Per-cycle table
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Lockup latches
# A DLLx1 at the end of each chain segment, and at every clk to hclk hop, that the flow's scan stitching adds
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments and clock domains, open while their clock is low"

# Clock domain crossings
# Each crossing between clk, hclk and tck is a four-phase handshake (rtl/bce_handshake.sv): request,
# acknowledge, the destination's up flag and the destination's synchronised request (returned to the source,
# u_request_sync.q) each cross as a level through a two-flop synchroniser, and the payload, held from the request
# until the destination has seen it drop, is copied in the destination by a clock gate whose enable follows
# from the synchronised request.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_crossing.u_command.request", "u_ahb_regs.u_crossing.u_command.acknowledge",
        "u_ahb_regs.u_crossing.u_command.destination_up", "u_ahb_regs.u_crossing.u_command.u_request_sync.q",
        "u_ahb_regs.u_crossing.u_report.request", "u_ahb_regs.u_crossing.u_report.acknowledge",
        "u_ahb_regs.u_crossing.u_report.destination_up", "u_ahb_regs.u_crossing.u_report.u_request_sync.q",
        "u_mbist_top.u_result.request", "u_mbist_top.u_result.acknowledge", "u_mbist_top.u_result.destination_up",
        "u_mbist_top.u_result.u_request_sync.q", "u_mbist_top.u_start.request", "u_mbist_top.u_start.acknowledge",
        "u_mbist_top.u_start.destination_up", "u_mbist_top.u_start.u_request_sync.q"]
reason = "handshake levels, each through a two-flop synchroniser of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_crossing.u_command.payload", "u_ahb_regs.u_crossing.u_report.payload",
        "u_mbist_top.u_result.payload"]
reason = "held payloads, loaded only while the source is idle and sees the destination's synchronised request low, and copied once that request is seen"

# Resets: rst_n and hresetn are released through two-stage synchronisers in the functional modes; in the
# scan modes the tester drives each reset pin straight to its domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "mbist"]
reason = "asserted at once and released through the two-stage reset synchroniser of its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in scan_mode the reset pin drives its domain directly and the tester holds it while clocks pulse"

# The TAP's reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asks for an asynchronous TAP reset that works with tck stopped; the tester releases trst_n with tck held"

# AXI4 fields that the interface fixes: 16-byte aligned addresses, INCR bursts of 16-byte beats, bursts of at
# most 32 beats and two transaction IDs on each channel; a partial call write keeps at least its first byte
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arburst",
         "m_axi_arid[1]", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_arsize", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
         "m_axi_awburst", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_awlen[5]", "m_axi_awlen[6]",
         "m_axi_awlen[7]", "m_axi_awsize", "m_axi_wstrb[0]"]
reason = "aligned 16-byte INCR bursts of at most 32 beats with IDs 0 and 1; wstrb[0] is set in every beat, a partial call write covering bytes 0 up"

# AHB-Lite inputs that a word-wide register file does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words, so the byte offset is unused; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

# The clock gate's latch opens while the clock is low; simulated as written, so its timing holds
[[mutants.keep]]
module = "bce_clock_gate"
reason = "a latch-based clock gate: its timing against the clock is its function"

# The engine's outline is a 2:1 rectangle
[[goal]]
figure = "outline_ratio"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001
