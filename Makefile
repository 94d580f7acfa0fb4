# ---------------------------------------------------------------------------
# Makefile    builds, checks and hands off marabou_dcc
# ---------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
WORK_HOME    ?= $(CURDIR)/build/flow
DESIGN_JSON  ?= $(CURDIR)/design.json
NUM_CORES    := 4

PLATFORM := ihp-sg13g2
DESIGN   := marabou_dcc
RESULTS  := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
REPORTS  := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
LOGS     := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
STAMPS   := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
FLOORPLAN_DIR := $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
VIEWS    := $(CURDIR)/build/views

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=$(FLOW_VARIANT) \
        WORK_HOME=$(WORK_HOME) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES)

RTL_FILES := $(addprefix $(dir $(DESIGN_JSON)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null))
TOOLS     := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)
STAMP     := python3 scripts/stamp.py

.PHONY: synth floorplan place cts route final eco eco2 paths-final clock-gates views views-faults ci ci-flow flow-check check-floorplan early signoff signoff-verdict signoff-checks own-checks \
        scan-shift four-state gate-faults power-ratios ir-workloads mbist-gate gated-flops utilization clock-insertion \
        power-faults gds-rules taps paths check-floorplan-faults clean-flow model-test function rtl-equiv rtl-equiv-faults FORCE

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------

# Each stamp holds a hash of its stage's inputs and of the stage before, and
# changes only with their content, so a stage is redone for a change of
# content and never for a date.
# Of design.json only what synthesis reads counts, so that a change to the
# bench's settings leaves the layout alone.
DESIGN_SOURCES := $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(json.dumps([d.get(k) for k in ("top","files","inc")]).replace(" ",""))' $(DESIGN_JSON) 2>/dev/null)

$(STAMPS)/synth.sha256: FORCE
	@$(STAMP) $@ --files $(RTL_FILES) flow/config.mk flow/synth.mk $(wildcard constraints/*.sdc) \
	    --values '$(DESIGN_SOURCES)' "$(TOOLS)" "$(FLOW_VARIANT)"

$(STAMPS)/floorplan.sha256: $(STAMPS)/synth.sha256 FORCE
	@$(STAMP) $@ --files $< flow/floorplan.mk scripts/floorplan.py flow/outline.tcl flow/floorplan.tcl flow/scan_replace.tcl \
	    flow/make_tracks.tcl flow/fastroute.tcl flow/tapcell.tcl flow/pdn.tcl

$(STAMPS)/place.sha256: $(STAMPS)/floorplan.sha256 FORCE
	@$(STAMP) $@ --files $< flow/place.mk flow/scan_stitch.tcl flow/detail_place.tcl flow/layer_rc.tcl

$(STAMPS)/cts.sha256: $(STAMPS)/place.sha256 FORCE
	@$(STAMP) $@ --files $< flow/cts.mk flow/cts.tcl

$(STAMPS)/route.sha256: $(STAMPS)/cts.sha256 FORCE
	@$(STAMP) $@ --files $< flow/route.mk flow/global_route_post.tcl flow/macro_diodes.tcl

$(STAMPS)/final.sha256: $(STAMPS)/route.sha256 FORCE
	@$(STAMP) $@ --files $<

ECO_FILES := flow/eco_common.tcl flow/macro_diodes.tcl flow/fastroute.tcl signoff/$(DESIGN).toml signoff/$(DESIGN).limits.toml

$(STAMPS)/eco.sha256: $(STAMPS)/final.sha256 FORCE
	@$(STAMP) $@ --files $< flow/eco.tcl $(ECO_FILES) --values "$(ECO_SETTINGS)"

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------

synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha256
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256 | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha256 | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256 | $(RESULTS)/3_place.odb
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha256 | $(RESULTS)/4_cts.odb
	$(ORFS) do-route

final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final.sha256 | $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# Last clock-pin slew, slew, capacitance, setup and hold repairs on the
# routed database, as a variant of its own, on sign-off's parasitics of the
# base variant's final database. A second round (variant eco2) repairs what
# sign-off's parasitics of the first round's database still show. The second
# round's database is the final one: sign-off, the own checks of the final
# netlist and the views read it (FINAL).
ECO_RESULTS    := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN)/eco
# The net limit is 2% of the nets. On r27d the repair touched 852 (85 clock
# leaf buffers, 228 hold buffers, 59 setup edits), over the 1% set on r13.
ECO_SETTINGS   := ECO_NET_LIMIT=1200 ECO_CLOCK_SLEW=0.14 ECO_CLOCK_BUFFER=sg13g2_buf_8 \
                  ECO_SETUP_MARGIN=0.1 ECO_SETUP_MOVES=sizeup,swap,buffer ECO_HOLD_MARGIN=0.05 \
                  ECO_DELAY_CELL=sg13g2_dlygate4sd3_1 ECO_DELAY_ROOM=1.0 ECO_SLEW_MARGIN=15 ECO_CAP_MARGIN=15 \
                  ECO_ANTENNA_MARGIN=30 ECO_PIN_BUFFER=sg13g2_buf_4 ECO_DIODE_CELL=sg13g2_antennanp ECO_FANOUT_LIMIT=8 \
                  ECO_ANTENNA_BUFFER=sg13g2_buf_8

# A round: sign-off's parasitics of the variant before it, the round's
# script on that variant's results, then the flow's report and GDS.
# Arguments: variant before, its results, this variant, script, log name,
# settings.
define eco_round
	signoff run signoff/$(DESIGN).toml -D variant=$(1) --only parasitics --out $(WORK_HOME)/$(3)_parasitics -j $(NUM_CORES)
	$(ORFS) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/flow/$(4) RUN_LOG_NAME_STEM=$(5) \
	    ECO_INPUT=$(2) ECO_SPEF_DIR=$(WORK_HOME)/$(3)_parasitics/parasitics $(6)
	$(ORFS) FLOW_VARIANT=$(3) do-6_report do-gds
endef

eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.sha256 | $(RESULTS)/6_final.gds
	$(call eco_round,$(FLOW_VARIANT),$(RESULTS),eco,eco.tcl,5_4_eco,$(ECO_SETTINGS))

# The second round touches only the clock pins, drivers and SRAM pins over
# their slew limits and the setup and hold endpoints within its margins; on
# r41c that was 3 clock pins, 13 slew pins and one setup endpoint. Its hold
# margin is the first round's: a clock leaf buffer of the round and its
# nets are judged on a placement estimate, and in r60a sign-off read a
# register behind one 0.037 ns below what the round had judged.
ECO2_RESULTS    := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN)/eco2
FINAL           := $(ECO2_RESULTS)
ECO2_SETTINGS   := ECO_NET_LIMIT=300 ECO_CLOCK_SLEW=0.14 ECO_CLOCK_BUFFER=sg13g2_buf_8 ECO_SETUP_MARGIN=0.1 ECO_SETUP_MOVES=sizeup,swap,buffer \
                   ECO_HOLD_MARGIN=0.05 ECO_DELAY_CELL=sg13g2_dlygate4sd3_1 ECO_DELAY_ROOM=1.0 \
                   ECO_ANTENNA_MARGIN=30 ECO_PIN_BUFFER=sg13g2_buf_4 ECO_DIODE_CELL=sg13g2_antennanp ECO_FANOUT_LIMIT=8 \
                   ECO_ANTENNA_BUFFER=sg13g2_buf_8 ECO_MACRO_CAP=0.062

$(STAMPS)/eco2.sha256: $(STAMPS)/eco.sha256 FORCE
	@$(STAMP) $@ --files $< flow/eco_final.tcl $(ECO_FILES) --values "$(ECO2_SETTINGS)"

eco2: $(ECO2_RESULTS)/6_final.gds
$(ECO2_RESULTS)/6_final.gds: $(STAMPS)/eco2.sha256 | $(ECO_RESULTS)/6_final.gds
	$(call eco_round,eco,$(ECO_RESULTS),eco2,eco_final.tcl,5_5_eco_final,$(ECO2_SETTINGS))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEW_CORNERS := slow typ fast
VIEW_SDC     := $(addprefix $(VIEWS)/constraints/,marabou_dcc_func.sdc marabou_dcc_shift.sdc scan_ports.sdc \
                environment.sdc pix_clk_ports.sdc apb_pclk_ports.sdc crossings.sdc)
VIEW_FILES   := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
                $(VIEWS)/$(DESIGN)_scan_chains.txt $(VIEW_SDC)
FINAL_DB     := $(FINAL)/6_final.odb $(FINAL)/6_final.gds $(RESULTS)/scan_chains.txt
VIEWS_RUN    := $(ORFS) run RESULTS_DIR=$(FINAL) VIEWS_DIR=$(VIEWS)
VIEWS_AGREE  := openroad -python -exit -no_splash scripts/views_agree.py --lef $(VIEWS)/$(DESIGN).lef \
                --lib $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
                --netlist $(VIEWS)/$(DESIGN).v --physical $(VIEWS)/$(DESIGN)_physical.v \
                --interface doc/interface.rst --signoff signoff/$(DESIGN).toml

# The views follow the final database by its content. A database that is
# there is taken as it stands, so the views never start the layout again;
# only a missing one is built.
$(STAMPS)/views.sha256: FORCE | $(if $(filter-out $(wildcard $(FINAL_DB)),$(FINAL_DB)),$(FINAL)/6_final.gds)
	@$(STAMP) $@ --files $(FINAL_DB) flow/views.tcl flow/views_abstract.tcl signoff/marabou_dcc.toml \
	    --values "$(TOOLS)"

$(VIEWS)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# One session a corner: with several loaded, a view takes the slow corner's
# clock-to-output at the fast one too.
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(STAMPS)/views.sha256 $(VIEW_SDC)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* VIEWS_CORNER=$*

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v &: $(STAMPS)/views.sha256 $(VIEW_SDC)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract

$(VIEWS)/$(DESIGN).gds: $(STAMPS)/views.sha256
	@mkdir -p $(VIEWS)
	cp $(FINAL)/6_final.gds $@

$(VIEWS)/$(DESIGN)_scan_chains.txt: $(STAMPS)/views.sha256
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/scan_chains.txt $@

$(VIEWS)/$(DESIGN)_summary.txt: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
                                signoff/$(DESIGN).limits.toml scripts/views_summary.py
	python3 scripts/views_summary.py --lef $< --limits signoff/$(DESIGN).limits.toml --lib $(filter %.lib,$^) > $@.part
	mv $@.part $@

views: $(VIEW_FILES) $(VIEWS)/$(DESIGN)_summary.txt
	@for log in $(foreach step,$(VIEW_CORNERS) abstract,$(LOGS)/views_$(step).log); do \
	    test -s $$log || { echo "views: no log $$log"; exit 1; }; \
	    ! grep -E '\[(ERROR|WARNING) (STA|ODB|RCX)-[0-9]+\]' $$log || exit 1; \
	done
	$(VIEWS_AGREE) --odb $(FINAL)/6_final.odb

# The check must reject a dropped port and a flipped direction, and an
# abstract with a pin off its edge, a tap without its pin and an open layer.
views-faults: $(VIEW_FILES)
	VIEWS=$(VIEWS) RESULTS=$(FINAL) bash tests/cases/views_faults/run.sh

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Constraints, macros and supplies of the placed design, in a session of its own.
flow-check: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/flow_check.tcl RUN_LOG_NAME_STEM=flow_check
	@! grep -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(LOGS)/flow_check.log
	@grep -q '^FLOW CHECK PASS' $(LOGS)/flow_check.log

check-floorplan: place
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb \
	    --report $(REPORTS)/synth_stat.txt --flow flow

ci-flow: flow-check check-floorplan

early: place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.odb

# Model tests, then the bench on RTL with mutants
model-test:
	python3 -m pytest model -q -p no:cacheprovider

function: model-test
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 3

ci: function ci-flow early

# Equivalence of one module with its version at a base commit, for changes
# that keep every register
rtl-equiv:
	python3 scripts/rtl_equiv.py --base $(BASE) --module $(MODULE)

rtl-equiv-faults:
	bash tests/cases/rtl_equiv_faults/run.sh

# Sign-off reads the second ECO round's variant. The sign-off command runs
# beside the own checks and then the views, since all three only read the
# final database and the command's rule decks take most of its hour (r52:
# 67 of 75 minutes). The own checks and the views run whatever the verdict,
# and any failure fails. SIGNOFF_FLAGS passes options to the command, such
# as --record.
SIGNOFF_FLAGS ?=
signoff: eco2
	$(MAKE) --no-print-directory -k -j2 signoff-verdict signoff-checks

signoff-verdict: eco2
	signoff run signoff/$(DESIGN).toml -D variant=eco2 -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-checks: eco2
	status=0; $(MAKE) -k own-checks || status=1; $(MAKE) views || status=1; exit $$status

# ---------------------------------------------------------------------------
# Own checks of the final netlist
# ---------------------------------------------------------------------------

own-checks: scan-shift four-state gate-faults power-ratios ir-workloads mbist-gate gated-flops utilization \
            clock-insertion power-faults gds-rules

# The kit's antenna rules with each diode and driver counted only from the
# layer that joins it to the gate, and its recommended TopMetal2 spacing
# TM2.bR, on the final GDS with the SRAMs' own layout: sign-off runs
# neither. The antenna run took 14 to 16 minutes at 5 to 8 threads (r60).
gds-rules: eco2
	python3 scripts/gds_rules.py --gds $(FINAL)/6_final.gds --top $(DESIGN) --out $(CURDIR)/build/gds_rules \
	    --threads $(NUM_CORES)

scan-shift: eco2
	python3 scripts/gate/scan_shift.py $(FINAL)/6_final.odb $(RESULTS)/scan_chains.txt

four-state: eco2
	python3 scripts/gate/four_state.py $(RESULTS)/1_2_yosys.v
	python3 scripts/gate/four_state.py $(FINAL)/6_final.odb

# The checks must reject a cut chain, a flop on no chain, a control flop
# without its reset and crossed MBIST fail bits.
gate-faults: eco2
	python3 scripts/gate/expect_faults.py scan $(FINAL)/6_final.odb $(RESULTS)/scan_chains.txt
	python3 scripts/gate/expect_faults.py offchain $(FINAL)/6_final.odb $(RESULTS)/scan_chains.txt
	python3 scripts/gate/expect_faults.py reset $(RESULTS)/1_2_yosys.v
	python3 scripts/gate/expect_faults.py mbist $(FINAL)/6_final.v

# Idle and half-width power over full load at typical, with the SRAM enables
# watched. Each run's activity is kept for the IR check.
power-ratios: eco2
	python3 scripts/power/power_ratios.py --netlist $(FINAL)/6_final.v --spef $(FINAL)/6_final.spef \
	    --odb $(FINAL)/6_final.odb --out $(CURDIR)/build/power/ratios --keep-vcd

# Static drop of both rails for each workload, fed at the twelve taps
ir-workloads: power-ratios
	python3 scripts/power/ir_workloads.py $(FINAL) --power $(CURDIR)/build/power/ratios \
	    --out $(CURDIR)/build/power/ir --threads 3

# MBIST run and a stuck cell in one macro of each type, on the routed netlist
mbist-gate: eco2
	bash tests/mbist_fault/run.sh $(FINAL)/6_final.v

gated-flops: eco2
	openroad -python -exit -no_splash scripts/power/gated_flops.py $(FINAL)/6_final.odb

utilization: place
	openroad -python -exit -no_splash scripts/power/utilization.py $(RESULTS)/3_place.odb

# Sign-off's slow corner carries the extraction's maximum RC, which the
# flow's own SPEF does not: on r42's final database the latest register
# read 3.451 ns on the flow's SPEF and 3.601 ns on sign-off's. The insertion
# check reads sign-off's, extracted from the final database.
FINAL_PARASITICS := $(WORK_HOME)/final_parasitics
$(FINAL_PARASITICS)/parasitics/slow_1p08V_125C.spef: $(FINAL)/6_final.gds
	signoff run signoff/$(DESIGN).toml -D variant=eco2 --only parasitics --out $(FINAL_PARASITICS) -j $(NUM_CORES)

clock-insertion: eco2 $(FINAL_PARASITICS)/parasitics/slow_1p08V_125C.spef
	INSERTION_ODB=$(FINAL)/6_final.odb INSERTION_SPEF=$(FINAL_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	    openroad -exit -no_splash -threads 3 scripts/power/clock_insertion.tcl

# Each of the six checks must reject its broken input. The IR case reads the
# full-load activity of the power-ratio run.
power-faults: power-ratios
	RESULTS=$(FINAL) PLACED_ODB=$(RESULTS)/3_place.odb bash tests/cases/power_faults/run.sh

taps: floorplan
	ODB=$(RESULTS)/2_floorplan.odb openroad -exit -no_splash scripts/power_taps.tcl

clean-flow:
	rm -rf $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT) $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT) \
	       $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT) $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT) \
	       $(STAMPS) $(FLOORPLAN_DIR)

# Worst setup paths at the slow corner in func mode, by unit
PATHS_SDC := $(CURDIR)/constraints/marabou_dcc_func.sdc $(CURDIR)/constraints/scan_ports.sdc

paths: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths \
	    PATHS_ODB=$(RESULTS)/3_place.odb \
	    PATHS_SDC="$(PATHS_SDC)"

# Each clock gate's subtree on the tree database: registers, span, slew at
# the gate, latency range and the distance to its subtree's root
clock-gates: cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_gates.tcl RUN_LOG_NAME_STEM=clock_gates \
	    GATES_ODB=$(RESULTS)/4_cts.odb GATES_SDC=$(RESULTS)/4_cts.sdc

# The ten worst setup endpoints of the final database, on the parasitics of
# the last sign-off run, with cell and wire delay
paths-final:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_final \
	    PATHS_ODB=$(FINAL)/6_final.odb PATHS_COUNT=10 \
	    PATHS_SPEF=$(CURDIR)/build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef \
	    PATHS_SDC="$(PATHS_SDC)"

# The check must reject a placed design with a turned macro and a pin moved north.
check-floorplan-faults: place
	FAULT_INPUT=$(RESULTS)/3_place.odb FAULT_OUTPUT=$(WORK_HOME)/faults/3_place_faults.odb \
	    sh -c 'mkdir -p $(WORK_HOME)/faults && openroad -exit -no_splash tests/cases/floorplan_faults/faults.tcl'
	if openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(WORK_HOME)/faults/3_place_faults.odb \
	    --report $(REPORTS)/synth_stat.txt --flow flow > $(WORK_HOME)/faults/check_floorplan.log 2>&1; \
	    then cat $(WORK_HOME)/faults/check_floorplan.log; exit 1; fi
	cat $(WORK_HOME)/faults/check_floorplan.log
	grep -q 'is turned to R180' $(WORK_HOME)/faults/check_floorplan.log
	grep -q 'port blob_valid is not on the east edge' $(WORK_HOME)/faults/check_floorplan.log
	grep -q 'not the fixed' $(WORK_HOME)/faults/check_floorplan.log
