# ---------------------------------------------------------------------------
# global_route_post.tcl    SRAM diodes and antenna repair with a margin
# ---------------------------------------------------------------------------

# The stock repair stops at the rule on the global route's estimate. In r28
# the detailed route then broke it on one scan net (Metal2 at 261 against
# 200), and five rounds of diodes after the detailed route, each a reroute of
# about ten minutes, left it as it was. In r31 this margin found nothing
# more to repair; the net was cleared by the ECO stage's own round.
#
# The SRAM pins and the gates that the SRAMs drive get their diodes first
# (flow/macro_diodes.tcl), after the global route's repairs, so that no
# repair moves a pin away from its diode.
source [file join $::env(PROJECT_ROOT) flow macro_diodes.tcl]
global_route -start_incremental
macro_pin_diodes macrodiode
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_macro_diodes.rpt

repair_antennas -ratio_margin 30 -iterations 3
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
