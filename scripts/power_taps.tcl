# ---------------------------------------------------------------------------
# power_taps.tcl    supply taps on the ring, as sign-off sources
# ---------------------------------------------------------------------------

# Three taps a rail on the ring's north side, at 1/6, 1/2 and 5/6 of its length
# west of the keep-out, and three on its south side at 1/6, 1/2 and 5/6 of the
# die's width, all on TopMetal2. Prints the [power] sources of the sign-off
# configuration.

read_db $::env(ODB)
set block  [ord::get_db_block]
set to_um  [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die    [$block getDieArea]
set width  [expr {[$die xMax] * $to_um}]

set keepout_x $width
foreach obstruction [$block getObstructions] {
    set keepout_x [expr {min($keepout_x, [[$obstruction getBBox] xMin] * $to_um)}]
}

foreach net {VDD VSS} {
    set north {}
    set south {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            if {$north eq "" || [$box yMin] > [$north yMin]} {
                set north $box
            }
            if {$south eq "" || [$box yMin] < [$south yMin]} {
                set south $box
            }
        }
    }
    set taps {}
    foreach {side box length} [list north $north $keepout_x south $south $width] {
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 * $to_um}]
        foreach sixths {1 3 5} {
            set x [expr {$sixths * $length / 6.0}]
            if {$x < [$box xMin] * $to_um || $x > [$box xMax] * $to_um} {
                error "power_taps: $net tap at $x um is off the ring's $side side"
            }
            lappend taps [format {["TopMetal2", %.2f, %.2f]} $x $y]
        }
    }
    puts "sources.$net = \[[join $taps {, }]\]"
}
