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
	$(MAKE) early floorplan-check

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
LANE_PLACED := $(BUILD)/flow/lane/results/asap7/lane/base/3_3_place_gp.odb
ENGINE_SYNTH := $(BUILD)/flow/engine/results/asap7/engine/base/1_2_yosys.v

early: lane-global-place
	signoff run signoff/lane.toml --early $(LANE_PLACED)
	if [ -f $(ENGINE_SYNTH) ]; then \
	  signoff run signoff/engine.toml --early $(ENGINE_SYNTH); \
	else \
	  echo "early: engine netlist $(ENGINE_SYNTH) missing"; exit 1; \
	fi

floorplan-check: lane-global-place
	openroad -exit -no_init signoff/check_floorplan.tcl

signoff:
	signoff run signoff/lane.toml
	signoff run signoff/engine.toml

clean:
	rm -rf $(BUILD)/*
