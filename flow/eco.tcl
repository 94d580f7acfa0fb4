# ---------------------------------------------------------------------------
# eco.tcl    last timing repairs on the routed database
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
set eco_prefix eco
source [file join [file dirname [info script]] eco_common.tcl]

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

# Typical is loaded beside slow and fast for the clock-pin slew.
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(ECO_INPUT)/5_route.odb
read_sdc $::env(ECO_INPUT)/5_route.sdc
# Nets that the repair changes are estimated with the flow's wire values,
# which are set against sign-off's slow-corner parasitics. With the
# platform's values, which read 15% less capacitance and a tenth of the via
# resistance, r39's stage judged three flop outputs of 350 um wires within
# the slew limit once a load was resized, and sign-off read them at 1.10 to
# 1.16 ns against 1.
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_start [clock seconds]

# ---------------------------------------------------------------------------
# Guides and state of the routed database
# ---------------------------------------------------------------------------

# The incremental global route keeps the guides of every net it does not
# reroute. The routed database normally carries the global route's guides;
# they are read back from the flow's guide file only if some net lacks them.
set unguided 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided > 0} {
    utl::info FLW 922 "ECO: $unguided nets without guides, reading route.guide"
    read_guides $::env(ECO_INPUT)/route.guide
}

remove_fillers

record_before

# repair_design counts antenna diodes as loads, and sign-off does not. On
# r39 it split a net of 7 loads and 10 diodes behind a new sg13g2_buf_2,
# and 16 setup endpoints behind that net lost 0.46 ns (hit_history1_q to
# history1_record_q, +0.20 ns before the stage, -0.26 ns at sign-off). The
# diodes of such nets are removed first; the antenna repair after routing
# puts back those that the new wires need. They go before the incremental
# global route starts: removed inside it, the antenna repair later stopped
# on a deleted diode (signal 11 in RepairAntennas::setDiodeLoc). They go
# before the parasitics are read too, so that their nets keep the routed
# wire's parasitics, the diodes' pins left out (STA warnings for the pins
# that are gone), until they are routed again.
set diode_nets 0
set removed_names {}
foreach {net diodes} [fanout_nets 1] {
    incr diode_nets
    foreach diode $diodes {
        lappend removed_names [$diode getName]
        odb::dbInst_destroy $diode
    }
}
utl::info FLW 928 "ECO: [llength $removed_names] antenna diodes removed from $diode_nets nets over the fanout limit with them"

read_signoff_parasitics
report_eco "before"

# The antenna repair names a new diode after the count of diodes in the
# design, so a gap in the numbering makes it create a name that is taken,
# and it stops (signal 11 in RepairAntennas::setDiodeLoc, r41). The
# highest-numbered diodes take the removed ones' names. A new name changes
# nothing in the layout, so their nets keep their wires.
proc diode_index {inst} {
    return [expr {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] match index] ? $index : -1}]
}
set free [lsort -integer [lmap name $removed_names {
    expr {[regexp {^ANTENNA_([0-9]+)$} $name match index] ? $index : [continue]}
}]]
set kept {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ECO_DIODE_CELL) && [diode_index $inst] >= 0} {
        lappend kept $inst
    }
}
set kept [lsort -command {apply {{a b} {expr {[diode_index $b] - [diode_index $a]}}}} $kept]
foreach index $free {
    set inst [lindex $kept 0]
    if {$inst eq "" || [diode_index $inst] < $index} {
        break
    }
    set kept [lrange $kept 1 end]
    $inst rename ANTENNA_$index
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set before_nets [$net getName] [net_signature $net]
        }
    }
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

buffer_all_clock_leaves
report_eco "clock leaves"

# ---------------------------------------------------------------------------
# Slew and capacitance
# ---------------------------------------------------------------------------

# The global-route stage's hold buffers and antenna diodes come after its
# repair_design, and extraction reads longer wires than its estimate. r38's
# global route kept 40 slew and 2 capacitance misses: SRAM address and data
# inputs 300 to 550 um from their drivers (0.92 ns against 0.595), SRAM data
# outputs driving 85 fF of wire (64 fF limit), and weak drivers of nets that
# took four diodes. repair_design on sign-off's parasitics buffers and
# resizes them, with a margin for the nets it changes, which are estimated
# from placement.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
report_eco "design"

# What repair_design leaves are SRAM pins at the end of long wires (r39),
# and each such pin gets a buffer of its own.
buffer_macro_pins
report_eco "SRAM pins"

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------

# Buffer removal crashes on a routed database (Resizer::stitchTrees), so the
# moves are listed without it.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -sequence $::env(ECO_SETUP_MOVES) -verbose
report_eco "setup"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

delay_cells_after_hold
report_eco "hold"

# ---------------------------------------------------------------------------
# Placement, routing, fill and save
# ---------------------------------------------------------------------------

finish_eco

# Figures after the repair, with the flow's own extraction. It comes after
# the database is written, because extraction reorders the wires and the
# reordered database fails Metal2 to Metal4 minimum area in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_after.spef
}
report_eco "after, flow"
utl::info FLW 919 "ECO: stage took [expr {[clock seconds] - $eco_start}] s"
