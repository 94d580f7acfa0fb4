# ---------------------------------------------------------------------------
# worst_paths.tcl    worst setup paths of a placed design, by unit
# ---------------------------------------------------------------------------

# Run through 'make paths': the flow's environment gives the corners.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
foreach sdc $::env(PATHS_SDC) {
    read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The unit of a pin: the instance path above the cell
proc unit {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    regsub {\.[^.]*$} $name {} name
    regsub {\[.*$} $name {} name
    return $name
}

set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 40}]
puts [format "%8s %6s  %-40s %-40s %s" slack levels from_unit to_unit endpoint]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set levels [expr {[llength [get_property $path points]] / 2}]
    puts [format "%8.3f %6d  %-40s %-40s %s" $slack $levels [unit $start] [unit $end] [get_full_name $end]]
}
