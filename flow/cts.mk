# ---------------------------------------------------------------------------
# cts.mk    clock tree and timing repair
# ---------------------------------------------------------------------------

# The library's fanout limit of 8 binds the tree too, so the clusters hold
# 8 sinks. CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so they
# are flags here. Cloned gates and trunk buffers 400 um apart (r15 to r22)
# left more overflow in global routing than r13's tree (r22, r23), and the
# tree was r13's, with buffers 200 um apart, until r56. Each sg13g2_buf_16
# on a branch takes about 0.13 ns, while 200 um more of Metal4 and Metal5
# takes a few picoseconds: on r55's placement, in scratch global routes of
# the tree stage's database, buffers 400 um apart put the median register at
# 2.375 ns against 2.768 and the 99th percentile at 2.612 against 2.991 ns,
# with 154 delay buffers against 181 (r56's trials), and r56 routed them
# with no overflow at the global route. No net gets the wide rule:
# where overflow stays, the router takes the rule off one root at a time and
# starts its iterations again for each (r24).
#
# The tree builder's default moves any branch point that falls on a macro
# to the nearest free place outside it. The line buffer's and the lanes'
# first gates have their registers around the line-buffer macros, so their
# subtree roots went 450 to 660 um away, to the macros' east and north
# edges, and each gate's sg13g2_slgcp_1 drove that wire: 0.7 to 0.8 ns of
# slew at the tree stage, 1.44 ns at sign-off (r31), up to 1 ns of skew
# inside one gated subtree, and 2.4 ns of delay buffers on every other
# branch to match. With -no_obstruction_aware the branch points stay at
# their centres and the legalizer puts each buffer on the nearest free
# site: on r31's placement the gates' slew fell to 0.12 to 0.15 ns, the
# latest register's latency from 4.82 to 3.40 ns and the tree stage's
# worst setup slack from -0.73 to +0.15 ns (r37a, placement estimate).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -distance_between_buffers 400 \
                  -apply_ndr none -no_obstruction_aware

# Timing is repaired in POST_CTS_TCL, after the SDC is read again on the tree.
# The margins cover what the estimates miss: a hold margin of 0.03 ns left
# 0.137 ns of misses at sign-off (r13).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN      = 0.10
export SETUP_SLACK_MARGIN     = 0.15
