# ---------------------------------------------------------------------------
# eco_final.tcl    second ECO round on the first round's extracted parasitics
# ---------------------------------------------------------------------------

# The first round (eco.tcl) repairs on sign-off's parasitics of the base
# database, and judges every net it changes on a placement estimate. On
# r41c that estimate hid three things that sign-off then found: a hold delay
# cell on a setup path (-0.048 ns at history1_record_q[34]), three flop
# outputs still too weak for their 350 um wires (1.09 to 1.20 ns against 1),
# four SRAM address and data inputs at 0.60 to 0.63 ns against 0.595, and a
# clock leaf net routed again after a flop on it was resized (198 ps at
# typical against 150).
# This round reads sign-off's parasitics of the first round's database, so
# it sees exactly those, and changes only the cells they need: slow clock
# pins get a leaf buffer, drivers over their slew limit a stronger size or a
# buffer, SRAM pins over theirs a buffer, and setup and hold are repaired
# with small margins. It runs no repair_design, whose margins would again
# touch hundreds of nets.

source $::env(SCRIPTS_DIR)/util.tcl
set eco_prefix eco2
source [file join [file dirname [info script]] eco_common.tcl]

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(ECO_INPUT)/6_final.odb
read_sdc $::env(ECO_INPUT)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_start [clock seconds]

# ---------------------------------------------------------------------------
# Driver sizes
# ---------------------------------------------------------------------------

# A standard cell that drives a pin over its slew limit takes the next
# drive strength of its cell; a flip-flop, or a cell that has none, gets a
# buffer beside it, which then drives the wire.
proc size_up_drivers {} {
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach name [lsort -unique [violating_pins -max_slew]] {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            utl::error FLW 934 "ECO: pin $name of the slew report not found"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
                dict set drivers [$inst getName] [list $inst $driver]
            }
        }
    }
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set sized 0
    set buffered 0
    dict for {name found} $drivers {
        lassign $found inst driver
        set master [[$inst getMaster] getName]
        set stronger ""
        # A flip-flop gets the buffer: a larger flop moves in legalization,
        # and its clock net is then routed again (r41c: a resized capture
        # register's leaf net came back with 198 ps at three clock pins).
        if {![[$inst getMaster] isSequential] && [regexp {^(.*)_([0-9]+)$} $master match stem size]} {
            foreach candidate {2 4 8 16} {
                set cell ${stem}_$candidate
                if {$candidate > $size && [[ord::get_db] findMaster $cell] ne "NULL"
                    && [lsearch -exact $::env(DONT_USE_CELLS) $cell] < 0} {
                    set stronger $cell
                    break
                }
            }
        }
        if {$stronger ne ""} {
            utl::info FLW 931 "ECO: [get_full_name $driver] $master to $stronger"
            replace_cell [get_cells -of_objects $driver] $stronger
            incr sized
        } else {
            set box [$inst getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2 * $to_um}] \
                               [expr {([$box yMin] + [$box yMax]) / 2 * $to_um}]]
            utl::info FLW 932 "ECO: [get_full_name $driver] ($master) gets a buffer"
            insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -net [get_nets -of_objects $driver] -location $location \
                -buffer_name ${::eco_prefix}_drvbuf_$buffered -net_name ${::eco_prefix}_drvnet_$buffered
            incr buffered
        }
    }
    return [list $sized $buffered]
}

# ---------------------------------------------------------------------------
# Parasitics and state of the first round's database
# ---------------------------------------------------------------------------

# As in the first round: the parasitics of the first round's database come
# from sign-off's extraction, read from files, and nets that this round
# changes are estimated with the flow's wire values.
remove_fillers
record_before
read_signoff_parasitics
report_eco "before"

global_route -start_incremental

# ---------------------------------------------------------------------------
# Clock leaves, as in the first round
# ---------------------------------------------------------------------------

buffer_all_clock_leaves
report_eco "clock leaves"

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------

# SRAM pins first: a buffer at the pin takes the long wire's slew off it,
# where a stronger driver would leave it, and the pins would then be judged
# on an estimate of the resized net (a first trial of this round sized the
# drivers first and buffered no SRAM pin).
# An SRAM output within a margin of its limit gets its buffer too. On
# r56's second-round database sign-off read u_row0_hi's A_DOUT[53] at
# 64.37 fF against 64, a pin that this round had read under the limit on
# the first round's parasitics and that the round's own routing then moved
# by a few tenths of a femtofarad. Every SRAM output's Liberty limit is
# 64 fF, so for the SRAM pins the design's limit is set to ECO_MACRO_CAP
# (62 fF), under theirs; buffer_macro_pins takes only SRAM pins from the
# report. The limit is then set far above any cell's own, so that the
# cells' Liberty limits bind again, and the round's SDC keeps that line.
set_max_capacitance $::env(ECO_MACRO_CAP) [current_design]
buffer_macro_pins
set_max_capacitance 10.0 [current_design]
report_eco "SRAM pins"

lassign [size_up_drivers] sized buffered
utl::info FLW 933 "ECO: $sized drivers sized up, $buffered buffered"
report_eco "drivers"

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -sequence $::env(ECO_SETUP_MOVES) -verbose
report_eco "setup"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
delay_cells_after_hold
report_eco "hold"

# ---------------------------------------------------------------------------
# Placement, routing, fill and save, as in the first round
# ---------------------------------------------------------------------------

finish_eco
utl::info FLW 919 "ECO: stage took [expr {[clock seconds] - $eco_start}] s"
