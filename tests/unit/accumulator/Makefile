# ---------------------------------------------------------------------------
# Makefile    unit testbench of the feature accumulator
# ---------------------------------------------------------------------------

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/accumulator
SRAM_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SEEDS     ?= 1 2 3 4 5
THREADS   ?= 2

SOURCES := feature_reference_pkg.sv \
           sg13g2_slgcp_1.sv \
           $(SRAM_LIB)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
           $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
           $(ROOT)/rtl/dcc_clock_gate.sv \
           $(ROOT)/rtl/dcc_sram_2p_512x32.sv \
           $(ROOT)/rtl/dcc_feature_accumulator.sv \
           tb_feature_accumulator.sv

# Unwritten SRAM words and flops start random, so a read of a record that
# was never written shows up as a mismatch.
VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL \
                   --x-assign unique --x-initial unique \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                   --top-module tb_feature_accumulator \
                   -j $(THREADS) --Mdir $(BUILD)/obj

.PHONY: build run

build: $(BUILD)/obj/Vtb_feature_accumulator

$(BUILD)/obj/Vtb_feature_accumulator: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(SOURCES) > $(BUILD)/verilate.log 2>&1 || (cat $(BUILD)/verilate.log; false)

run: build
	@for seed in $(SEEDS); do \
	  $(BUILD)/obj/Vtb_feature_accumulator +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 \
	    > $(BUILD)/seed_$$seed.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^PASS' $(BUILD)/seed_$$seed.log; then echo "seed $$seed PASS"; \
	  else echo "seed $$seed FAIL"; tail -20 $(BUILD)/seed_$$seed.log; exit 1; fi; \
	done
