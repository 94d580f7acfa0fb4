# ---------------------------------------------------------------------------
# macro_diodes.tcl    antenna diodes at the SRAM pins
# ---------------------------------------------------------------------------

# The antenna rule in the GDS adds the metal inside an SRAM to the wire that
# the router draws to its pin, and counts a driver or a diode only from the
# layer that joins it to the gate. The SRAM LEFs give their own ratio on
# Metal2 alone, up to 41% of the rule, so check_antennas and repair_antennas
# judge a net across a macro's edge on part of its metal, and pass nets that
# the GDS puts over the rule. Each SRAM input therefore gets an antenna diode
# beside its pin, and each gate that an SRAM output drives gets one beside
# the gate, whatever the router's estimate says. A pin or gate that already
# has a diode of its net within MACRO_DIODE_REACH um keeps it, so the
# procedure can run again after an edit and adds only what is missing. The
# legalizer moves a diode up to about 27 um from where it is created, where
# a macro's pins are dense, and the reach is 40 um.
#
# An input driven by a tie cell (MACRO_DIODE_TIES) gets none: the tie cell's
# own diffusion serves as its diode, joined by the tie's short wire, and the
# tie cells stand 10 to 40 um from their pins, while 2,286 more diodes at
# the pin edges moved cells up to 35 um in legalization. Nor does a clock
# input (MACRO_DIODE_SKIP): its clock gate stands beside the pin, and a
# diode's wire on the gate's output put the SRAM clock over the slew limit
# of the clock pins.
#
# The diodes are created at the pin or gate and left for the caller's
# detailed_placement to legalize. Returns the number added.
proc macro_pin_diodes {prefix} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set reach  [expr {$::env(MACRO_DIODE_REACH) * $dbu}]
    set master [[ord::get_db] findMaster $::env(MACRO_DIODE_CELL)]
    if {$master eq "NULL"} {
        utl::error FLW 950 "macro diodes: no master $::env(MACRO_DIODE_CELL)"
    }
    set diode_pin [[lindex [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
    }] 0] getName]

    # Sites that want a diode: net, point in DBU and the side of a macro that
    # the point lies on ("" for a gate of the logic)
    set sites {}
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        set macro_box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                if {![tie_net $net] && ![string match $::env(MACRO_DIODE_SKIP) [[$iterm getMTerm] getName]]} {
                    lappend sites [list $net [outside_point $iterm $macro_box]]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set load_master [[$load getInst] getMaster]
                    if {![$load isInputSignal] || [$load_master isBlock] || [$load_master getName] eq [$master getName]} {
                        continue
                    }
                    set box [$load getBBox]
                    lappend sites [list $net [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                                   [expr {([$box yMin] + [$box yMax]) / 2}]]]
                }
            }
        }
    }
    if {$macros == 0} {
        utl::error FLW 951 "macro diodes: the design has no macro"
    }

    # The next free number of the prefix
    set number 0
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}_(\[0-9\]+)\$" [$inst getName] match index]} {
            set number [expr {max($number, $index + 1)}]
        }
    }

    # A site counts as served by a diode of its net within the reach. Where
    # the legalizer put a site's diode farther, the net still holds one
    # macro diode for each of its sites, and none is added again.
    set site_count [dict create]
    foreach site $sites {
        dict incr site_count [[lindex $site 0] getName]
    }
    set added 0
    set kept 0
    foreach site $sites {
        lassign $site net point
        lassign $point x y
        set near 0
        set made 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne [$master getName]} {
                continue
            }
            if {[string match *macrodiode_* [$inst getName]]} {
                incr made
            }
            set box [$inst getBBox]
            set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
            set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$dx + $dy <= $reach} {
                set near 1
            }
        }
        if {$near || $made >= [dict get $site_count [$net getName]]} {
            incr kept
            continue
        }
        set name ${prefix}_$number
        incr number
        set diode [odb::dbInst_create $block $master $name]
        if {$diode eq "NULL"} {
            utl::error FLW 952 "macro diodes: could not create $name"
        }
        [$diode findITerm $diode_pin] connect $net
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        incr added
    }
    utl::info FLW 953 "macro diodes: [llength $sites] pins and gates, $kept had a diode, $added added"
    return $added
}

# The pin's centre moved one row out of the macro across the nearest edge,
# so that the legalizer starts outside the macro
proc outside_point {iterm macro_box} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step [$row getHeight]
    set distances [list \
        [expr {$y - [$macro_box yMin]}] south \
        [expr {[$macro_box yMax] - $y}] north \
        [expr {$x - [$macro_box xMin]}] west \
        [expr {[$macro_box xMax] - $x}] east]
    set side [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
    switch $side {
        south { set y [expr {[$macro_box yMin] - $step / 2}] }
        north { set y [expr {[$macro_box yMax] + $step / 2}] }
        west  { set x [expr {[$macro_box xMin] - $step / 2}] }
        east  { set x [expr {[$macro_box xMax] + $step / 2}] }
    }
    return [list $x $y]
}

# A net driven by a tie cell
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match $::env(MACRO_DIODE_TIES) [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
