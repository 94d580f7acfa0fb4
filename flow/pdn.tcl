# ---------------------------------------------------------------------------
# pdn.tcl    ring, top straps, rails and SRAM grids
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The taps of the chip's TopMetal2 grid land on the ring's north and south
# sides, so the ring is wide: it spreads each tap's current along the edge.
# The kit's rule TM2.bR asks 5.0 um between TopMetal2 lines that run side by
# side for more than 50 um where one of them is wider than 5.0 um, so the
# ring's TopMetal2 sides stand 5.0 um apart; TopMetal1, which has no such
# rule, keeps 2.0 um. With the core offset of 2.0 um the north and south
# sides take 23 um of the 26.46 um margin, the east and west sides 20 of 24.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring   -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings {2.0 5.0} -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0  -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0  -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------------

# The stock grid does not reach an SRAM: its VDD!, VDDARRAY! and VSS! pins run
# upright on Metal4. Metal5 stripes cross them and meet the TopMetal1 straps.
# A pitch of 20 um puts two VDD stripes over the 39 um of VDD! pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
