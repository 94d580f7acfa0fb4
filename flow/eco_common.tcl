# ---------------------------------------------------------------------------
# eco_common.tcl    procedures of both ECO rounds
# ---------------------------------------------------------------------------

# Each round sets ::eco_prefix (eco, eco2) before it sources this file, and
# the cells and nets it adds are named after it, so that the rounds' names
# never meet.

source [file join [file dirname [info script]] macro_diodes.tcl]

# ---------------------------------------------------------------------------
# Reports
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

# Pins over their slew or capacitance limit, in the timer report's order.
# The report is the only list of them, so a count without a parsed pin
# stops the round rather than pass as none.
proc violating_pins {args} {
    # with_output_to_variable runs its body in its own scope, where args is
    # its own, so the command is put together here.
    with_output_to_variable report [concat report_check_types $args -violators]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} {
            lappend pins $name
        }
    }
    set counted 0
    if {"-max_slew" in $args} {
        incr counted [sta::max_slew_violation_count]
    }
    if {"-max_capacitance" in $args} {
        incr counted [sta::max_capacitance_violation_count]
    }
    if {$counted > 0 && [llength $pins] == 0} {
        utl::error FLW 930 "ECO: $counted violations of $args, but none read from the report"
    }
    return $pins
}

# ---------------------------------------------------------------------------
# State before the edits
# ---------------------------------------------------------------------------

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

proc record_before {} {
    set ::before_nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set ::before_nets [$net getName] [net_signature $net]
        }
    }
    set ::before_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::before_cells [$inst getName] [[$inst getMaster] getName]
    }
}

# The repair works on sign-off's parasitics, read from files. Extraction in
# this session would reorder the routed wires, and the router then reads them
# back broken (590,000 violations and DRT-1010 on kept nets, as in r14). Nets
# that the repair changes are estimated from placement, so the estimate is
# made first and the extracted nets then override it.
proc read_signoff_parasitics {} {
    estimate_parasitics -placement
    foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
    }
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# A slow clock pin sits at the end of a long tree wire. Its pins on one net
# are gathered in groups of 150 um, and each group gets a buffer at the
# group, on the pin of the member nearest the group's centre, so that the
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
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            if {$iterm eq "NULL"} {
                utl::error FLW 938 "ECO: clock pin [get_full_name $pin] not found in the database"
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
                -buffer_name ${::eco_prefix}_clkbuf_$number -net_name ${::eco_prefix}_clknet_$number
        }
    }
    return [dict size $slow_nets]
}

# A second pass takes the pins that the first one left slow on the tree
# wires it shortened.
proc buffer_all_clock_leaves {} {
    set ::clock_buffers 0
    set clock_nets [buffer_clock_leaves]
    incr clock_nets [buffer_clock_leaves]
    utl::info FLW 911 "ECO: $::clock_buffers clock leaf buffers on $clock_nets nets"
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
    set pins [dict create]
    foreach name [violating_pins -max_slew -max_capacitance] {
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
                -buffer_name ${::eco_prefix}_pinbuf_$count -net_name ${::eco_prefix}_pinnet_$count
        } else {
            insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -net [get_nets -of_objects $pin] -location $location \
                -buffer_name ${::eco_prefix}_pinbuf_$count -net_name ${::eco_prefix}_pinnet_$count
        }
        incr count
    }
    utl::info FLW 927 "ECO: $count SRAM pins buffered"
}

# Hold repair can give up on a few endpoints (RSZ-0064). Each one left gets a
# delay cell of its own in front of the pin, where setup has room for it.
proc delay_cells_after_hold {} {
    set count 0
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        set room [get_property $pin slack_max]
        if {$room < $::env(ECO_DELAY_ROOM)} {
            utl::warn FLW 923 "ECO: no setup room at [get_full_name $pin] for a delay cell ($room ns)"
            continue
        }
        insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [list $pin] \
            -buffer_name ${::eco_prefix}_holdbuf_$count -net_name ${::eco_prefix}_holdnet_$count
        incr count
    }
    utl::info FLW 912 "ECO: $count delay cells after hold repair"
}

# ---------------------------------------------------------------------------
# Placement, routing, fill and save
# ---------------------------------------------------------------------------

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

proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(ECO_DIODE_CELL)} {
            incr count
        }
    }
    return $count
}

# Rerouted long nets can break the antenna rules again. The repair works
# with a margin, since sign-off reads some ratios higher than the router's
# check: on r38 a rerouted scan net read 228 against 200 at sign-off after
# check_antennas had found nothing. A pin still over the rule after a round
# of diodes gets a buffer before the next round.
proc repair_antenna_rounds {} {
    set ::antenna_buffers 0
    for {set round 1} {$round <= 3} {incr round} {
        set diodes [diode_count]
        repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
        set added [expr {[diode_count] - $diodes}]
        utl::info FLW 925 "ECO: antenna round $round, $added diodes"
        if {$added > 0} {
            route_touched
        }

        set sinks [antenna_sinks]
        if {[llength $sinks] == 0 || $round == 3} {
            return
        }
        buffer_antenna_sinks $sinks
        report_eco "antenna pins"
        route_touched
    }
}

# Input pins still over the antenna rule, read from the checker's report.
# A count without a parsed pin stops the round.
proc antenna_sinks {} {
    set report $::env(REPORTS_DIR)/${::eco_prefix}_antennas.rpt
    set count [check_antennas -report_file $report]
    if {$count == 0} {
        return {}
    }
    set handle [open $report]
    set pins {}
    set pin ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line match name]} {
            set pin $name
        } elseif {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
            lappend pins $pin
        }
    }
    close $handle
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
        utl::error FLW 936 "ECO: $count antenna violations, but no pin read from $report"
    }
    return $pins
}

# A diode helps only where the router joins it to the gate's own wire below
# the violating layer. On r47's base route a 250 um Metal2 run led from the
# Metal3 trunk to an SCD pin, and the router joined the pin's diodes through
# a Metal3 jumper, so each round added a diode and the ratio stayed at 225.
# Such a pin gets a buffer beside it instead: the long wire then ends on the
# buffer's input, whose gate area (0.73 um2 on sg13g2_buf_8 against 0.23)
# brings the same wire to about 70.
proc buffer_antenna_sinks {pins} {
    set block [ord::get_db_block]
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

    global_route -start_incremental

    # Only the new buffers move.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }

    set nets {}
    foreach name $pins {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            utl::warn FLW 937 "ECO: antenna pin $name is not a cell input and keeps its violation"
            continue
        }
        lappend nets [$iterm getNet]
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2 * $to_um}] \
                           [expr {([$box yMin] + [$box yMax]) / 2 * $to_um}]]
        set number [incr ::antenna_buffers]
        insert_buffer -buffer_cell $::env(ECO_ANTENNA_BUFFER) -load_pins [list [sta::find_pin $name]] \
            -location $location -buffer_name ${::eco_prefix}_antennabuf_$number \
            -net_name ${::eco_prefix}_antennanet_$number
        utl::info FLW 935 "ECO: $name buffered against its antenna ratio"
    }
    detailed_placement
    check_placement -verbose
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
}

proc finish_eco {} {
    set block [ord::get_db_block]

    # An SRAM pin behind a buffer of the round, and a buffer of the round
    # after an SRAM output, get a diode of their new nets.
    macro_pin_diodes ${::eco_prefix}_macrodiode

    # Unchanged cells are locked, so that legalization moves only new and
    # resized cells and every other wire stays valid. They stay locked
    # through antenna repair, whose diodes would otherwise push neighbours
    # aside.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before_cells $name] && [dict get $::before_cells $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement -verbose

    # Nets whose pins changed or moved lose their wires, and only they are
    # routed again.
    set touched [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_signature $net]} {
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

    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    utl::info FLW 914 "ECO: $unrouted nets to route"

    set route_start [clock seconds]
    route_touched

    repair_antenna_rounds
    if {[check_antennas] > 0} {
        utl::error FLW 926 "ECO: antenna violations left after the repair"
    }
    utl::info FLW 917 "ECO: routing took [expr {[clock seconds] - $route_start}] s"

    if {[detailed_route_num_drvs] > 0} {
        utl::error FLW 918 "ECO: [detailed_route_num_drvs] routing violations left"
    }

    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
}
