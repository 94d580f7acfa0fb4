# ---------------------------------------------------------------------------
# global_route_post.tcl    antenna repair with a margin
# ---------------------------------------------------------------------------

# The stock repair stops at the rule on the global route's estimate. In r28
# the detailed route then broke it on one scan net (Metal2 at 261 against
# 200), and five rounds of diodes after the detailed route, each a reroute of
# about ten minutes, left it as it was. In r31 this margin found nothing
# more to repair; the net was cleared by the ECO stage's own round.
repair_antennas -ratio_margin 30 -iterations 3
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
