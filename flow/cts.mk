# ---------------------------------------------------------------------------
# cts.mk    clock tree and timing repair
# ---------------------------------------------------------------------------

# The library's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Timing is repaired in POST_CTS_TCL, after the SDC is read again on the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN      = 0.03
export SETUP_SLACK_MARGIN     = 0.0
