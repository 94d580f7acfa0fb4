# ---------------------------------------------------------------------------
# outline.tcl    die and core from the synthesized area
# ---------------------------------------------------------------------------

exec python3 $::env(PROJECT_ROOT)/scripts/floorplan.py \
    --report $::env(REPORTS_DIR)/synth_stat.txt \
    --lef {*}$::env(ADDITIONAL_LEFS) \
    --out $::env(FLOORPLAN_DIR) >@ stdout

source $::env(FLOORPLAN_DIR)/die.tcl
