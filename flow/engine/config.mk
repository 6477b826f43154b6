# Engine top level (bce_engine) in OpenROAD-flow-scripts, with the lane as a hardened block
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/engine
COMMON_DIR := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = bce_engine
export DESIGN_NICKNAME = engine

# Sources
# The lane comes as its Liberty view. Its RTL is left out, since slang would hand its parameters to the black box.
export ENGINE_RTL ?= $(filter-out %/bce_lane.sv %/bce_lane_%,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(ENGINE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/engine_flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

# Lane views and SRAMs
LANE_VIEWS ?= $(WORK_HOME)/../lane/results/asap7/lane/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	$(LANE_VIEWS)/bce_lane.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/bce_lane_slow.lib

# Corners
# The SRAMs have one typical view for both corners, the lane a view of each
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/bce_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/bce_lane_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/bce_lane_typical.lib

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 909
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The RTL's clock gate is read as a black box and then defined as the kit's ICG
export SYNTH_SLANG_ARGS = --blackboxed-module bce_clock_gate
export SYNTH_CANONICALIZE_TCL = $(COMMON_DIR)/synth_clock_gate.tcl
export CLOCK_GATE_MAP = $(COMMON_DIR)/bce_clock_gate.v

# Floorplan
# 9410 sites by 941 rows, a 2:1 rectangle that holds two lanes and a 9.86 um channel on each side of a 114.3 um
# spine. The lanes reach the south and north edges, so the core is the whole die, and rows.tcl keeps the spine's
# rows a row short of both edges. engine-pass-10's channels of 4.68 um overflowed at their mouths in global
# routing, with the 162 west pins' wires, the hclk tree and their repeaters in them; the channels' limit is 10 um.
export DIE_AREA = 0 0 508.14 254.07
export CORE_AREA = 0 0 508.14 254.07
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.0 0.27
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.27
export PRE_TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
# The west pins, and rows in the west strip beside them, stand in a band of this height centred on the west
# channel
export ENGINE_PIN_BAND = 60
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/set_rc.tcl

# Pins
# AXI, clk and rst_n on the south edge of the spine on M5 and M7; AHB-Lite, TAP, scan and irq on the west edge on
# M4 and M6
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl

# Routing
# M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
# Flops become scan flops after the floorplan, and the chains are stitched in placement order after global
# placement, once the pins are placed
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl

# The top evens its chains out against the lane's segments
export SCAN_PARTITION_CHAINS = $(LANE_VIEWS)/scan_chains.txt

# Placement and repair
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export PLACE_DENSITY = 0.55
# Slew is repaired again after the timing repair at global route, as in the lane: engine-trial-9 left 76 pins
# over the limit there, against 21 found before the timing repair
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_grt.tcl
export HOLD_SLACK_MARGIN = 10
# engine-pass-13 missed setup by 21.5 ps at sign-off into the staging SRAMs, repaired to a margin of 0 in the flow
export SETUP_SLACK_MARGIN = 20
# Slew and load repair in every stage with the margin of the step after global route (flow/common/post_grt.tcl)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

# Clock tree
# After the tree, post_cts.tcl delays the clock gates' inputs until their registers' mean arrival meets the free
# registers' (flow/common/balance_gates.tcl), and then repairs timing.
# Buffers every 20 um and balanced levels, as in the lane, where the SRAMs and the lanes block the H-tree's
# middle levels. Leaf clusters stay within 20 um, less than the spine's two SRAM columns (33.4 um): engine-pass-8's
# leaf nets reached around them, and one behind the dealer's intensity gate gave 100 ps of wire delay and 300 ps
# of clock slew, with hold misses at its registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 20 -balance_levels \
	-sink_clustering_max_diameter 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
