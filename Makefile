# Rosendale-BCE engine: bench, flow, sign-off and hand-off views

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

BUILD := build
NUM_CORES ?= 8
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all test ci model-check cases unit bench early floorplan-check handoff signoff clean

all: handoff

# Continuous integration
test: ci

ci: model-check
	signoff lock
	signoff run signoff/engine.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/engine-ci
	signoff run signoff/lane.toml --only lock,design --out $(SIGNOFF_OUT)/lane-ci
	bash flow/ci_place.sh
	$(MAKE) floorplan-check early

# Reference model and bench cases
model-check:
	python3 model/bce_model.py --check tests/cases

cases:
	python3 model/gen_cases.py

# Unit benches
UNIT_BUILD := $(BUILD)/unit

unit:
	$(MAKE) -f tb/unit/lane_datapath.mk unit-lane-datapath UNIT_BUILD=$(UNIT_BUILD)
	$(MAKE) -f tb/unit/lane.mk unit-lane UNIT_BUILD=$(UNIT_BUILD)
	$(MAKE) -f tb/unit/gain_filter.mk unit-gain-filter UNIT_BUILD=$(UNIT_BUILD)
	$(MAKE) -f tb/unit/cycle_table.mk unit-cycle-table UNIT_BUILD=$(UNIT_BUILD)
	$(MAKE) -f tb/unit/regs.mk regs UNIT_BUILD=$(UNIT_BUILD)
	$(MAKE) -f tb/unit/tap.mk tap UNIT_BUILD=$(UNIT_BUILD)

# Engine bench on the RTL
bench:
	signoff run signoff/engine.toml --only lock,design,bench --out $(SIGNOFF_OUT)/engine-bench

# Flow stages
include flow/flow.mk

# Constraints and taps before routing
LANE_RESULTS := $(BUILD)/flow/lane/results/asap7/lane/base
ENGINE_RESULTS := $(BUILD)/flow/engine/results/asap7/engine/base

early: lane-place engine-synth
	signoff run signoff/lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/lane-early
	signoff run signoff/engine.toml --early $(ENGINE_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/engine-early

# Floorplan and scan targets of the placed lane, and the check's own bad input, which must fail
floorplan-check: lane-place
	LEVEL=lane openroad -exit -no_init signoff/check_floorplan.tcl
	set -a; . tests/cases/floorplan_lane_layer_too_high.env; set +a; \
	if LEVEL=lane openroad -exit -no_init signoff/check_floorplan.tcl; then \
	  echo "floorplan-check: the bad input passed"; exit 1; \
	else \
	  echo "floorplan-check: the bad input failed, as it must"; \
	fi

signoff:
	signoff run signoff/lane.toml
	signoff run signoff/engine.toml

clean:
	rm -rf $(BUILD)/*
