# ---------------------------------------------------------------------------
# clock_gates.tcl    each clock gate's subtree on the tree database
# ---------------------------------------------------------------------------

# Run through 'make clock-gates'. For every sg13g2_slgcp_1 that drives
# registers: the registers behind it (through the tree's buffers), the span
# of their box, the clock's arrival at the gate's CLK and GCLK pins, the
# slew at GCLK, the earliest and latest latency at its registers, the
# gate's place, and, where the gate drives a single tree buffer, that
# buffer's distance from it. Slow corner, propagated clocks, placement
# estimate with the flow's layer values, as the tree stage's repair sees it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATES_ODB)
set ::clock_tree_built 1
read_sdc $::env(GATES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Register clock pins under a net, through the tree's buffers and inverters
proc gate_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *buf* $master] || [string match *inv* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[gate_sinks [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || $value eq "INF"} {
        error "clock_gates: no arrival at $pin"
    }
    return $value
}

set gates 0
set worst_slew 0.0
set latest 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set name [$inst getName]
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks [gate_sinks $net]
    if {[llength $sinks] == 0} {
        continue
    }
    set xs {}
    set ys {}
    set latencies {}
    foreach sink $sinks {
        set sink_inst [$sink getInst]
        lassign [$sink_inst getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend latencies [arrival "[$sink_inst getName]/[[$sink getMTerm] getName]"]
    }
    set latencies [lsort -real $latencies]
    set slew [get_property [get_pins $name/GCLK] slew_max]
    lassign [$inst getLocation] gx gy

    # A gate that drives one tree buffer: how far that buffer stands
    set root "-"
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match *buf* [[[lindex $loads 0] getMaster] getName]]} {
        lassign [[lindex $loads 0] getLocation] rx ry
        set root [format %.0f [expr {(abs($rx - $gx) + abs($ry - $gy)) * $to_um}]]
    }

    puts [format "GATE %-58s regs %4d span %5.0f x %5.0f  clk %.3f gclk %.3f slew %.3f  latency %.3f .. %.3f  at %5.0f %5.0f  root %s" \
              $name [llength $sinks] \
              [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * $to_um}] \
              [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) * $to_um}] \
              [arrival $name/CLK] [arrival $name/GCLK] $slew \
              [lindex $latencies 0] [lindex $latencies end] [expr {$gx * $to_um}] [expr {$gy * $to_um}] $root]
    incr gates
    set worst_slew [expr {max($worst_slew, $slew)}]
    set latest [expr {max($latest, [lindex $latencies end])}]
}
if {$gates == 0} {
    error "clock_gates: no clock gate drives a register"
}
puts [format "clock_gates: %d gates, worst GCLK slew %.3f ns, latest gated register %.3f ns" $gates $worst_slew $latest]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
