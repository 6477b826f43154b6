# Flow stages of both levels in OpenROAD-flow-scripts, included by the top Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
ORFS_HOME ?= $(FLOW_HOME)
NUM_CORES ?= 8

# The platform's list overwrites any DONT_USE_CELLS of a design, so it goes on the command line. DFFHQx4 has no
# scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

flow_orfs = $(MAKE) --no-print-directory -C $(ORFS_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Content stamps
# ORFS goes by dates, so each stage also depends on a hash of what it reads. The stamp is rewritten only when the
# hash changes, and then the stage is run again.
flow_stamp = mkdir -p $(dir $@) && cat $(filter-out flow-stamps,$^) | sha256sum > $@.new && \
	(cmp -s $@.new $@ && rm $@.new || mv $@.new $@)

.PHONY: flow-stamps
flow-stamps:

SCAN_HOOKS = $(wildcard $(FLOW_ROOT)/flow/common/scan_*.tcl)

LANE_BUILD = $(FLOW_BUILD)/lane
LANE_RTL ?= $(wildcard $(FLOW_ROOT)/rtl/*.sv)
export LANE_RTL
LANE_SDC = $(wildcard $(FLOW_ROOT)/constraints/lane*.sdc)

$(LANE_BUILD)/stamps/synth.hash: $(LANE_RTL) $(LANE_SDC) $(FLOW_ROOT)/flow/lane/config.mk \
		$(FLOW_ROOT)/flow/common/synth_clock_gate.tcl $(FLOW_ROOT)/flow/common/bce_clock_gate.v flow-stamps
	$(flow_stamp)

$(LANE_BUILD)/stamps/floorplan.hash: $(FLOW_ROOT)/flow/lane/macros.tcl $(FLOW_ROOT)/flow/lane/pdn.tcl \
		$(FLOW_ROOT)/flow/common/tapcell.tcl $(SCAN_HOOKS) flow-stamps
	$(flow_stamp)

$(LANE_BUILD)/stamps/place.hash: $(FLOW_ROOT)/flow/lane/pins.tcl $(FLOW_ROOT)/flow/common/connect_supplies.tcl \
		$(SCAN_HOOKS) flow-stamps
	$(flow_stamp)

$(LANE_BUILD)/synth.done: $(LANE_BUILD)/stamps/synth.hash
	$(call flow_orfs,lane) clean_synth
	$(call flow_orfs,lane) synth
	touch $@

$(LANE_BUILD)/floorplan.done: $(LANE_BUILD)/synth.done $(LANE_BUILD)/stamps/floorplan.hash
	$(call flow_orfs,lane) do-floorplan
	touch $@

$(LANE_BUILD)/global_place.done: $(LANE_BUILD)/floorplan.done $(LANE_BUILD)/stamps/place.hash
	$(call flow_orfs,lane) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(LANE_BUILD)/place.done: $(LANE_BUILD)/global_place.done
	$(call flow_orfs,lane) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(LANE_BUILD)/stamps/cts.hash: $(FLOW_ROOT)/flow/common/post_cts.tcl flow-stamps
	$(flow_stamp)

$(LANE_BUILD)/cts.done: $(LANE_BUILD)/place.done $(LANE_BUILD)/stamps/cts.hash
	$(call flow_orfs,lane) do-cts
	touch $@

# Lane abstract for the engine
# Written after the clock tree, since a view from before it carries the unbuffered clock net's delay as the lane's
# insertion delay (5.2 ns). Each corner's view is written in a session of its own, or the fast view takes the slow
# clock-to-output.
$(LANE_BUILD)/abstract.done: $(LANE_BUILD)/cts.done
	$(call flow_orfs,lane) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=slow
	$(call flow_orfs,lane) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=fast
	$(call flow_orfs,lane) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=typical
	touch $@

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-abstract
lane-synth: $(LANE_BUILD)/synth.done
lane-floorplan: $(LANE_BUILD)/floorplan.done
lane-global-place: $(LANE_BUILD)/global_place.done
lane-place: $(LANE_BUILD)/place.done
lane-cts: $(LANE_BUILD)/cts.done
lane-abstract: $(LANE_BUILD)/abstract.done

ENGINE_BUILD = $(FLOW_BUILD)/engine
ENGINE_RTL ?= $(filter-out %/bce_lane.sv,$(wildcard $(FLOW_ROOT)/rtl/*.sv))
export ENGINE_RTL
ENGINE_SDC = $(wildcard $(FLOW_ROOT)/constraints/engine*.sdc)
LANE_VIEWS = $(LANE_BUILD)/results/asap7/lane/base

$(ENGINE_BUILD)/stamps/synth.hash: $(ENGINE_RTL) $(ENGINE_SDC) $(FLOW_ROOT)/flow/engine/config.mk \
		$(FLOW_ROOT)/flow/common/synth_clock_gate.tcl $(FLOW_ROOT)/flow/common/bce_clock_gate.v \
		$(LANE_VIEWS)/bce_lane.lef $(LANE_VIEWS)/bce_lane_slow.lib $(LANE_VIEWS)/bce_lane_fast.lib flow-stamps
	$(flow_stamp)

$(ENGINE_BUILD)/stamps/floorplan.hash: $(FLOW_ROOT)/flow/engine/macros.tcl $(FLOW_ROOT)/flow/engine/rows.tcl \
		$(FLOW_ROOT)/flow/engine/pdn.tcl $(FLOW_ROOT)/flow/engine/set_rc.tcl $(FLOW_ROOT)/flow/common/tapcell.tcl \
		$(SCAN_HOOKS) flow-stamps
	$(flow_stamp)

$(ENGINE_BUILD)/stamps/place.hash: $(FLOW_ROOT)/flow/engine/pins.tcl $(FLOW_ROOT)/flow/common/connect_supplies.tcl \
		$(SCAN_HOOKS) $(LANE_VIEWS)/scan_chains.txt flow-stamps
	$(flow_stamp)

$(LANE_VIEWS)/bce_lane.lef $(LANE_VIEWS)/bce_lane_slow.lib $(LANE_VIEWS)/bce_lane_fast.lib: \
		$(LANE_BUILD)/abstract.done
$(LANE_VIEWS)/scan_chains.txt: $(LANE_BUILD)/global_place.done

$(ENGINE_BUILD)/synth.done: $(ENGINE_BUILD)/stamps/synth.hash $(LANE_BUILD)/abstract.done
	$(call flow_orfs,engine) clean_synth
	$(call flow_orfs,engine) synth
	touch $@

$(ENGINE_BUILD)/floorplan.done: $(ENGINE_BUILD)/synth.done $(ENGINE_BUILD)/stamps/floorplan.hash
	$(call flow_orfs,engine) do-floorplan
	touch $@

$(ENGINE_BUILD)/global_place.done: $(ENGINE_BUILD)/floorplan.done $(ENGINE_BUILD)/stamps/place.hash
	$(call flow_orfs,engine) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(ENGINE_BUILD)/place.done: $(ENGINE_BUILD)/global_place.done
	$(call flow_orfs,engine) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

.PHONY: engine-synth engine-floorplan engine-global-place engine-place
engine-synth: $(ENGINE_BUILD)/synth.done
engine-floorplan: $(ENGINE_BUILD)/floorplan.done
engine-global-place: $(ENGINE_BUILD)/global_place.done
engine-place: $(ENGINE_BUILD)/place.done
