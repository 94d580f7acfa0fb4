=====================================================================
r37 to r39 Clock tree: branch points at their centres, roots in limit
=====================================================================

1 Cause
=======

``scripts/clock_gates.tcl`` (``make clock-gates``) was run on r31's tree
database (``4_cts.odb``, slow corner, placement estimate). Sixteen clock
gates drive a single subtree root that the tree builder placed 150 to
661 um from them. The worst are the line buffer's gates and the lanes'
first two stage gates, whose registers stand around the line-buffer
macros: the centre of their box falls on a macro, the tree builder's
obstruction handling (its default) moves the root to the nearest free place
outside the macro block, at its east edge (x 1,088 to 1,112 um) or its
north edge (y 1,379 to 1,383 um), and the gate's ``sg13g2_slgcp_1``, the
kit's only size, drives that wire into a ``sg13g2_buf_16``.

================================  ====  ===========  ======  ==============  ====
Gate (r31, tree stage)            Regs  Span (um)    Slew    Latency (ns)    Root
================================  ====  ===========  ======  ==============  ====
line buffer ``window_gate``       384   1136 x 1081  0.801   3.846 .. 4.824  661
line buffer ``carry_gate``        288   1173 x 1081  0.783   3.743 .. 4.806  644
lane 0 stage-1 gate               204   1151 x 699   0.776   3.903 .. 4.604  644
lane 1 stage-1 gate               204   1166 x 605   0.715   3.772 .. 4.728  584
line buffer ``beat_gate``         128   1094 x 850   0.689   4.120 .. 4.757  552
line buffer row1_lo capture gate  64    824 x 291    0.647   4.511 .. 4.775  512
line buffer row0_hi capture gate  64    822 x 276    0.612   4.394 .. 4.707  478
================================  ====  ===========  ======  ==============  ====

Slew is at the gate's GCLK pin (ns), latency the earliest and latest clock
arrival at the gate's registers, root the distance in um from the gate to
the one tree buffer it drives. These are the same gates that r31's
sign-off put at 1.44 ns of slew, and that set its worst setup path
(``runs/r32_fanout_trees.rst``). Each such subtree spread its own registers
over up to 1 ns, and the tree builder's latency balancing then delayed the
other branches to match (277 delay buffers on pix_clk).

2 Trials on r31's placement (r37)
=================================

Each trial ran the flow's tree stage (``do-cts``, with the project's
``flow/cts.tcl`` repair at 4 threads) on r31's ``3_place.odb`` and was read
with ``scripts/clock_gates.tcl``.

- r37a: ``-no_obstruction_aware`` added to ``CTS_ARGS``; branch points stay
  at their centres and the legalizer puts each tree buffer on the nearest
  free site (largest move 176 um).
- r37b: after the stock tree, each gated root farther than 100 um from its
  gate moved next to the gate (19 roots), then the same repair.

========================================  ======  ======  ======
Figure (tree stage, placement estimate)   r31     r37a    r37b
========================================  ======  ======  ======
Worst GCLK slew at a gate (ns)            0.801   0.156   0.209
Latest gated register (ns)                4.824   3.398   4.769
Gated roots 150 um or more from gate      16      0       \-
Delay buffers on pix_clk                  277     182     277
Hold buffers from the repair              956     1,761   863
Worst setup slack (ns)                    -0.729  +0.150  -0.597
Setup TNS (ns)                            -6.518  0.000   -6.104
Worst hold slack (ns)                     +0.093  +0.099  +0.071
========================================  ======  ======  ======

r37b mends the slew but not the balance: the tree had been balanced
against the slow gates, so its other branches keep their delay buffers.
r37a builds the tree on the true places, and the gates' subtrees then
reach their registers between 2.86 and 3.33 ns. Its repair needed more
hold buffers (1,761 on 1,933 endpoints, against 956 on 2,837), and that is
the figure to watch at global route.

r37a was taken into the flow (b791d79) and built in full as r38.

3 Roots over the fanout limit (r39a to r39c)
============================================

r38's global route (``5_global_route.rpt``) kept 16 fanout misses, all
on tree buffers: the root buffer ``clkbuf_0`` of nine lane stage gates,
of the run encoder's pipeline gate, of the labeler's CAM gate and of the
APB hold gate drives 16 level-5 buffers, and that of the labeler's slot
state 32, against the library's limit of 8. The tree builder puts a
buffer on a branch point only where the branch is longer than
``-distance_between_buffers`` (200 um), so a small subtree has none
between its root and level 5.

Each trial ran the tree stage on r38's ``3_place.odb`` at 2 threads and
was read with ``scripts/clock_gates.tcl``. Each over-limit root was cloned
once for each 8 loads, the loads halved along the wider side of their box:

- r39a: copies of the root's own strength (``sg13g2_buf_16``) at the
  centres of their parts;
- r39b: the same copies beside the root;
- r39c: copies beside the root at a half or a quarter of its strength
  (``sg13g2_buf_8`` for two parts, ``sg13g2_buf_4`` for four), so that
  the gate before the root sees the input load of one ``sg13g2_buf_16``.

==========================================  ======  ======  ======  ======
Figure (tree stage, placement estimate)     r38     r39a    r39b    r39c
==========================================  ======  ======  ======  ======
Tree buffers over 8 loads                   16      0       0       0
Worst GCLK slew at a gate (ns)              0.156   0.747   0.433   0.171
Latest gated register (ns)                  3.398   3.469   3.398   3.398
Hold buffers from the repair                1,761   1,906   1,830   1,761
Worst setup slack (ns)                      +0.150  +0.150  +0.135  +0.150
==========================================  ======  ======  ======  ======

r39a stretched the gate's wire to the copies, and r39b still put two or
four ``sg13g2_buf_16`` inputs on the ``sg13g2_slgcp_1``. r39c was taken
into the flow (b5569df).

4 A buffer at the pix_clk pin (r39d, r39e; not taken)
=====================================================

On r38's tree the latest register is 14 cells from the pix_clk pin. The
port's driver (``sg13g2_buf_4`` in the SDC) drives 0.22 pF, the 1.1 mm
wire from the pin on the south edge to the root buffer at the sinks'
centre, and takes 0.49 ns of the 3.40 ns at slow. A ``sg13g2_buf_16`` at
the pin was tried on top of r39c:

- r39d, inserted before the tree: the tree builder skipped every net
  behind the buffer (CTS-0105, "already has clock buffer"); the gates'
  GCLK slew rose to 1.02 ns, the latest register came to 4.889 ns and
  setup to -0.287 ns.
- r39e, inserted once the tree was built: the latest register came to
  3.317 ns (-0.081 ns). The port's share fell from 0.49 to 0.03 ns and
  the pin buffer took 0.14 ns, but the root buffer's stage, which carries
  the wire's resistance, grew from 0.33 to 0.57 ns.

Neither was taken: 0.08 ns leaves the 3.0 ns target out of reach, and a
buffered trunk to the centre would add stages of its own.

5 Slew and capacitance in the ECO stage (r39f, on r38's routed database)
========================================================================

r38's global route ended with 40 slew and 2 capacitance misses after the
stage's own ``repair_design``: SRAM address and data inputs 300 to 550 um
from their drivers (``B_ADDR[6]`` of the feature accumulator's first
macro 0.92 ns against 0.595, driven by a ``sg13g2_buf_4`` with four
antenna diodes on the net), SRAM data outputs driving 85 fF of wire
against 64 fF, and weak drivers of nets that the antenna repair gave four
diodes after ``repair_design`` had run. On sign-off's parasitics of r38's
routed database the ECO stage counted 313 slew and 11 capacitance pins
(all corners). ``flow/eco.tcl`` run on that database with
``repair_design -slew_margin 10 -cap_margin 10`` before the setup and
hold repair resized 125 cells and inserted 11 buffers; its own count fell
to 51 slew and 9 capacitance pins, it touched 475 nets (45 without it),
and their detailed route came to 0 violations in four iterations. The
trial was stopped in its antenna rounds, once r39's own ECO stage was
running the same script. The repair was taken into the flow (9556d72).

6 r38: ``make signoff`` at b791d79
==================================

r38 is ``make signoff NUM_CORES=8`` in a clean clone of b791d79, the tree
of r37a with the flow of r31 otherwise. It was started twice: the first
run was lost with the machine before its verdict, and the figures here are
the second's, made from a clean build folder. The tree stage equalled
r37a's (1,761 hold buffers, setup +0.150 ns at the stage's estimate).
Global route ended with 0 overflow, WNS +0.08 ns and TNS 0 in its closing
report (r27d, the last such report of the flow before r37: -1.01 and
-29.88 ns); detailed route came to 0 violations. The ECO stage read setup
met, hold -0.167 ns on 5 endpoints at fast and 11 clock pins over 140 ps
before its repair, and touched 45 nets.

The sign-off verdict is SIGNOFF FAIL: 25 checks passed, among them DRC,
LVS, routing, gate-level simulation, equivalence, crossings, power and IR
drop; it failed on antenna, slack and record, and left clocks and
electrical open.

- slack: setup +0.084 ns at slow, hold +0.022 ns at fast, both modes met;
  the check failed only because ``signoff/pending`` still held r31's
  slack row, under which nothing failed (removed in a0866c2).
- antenna: one net, ``net25060`` on Metal2 at the scan input of
  ``u_line_buffer.carry_middle_q[32]``, ratio 228 against 200, rerouted
  by the ECO stage after its own check had found nothing.
- clocks: clock-pin slew 198.75 ps at typical on one pin of 8,616,
  ``u_feature_accumulator.history1_record_q[82]``; the ECO stage's leaf
  buffer for it stood beside the tree buffer, 257 um from the pin.
- electrical: 318 slew, 11 capacitance and 16 fanout pins at slow
  (sections 3 and 5).
- record: the figures moved from r31's (setup -0.855 to +0.084 ns, cell
  area 1,165,877 to 1,121,697 um2, power 99.9 to 91.5 mW, wire length
  4.32 to 3.81 m).

Other figures of the sign-off: mean pix_clk arrival 2.556 ns at slow,
port-register skew 0.257 ns, IR drop 0.38%, 0 DRC violations.

The ten worst setup endpoints of r38's ECO database on the sign-off's
slow parasitics (``make paths-final``; cell and wire delay in ns):

=====  ======  =====  =====  ===========================================================================
Slack  Levels  Cell   Wire   Start -> end
=====  ======  =====  =====  ===========================================================================
0.084  21      6.87   0.27   ``u_run_labeler.close_count_q[2]`` -> ``u_feature0.u_macro/A_MEN``
0.209  27      7.86   0.13   ``stage3_second_q`` -> ``u_feature1.u_macro/B_DIN[15]``
0.216  25      6.67   0.23   ``stage3_second_q`` -> ``history1_record_q[50]``
0.225  21      6.87   0.27   ``u_run_labeler.close_count_q[2]`` -> ``u_feature0.u_a_gate`` enable
0.226  21      6.87   0.27   ``u_run_labeler.close_count_q[2]`` -> ``u_feature1.u_a_gate`` enable
0.281  2       0.24   0.02   ``u_feature2.u_macro/B_DOUT[17]`` -> ``u_feature2.b_data_q[17]``
0.285  2       0.26   0.01   ``u_feature1.u_macro/B_DOUT[0]`` -> ``u_feature1.b_data_q[0]``
0.298  21      6.57   0.18   ``hit_history2_q`` -> ``history1_record_q[67]``
0.298  20      6.63   0.27   ``u_run_labeler.close_count_q[2]`` -> ``u_feature1.u_macro/A_MEN``
0.300  4       0.78   0.04   ``u_row1_lo.u_macro/A_DOUT[44]`` -> ``u_row1_lo.rdata[44]``
=====  ======  =====  =====  ===========================================================================

The layout picture of r38's ECO database is ``r38_routed.png``
(``scripts/layout_png.py``), that of r39 ``r39_routed.png``.

Names without a unit are in ``u_feature_accumulator``. The lanes, which
held every miss of r31, no longer appear: the worst paths are now the
feature accumulator's own logic and its SRAM enables, made mostly of
cells.

7 r39: ``make signoff`` at b5569df, ECO stage at a0866c2
========================================================

r39 is ``make signoff NUM_CORES=6`` in a clean clone of b5569df (r38's
flow with the root clones of section 3). Its ECO stage was stopped as it
began, the clone advanced to 9556d72 (section 5) and the stage begun
again; it was stopped once more as it began, the clone advanced to
a0866c2, and the stage run to its end. Before the sign-off began the
clone was advanced to a894ef1 (records and ``runs/signoff.csv`` only).
No input of a stage before the ECO stage changed, so the result is that
of a clean clone of a894ef1. The own checks and the views were started by
hand (``make -k own-checks``, then ``make views``) beside the sign-off,
on the same ECO database, so that they would end in time; ``make
signoff`` runs the same targets after the sign-off. The ``make signoff``
process was stopped while its sign-off command ran, which went on to its
verdict, so make did not run them a second time.

Up to the routed database r39 equals r38 but for the clones: 1,761 hold
buffers at the tree, 0 overflow and WNS +0.04 ns at global route, 0
violations after detailed route.

The ECO stage at a0866c2 read, on sign-off's parasitics of the base
variant: setup -0.132 ns on 2 endpoints, hold -0.112 ns on 24, 14 clock
pins over 140 ps at typical, and 330 slew and 10 capacitance pins (its
own count, every corner). After the clock leaves and ``repair_design``
its count was 64 slew and 8 capacitance pins, and after 71 SRAM pin
buffers 1 and 0. ``repair_design`` took setup from -0.132 ns on 2
endpoints to -0.164 ns on 17; the setup repair then met it on its
estimate, and the hold repair met hold. It touched 726 nets,
whose route took 2,957 s with three antenna rounds (34, 6 and 1 diodes),
and its own extraction afterwards read setup and hold met, the worst
clock pin at 140 ps and 6 slew pins.

Sign-off: SIGNOFF FAIL, 27 checks passed, slack and record failed,
electrical open.

- passed: lock, design, size, bench, coverage, mutants, placement,
  structure, antenna, parasitics, grid, corners, crossings, equiv,
  macros, exceptions, clocks (worst clock pin 140 ps at typical, port
  skew 0.279 ns), constrained, sdc, gatesim, power, routing, rtl, ir, lvs,
  drc (0 violations) and goals.
- slack failed: setup -0.261 ns at slow on 16 endpoints, hold -0.004 ns
  at fast on one (``B_DIN[18]`` of ``u_feature0``), with no pending row.
- electrical open: 16 slew pins at slow (1.158 ns against 1 at
  ``_60367_/A`` and ``place25058/A``), one capacitance pin (``A_DOUT[11]``
  of ``u_feature3``, 67.4 fF against 64), no fanout pin.
- record failed: setup -0.261 against r38's +0.084 ns (within 0.17
  allowed), 2,686 excepted endpoints against 2,692.

Own checks (run by hand, ``make -k own-checks``): scan shift and
four-state passed, gated flops 99.0%, power ratios 10.3% idle and 58.1%
half-width (82.73 mW cells and 11.13 mW SRAM at full load), IR drop
0.38% (VDD) and 0.37% (VSS), MBIST 10,256 cycles with each fault case
detected, and the gate-fault cases rejected their broken inputs. Clock
insertion failed at 3.381 ns (3.220 ns without derates, r38 3.180 ns):
the latest register, ``winner_record_q[51]``, sits behind an ECO leaf
buffer (``sg13g2_buf_8``) that adds 0.25 ns after the tree's own leaf
buffer. ``make views`` wrote the views and their check passed.
The six power-fault cases (power, SRAM, gated, utilization, insertion
and IR) were each rejected as expected. ``make own-checks`` ended with the
insertion check as its only failure.

The ten worst setup endpoints of r39 (``make paths-final``; cell and wire
delay in ns), all from ``u_feature_accumulator.hit_history1_q``:

======  ======  =====  =====  ============================
Slack   Levels  Cell   Wire   End (``history1_record_q``)
======  ======  =====  =====  ============================
-0.261  29      6.92   0.40   bit 26
-0.259  29      7.00   0.40   bit 29
-0.217  29      6.91   0.44   bit 22
-0.212  29      6.86   0.41   bit 25
-0.108  40      7.10   0.19   bit 78
-0.108  39      7.04   0.19   bit 86
-0.088  29      6.77   0.40   bit 28
-0.065  23      6.89   0.34   bit 50
-0.056  40      7.01   0.20   bit 70
-0.036  40      6.99   0.20   bit 68
======  ======  =====  =====  ============================

In r38 the same group's worst path (``hit_history2_q`` to
``history1_record_q[67]``) had 21 cells and +0.298 ns. Paths of 29 to 40
cells point to buffers added on the enable's fanout. ``repair_design``
made 15 more setup misses on the stage's own count, and the setup repair
that followed judged the nets it had changed on placement estimates; the
paths were not read cell by cell before this record was written. The next steps
are to read them, to run ``repair_design`` in the ECO stage with setup
repair after it judged on extracted parasitics, or to keep
``repair_design`` off the nets of paths within a margin of the limit.
