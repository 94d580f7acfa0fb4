# ---------------------------------------------------------------------------
# route.mk    routing and finishing
# ---------------------------------------------------------------------------

# Signals stay below TopMetal1, which carries power only with TopMetal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Filler only: decap cells placed before routing break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Overflow was still falling after the stock 30 iterations (r19, r22).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# Antennas are repaired with a margin after the global route, so that the
# detailed route's own rounds are a fallback; two of them at most, because
# in r28 further rounds only rerouted the same net again.
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_ROOT)/flow/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Diodes at the SRAM inputs and at the gates that SRAM outputs drive
# (flow/macro_diodes.tcl): a pin keeps a diode of its net within the reach,
# in um; inputs driven by a tie cell and clock inputs get none.
export MACRO_DIODE_CELL  = sg13g2_antennanp
export MACRO_DIODE_REACH = 40
export MACRO_DIODE_TIES  = sg13g2_tie*
export MACRO_DIODE_SKIP  = *_CLK
