# ---------------------------------------------------------------------------
# cts.tcl    constraints on the built tree, then timing repair
# ---------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again with the tree in place before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# A clock gate has one size (sg13g2_slgcp_1), and the tree builder leaves
# it where placement put it. Where the gate drives one clock load, a
# subtree root or an SRAM's clock pin, the builder can put that load far
# from the gate: on r52's tree the feature unit's two capture gates each
# drove 252 um to their roots, and their registers, with the gate's 1.2 ns
# into that wire, were the latest of the tree at sign-off (4.37 ns before
# the ECO rounds, 3.67 ns after a second-round buffer at the gate). Each
# such gate and its load are put side by side: the gate moves beside an
# SRAM pin or beside a root that stands nearer the tree buffer driving the
# gate, and otherwise the root moves beside the gate, so that the tree
# buffer or the root, both sg13g2_buf_16, drives the long wire. The
# legalizer places them with the tree's other buffers after the design
# repair below, and the gates' enables are repaired with the rest.
proc pin_centre {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gates_beside_loads {min_um} {
    set block [ord::get_db_block]
    set to_dbu [$block getDbUnitsPerMicron]
    set gates 0
    set roots 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm GCLK]
        set input [$inst findITerm CLK]
        if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
        set drivers {}
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $loads] != 1 || [llength $drivers] != 1} {
            continue
        }
        set load [lindex $loads 0]
        set load_inst [$load getInst]
        lassign [pin_centre $output] gate_x gate_y
        lassign [pin_centre $load] load_x load_y
        lassign [pin_centre [lindex $drivers 0]] driver_x driver_y
        set apart [expr {abs($gate_x - $load_x) + abs($gate_y - $load_y)}]
        if {$apart <= $min_um * $to_dbu} {
            continue
        }
        set root [string match clkbuf_* [$load_inst getName]]
        if {!$root && ![[$load_inst getMaster] isBlock]} {
            continue
        }
        set load_from_driver [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
        set gate_from_driver [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]
        if {!$root} {
            $inst setLocation $load_x $load_y
            incr gates
        } elseif {$load_from_driver <= $gate_from_driver} {
            $inst setLocation {*}[$load_inst getLocation]
            incr gates
        } else {
            $load_inst setLocation {*}[$inst getLocation]
            incr roots
        }
        utl::info FLW 941 [format "%s and %s were %.0f um apart" [$inst getName] [$load_inst getName] \
                               [expr {$apart / double($to_dbu)}]]
    }
    utl::info FLW 942 "Clock gates moved to their loads: $gates; roots moved to their gates: $roots"
}
gates_beside_loads 20

# The tree builder puts no buffer on a branch point closer than
# -distance_between_buffers, so the root buffer of a small gated subtree
# drives all its level-5 buffers at once: 16 on nine lane gates and three
# more subtrees, 32 on the labeler's slot state (r38), against the library's
# fanout limit of 8. Each such root is cloned, one copy for each 8 loads:
# the loads are halved along the wider side of their box until each part
# holds 8 or fewer, and each part gets a copy. The copies hang on the root's
# own input and stand beside it, so the subtree gains no level and its
# latency stays where the tree balanced it. Each copy drives a half or a
# quarter of the root's load, so it takes a buffer of a half or a quarter
# of its strength, and the gate before the root sees the input load of one
# sg13g2_buf_16 as before. Trials on r38's placement: copies of full
# strength at their parts' centres stretched the gate's wire (slot-state
# gate's slew 0.12 to 0.75 ns), and beside the root they still doubled or
# quadrupled its load (0.43 ns).
proc halve_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set wide_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$wide_x >= $wide_y ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [halve_loads [lrange $sorted $half end] $limit]]
}

proc clone_tree_roots {limit} {
    set block [ord::get_db_block]
    set clones 0
    set roots 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set input [$inst findITerm A]
        if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] <= $limit || [llength [$net getBTerms]] > 0} {
            continue
        }
        incr roots
        set parts [halve_loads $loads $limit]
        set master [$inst getMaster]
        set strength [dict create sg13g2_buf_16 16 sg13g2_buf_8 8 sg13g2_buf_4 4 sg13g2_buf_2 2]
        if {[dict exists $strength [$master getName]]} {
            set share [expr {max(2, [dict get $strength [$master getName]] / [llength $parts])}]
            set master [[ord::get_db] findMaster sg13g2_buf_$share]
            $inst swapMaster $master
        }
        lassign [$inst getLocation] x y
        for {set i 1} {$i < [llength $parts]} {incr i} {
            set part [lindex $parts $i]
            set name "[$inst getName]_clone$i"
            set clone [odb::dbInst_create $block $master $name]
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            set clone_net [odb::dbNet_create $block "[$net getName]_clone$i"]
            $clone_net setSigType CLOCK
            [$clone findITerm A] connect [$input getNet]
            [$clone findITerm X] connect $clone_net
            foreach load $part {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $clone_net
            }
            incr clones
        }
    }
    utl::info FLW 930 "Tree roots over $limit loads: $roots, cloned $clones times"

    # No tree buffer may be left over the limit
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set count [expr {[llength [[$output getNet] getITerms]] - 1}]
        if {$count > $limit} {
            utl::error FLW 931 "Tree buffer [$inst getName] still drives $count loads"
        }
    }
}
clone_tree_roots 8

# The clock port's driver (the SDC's sg13g2_buf_4) drove the whole wire
# from the pin at the south edge to the tree's root at the die's centre,
# 1.1 mm and 0.23 pF: on r55's tree at the global route that wire and the
# root read 0.61 ns, the same for every register. A sg13g2_buf_16 at the
# pin takes the wire, so that the port's driver sees one input.
proc buffer_clock_port {name min_um} {
    set block [ord::get_db_block]
    set to_dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set far 0
    foreach iterm [$net getITerms] {
        lassign [pin_centre $iterm] x y
        set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$far <= $min_um * $to_dbu} {
        utl::info FLW 943 [format "Clock port %s: loads within %.0f um, no buffer" $name [expr {$far / double($to_dbu)}]]
        return
    }
    set core [$block getCoreArea]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 20 * $to_dbu)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 10 * $to_dbu)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clkbuf_port_$name"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set tree_net [odb::dbNet_create $block "${name}_port"]
    $tree_net setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $tree_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tree_net
    utl::info FLW 943 [format "Clock port %s: buffer at the pin, loads up to %.0f um away" $name [expr {$far / double($to_dbu)}]]
}
buffer_clock_port pix_clk 200
buffer_clock_port apb_pclk 200

# The latencies below are read on a global route of the tree stage's
# database, which the route stage does again: on r55's tree the placement
# estimate read the latest register 0.45 ns early and named another one
# (2.727 ns at u_run_labeler.cur_count_q against 3.172 ns at
# u_feature3.rd_data on the global route), while r55's global route read
# 3.210 ns and its routed base 3.172 ns. The route's guides are dropped
# afterwards, and the repairs work on the placement estimate as before.
source [file join [file dirname [info script]] fastroute.tcl]
global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing

proc clock_sinks {} {
    set sinks [all_registers -clock pix_clk -clock_pins -edge_triggered]
    foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[llength [get_property $pin clocks]]} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc late_ns {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc tree_output {inst} {
    foreach name {X GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# The gate or port a tree buffer's clock comes from, past other tree buffers
proc tree_source {inst} {
    while {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst $driver
    }
    return [$inst getName]
}

# The tree builder leaves some registers far from the buffer that drives
# them: on r55's tree 536 clock pins stood over 150 um from their driver,
# the farthest 816 um, and the first ECO round then gave such leaves a copy
# of their driver beside the far pins, in series (r55's latest register,
# entry1_record_q[48], 0.30 ns on the leaf's last wire and 0.2 ns later
# after the ECO rounds than on the routed base). Each far pin among the
# latest tenth moves to the nearest buffer of the same gated subtree whose
# output is no later than its own driver's and no more than 0.5 ns earlier,
# within the fanout limit.
proc reassign_far_sinks {min_um limit} {
    set block [ord::get_db_block]
    set to_dbu [$block getDbUnitsPerMicron]
    set lates [lsort -real [lmap pin [clock_sinks] {get_property $pin arrival_max_rise}]]
    set floor [lindex $lates [expr {[llength $lates] * 9 / 10}]]
    set buffers [dict create]
    set far {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} {
            continue
        }
        dict lappend buffers [tree_source $inst] $inst
        lassign [pin_centre $output] x y
        foreach iterm [[$output getNet] getITerms] {
            set load [$iterm getInst]
            if {$iterm eq $output || [string match clkbuf_* [$load getName]] || [string match delaybuf_* [$load getName]]
                || [string match sg13g2_slgcp_* [[$load getMaster] getName]]} {
                continue
            }
            lassign [pin_centre $iterm] sink_x sink_y
            set apart [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$apart > $min_um * $to_dbu && [late_ns $iterm] >= $floor} {
                lappend far [list $apart $iterm $inst]
            }
        }
    }
    set moved 0
    foreach row [lsort -integer -decreasing -index 0 $far] {
        lassign $row apart iterm inst
        set own [late_ns [$inst findITerm X]]
        lassign [pin_centre $iterm] sink_x sink_y
        set best ""
        set best_apart [expr {$apart - $min_um * $to_dbu / 2}]
        foreach other [dict get $buffers [tree_source $inst]] {
            set output [$other findITerm X]
            if {$other eq $inst || [llength [[$output getNet] getITerms]] > $limit} {
                continue
            }
            lassign [pin_centre $output] x y
            set other_apart [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            set other_late [late_ns $output]
            if {$other_apart < $best_apart && $other_late <= $own + 0.02 && $other_late >= $own - 0.5} {
                set best $other
                set best_apart $other_apart
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect [[$best findITerm X] getNet]
            incr moved
        }
    }
    utl::info FLW 944 [format "Far clock pins among the latest tenth (from %.3f ns): %d, moved to a nearer buffer: %d" \
                           $floor [llength $far] $moved]
}
global_route -start_incremental
reassign_far_sinks 150 8
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# The tree builder balances the gated subtrees against the rest with delay
# buffers, on its own delay model; on r55's tree two of them (delaybuf_157
# and delaybuf_65) stood on the trunk to the feature unit, whose registers
# were the latest of the whole tree on the global route. A delay buffer on
# the latest register's path only makes the tree later, so while the
# latest register has one, the one nearest the register is taken out, its
# loads going to its driver. Hold is repaired below.
proc delay_buffers_on_path {pin} {
    set found {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            return $found
        }
        set cell [get_cells -of_objects $driver]
        if {[string match delaybuf_* [get_full_name $cell]]} {
            lappend found [get_full_name $cell]
        }
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A || lib_pin_name == CLK"]
        if {[llength $pin] != 1} {
            return $found
        }
    }
}

proc prune_delay_buffers {most} {
    set block [ord::get_db_block]
    set sinks [clock_sinks]
    set taken {}
    while {[llength $taken] < $most} {
        set latest ""
        set latest_ns -1e30
        foreach pin $sinks {
            set late [get_property $pin arrival_max_rise]
            if {$late > $latest_ns} {
                set latest $pin
                set latest_ns $late
            }
        }
        set on_path [delay_buffers_on_path $latest]
        utl::info FLW 945 [format "Latest clock pin %s at %.3f ns, delay buffers on its path: %d" \
                               [get_full_name $latest] $latest_ns [llength $on_path]]
        if {![llength $on_path]} {
            break
        }
        set inst [$block findInst [lindex $on_path 0]]
        global_route -start_incremental
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        lappend taken [lindex $on_path 0]
    }
    utl::info FLW 946 "Delay buffers taken off the latest path: [llength $taken] ([join $taken {, }])"
}
prune_delay_buffers 40

foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
}

# Port budgets count from the mean arrival, which the port buffer and the
# changes above moved.
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Slew, capacitance and fanout first, on the tree as built
repair_design_helper
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# repair_timing can string single-fanout rebuffer cells in series on a path
# and then fail on it. r50 put 20 in series into the labeler's new_wait_q
# (2 ns), and taking its 50 such cells out moved the worst slack from -0.806
# to -0.668 ns with hold still met. The chains are taken out and timing is
# repaired once more.
proc rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            lappend names [$inst getName] [[lindex $loads 0] getName]
        }
    }
    return [lsort -unique $names]
}

set chained [rebuffer_chains]
utl::info FLW 940 "Rebuffer cells in series: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing_helper
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

# Tree and repair buffers are created after the grid: tie them to it.
global_connect
