# =============================================================================
# Makefile : unit testbench builds and runs
# =============================================================================

RTL     ?= ../../rtl
SIM     ?= ../../sim
BUILD   ?= ../../build/unit
PKG     ?= $(RTL)/epb_pkg.sv
SEED    ?= 1

VERILATOR_FLAGS = --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

BENCHES = tb_crc32 tb_mac_rx tb_regs tb_counters tb_passthrough tb_clock_reset tb_am_lock

tb_crc32_FILES       = $(RTL)/epb_crc32_128.sv
tb_mac_rx_FILES      = $(PKG) $(RTL)/epb_crc32_128.sv $(RTL)/epb_mac_rx.sv $(RTL)/epb_classifier.sv
tb_regs_FILES        = $(PKG) $(SIM)/icg_cell.sv $(RTL)/epb_clock_gate.sv $(RTL)/epb_regs.sv
tb_counters_FILES    = $(PKG) $(RTL)/epb_counters.sv
tb_passthrough_FILES = $(RTL)/epb_passthrough.sv
tb_am_lock_FILES     = $(RTL)/epb_am_lock.sv
tb_clock_reset_FILES = $(PKG) $(SIM)/clock_mux_cells.sv $(RTL)/epb_sync_bit.sv $(RTL)/epb_clock_mux.sv $(RTL)/epb_clock_reset.sv

.PHONY: all $(BENCHES)

all: $(BENCHES)

$(BENCHES):
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) --top-module $@ -Mdir $(BUILD)/$@ -o $@ $($@_FILES) $@.sv
	$(BUILD)/$@/$@ +seed=$(SEED) | tee $(BUILD)/$@/run.log
	grep -q '^BENCH PASS' $(BUILD)/$@/run.log
