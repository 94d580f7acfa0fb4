# ---------------------------------------------------------------------------
# Makefile    unit tests of wrappers, register file and MBIST
# ---------------------------------------------------------------------------

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/infra
RTL      := $(ROOT)/rtl
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
THREADS  ?= 2
SEEDS    ?= 1 2 3 4 5 6

KIT := $(CELL_LIB)/sg13g2_stdcell.v \
       $(CELL_LIB)/sg13g2_udp.v \
       $(SRAM_LIB)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $(SRAM_LIB)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
       $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
       $(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
       $(SRAM_LIB)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
       $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

WRAPPERS := $(RTL)/dcc_clock_gate.sv \
            $(RTL)/dcc_sync.sv \
            $(RTL)/dcc_reset_sync.sv \
            $(RTL)/dcc_sram_1p_512x64.sv \
            $(RTL)/dcc_sram_1p_512x32.sv \
            $(RTL)/dcc_sram_2p_512x16.sv \
            $(RTL)/dcc_sram_2p_512x32.sv

# The kit models are read as they are, so their own warnings are switched off.
VERILATOR_FLAGS := --binary --timing -DFUNCTIONAL -j $(THREADS) \
                   -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN

.PHONY: all sram apb mbist fault

all: sram apb mbist

$(BUILD)/sram/Vdcc_sram_tb: dcc_sram_tb.sv $(WRAPPERS)
	mkdir -p $(BUILD)/sram
	verilator $(VERILATOR_FLAGS) --top-module dcc_sram_tb --Mdir $(BUILD)/sram \
	  $< $(WRAPPERS) $(KIT) > $(BUILD)/sram/verilate.log 2>&1 || (cat $(BUILD)/sram/verilate.log; false)

$(BUILD)/apb/Vdcc_apb_regs_tb: dcc_apb_regs_tb.sv $(WRAPPERS) $(RTL)/dcc_pixel_regs.sv $(RTL)/dcc_apb_regs.sv
	mkdir -p $(BUILD)/apb
	verilator $(VERILATOR_FLAGS) --top-module dcc_apb_regs_tb --Mdir $(BUILD)/apb \
	  $< $(WRAPPERS) $(RTL)/dcc_pixel_regs.sv $(RTL)/dcc_apb_regs.sv $(KIT) \
	  > $(BUILD)/apb/verilate.log 2>&1 || (cat $(BUILD)/apb/verilate.log; false)

$(BUILD)/mbist/Vdcc_mbist_tb: dcc_mbist_tb.sv $(WRAPPERS) $(RTL)/dcc_mbist.sv
	mkdir -p $(BUILD)/mbist
	verilator $(VERILATOR_FLAGS) --top-module dcc_mbist_tb --Mdir $(BUILD)/mbist \
	  $< $(WRAPPERS) $(RTL)/dcc_mbist.sv $(KIT) > $(BUILD)/mbist/verilate.log 2>&1 || (cat $(BUILD)/mbist/verilate.log; false)

sram: $(BUILD)/sram/Vdcc_sram_tb
	$< | tee $(BUILD)/sram/run.log | grep -q "^TEST PASS" || (cat $(BUILD)/sram/run.log; false)

# Zero start, all-ones start and random starts of every flop.
apb: $(BUILD)/apb/Vdcc_apb_regs_tb
	$< +seed=1 > $(BUILD)/apb/run_zero.log; grep -q "^TEST PASS" $(BUILD)/apb/run_zero.log || (cat $(BUILD)/apb/run_zero.log; false)
	$< +seed=1 +verilator+rand+reset+1 > $(BUILD)/apb/run_ones.log; grep -q "^TEST PASS" $(BUILD)/apb/run_ones.log || (cat $(BUILD)/apb/run_ones.log; false)
	for seed in $(SEEDS); do \
	  $< +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/apb/run_$$seed.log; \
	  grep -q "^TEST PASS" $(BUILD)/apb/run_$$seed.log || { cat $(BUILD)/apb/run_$$seed.log; exit 1; }; \
	done

mbist: $(BUILD)/mbist/Vdcc_mbist_tb
	$< > $(BUILD)/mbist/run.log; grep -q "^TEST PASS" $(BUILD)/mbist/run.log || (cat $(BUILD)/mbist/run.log; false)

fault:
	$(ROOT)/tests/mbist_fault/run.sh
