==========================================================
r33 to r36 Fanout trees and clock gates, to global route
==========================================================

1 Runs
======

Each run is ``make signoff NUM_CORES=8`` (r33b and r34b: ``NUM_CORES=6``)
in a clean clone with an empty HOME. r33 and r33b started from synthesis;
each later run is the same clone advanced to the next commit, so that the
stamps rebuilt only the stages whose inputs changed (named below).

The commits are on the trial branch g11, which was not merged (section 6).

=====  =======  =====================================  ===================
Run    Commit   Change                                 Stages rebuilt
=====  =======  =====================================  ===================
r33    605623d  trees over 128 loads, gate move        all
r33b   9555763  r33 without the gate move              all
r34    d43df27  port nets left out, buffers at loads   placement on
r34b   f00271c  r34 without the gate move              placement on
r35    c40d8a1  Metal5 reserve 10% to 5% in routing    global route on
r36    e4eef51  Metal3 reserve 25% to 15% in routing   global route on
r36    796296e  ECO route with the routing reserves    ECO
r36    f68a6fa  ECO route with no reserve              ECO
=====  =======  =====================================  ===================

2 Clock tree stage
==================

The tree stage's repair, with its 0.15 ns setup and 0.10 ns hold margins,
met both in every run. The own insertion script was run on each tree
database (``4_cts.odb``, placement estimate).

===========================  ======  ======  ======  ======  ======
Figure                       r31     r33     r33b    r34     r34b
===========================  ======  ======  ======  ======  ======
Hold buffers at the tree     956     731     1,433   436     975
Insertion at slow (ns)       4.520   4.614   4.720   \-      \-
Skew at slow (ns)            \-      1.498   \-      \-      \-
===========================  ======  ======  ======  ======  ======

The gate move (``flow/gate_place.tcl``) halved the hold buffers against
the same placement without it (r34 against r34b). It did not lower the
insertion delay: on r33's tree the latest register sits behind 22 delay
buffers (2.4 ns) that the tree builder's latency balancing inserted
(279 on pix_clk), ahead of a lane gate (0.22 ns) and its subtree
(0.50 ns).

3 Global route
==============

All overflows of r33 to r35 lay in the blob-port gap, the 87 um between
the second and third feature memories, through which the 128 blob nets run
to the east edge, and at its west mouth, where the accumulator's clock
subtrees and logic meet them.

- r33 and r33b: 26 and 7 overflows after 60 iterations. Scan enable's new
  tree (8,796 loads) had leaf nets in the gap; r31's chain for it had
  routed. r34 leaves input ports' nets to the resizer and puts each tree
  buffer at its group's load nearest the median.
- r34 and r34b: 2 and 7 overflows. r34's two stayed on Metal5 for the last
  40 iterations (26 tracks wanted where 25 were left at x 1,814 um).
- r35: the first route ended without overflow with Metal5's reserve
  halved. The stage's repair then met setup at -0.199 ns against its own
  0.15 ns margin (worst ``c_q[18]`` of lane 1) and hold from -1.385 ns to
  -0.348 ns (1,250 endpoints at the start, scan hops into lane 1), and its
  incremental route after the hold repair found one overflow in the gap
  (x 1,894 um, 29 wanted where 28 were left). The flow's incremental routes
  do not take ``-allow_congestion``, so the stage stopped.
- r36: Metal3's reserve lowered from 25% to 15% as well (Metal3 is at 37%
  of its capacity over the die).

4 r36 at global route
=====================

r36's first route and both incremental routes ended without overflow, and
the stage passed. Its repair left setup at -0.401 ns against its own
0.15 ns margin (worst ``a_q[18]`` of lane 0) and hold at -0.186 ns against
its 0.10 ns margin (one scan hop into the line buffer's ``rdata[47]``).
The stage's closing report read -1.83 ns and -38.56 ns of TNS at slow
(r31: -1.01 ns and -29.88 ns), on ``lane_slot_cycle`` to
``bx_right_q[15]`` of lane 1:

.. code-block:: text

   u_lane_feed.lane_slot_cycle/CLK                          4.66
   fanout_tree_343/X (third tree buffer)                    6.53
   hold31545, hold31547, hold31332 (dlygate4sd3_1)    3 x 0.7
   g_lane[1].u_lane.bx_right_q[15]/D                       14.56
   capture clock: stage-1 gate GCLK 1.07 ns at 1.67 ns slew, 0.26 pF
   slack                                                   -1.83

The tree took the select from 3.57 ns (r31) to 1.87 ns, but hold repair
put three delay cells (2.2 ns) on the same cone, and the capture clock
still comes late through lane 1's stage-1 gate. That gate was moved, but
its 220 registers span 1,200 by 860 um (x 24 to 1,224 um, y 529 to
1,387 um), and the tree builder put its subtree root 544 um from it
(``4_cts.odb``). No single place for the gate serves such a spread; a
gate cloned for each cluster of its registers would, and was not made.

r36's detailed route ended with 0 violations and no antenna violation.

5 r36's ECO stage and its sign-off without it
=============================================

The ECO stage read sign-off's parasitics of r36's routed database. Before
its edits it read setup -1.640 ns at slow (57 endpoints), hold -0.277 ns at
fast (53 endpoints) and a clock-pin slew of 347 ps at typical on 181 pins
(r28, the same stage of r31's flow: -1.366 ns, -0.418 ns, 520 ps on 135
pins). Its own estimate after the clock leaves, setup and hold repair was
clean, with 646 nets touched. Its incremental global route then found
congestion, and the detailed router refused the guides (DRT-0352), three
times: with the floorplan's layer reserves, with the global-route stage's
(796296e) and with none (f68a6fa). The congested places were not written
out, so the cause is not known; the stage was not tried again, since a
full sign-off after it no longer fitted the session.

``signoff run -D variant=base`` was run on r36's routed database without
the ECO (``--out`` of its own, eight threads, commit f68a6fa):

- slack OPEN: setup -1.640 ns at slow, ``lane_slot_cycle`` to
  ``bx_right_q[15]`` of lane 1, 57 endpoints; hold -0.346 ns at slow and
  -0.277 ns at fast, ``beat_q[94]`` to an SRAM data input of the line
  buffer, 23 and 53 endpoints.
- clocks OPEN: clock-pin slew 347 ps at typical on 146 pins; port-register
  skew 0.628 ns against 0.5 ns (r28: 423 ps, met).
- electrical OPEN: 392 slew, 17 capacitance and 16 fanout misses at slow.
  The worst is again a lane's stage-1 gate: ``g_stage_gate[1]`` of lane 0
  drives 338 fF at 2.13 ns of slew to its subtree root.
- The own insertion script read 4.841 ns on r36's base database with its
  SPEF (r28: 4.869 ns).
- Verdict SIGNOFF FAIL: 26 checks passed, among them DRC (2,539 s),
  LVS, antenna, routing, gate-level runs, equivalence, power (99.997 mW)
  and IR; slack, clocks and electrical were open on their pending rows,
  and record failed because the recorded figures are r31's (setup
  -1.640 against -0.855 ns, hold -0.346 against -0.092 ns, 2,680 excepted
  endpoints against 2,690). Cell area 1,170,800 um2 (r31: 1,165,877).

.. code-block:: text

   SIGNOFF FAIL marabou_dcc (not signed off): 26 passed; failed: record;
   open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

6 Outcome
=========

Against r28, the same stage of the released flow, the trees and the gate
move gave better hold and clock-pin slew but worse setup (-1.640 against
-1.366 ns) and a port-skew miss, and the ECO stage no longer routed. The
gates were moved, but the tree builder still put each wide subtree's root
far from its gate (section 4), so the gate's wire and the late lane clock
stayed. Branch g11 was not merged; release 1.0 (r31) stays the released
design, and main keeps its flow. The fanout trees are worth keeping for the
slot select (3.57 to 1.87 ns) once the lane gates are cloned for each
cluster of their registers, which is the change these runs point to.

The picture of r36's routed database without the ECO stage, with the cells
coloured by top-level unit, is ``r36_routed.png``.
