# ---------------------------------------------------------------------------
# scan_replace.tcl    scan flops in place of plain flops
# ---------------------------------------------------------------------------

scan_replace

# Scan enable now; the scan inputs are stitched after global placement.
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_en
    }
    incr scan_flops
}

set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    error "scan_replace: $plain_flops flops are left without scan"
}
utl::info FLW 901 "Scan replacement: $scan_flops scan flops on scan_en"
