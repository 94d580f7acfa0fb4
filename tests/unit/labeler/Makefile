# ---------------------------------------------------------------------------
# Makefile    unit testbench of the run labeler
# ---------------------------------------------------------------------------

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/labeler
SRAM_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SEEDS     ?= 1 2 3 4 5 6
THREADS   ?= 2
PYTHON    ?= python3

SOURCES := ../accumulator/sg13g2_slgcp_1.sv \
           $(SRAM_LIB)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
           $(SRAM_LIB)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
           $(SRAM_LIB)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
           $(ROOT)/rtl/dcc_clock_gate.sv \
           $(ROOT)/rtl/dcc_sram_1p_512x32.sv \
           $(ROOT)/rtl/dcc_sram_2p_512x16.sv \
           $(ROOT)/rtl/dcc_run_labeler.sv \
           tb_run_labeler.sv

# Unwritten SRAM words and flops start random, so a read of a word that was
# never written shows up as a mismatch.
VERILATOR_FLAGS := --binary --timing --assert -DFUNCTIONAL \
                   --x-assign unique --x-initial unique \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                   --top-module tb_run_labeler \
                   -j $(THREADS) --Mdir $(BUILD)/obj

.PHONY: build run throughput

build: $(BUILD)/obj/Vtb_run_labeler

$(BUILD)/obj/Vtb_run_labeler: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(SOURCES) > $(BUILD)/verilate.log 2>&1 || (cat $(BUILD)/verilate.log; false)

# Each seed runs one mixed case with random valid gaps and ready stalls.
run: build
	@for seed in $(SEEDS); do \
	  case=$(BUILD)/seed_$$seed; \
	  $(PYTHON) labeler_cases.py generate --seed $$seed --out $$case > $$case.gen.log 2>&1 \
	    || { cat $$case.gen.log; exit 1; }; \
	  gap=$$(( (seed * 17) % 60 )); low=$$(( (seed * 29) % 70 )); \
	  $(BUILD)/obj/Vtb_run_labeler +case=$$case +seed=$$seed +valid_gap=$$gap +ready_low=$$low \
	    +verilator+seed+$$seed +verilator+rand+reset+2 > $$case.sim.log 2>&1 \
	    || { tail -20 $$case.sim.log; exit 1; }; \
	  if grep -q '%Error\|ERROR' $$case.sim.log; then tail -20 $$case.sim.log; exit 1; fi; \
	  $(PYTHON) labeler_cases.py check --out $$case || exit 1; \
	done

# Rows of 256 runs over rows of 256 runs, with no stalls, must each close
# within 1,024 cycles.
throughput: build
	@case=$(BUILD)/throughput; \
	$(PYTHON) labeler_cases.py generate --seed 1 --kind throughput --out $$case > $$case.gen.log 2>&1 \
	  || { cat $$case.gen.log; exit 1; }; \
	$(BUILD)/obj/Vtb_run_labeler +case=$$case +seed=1 > $$case.sim.log 2>&1 || { tail -20 $$case.sim.log; exit 1; }; \
	if grep -q '%Error\|ERROR' $$case.sim.log; then tail -20 $$case.sim.log; exit 1; fi; \
	$(PYTHON) labeler_cases.py check --out $$case --row-limit 1024
