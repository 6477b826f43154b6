# Unit bench of the four-phase handshake under resets and stopped clocks: make -f tb/unit/handshake.mk
UNIT_BUILD ?= build/unit
BUILD_DIR ?= $(UNIT_BUILD)/handshake
VERILATOR ?= verilator
JOBS ?= 2

HANDSHAKE_RTL ?= rtl/bce_clock_gate.sv rtl/bce_sync2.sv rtl/bce_reset_sync.sv rtl/bce_handshake.sv
HANDSHAKE_BENCH = tb/unit/handshake_tb.sv

# Reset lengths at each run's minimum: 2 Td + 3 Ts for the source, any length for the destination
HANDSHAKE_RUNS = \
  clk_to_hclk:+seed=1+source_ns=0.909+destination_ns=2.5+source_reset=9+destination_reset=6+kinds=01+phase_bins=10+delay_step_ns=0.05+delay_span_ns=8 \
  hclk_to_clk:+seed=2+source_ns=2.5+destination_ns=0.909+source_reset=4+destination_reset=12+ready_percent=75+kinds=01+phase_bins=10+delay_step_ns=0.05+delay_span_ns=8 \
  clk_to_tck:+seed=3+source_ns=0.909+destination_ns=20+source_reset=47+destination_reset=4+kinds=013+phase_bins=8+delay_step_ns=0.5+delay_span_ns=45 \
  tck_to_clk:+seed=4+source_ns=20+destination_ns=0.909+source_reset=4+destination_reset=100+kinds=012+phase_bins=8+delay_step_ns=0.1+delay_span_ns=5

.PHONY: handshake
handshake: $(BUILD_DIR)/Vhandshake_tb
	@fail=0; \
	for run in $(HANDSHAKE_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  seed=$$(echo $$args | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  $(BUILD_DIR)/Vhandshake_tb $$args +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet \
	    > $(BUILD_DIR)/$$name.log 2>&1; \
	  if grep -v '^- ' $(BUILD_DIR)/$$name.log | tail -n 1 | grep -q '^BENCH PASS'; then \
	    echo "PASS $$name"; \
	  else echo "FAIL $$name (see $(BUILD_DIR)/$$name.log)"; fail=1; fi; \
	done; exit $$fail

$(BUILD_DIR)/Vhandshake_tb: $(HANDSHAKE_RTL) $(HANDSHAKE_BENCH)
	mkdir -p $(BUILD_DIR)
	$(VERILATOR) --binary --timing -j $(JOBS) --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal \
	  --top-module handshake_tb -Mdir $(BUILD_DIR) -o Vhandshake_tb $(HANDSHAKE_RTL) $(HANDSHAKE_BENCH) \
	  > $(BUILD_DIR)/build.log 2>&1 || (tail -n 40 $(BUILD_DIR)/build.log; exit 1)
