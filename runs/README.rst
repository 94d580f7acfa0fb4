==============================================
Marabou-DCC Runs
==============================================

1 Table of runs
===============

Runs r01 and r03 were made from committed files in a clean clone, at the
commit named. Runs r02 and r04 to r12 were made from the working tree during
flow development, with the RTL or flow of the commit named. Timing
is func mode at slow_1p08V_125C with 5% derates and 0.25 ns setup
uncertainty, as the flow's own reports give it. Area is the standard-cell
area without macros. A dash means that the run did not reach the stage
that gives the figure.

====  =========================  =====================  ========  ========  =========  ========  ===  ==========
Run   Commit                     Stage reached          WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
====  =========================  =====================  ========  ========  =========  ========  ===  ==========
r01   279dacb                    synthesis              \-        \-        \-         \-        \-   612,232
r02   0876b21 RTL, earlier flow  detailed placement     -1.32     \-        \-         \-        \-   \-
r03   279dacb                    detailed placement     -0.18     -0.95     \-         \-        \-   612,232
r04   a1c23aa flow               clock tree             -0.02     \-        met        \-        \-   \-
r05   11cc335 RTL                global route, stopped  \-        \-        \-         6,906     \-   \-
r06   2e5df25, two overrides     global route, stopped  -1.09     -18.82    \-         2,808     \-   \-
r07   61dbe86, four changes      clock tree; GR trial   0.00      0.00      \-         567       \-   \-
r08   c6fdca5                    global route, stopped  -0.70     -120.44   \-         \-        \-   \-
r09   b8f8d7e RTL, 40 um strip   global route, stopped  0.00      0.00      \-         2,721     \-   \-
r10   b8f8d7e RTL, 120 um strip  global route, stopped  \-        \-        \-         4,112     \-   \-
r11   b8f8d7e RTL, west lane     global route, stopped  -0.03     -0.03     \-         4,428     \-   \-
r12   b8f8d7e RTL, 240 um lane   clock tree, stopped    -3.38     -2938.97  \-         \-        \-   \-
r13   b377954                    GDS, full sign-off     -1.224    -19.14    -0.137     0         0    1,009,839
r14   12abec5 ECO on r13         detailed route, stop   \-        \-        \-         \-        \-   \-
r15   36663d9 flow, r13 place    clock tree trials      \-        \-        \-         \-        \-   \-
r16   36663d9 flow, r13 synth    global route, stopped  +0.497    \-        \-         not conv  \-   \-
r17   78539fe RTL part           clock tree             -0.037    \-        \-         \-        \-   \-
r18   36663d9 flow, r17 synth    global route, stopped  \-        \-        \-         not conv  \-   \-
r19   92e70e5                    global route, failed   +0.151    \-        \-         3,785     \-   \-
r20   a7753f1                    global route, failed   \-        \-        \-         not conv  \-   \-
r22   a1afb25 RTL, var-x1..3     global route, failed   \-        \-        \-         4,268     \-   \-
r23   a1afb25 RTL, vy1..3        global route, stopped  \-        \-        \-         not conv  \-   \-
r24   50ee9e3 (vy2)              global route, stopped  \-        \-        \-         not conv  \-   \-
r25   0ccda3b (vy2)              global route, kept     \-        \-        \-         ~1,420    \-   \-
r26   0db9066 ECO on r13         GDS, sign-off partial  -0.377    -2.34     -0.337     0         0    \-
r27a  e08f5f7                    global route, failed   -0.651 m  \-        -0.981 m   0         \-   \-
r27b  ac4e8e7                    global route, stopped  \-        \-        \-         1,504     \-   \-
r27c  8624047 (g4)               clock tree, stopped    \-        \-        \-         \-        \-   \-
r27d  9e28f86 (g5), 7b70358      detailed route         -1.01     -29.88    -0.138 m   0         0    \-
r28   1260a6b                    GDS, full sign-off     -1.366    -23.39    -0.418     0         0    1,158,970
r28e  392b069 ECO, r28 layout    ECO, partial sign-off  -0.923    -14.13    -0.092     \-        0    \-
r29   c4f927d (g9) RTL trial     global route           -1.87     -38.40    \-         0         \-   \-
r30   g10 flow trial, r28 place  global route, failed   +0.124 m  \-        \-         0         \-   \-
r31   e35a45a, clone at 2193c08  GDS, ECO, sign-off     -0.855    -14.75    -0.092     0         0    1,165,877
r32   3033999 flow, r31 place    placement trials       -0.72     -3.02     \-         \-        \-   \-
r33   605623d                    global route, failed   \-        \-        \-         26        \-   \-
r33b  9555763 (c2)               global route, failed   \-        \-        \-         7         \-   \-
r34   d43df27                    global route, failed   \-        \-        \-         2         \-   \-
r34b  f00271c (c2)               global route, failed   \-        \-        \-         7         \-   \-
r35   c40d8a1                    global route, failed   -0.199 m  \-        -0.348 m   0, 1      \-   \-
r36   f68a6fa (g11)              GDS; ECO failed        -1.640    -36.29    -0.346     0         0    1,170,800
r37   0fb6428 flow, r31 place    clock tree trials      +0.150    0.00      +0.099     \-        \-   \-
r38   b791d79                    GDS, ECO, sign-off     +0.084    0.00      +0.022     0         0    1,121,697
r39   b5569df, ECO a0866c2       GDS, ECO, sign-off     -0.261    -1.52     -0.004     0         0    1,122,823
r40   a0f71c6                    GDS, base variant      \-        \-        \-         \-        \-   \-
r41   f130c1e ECO on r39 base    ECO, crashed           \-        \-        \-         \-        \-   \-
r41b  ECO trial on r39 base      ECO, crashed           \-        \-        \-         \-        \-   \-
r41c  021af42 ECO on r39 base    ECO, sign-off          -0.048    -0.05     +0.013     \-        0    1,123,800
r43   fcd7f3d ECO2 on r41c       ECO2, stopped          \-        \-        \-         \-        \-   \-
r43b  46cd9e8 ECO2 on r41c       ECO2, timing checks    +0.014    0.00      +0.006     \-        \-   \-
r42   a0f71c6, clone at 46cd9e8  GDS, ECO2, sign-off    +0.014    0.00      +0.006     0         0    1,123,928
r44a  r42 place, derate 0.5      clock tree             \-        \-        \-         \-        \-   \-
r44b  r42 place, derate 0        clock tree             \-        \-        \-         \-        \-   \-
r46   r42 final, scratch         clock analysis         \-        \-        \-         \-        \-   \-
r47   3bbc87a clock layers       ECO, antenna stop       +0.060    \-        \-         0         0    \-
r48   630194e RTL, clock layers  global route           -0.444    -35.6     \-         0         \-   \-
r49   a5857b2                    GR repair, stopped     -0.321    -19.8     \-         0         \-   \-
r45   ECO rounds of 6327288      ECO2 on r42 base       +0.014    0.00      +0.006     \-        \-   1,123,928
r51   r47 tree, scratch          global route trial     \-        \-        \-         \-        \-   \-
r50   f864af1                    tree; GR repair, stop  -0.565    -24.3     \-         \-        \-   \-
r52   13c6aed to 8fc3f81         GDS, ECO2, sign-off    +0.052    0.00      +0.019     0         0    1,144,200
r53   0a0816f leaf copies        ECO2 on r47 base       +0.310    0.00      +0.013     \-        0    1,114,000
r54   2d54ca1                    GDS, ECO2, release     +0.052    0.00      +0.019     0         0    1,144,200
r55   b9aaf5b on r52 place       ECO2, insertion        +0.071    \-        \-         0         0    \-
r56   19ec996 on r55 place       ECO2, sign-off         +0.030    0.00      +0.044     0         0    1,118,652
r57   c7d91d1 on r56 ECO1        ECO2, sign-off part    +0.026    0.00      +0.044     \-        \-   1,118,681
r58   12b9047, clone, d40b5c4    GDS, ECO2, release     +0.026    0.00      +0.044     0         0    1,118,681
r59   dbc3cd1, clone, 9e07f08    GDS, ECO2, release     +0.117    0.00      +0.038     0         0    1,138,072
r60a  2592254, a37235d           ECO2, sign-off part    -0.230    -2.73     -0.070 s   0         \-   \-
r60   r60a tree, fcc894a         GDS, ECO2, release     +0.148    0.00      +0.050     0         0    1,146,623
====  =========================  =====================  ========  ========  =========  ========  ===  ==========

2 Records
=========

Each run that decided something has a short record:
``r01_first_synthesis.rst``, ``r02_mbist_select.rst``, ``r03_placement.rst``,
``r04_clock_tree.rst``, ``r05_global_route.rst``,
``r06_spread_placement.rst``, ``r07_wide_channels.rst``,
``r08_r09_corridor.rst``, ``r10_r13_west_lane.rst``,
``r13_first_full_pass.rst``, ``r13_workloads.rst`` (power, IR drop, MBIST
and scan of r13 by workload), ``r14_eco.rst``, ``r15_clock_tree.rst``,
``r16_r18_channels.rst``, ``r19_slope_gap.rst``,
``r20_inner_macros.rst``, ``r22_trials.rst``, ``r23_r13_flow.rst`` and
``r27_wide_gap.rst``, ``r37_tree_centres.rst`` (r37 to r39) and
``r41_eco_diodes.rst`` (r40 to r43).
Runs r22 to r24 were built from branches of trial flows, named in their
records; r22's overflow is the best of its three trials. WNS of r16, r17 and r19 is after the repair at
the clock tree, on the calibrated estimate; "not conv" marks a global
route stopped or failed before its overflow was reported. r27a's "m"
figures are the repair's own after global route, on its parasitics and
with the flow's margins (0.15 ns setup, 0.10 ns hold), hold at the fast
corner; its overflow is the first route's, before the repair's
incremental route failed. r27b's is at the 30th iteration, where it was
stopped. r28's figures come from the sign-off command (setup at slow, hold at its
worst corner, slow), and r28e's from its timing, antenna and routing
checks only, hold at fast; r28e is the ECO stage run on r27d's routed
database (branch g5), whose sign-off figures equal r28's. r29's are the
global-route stage's closing report, and r30's the tree's repair with its
0.15 ns margin; r30's global route stopped on GRT-0183 in the repair.
r31 is release 1.0, ``make signoff`` with the ECO stage, its figures
the sign-off command's on the ECO variant (hold at fast). Records:
``r28_routed_new_rtl.rst`` (r28, r28e, r30), ``r29_slot_copies.rst`` and
``r31_release.rst``. r32 holds trials of the fanout trees on r31's
global placement, its figures at placement with ideal clocks
(``r32_fanout_trees.rst``). r33 to r36 are ``make signoff`` in clean
clones advanced commit by commit (``r33_r36_trees_and_gates.rst``); r35's
"m" figures are the global-route stage's repair with its margins, and its
overflow is 0 after the first route and 1 after the incremental route
that followed hold repair. r36's figures come from the sign-off command on
its routed database without the ECO stage, whose detailed route stopped on
DRT-0352 (hold at slow, DRC from the sign-off's deck). r37's figures are
trial r37a's, the tree stage's repair on r31's placement estimate (hold
at slow). r38 is ``make signoff`` in a clean clone of b791d79 with the
ECO stage, its figures the sign-off command's on the ECO variant (setup at
slow, hold at fast); its verdict is SIGNOFF FAIL (antenna, a stale
pending row, record) with clocks and electrical open. r39 is ``make
signoff`` in a clean clone of b5569df whose ECO stage ran at a0866c2 and
whose sign-off ran at a894ef1 (the same result as a clean clone of
a894ef1); its verdict is SIGNOFF FAIL (slack, record) with electrical
open, its TNS the sign-off's total of the 16 setup misses. r40 is ``make
final`` in a clean clone of a0f71c6 (the base variant only); its placed,
tree, routed and final databases and netlist have the same MD5 sums as
r39's. r41c is the first ECO round of 021af42 run on r39's base database,
judged by the whole sign-off command with ``--record`` (verdict SIGNOFF
FAIL: clocks, with slack and electrical open); r42's first round, in the
clean clone, gave the same bits. r41 and r41b stopped in the antenna repair after routing (signal 11,
section 2 of the record); r41b ran the working tree between f130c1e and
021af42. r43 was stopped in its detailed route. r43b is the second round
of 46cd9e8 on
r41c's database, judged by the sign-off command's parasitics, slack,
electrical and clocks checks only. r42 is the clean clone of r40
advanced to 021af42 and 46cd9e8 for the two ECO rounds and to 0c920e0 for
the sign-off command (with ``--record``), the own checks and the views;
its verdict is SIGNOFF PASS, its hold at fast, its overflow r40's; its release run at 21c6868 also gave SIGNOFF PASS (``r42_release.rst``). r44a and r44b built the tree again on r42's placement with a delay buffer derate of 0.5 and 0, and r46 took delay buffers out of the latest clock paths of r42's final database in a scratch session; neither built a layout. r47 built the clock-layers change in a clean clone through the global-route stage; then routed and finished its base variant; its WNS is the global-route stage's repair's own, and its first ECO round stopped on one net over the antenna rule after three diode rounds (FLW-0926) (``r44_r51_insertion.rst``). r48 built the RTL of 630194e with the clock-layers change through the global-route stage; its WNS and TNS are that stage's repair's own. r49 is the same for a clean clone of a5857b2 (the RTL of 7d59d87 with the clock-layers change); its worst path runs from ``u_run_labeler.win_head_q`` to ``slot_root_q``, and it was stopped in its hold repair, after the setup repair had ended. r50 is ``make signoff`` in a clean clone of f864af1, whose labeler compared every slot with the run's columns; its figures are the tree stage's repair's own, its worst endpoint the commit-entry clock gate's enable, and it was stopped in the global-route stage's setup repair at -1.151 ns (``u_run_labeler.new_wait_q``, behind 20 rebuffer cells in series). r52 is ``make signoff`` in a clean clone of 13c6aed, advanced to 0bd1bca before its tree stage and to 8fc3f81 after its base variant; its figures are the sign-off command's on the second ECO round's variant (setup at slow, hold at fast), its verdict SIGNOFF PASS, with the insertion delay open on the own script (``r52_head.rst``). r51 took delay buffers out of r47's tree database on the global route's estimate in a scratch session, and built no layout (``r44_r51_insertion.rst``). r53 ran both ECO rounds of 0a0816f, which split a slow clock leaf by a copy of its driver, on r47's base database, and its WNS, TNS and hold are the flow's report of the second round's database (``r44_r51_insertion.rst``). r54 is release 1.2, one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of 2d54ca1; its databases have r52's SHA-1, its figures are the sign-off command's (setup at slow, hold at fast), its verdict SIGNOFF PASS, and its release run, started beside the recording run, also gave SIGNOFF PASS with 30 checks (``r54_release.rst``). r55 built the tree stage of b9aaf5b (clock gates beside their loads) on r52's placement in a copy of r52's build folder, with ``NUM_CORES=4``; its WNS is the global-route repair's own, and its latest register is given in ``r44_r51_insertion.rst``, section 7. r56 built the tree stage of 19ec996 (branch buffers 400 um apart, a buffer at each clock port's pin, far clock pins and delay buffers read on a global route) on r55's placement in a copy of r55's build folder, with ``NUM_CORES=10``, through both ECO rounds; its figures are the sign-off command's (setup at slow, hold at fast), its verdict SIGNOFF FAIL on one SRAM output at 64.37 fF against 64 and on the record check, and its insertion delay 2.701 ns on the own script (``r44_r51_insertion.rst``, section 9). r57 ran the second ECO round of c7d91d1 (19ec996 with the SRAM output margin of d5e0d30) on a copy of r56's build folder; its figures come from a sign-off run limited to 16 groups (SIGNOFF PARTIAL), which left out the bench, gate-level, DRC and other groups; a later recording run of the whole command on its database gave SIGNOFF PASS with 29 checks passed. r58 is release 1.3, a clean clone of 12b9047 whose layout stages were built by ``make place``, ``make cts route``, ``make eco`` and ``make eco2`` at the thread counts of r52, r56 and r57, then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at d40b5c4; its figures are the sign-off command's (setup at slow, hold at fast), its verdict SIGNOFF PASS in the recording and the release run, and its insertion delay 2.701 ns on the own script (``r58_release.rst``). r59 is release 1.4, a clean clone of dbc3cd1 (the repaired blob queue, the one-cycle ADD behind a two-cycle event of its label and the holding register's clock gate) whose layout stages were built by ``make eco2 NUM_CORES=10``, then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at 9e07f08; its figures are the sign-off command's (setup at slow, hold at fast), its verdict SIGNOFF PASS, and its insertion delay 2.558 ns on the own script (``r59_release.rst``). r60a is a clean clone of 2592254 built through both ECO rounds, with the route stage again at a37235d (the route stage at 8 threads); its sign-off run was stopped after the timing groups had failed on one SRAM's clock, its WNS and TNS are setup at slow, its hold is at slow (``r60_release.rst``, section 3). r60 is release 1.5, the clone of r60a advanced to 6763419 and fcc894a, with the route stage and both ECO rounds built again at 10 threads on r60a's tree database, then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``; its figures are the sign-off command's (setup at slow, hold at fast), its verdict SIGNOFF PASS, and its insertion delay 2.473 ns on the own script (``r60_release.rst``). r45 ran both ECO rounds with their shared procedures on a copy of r42's base database; both rounds' databases have r42's MD5 sums, and their GDS differ from r42's only in the dates of the library and cell records, so its figures are r42's. r27d's WNS and TNS are the global-route stage's closing report;
its hold is the repair's own after global route, with the 0.10 ns margin,
on one endpoint; its overflow is its first global route's; its DRC is the
detailed router's count after its second iteration, before the antenna
round, which had not ended at the stop. WNS and TNS of r07 to r12 are at placement;
r13's come from the sign-off command (setup and hold at their worst corner,
DRC from its KLayout deck). ``signoff.csv`` holds the figures that the
sign-off command wrote with ``--record``; the file now holds r60's, from
the recording run of ``make signoff`` (SIGNOFF PASS, 28 checks passed;
the record check had nothing to compare). The layout picture of
r03 is ``placed.png``, that of r13 ``routed.png``, and r13's full-load drop
map ``r13_ir_full_load.png``. The routed base database of r47 is ``r47_routed.png``, and r52's second ECO round, which is also release 1.2's (r54), ``r52_routed.png``, r55's second ECO round ``r55_routed.png``, r56's second ECO round ``r56_routed.png``, r57's ``r57_routed.png``, which is also release 1.3's (r58), release 1.4's (r59) ``r59_routed.png`` and release 1.5's (r60) ``r60_routed.png``.
