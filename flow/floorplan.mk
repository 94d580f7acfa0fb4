# ---------------------------------------------------------------------------
# floorplan.mk    outline, keep-out, macros, pins, grid and scan replacement
# ---------------------------------------------------------------------------

# scripts/floorplan.py writes the outline, keep-out, macro and pin scripts here.
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)

export PRE_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl
export MAKE_TRACKS         = $(PROJECT_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_ROOT)/flow/fastroute.tcl

export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
