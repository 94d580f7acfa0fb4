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
