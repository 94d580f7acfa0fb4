# ---------------------------------------------------------------------------
# worst_paths.tcl    worst setup endpoints of a design, by unit
# ---------------------------------------------------------------------------

# Run through 'make paths': the flow's environment gives the corners.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)

# A routed design is read with sign-off's slow-corner parasitics, and its
# port budgets count from the built tree, as in sign-off.
set routed [expr {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""}]
set ::clock_tree_built $routed
foreach sdc $::env(PATHS_SDC) {
    read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef -corner slow $::env(PATHS_SPEF)
} else {
    estimate_parasitics -placement
}

# The instance of a pin is its name up to the last '/'. A port has none and
# stands for itself, since get_cells of a port gives the cell it drives.
proc instance_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    return [expr {$slash >= 0 ? [string range $name 0 [expr {$slash - 1}]] : $name}]
}

# The unit of a pin: the instance path above the cell
proc unit {pin} {
    set name [instance_of $pin]
    regsub {\.[^.]*$} $name {} name
    regsub {\[.*$} $name {} name
    return $name
}

# Cell delay runs from a cell's input to its output, wire delay from an
# output or a port to the next input.
proc delay_split {path} {
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point [get_property $path points] {
        set instance [instance_of [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous last_instance last_arrival
            set step [expr {$arrival - $last_arrival}]
            if {$instance eq $last_instance} {
                set cell [expr {$cell + $step}]
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous [list $instance $arrival]
    }
    return [list $cell $wire]
}

set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 40}]
puts [format "%8s %6s %6s %6s  %-32s %-32s %s -> %s" slack levels cell wire from_unit to_unit startpoint endpoint]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set levels [expr {[llength [get_property $path points]] / 2}]
    lassign [delay_split $path] cell wire
    puts [format "%8.3f %6d %6.2f %6.2f  %-32s %-32s %s -> %s" $slack $levels $cell $wire [unit $start] [unit $end] \
              [get_full_name $start] [get_full_name $end]]
}
