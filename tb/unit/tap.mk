# Unit bench of the TAP and the BIST sequencer: make -f tb/unit/tap.mk
UNIT_BUILD ?= build/unit
BUILD_DIR ?= $(UNIT_BUILD)/tap
VERILATOR ?= verilator
JOBS ?= 2

TAP_RTL ?= rtl/bce_pkg.sv rtl/bce_clock_gate.sv rtl/bce_sync2.sv rtl/bce_handshake.sv rtl/bce_march.sv rtl/bce_tap.sv rtl/bce_mbist_top.sv
TAP_BENCH = tb/unit/tap_tb.sv

TAP_RUNS = \
  tap:+test=tap+seed=1 \
  tap_random_clocks:+test=tap+seed=5+random_clocks \
  bist:+test=bist+seed=2 \
  bist_random_clocks:+test=bist+seed=6+random_clocks \
  resets:+test=resets+seed=3 \
  resets_random_clocks:+test=resets+seed=4+random_clocks \
  example:+test=example+seed=7

.PHONY: tap
tap: $(BUILD_DIR)/Vtap_tb
	@fail=0; \
	for run in $(TAP_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  seed=$$(echo $$args | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  $(BUILD_DIR)/Vtap_tb $$args +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet \
	    > $(BUILD_DIR)/$$name.log 2>&1; \
	  if grep -v '^- ' $(BUILD_DIR)/$$name.log | tail -n 1 | grep -q '^BENCH PASS'; then \
	    echo "PASS $$name"; \
	  else echo "FAIL $$name (see $(BUILD_DIR)/$$name.log)"; fail=1; fi; \
	done; exit $$fail

$(BUILD_DIR)/Vtap_tb: $(TAP_RTL) $(TAP_BENCH)
	mkdir -p $(BUILD_DIR)
	$(VERILATOR) --binary --timing -j $(JOBS) --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal \
	  --top-module tap_tb -Mdir $(BUILD_DIR) -o Vtap_tb $(TAP_RTL) $(TAP_BENCH) > $(BUILD_DIR)/build.log 2>&1 \
	  || (tail -n 40 $(BUILD_DIR)/build.log; exit 1)
