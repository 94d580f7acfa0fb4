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
# with small margins. It runs no
# repair_design, whose margins would again touch hundreds of nets.
#
# The procedures under "Procedures of the first round" are copies of those
# in eco.tcl, with the names of new cells and nets starting eco2_ so that
# they do not meet the first round's. eco.tcl was left as it stood so that
# the first round did not run again; they belong in one file shared by both
# rounds.

source $::env(SCRIPTS_DIR)/util.tcl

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
# Procedures of the first round (copies from eco.tcl)
# ---------------------------------------------------------------------------

# Setup at slow, hold at fast and clock-pin slew at typical, as sign-off
# judges them
proc report_eco {label} {
    foreach {check corner} {max slow min fast} {
        set count 0
        set total 0.0
        set worst 0.0
        foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $path slack]
            incr count
            set total [expr {$total + $slack}]
            set worst [expr {min($worst, $slack)}]
        }
        utl::info FLW 920 [format "ECO %-12s %s at %-4s  worst %7.3f ns  total %8.3f ns  %d endpoints" \
                              $label [dict get {max setup min hold} $check] $corner $worst $total $count]
    }
    set slow_pins [clock_pin_slews $::env(ECO_CLOCK_SLEW)]
    set worst 0.0
    foreach {pin slew} $slow_pins {
        set worst [expr {max($worst, $slew)}]
    }
    utl::info FLW 921 [format "ECO %-12s clock-pin slew at typ  worst %5.0f ps  %d pins over %.0f ps" \
                          $label [expr {$worst * 1e3}] [expr {[llength $slow_pins] / 2}] \
                          [expr {$::env(ECO_CLOCK_SLEW) * 1e3}]]
    # The timer's fanout count stops this OpenROAD with a crash in its
    # fanout check (signal 11 in CheckFanouts::check, on r38's routed
    # database), so fanout is counted on the database, antenna diodes aside
    # as sign-off counts it.
    utl::info FLW 924 [format "ECO %-12s pins over the limit  slew %d  capacitance %d  fanout %d" $label \
                          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                          [llength [fanout_nets]]]
}

# Nets with more loads than the fanout limit, antenna diodes aside, as net
# and the diodes on it
proc fanout_nets {{with_diodes 0}} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set loads 0
        set diodes {}
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ni {INPUT INOUT} || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::env(ECO_DIODE_CELL)} {
                lappend diodes $inst
            } else {
                incr loads
            }
        }
        if {$with_diodes ? ($loads <= $::env(ECO_FANOUT_LIMIT)
                            && $loads + [llength $diodes] > $::env(ECO_FANOUT_LIMIT))
                         : ($loads > $::env(ECO_FANOUT_LIMIT))} {
            lappend found $net $diodes
        }
    }
    return $found
}

# Register clock pins over a slew at typical, as pin and slew in ns
proc clock_pin_slews {limit} {
    set scene [sta::find_scenes typ]
    set found {}
    foreach pin [all_registers -clock_pins] {
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max false 6])}]
            }
        }
        if {$slew > $limit} {
            lappend found $pin $slew
        }
    }
    return $found
}

# Pins of each net, with the cell's master and location
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                          [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# What repair_design leaves are SRAM pins at the end of long wires: on r39's
# routed database 63 of its 64 slew pins were SRAM address, data and enable
# inputs (0.60 to 0.89 ns against 0.595) and its 8 capacitance pins SRAM
# data outputs (66 to 75 fF against 64). Resizing the driver does not
# shorten the wire. Each such pin gets a buffer of its own at the pin: an
# input then takes its slew from the buffer's short wire, and the wire's
# slew falls on the buffer's input, whose limit is 1 ns; an output then
# drives only the wire to the buffer.
proc buffer_macro_pins {} {
    set block [ord::get_db_block]
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators
    }
    set pins [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} {
            continue
        }
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
            dict set pins $name $iterm
        }
    }
    set count 0
    dict for {name iterm} $pins {
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2 * $to_um}] \
                           [expr {([$box yMin] + [$box yMax]) / 2 * $to_um}]]
        set pin [sta::find_pin $name]
        if {[$iterm isInputSignal]} {
            insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -load_pins [list $pin] -location $location \
                -buffer_name eco2_pinbuf_$count -net_name eco2_pinnet_$count
        } else {
            insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -net [get_nets -of_objects $pin] -location $location \
                -buffer_name eco2_pinbuf_$count -net_name eco2_pinnet_$count
        }
        incr count
    }
    return $count
}

# A pin next to a new cell can lose its access point (DRT-1231), and a kept
# wire can be unreadable (DRT-1010). The router stops on either; the nets it
# names lose their wires and it starts again.
proc route_touched {} {
    for {set attempt 1} {1} {incr attempt} {
        set route [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                       -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
        set failed [catch {tee -variable route_log $route} message]
        if {!$failed} {
            return
        }
        set nets {}
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
            set iterm [[ord::get_db_block] findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        foreach {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $route_log] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0 || $attempt == 3} {
            utl::error FLW 915 "ECO: detailed routing stopped: $message"
        }
        foreach net [lsort -unique $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        utl::info FLW 916 "ECO: [llength [lsort -unique $nets]] more nets opened after $message"
    }
}

# Rerouted long nets can break the antenna rules again. The repair works
# with a margin, since sign-off reads some ratios higher than the router's
# check: on r38 a rerouted scan net read 228 against 200 at sign-off after
# check_antennas had found nothing.
proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# A slow clock pin sits at the end of a long tree wire. Its pins on one net
# are gathered in groups of 150 um, and each group gets a buffer at the
# group, on the place of the member nearest the group's centre, so that the
# tree's own buffer drives the long wire and the new one only the group's.
# A buffer put halfway along the wire instead could land in a cell-free
# strip, and the legalizer then moved it back beside the driver: on r38 a
# pin 257 um from its tree buffer kept the whole wire behind an
# sg13g2_buf_8 and read 199 ps at sign-off (limit 150 ps).
proc buffer_clock_leaves {} {
    set to_dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {150 * $to_dbu}]
    set slow_nets [dict create]
    foreach {pin slew} [clock_pin_slews $::env(ECO_CLOCK_SLEW)] {
        dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }

    dict for {net pins} $slow_nets {
        set groups {}
        foreach pin $pins {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            set x [$box xMin]
            set y [$box yMin]
            set placed 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] seed_x seed_y members
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $span} {
                    lset groups $i 2 [concat $members [list [list $pin $x $y]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list [list $pin $x $y]]]
            }
        }

        foreach group $groups {
            set members [lindex $group 2]
            set sum_x 0.0
            set sum_y 0.0
            foreach member $members {
                set sum_x [expr {$sum_x + [lindex $member 1]}]
                set sum_y [expr {$sum_y + [lindex $member 2]}]
            }
            set center_x [expr {$sum_x / [llength $members]}]
            set center_y [expr {$sum_y / [llength $members]}]
            set nearest ""
            foreach member $members {
                set distance [expr {abs([lindex $member 1] - $center_x) + abs([lindex $member 2] - $center_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set x [expr {[lindex $member 1] / double($to_dbu)}]
                    set y [expr {[lindex $member 2] / double($to_dbu)}]
                }
            }
            set number [incr ::clock_buffers]
            insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets $net] \
                -load_pins [lmap member $members {lindex $member 0}] -location [list $x $y] \
                -buffer_name eco2_clkbuf_$number -net_name eco2_clknet_$number
        }
    }
    return [dict size $slow_nets]
}

# ---------------------------------------------------------------------------
# This round's own procedures
# ---------------------------------------------------------------------------

# Pins over their slew limit, from the timer's report
proc slew_violators {} {
    with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} {
            lappend pins $name
        }
    }
    if {[sta::max_slew_violation_count] > 0 && [llength $pins] == 0} {
        utl::error FLW 930 "ECO: [sta::max_slew_violation_count] slew violations, but none read from the report"
    }
    return [lsort -unique $pins]
}

# A standard cell that drives a pin over its slew limit takes the next
# drive strength of its cell; a flip-flop, or a cell that has none, gets a
# buffer beside it, which then drives the wire.
proc size_up_drivers {} {
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach name [slew_violators] {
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
                -buffer_name eco2_drvbuf_$buffered -net_name eco2_drvnet_$buffered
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

set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_signature $net]
    }
}
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

estimate_parasitics -placement
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}
report_eco "before"

global_route -start_incremental

# ---------------------------------------------------------------------------
# Clock leaves, as in the first round
# ---------------------------------------------------------------------------

set clock_buffers 0
set clock_nets [buffer_clock_leaves]
incr clock_nets [buffer_clock_leaves]
utl::info FLW 911 "ECO: $clock_buffers clock leaf buffers on $clock_nets nets"
report_eco "clock leaves"

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------

# SRAM pins first: a buffer at the pin takes the long wire's slew off it,
# where a stronger driver would leave it, and the pins would then be judged
# on an estimate of the resized net (a first trial of this round sized the
# drivers first and buffered no SRAM pin).
utl::info FLW 927 "ECO: [buffer_macro_pins] SRAM pins buffered"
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
report_eco "hold"

# ---------------------------------------------------------------------------
# Placement and routing, as in the first round
# ---------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose

set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
        dict set touched $name $net
    }
}
utl::info FLW 910 "ECO: [dict size $touched] nets touched, at most $::env(ECO_NET_LIMIT)"
if {[dict size $touched] > $::env(ECO_NET_LIMIT)} {
    utl::error FLW 913 "ECO: [dict size $touched] nets touched, over the limit of $::env(ECO_NET_LIMIT)"
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -allow_congestion

set route_start [clock seconds]
route_touched

for {set round 1} {$round <= 3} {incr round} {
    set diodes [diode_count]
    repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    set added [expr {[diode_count] - $diodes}]
    utl::info FLW 925 "ECO: antenna round $round, $added diodes"
    if {$added == 0} {
        break
    }
    route_touched
}
if {[check_antennas] > 0} {
    utl::error FLW 926 "ECO: antenna violations left after the repair"
}
utl::info FLW 917 "ECO: routing took [expr {[clock seconds] - $route_start}] s"

if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 918 "ECO: [detailed_route_num_drvs] routing violations left"
}

# ---------------------------------------------------------------------------
# Fill and save
# ---------------------------------------------------------------------------

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
utl::info FLW 919 "ECO: stage took [expr {[clock seconds] - $eco_start}] s"
