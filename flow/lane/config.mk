# Lane partition (bce_lane) in OpenROAD-flow-scripts
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/lane
COMMON_DIR := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = bce_lane
export DESIGN_NICKNAME = lane

# Sources
export LANE_RTL ?= $(addprefix $(PROJECT_ROOT)/rtl/,bce_pkg.sv bce_clock_gate.sv bce_march.sv bce_multiplier.sv \
	bce_reciprocal_seed.sv bce_sram_256x128.sv) $(wildcard $(PROJECT_ROOT)/rtl/bce_lane*.sv)
export VERILOG_FILES = $(LANE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/lane_flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
# Synthesis maps at the slow corner, and repair sees slow and fast. The SRAM has one typical view for both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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
# 3600 sites by 450 rows, sized from the first synthesis for about 55% at placement. With the bank channels' own
# clock, the delay cells for hold and the scan stitch after global placement, the tree and the repairs add about
# 2.4 points (lane-routed-6: 53.4% placed, 55.7% at global route on a core 2.6% wider), for about 57% routed. The
# SRAMs stand on the core's south edge and leave 37 um of rows above them. The core stops one row short of the
# south and north edges, so that the outer rails keep their vias.
export DIE_AREA = 0 0 194.4 122.04
export CORE_AREA = 0 0.27 194.4 121.77
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.0 0.27
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.27
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Pins on the east edge, which faces the spine
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
# Flops become scan flops after the floorplan, and the chains are stitched in placement order after global
# placement, once the pins are placed
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl

# Placement and repair
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
# Repair aims 20% inside the slew and load limits, since routed wires on the collars' wide fanouts came out
# longer than the estimates
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/post_grt.tcl

# Clock tree
# The SRAMs block the H-tree's middle levels, whose wires then ran over 200 um unbuffered and skewed the register
# tree by 200 ps after routing. Buffers every 20 um and balanced levels keep the branches alike. Port budgets
# follow the built tree, so the SDC is read again before repair. The builder reaches the bank channels across the
# SRAMs, so their sinks are then fed from buffers at the channels' north ends (bank_clock.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 20 -balance_levels \
	-sink_clustering_max_diameter 30
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/set_rc.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
