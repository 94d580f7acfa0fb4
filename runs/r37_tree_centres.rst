==========================================================
r37 and r38 Clock tree branch points kept at their centres
==========================================================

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

======================================  ======  ======  ======
Figure (tree stage, placement estimate) r31     r37a    r37b
======================================  ======  ======  ======
Worst GCLK slew at a gate (ns)          0.801   0.156   0.209
Latest gated register (ns)              4.824   3.398   4.769
Gated roots 150 um or more from gate    16      0       \-
Delay buffers on pix_clk                277     182     277
Hold buffers from the repair            956     1,761   863
Worst setup slack (ns)                  -0.729  +0.150  -0.597
Setup TNS (ns)                          -6.518  0.000   -6.104
Worst hold slack (ns)                   +0.093  +0.099  +0.071
======================================  ======  ======  ======

r37b mends the slew but not the balance: the tree had been balanced
against the slow gates, so its other branches keep their delay buffers.
r37a builds the tree on the true places, and the gates' subtrees then
reach their registers between 2.86 and 3.33 ns. Its repair needed more
hold buffers (1,761 on 1,933 endpoints, against 956 on 2,837), and that is
the figure to watch at global route.

r37a was taken into the flow (b791d79) and built in full as r38.
