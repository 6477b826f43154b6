# Cycle table unit bench (make -f tb/unit/cycle_table.mk)
UNIT_BUILD ?= build/unit
CYCLE_TABLE_DIR := $(UNIT_BUILD)/cycle_table
CYCLE_TABLE_SEED ?= 1
CYCLE_TABLE_FILES := \
	rtl/bce_sram_128x64.sv \
	rtl/bce_cycle_table.sv \
	tb/models/fakeram7_128x64.sv \
	tb/unit/cycle_table_tb.sv

.PHONY: unit-cycle-table
unit-cycle-table: $(CYCLE_TABLE_DIR)/obj/cycle_table_tb
	$(CYCLE_TABLE_DIR)/obj/cycle_table_tb +seed=$(CYCLE_TABLE_SEED) +verilator+seed+$(CYCLE_TABLE_SEED) +verilator+quiet > $(CYCLE_TABLE_DIR)/run.log 2>&1; \
		verdict=$$(grep -v '^- ' $(CYCLE_TABLE_DIR)/run.log | tail -n 1); \
		grep -v '^- ' $(CYCLE_TABLE_DIR)/run.log | tail -n 3; \
		test "$$verdict" = "BENCH PASS"

$(CYCLE_TABLE_DIR)/obj/cycle_table_tb: $(CYCLE_TABLE_FILES)
	mkdir -p $(CYCLE_TABLE_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --assert --timescale 1ns/1ps --top-module cycle_table_tb \
		-Mdir $(CYCLE_TABLE_DIR)/obj -o cycle_table_tb $(CYCLE_TABLE_FILES)
