==============================================
r44 to r51 Clock insertion
==============================================

1 Where the delay is
====================

r42 misses the insertion target by 0.601 ns (3.601 ns against 3.0 ns at
slow, own script on sign-off's slow parasitics of the final database;
3.451 ns on the flow's own SPEF, which lacks the extraction's maximum RC
of the slow corner and which the earlier runs' figures read). The
latencies of its 8,420 ``pix_clk`` registers were read from the same
database, and those of the tree stage's database on placement estimates,
as counts in 0.1 ns bins (a scratch copy of the own script, which also
walked each late register's clock path).

The distribution is given below.

=========  ============================  ============================
Bin (ns)   r42 tree stage (estimate)     r42 final (flow's SPEF)
=========  ============================  ============================
2.2        0                             7
2.3        0                             197
2.4        0                             838
2.5        45                            2,974
2.6        201                           1,886
2.7        1,467                         1,600
2.8        3,448                         793
2.9        2,015                         90
3.0        1,207                         15
3.1        55                            33
3.2        0                             3
3.4        0                             2
=========  ============================  ============================

At the tree stage the latest registers lie in the lanes' and the pixel
register file's gated subtrees, within 0.6 ns of each other. After
routing, the bulk reads earlier and three gated subtrees form the tail:
the accumulator's winner and history records (``u_winner_gate``,
``u_history1_gate``) and the capture registers of ``u_row1_lo``. Their
routed leaf wires are slower than the estimate (0.07 to 0.14 ns a hop in
the winner subtree). Every late register stands behind delay buffers of
the tree builder's latency balancing (CTS-0036: 182 on ``pix_clk``),
which padded these branches at the tree stage: 0.52 ns ahead of the
winner gate, 0.58 ns ahead of the ``u_row1_lo`` capture gate, and 1.40 ns
on the path to ``u_feature0.a_read_q``. The two latest registers also
stand behind a first-round ECO clock leaf buffer (0.20 ns), and the
history records behind another (0.17 ns).

2 r44: delay buffer derate
==========================

r44a and r44b built the tree again on r42's placement with
``-delay_buffer_derate 0.5`` and ``0`` in ``CTS_ARGS``. Both inserted
the same 182 delay buffers on ``pix_clk`` (CTS-0036), and their tree
stages gave the same latencies, repairs and hold buffers (1,761) as r42.
The derate does not reach this OpenROAD's latency balancing, so it
offers no handle on the padding.

3 r46: taking delay buffers out on the routed database
======================================================

A scratch session on r42's final database, with sign-off's parasitics of
each corner (the latest register at 3.601 ns, as in the own script), took delay buffers out of the clock paths of the latest
registers, one at a time and nearest to the register first, while the
latest register was over 3.0 ns. A buffer was taken out only where no
register below it then came earlier than the earliest register of the
whole tree (2.357 ns), so that the spread of the tree did not widen. The
edits were made with OpenSTA's netlist commands inside an incremental
global route, which worked (``remove_buffers`` stopped with EST-0104 on
the mixed parasitics).

The result is given below.

==================================  ==================  ==================
Figure, sign-off's parasitics       r42                 after 9 removals
==================================  ==================  ==================
Latest register (slow)              3.601 ns            3.324 ns
99th percentile                     3.056 ns            2.937 ns
Earliest register                   2.357 ns            2.357 ns
Setup misses at slow                0                   0
Hold at fast, before repair         met                 -0.074 ns, 9
==================================  ==================  ==================

The latest register is then ``history1_record_q[111]``, whose remaining
delay buffers feed 1,781 registers that would come earlier than the
tree's earliest. This is the most the rule reaches, so the step was not
added to the second ECO round.

4 r47: clock nets on Metal4 and Metal5
======================================

On r42's routed database 84% of the clock wire lies on Metal2 and
Metal3, whose resistance is two to four times that of Metal4 and Metal5
(the three late subtrees have 60 to 66% there). Two scratch global routes
of r42's tree database (``pin_access``, ``global_route`` as the flow runs
it, then ``estimate_parasitics -global_routing`` and the latencies at
slow) compared the flow's layers with clock nets held to Metal4 and
Metal5. r47 then built the tree again in a clean clone of the
``clock-layers`` change (3bbc87a: clock nets on Metal4 and Metal5, and the
tree's clock wire estimated as those layers) and was judged the same way
after its global-route stage.

The figures are given below.

==============================  ===============  ===============  ===============
Figure                          r42 tree,        r42 tree,        r47 tree,
                                Metal2 to 5      Metal4 and 5     Metal4 and 5
==============================  ===============  ===============  ===============
Latest register at the route    3.756 ns         3.289 ns         3.151 ns
Median register                 3.132 ns         2.786 ns         2.771 ns
99th percentile                 3.450 ns         3.071 ns         3.108 ns
Winner records, latest          3.756 ns         3.287 ns         3.151 ns
Overflow                        0                0                0
Metal4 / Metal5 use             13.3% / 10.4%    14.3% / 11.6%    about the same
Delay buffers on ``pix_clk``    182              182              160
Hold buffers at the tree        1,761            1,761            816
Setup after the route's repair  +0.049 ns        \-               +0.060 ns
==============================  ===============  ===============  ===============

r42's global-route estimate of 3.756 ns came out as 3.601 ns at sign-off.
r47 was then routed and finished in the same clone (detailed route to 0
violations, with two antenna rounds), and its base database was read on
sign-off's parasitics, as the first ECO round reads them.

The routed figures are given below.

==================================  ==================  ==================
Figure, sign-off's parasitics       r42 base            r47 base
==================================  ==================  ==================
Latest register (slow, own script)  3.377 ns            3.122 ns
Earliest register                   2.135 ns            2.108 ns
Setup at slow                       -0.132 ns, 2        met
Hold at fast                        -0.112 ns, 24       -0.048 ns, 13
Clock-pin slew at typical           320 ps, 14 pins     216 ps, 14 pins
Slew / capacitance pins             \-                  263 / 8
==================================  ==================  ==================

r42's two ECO rounds took its latest register from 3.377 to 3.601 ns,
mostly by clock leaf buffers put in series with the tree's leaf drivers.
r47's first ECO round put 12 such buffers on 9 nets and repaired setup,
hold and the electrical limits to no miss on its own figures, but it
stopped at its end (FLW-0926): one net stayed over the antenna rule after
three diode rounds, each of which added one diode. The base variant's
detailed route had also ended with one net over the rule. So r47 has no
final database and no final insertion figure, and the antenna repair of
the ECO round must be looked at before the clock-layers change reaches
sign-off.

The routed base database of r47 is pictured in ``r47_routed.png`` (made
by ``scripts/layout_png.py``).
The winner records stay the latest subtree.

5 r51: taking delay buffers out at the global route
===================================================

The removal of section 3 was tried earlier in the flow, where a new route
costs a minute. A scratch session on r47's tree database (head flow, RTL
of r42) routed it globally as the flow does, read the latencies at slow
on the global route's estimate, and took delay buffers out of the latest
register's clock path one at a time, where every register below the
buffer stayed at 2.35 ns or later. It stopped after 200 steps, with 20
buffers out, and routed globally again. On the tree stage's placement
estimate the same rule took the latest register only from 2.723 to about
2.55 ns, because the tail forms in routing.

The figures are given below (global-route estimate, slow).

==============================  ===============  ===============  ===============
Figure                          r47 tree         20 buffers out,  20 buffers out,
                                                 old routes       routed again
==============================  ===============  ===============  ===============
Latest register                 3.151 ns         3.221 ns         3.290 ns
99th percentile                 3.108 ns         \-               2.929 ns
Earliest register               2.253 ns         2.228 ns         2.227 ns
==============================  ===============  ===============  ===============

The bulk of the tail moved down, but the latest register moved up. Each
removal hands the buffer's wire to the buffer above it, whose other
branches then see the added load, and the steps that read only the path
of the current latest register do not see that. The step was not taken
into the flow.

6 r53: clock leaves split by a copy of their driver
===================================================

r53 ran both ECO rounds of 0a0816f on r47's routed base database, with
the RTL and tree of r47. Where a leaf net has clock pins over 140 ps at
typical, the rounds now split it by a copy of its driver, which takes the
half of the sinks nearest the slow pins, instead of putting a buffer in
series. The base's stage stamps were written again for the checkout, so
that make took r47's database as it stands. r47e, the rounds of 0eaaa2e
with series leaf buffers on the same database, gives the comparison. The
latest register was read with the own script on sign-off's slow
parasitics of each round's database. The first round's clock pins and
hold are those that the second round reads at its start, on sign-off's
parasitics of the first round's database, and the second round's are its
own after its hold repair.

The figures are given below.

==================================  =============  ==============  ==============  ==============
Figure                              r47 base       r47e round 1,   r53 round 1,    r53 round 2,
                                                   series buffers  copies          copies
==================================  =============  ==============  ==============  ==============
Latest register (slow, own script)  3.122 ns       3.262 ns        3.275 ns        3.268 ns
Earliest register                   2.108 ns       2.108 ns        2.126 ns        2.126 ns
Clock leaf cells                    \-             12 buffers      11 copies       13 copies
Clock pins over 140 ps at typical   14, 216 ps     3, 145 ps       4, 192 ps       0
Hold at fast                        -0.048 ns, 13  -0.011 ns, 1    -0.046 ns, 15   met
Setup at slow                       met            met             met             met
Nets over the antenna rule          1              0               0               0
==================================  =============  ==============  ==============  ==============

The first round split 9 leaves of the tree, and its second pass split a
copy's own net and one of those leaves again, with 11 copies in all. The
second round split a copy's net and one more leaf of the tree. In each
round the clock pins over 140 ps went to 0 on the round's estimates, but
after the route 4 pins came back in the first round, against 3 with
series buffers. The first round's antenna repair added 36 diodes and
then buffered two pins, ``place25608/A`` and the SCD pin of
``carry_middle_q[32]``, which r47e buffered too. The second round added
4 diodes, and both rounds ended with no net over the rule and no routing
violation.

The latest register moved from 3.122 to 3.275 ns in the first round,
0.013 ns later than with series buffers. It is ``winner_record_q[23]``,
and no copy lies on its path. Its leaf driver ``clkbuf_5_25__f`` shares
its input net with ``clkbuf_5_24__f``, whose leaf got the copy
``eco_clkclone_5``. The copy's input joined that net, which was then
routed again with the round's touched nets. The lines of the own script
for this branch on r47's base and on r53's second round are given below.

::

  clock_insertion:       2.801  rise   sg13g2_buf_16           clkbuf_3_6_0_u_feature_accumulator.u_winner_gate.gclk/X
  clock_insertion:       2.916  rise   sg13g2_buf_16           clkbuf_5_25__f_u_feature_accumulator.u_winner_gate.gclk/A
  clock_insertion:       3.119  rise   sg13g2_buf_16           clkbuf_5_25__f_u_feature_accumulator.u_winner_gate.gclk/X

  clock_insertion:       2.821  rise   sg13g2_buf_16           clkbuf_3_6_0_u_feature_accumulator.u_winner_gate.gclk/X
  clock_insertion:       3.018  rise   sg13g2_buf_16           clkbuf_5_25__f_u_feature_accumulator.u_winner_gate.gclk/A
  clock_insertion:       3.265  rise   sg13g2_buf_16           clkbuf_5_25__f_u_feature_accumulator.u_winner_gate.gclk/X

The wire to ``clkbuf_5_25__f`` went from 0.115 to 0.197 ns, and the
buffer itself from 0.203 to 0.247 ns on the slower input slew. The copy
thus moves the delay from the split leaf onto its neighbours, much as the
series buffer added it to the leaf itself. The scratch trial of aff7b14
(3.081 ns) read the changed nets from placement, which does not see
their new route.

r53's first attempt stopped in the first round at ``repair_design`` on
EST-0104 (inconsistent parasitics state). The copies are made on the
database, which marks their nets for a new estimate, and only a full
estimate clears the marks. 0a0816f reads sign-off's parasitics again
after the splits and estimates the split nets over them, and the second
attempt ran through both rounds. ``make clock-insertion`` fails on r53
with 3.268 ns against 3.0 ns, as it would on r47's base. ``make signoff``,
the own checks and the views were not run, so the second round's timing
after its route was not read on sign-off's parasitics. r47e's second
round has no insertion figure.

7 r55: clock gates beside their loads
=====================================

r52's latest registers were ``u_feature3``'s 32 capture registers of its
A port (3.670 ns on sign-off's slow parasitics of the second ECO round).
On r52's tree database their clock gate, ``u_a_capture_gate``, stood
252 um from the root of its own subtree, and the B port's capture gate
252 um from its root the other way; each gate's ``sg13g2_slgcp_1``, the
only size there is, drove that wire. On sign-off's parasitics of r52's
base database the A gate took 1.19 ns (2.104 to 3.297 ns) and its
registers read 4.37 ns; the second ECO round's buffer beside the gate
(``eco2_drvbuf_132198``, ``sg13g2_buf_4``) brought them to 3.67 ns. By
the lines that r55's tree stage prints for the same placement (FLW-0941),
no other gate stood more than 46 um from the root it drives, and the SRAM
clock gates stood up to 117 um from their macros' clock pins.

b9aaf5b (branch ``gate-moves``) puts, at the tree stage, each clock gate
that drives a single clock load more than 20 um away beside it: the gate
moves to an SRAM pin, or to a root that stands nearer the tree buffer
driving the gate; otherwise the root moves to the gate. r55 built the
tree stage of b9aaf5b and its global route on r52's placement (r52's
build folder up to placement, its stage stamps unchanged), with
``NUM_CORES=4``. The tree stage moved 23 gates and 8 roots, among them
both capture gates. Scratch global routes of r52's and r55's global-route
databases, as the flow routes them, gave the latencies below at slow on
the global route's estimate.

==============================  ===============  ===============
Figure, global-route estimate   r52              r55
==============================  ===============  ===============
Latest register                 4.023 ns         3.210 ns
99th percentile                 3.035 ns         3.055 ns
Median register                 2.757 ns         2.756 ns
Earliest register               2.422 ns         2.404 ns
``u_feature3`` A capture        4.023 ns         3.130 ns
Global-route repair, end        +0.008 ns        +0.071 ns
Overflow                        0                0
==============================  ===============  ===============

The capture registers' tail is gone; the latest registers are now the
feature unit's entry records, behind ``delaybuf_0_pix_clk`` and a gated
subtree of four levels (``entry1_record_q[48]``, 3.210 ns), then the
history records (3.157 ns). The A capture path still holds the three
delay buffers (0.41 ns) that the tree builder put ahead of the gate to
balance it before it was moved.

r55 was then routed and finished in the same build folder (detailed
route to 0 violations), and its base database was read with the own
script on sign-off's slow parasitics, as the first ECO round reads them.
The latest register is ``entry1_record_q`` at 3.172 ns, against 4.371 ns
for r52's base database and 3.122 ns for r47's. The A capture registers
read 3.058 ns. The two ECO rounds of the head then ran on it. The first round
met setup and hold on its estimates after 631 nets, with 9 clock leaf
buffers and 60 SRAM pin buffers; the second read sign-off's parasitics of
the first round's database (setup -0.034 ns on 1 endpoint, hold met, 2
clock pins at 153 ps), touched 14 nets and buffered no driver, so no
clock gate's output got a buffer in series. The own script on sign-off's
slow parasitics of the second round's database gave the lines below.

::

  clock_insertion: max 3.374 ns at u_feature_accumulator.entry1_record_q[48]$_DFF_P_/CLK
  clock_insertion: min 2.136 ns at u_run_labeler.fetch1_two_q$_DFFE_PN0N_/CLK
  clock_insertion:       1.803  rise   sg13g2_buf_16           delaybuf_0_pix_clk/A
  clock_insertion:       1.981  rise   sg13g2_buf_16           delaybuf_0_pix_clk/X
  clock_insertion:       2.203  rise   sg13g2_slgcp_1          u_feature_accumulator.u_entry1_gate.u_cell/GCLK
  clock_insertion:       3.079  rise   sg13g2_buf_16           clkbuf_5_30__f_u_feature_accumulator.entry1_clk/X
  clock_insertion: without derates max 3.213 ns, min 2.249 ns

The insertion delay is 0.30 ns lower than release 1.2's 3.670 ns and
still 0.37 ns over the target. The last leaf net of the entry subtree
takes 0.30 ns to the register. The sign-off command, the other own checks
and the views were not run on r55. The layout picture of r55's second-round
database is ``r55_routed.png`` (made by ``scripts/layout_png.py``).

8 What follows
==============

The tail comes from routing, after the tree builder has balanced on
estimates, and most of it from the clock wire's layers, which the
clock-layers change moved up. r52's outlier, a clock gate driving its
far root, is taken out at the tree stage by b9aaf5b (section 7). On
r55's base database the latest registers are then the feature unit's
entry and history records, 0.17 ns over the target, each behind a gated
subtree of four levels of ``sg13g2_buf_16`` for about 128 registers, and
the entry gates also behind ``delaybuf_0_pix_clk``. The ECO rounds' clock
leaf buffers in series added 0.22 ns in r42 (section 4), and splitting
such leaf nets by a copy of their driver gained nothing (r53, section 6).
Taking delay buffers out loads the buffers above them (r51, section 5),
but the three delay buffers that stay ahead of the moved A capture gate
were placed for a branch that the move made 0.9 ns shorter, so they are
the first to try. Shallower gated subtrees for the entry and history
records are the next step at the tree stage.

9 r56: a shallower tree, a port buffer and the latest paths read on a route
===========================================================================

r55's global route (section 7) read the latest register at 3.210 ns, the
median at 2.756 ns and the 99th percentile at 3.055 ns: the whole tree,
not only its tail, stood close to the target. Scratch global routes of
r55's tree-stage database (``global_route`` as the flow runs it, without
``pin_access``, then ``estimate_parasitics -global_routing`` and the
latencies at slow) showed where the time goes on the latest paths:

- the port's driver, the SDC's ``sg13g2_buf_4``, drove the 1.1 mm wire
  from the pin on the south edge to the tree's root at the die's centre
  (0.23 pF), and the root read 0.61 ns, the same for every register;
- branch buffers stood 200 um apart, each ``sg13g2_buf_16`` taking
  about 0.13 ns where 200 um of Metal4 and Metal5 wire takes a few
  picoseconds, so that the path to the feature unit's entry records held
  eight buffers from the root to the leaf, two of them delay buffers;
- 536 clock pins stood over 150 um from the buffer driving them, the
  farthest 816 um, and the first ECO round had put r55's latest register,
  ``entry1_record_q[48]``, behind a leaf buffer in series for that reason.

The placement estimate, which the tree stage's repairs read, named
another latest register (``u_run_labeler.cur_count_q`` at 2.727 ns) and
read it 0.45 ns early, so the changes below read the latencies on a global
route of the tree stage's own database, which the route stage then does
again.

Changes of 19ec996 (tree stage, ``flow/cts.mk`` and ``flow/cts.tcl``):

- branch buffers 400 um apart (``-distance_between_buffers 400``);
- a ``sg13g2_buf_16`` at each clock port's pin (``clkbuf_port_pix_clk``
  and ``clkbuf_port_apb_pclk``), which drives the wire to the root;
- on a global route of the tree stage's database (10 congestion
  iterations, congestion allowed, guides dropped afterwards), each clock
  pin among the latest tenth that stands over 150 um from its driver
  moves to the nearest buffer of the same gated subtree whose output is
  no later than its driver's and no more than 0.5 ns earlier, within the
  fanout limit; then, while the latest register's path holds a delay
  buffer, the one nearest the register is taken out;
- the SDC is read again afterwards, so that the port budgets count from
  the new mean arrival.

The scratch global routes gave the figures below (r55's tree database,
and the tree databases of the trials on r55's placement).

==============================  ============  ============  =============  =============
Figure, global-route estimate   r55 tree      400 um        19ec996        19ec996 and
                                                                           median moves
==============================  ============  ============  =============  =============
Latest register                 3.172 ns      2.995 ns      2.720 ns       2.865 ns
99th percentile                 2.991 ns      2.612 ns      2.475 ns       2.414 ns
Median register                 2.768 ns      2.375 ns      2.257 ns       2.225 ns
Earliest register               2.424 ns      2.098 ns      1.971 ns       1.866 ns
Delay buffers on ``pix_clk``    181           154           154            154
Setup at slow, no repair        -0.768 ns     -0.950 ns     -0.792 ns      -0.834 ns
==============================  ============  ============  =============  =============

The fourth column adds a move of every tree buffer that a clock gate does
not drive to the median of its pins (471 buffers moved, branch
``tree-median``). It lowered the bulk but not the latest register, so it
was not taken. In each trial the latest registers are the line buffer's
window and carry registers and the lanes' first-stage registers, each
behind one level-4 buffer of its gated subtree that drives leaves 250 to
420 um away: on 19ec996's tree ``clkbuf_4_8__f_u_line_buffer.u_window_gate.gclk``
drives 0.28 pF of wire, and the input of its farthest leaf reads 0.91 ns
of slew on the global route, against 0.07 ns at the driver. The tree
stage's placement estimate does not see it.

r56 then built 19ec996 on r55's placement (a copy of r55's build folder up
to placement, whose stage stamps are unchanged, so not a clean clone),
with ``NUM_CORES=10``: the tree stage, the global-route stage, the
detailed route, the base variant's finish and both ECO rounds, in one
``make eco2`` (12:48 to 15:19 UTC), then ``make clock-insertion``. Its
tree database is bit for bit the one of the trial in the third column
(SHA-1 e81f0b5b). The tree stage moved 57 of 122 far clock pins and took
no delay buffer out, since the latest register's path on its global route
(``u_line_buffer.window_middle_q[37]``, 2.881 ns before repair) held
none. The global-route stage ended with no overflow, its repair at
-0.091 ns on its own estimate (r55: +0.071 ns), with 322 hold buffers. The
detailed route ended with no violation.

The figures are given below, at slow.

==================================================  ==============  ==============
Figure                                              r55             r56
==================================================  ==============  ==============
Latest register, scratch global route of the stage  3.210 ns        2.729 ns
Latest register, routed base, sign-off's RC         3.172 ns        2.498 ns
Setup at slow, routed base, sign-off's RC           -0.077 ns, 2    -0.205 ns, 6
Hold at fast, routed base, sign-off's RC            -0.108 ns, 16   -0.031 ns, 9
Clock leaf buffers, first and second ECO round      9 and 1         4 and 1
Setup at slow, start of the second round            -0.034 ns, 1    -0.160 ns, 3
Latest register, second ECO round, sign-off's RC    3.374 ns        2.701 ns
Earliest register, second ECO round                 2.136 ns        1.596 ns
==================================================  ==============  ==============

The own script on sign-off's slow parasitics of the second round's
database gave the lines below.

::

  clock_insertion: max 2.701 ns at u_feature_accumulator.entry1_record_q[48]$_DFF_P_/CLK
  clock_insertion: min 1.596 ns at u_run_labeler.cam_target_q[5]$_DFFE_PP_/CLK
  clock_insertion:       0.170  rise   sg13g2_buf_16           clkbuf_port_pix_clk/X
  clock_insertion:       0.396  rise   sg13g2_buf_16           clkbuf_0_pix_clk/X
  clock_insertion:       1.216  rise   sg13g2_buf_16           clkbuf_leaf_21_pix_clk/X
  clock_insertion:       1.558  rise   sg13g2_slgcp_1          u_feature_accumulator.u_entry1_gate.u_cell/GCLK
  clock_insertion:       2.396  rise   sg13g2_buf_16           clkbuf_5_30__f_u_feature_accumulator.entry1_clk/X
  clock_insertion:       2.701  rise   sg13g2_buf_8            eco_clkbuf_231504/X
  clock_insertion: without derates max 2.573 ns, min 1.680 ns
  clock_insertion: PASS max insertion 2.701 ns, at most 3.00 ns

The insertion delay is within the specification's 3.0 ns with 0.30 ns to
spare. The root now reads 0.40 ns against 0.51 ns, and the path from the
root to the entry gate holds five buffers, one a delay buffer, against
nine, three of them delay buffers. The latest register still stands behind a first-round clock leaf
buffer in series (0.31 ns with its wire). The spread from the earliest
to the latest register fell from 1.24 to 1.11 ns, with the earliest at
1.596 ns against 2.136 ns. The layout picture of r56's second-round database is
``r56_routed.png`` (made by ``scripts/layout_png.py``).

The sign-off command then ran on r56's second-round database in full.
Setup is +0.030 ns at slow and hold +0.044 ns at fast, the worst clock
pin reads 128.9 ps at typical and the port-register skew 403 ps (limit
500), and DRC and LVS are clean. It gave SIGNOFF FAIL on two checks:
``u_line_buffer.u_row0_hi.u_macro/A_DOUT[53]`` at 64.37 fF against the
SRAM's 64 fF, a pin that the second round had read under the limit on
the first round's parasitics, and the record check, whose figures are
release 1.2's. d5e0d30 then gave the second round a margin of 2 fF on
SRAM outputs, and r57 ran that round (c7d91d1, the same change on
19ec996) on a copy of r56's build folder: it buffered 7 SRAM pins where
r56's round had buffered 5, the own script read the latest register at
2.701 ns again, and a sign-off run limited to 16 groups (parasitics,
electrical, slack, corners, clocks, constraints, exceptions, SDC,
routing, antenna, placement, structure, equivalence, LVS, grid and IR)
passed them all, with setup +0.026 ns at slow and hold +0.044 ns at fast.

10 What follows
===============

The latest register of r56 is 0.30 ns under the target. A clean clone of
the head through ``make signoff`` is the step that can close the item;
r56 and r57 were built on copies of earlier build folders. Beyond
it, the latest paths of r56 end in a first-round clock leaf buffer in
series and, on the global route, in the line buffer's window and carry
subtrees, whose level-4 buffers drive leaves up to 420 um away on wires
that the tree stage's placement estimate reads as fast.

11 Clean clone
==============

r58, a clean clone of 12b9047 built through both ECO rounds at the
thread counts of r52, r56 and r57, gave r57's second-round database again
(SHA-1 6de38ec0), and the own script read its latest register at
2.701 ns. ``make signoff`` of that clone is release 1.3, and the item
is closed (``r58_release.rst``).
