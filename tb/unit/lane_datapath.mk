# Lane datapath unit bench (make unit-lane-datapath)
UNIT_BUILD ?= build/unit
LANE_DATAPATH_DIR := $(UNIT_BUILD)/lane_datapath
LANE_DATAPATH_CLUSTERS ?= 6000
LANE_DATAPATH_SEED ?= 1
LANE_DATAPATH_RTL := \
	rtl/bce_pkg.sv \
	rtl/bce_clock_gate.sv \
	rtl/bce_multiplier.sv \
	rtl/bce_lane_dp_unit.sv \
	rtl/bce_reciprocal_seed.sv \
	rtl/bce_lane_dp_reciprocal.sv \
	rtl/bce_lane_dp_call.sv \
	rtl/bce_lane_datapath.sv

.PHONY: unit-lane-datapath
# Verilator prints its own report after $finish, so the verdict is searched for in the log, not read from its last
# line
unit-lane-datapath: $(LANE_DATAPATH_DIR)/obj/lane_datapath_tb
	python3 tb/unit/gen_lane_vectors.py --count $(LANE_DATAPATH_CLUSTERS) --seed $(LANE_DATAPATH_SEED) \
		--out $(LANE_DATAPATH_DIR)/lane
	$(LANE_DATAPATH_DIR)/obj/lane_datapath_tb +vectors=$(LANE_DATAPATH_DIR)/lane > $(LANE_DATAPATH_DIR)/run.log 2>&1; \
		status=$$?; cat $(LANE_DATAPATH_DIR)/run.log; test $$status -eq 0
	grep -qx "BENCH PASS" $(LANE_DATAPATH_DIR)/run.log
	! grep -Eq "BENCH FAIL|^ERROR|^%Error" $(LANE_DATAPATH_DIR)/run.log

$(LANE_DATAPATH_DIR)/obj/lane_datapath_tb: $(LANE_DATAPATH_RTL) tb/unit/lane_datapath_tb.sv
	mkdir -p $(LANE_DATAPATH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --assert --timescale 1ns/1ps --top-module lane_datapath_tb \
		-Mdir $(LANE_DATAPATH_DIR)/obj -o lane_datapath_tb $(LANE_DATAPATH_RTL) tb/unit/lane_datapath_tb.sv
