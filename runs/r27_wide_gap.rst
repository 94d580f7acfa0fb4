====================================================
r27 Wide slope gap: the new RTL's first global route
====================================================

1 Runs
======

r27a was ``make cts NUM_CORES=7`` and ``make route NUM_CORES=7`` in the
main working tree at e08f5f7 (RTL of a1afb25, the flow of r25 with the
line-buffer column moved down to the core's south edge). r27b is r27a
with the gap's middle and the west lane beside the outer macros kept from
the global placer (section 4), run with eight threads. A trial at e08f5f7
with a Metal3 adjustment of 0.15 was stopped once r27a's global route had
passed.

2 Floorplan change
==================

r23 and r25 overflowed where nets between the west lane and the lanes
cross the line-buffer column at the two ends of the slope gap, mostly on
Metal3 (789 of r25's 1,420). The macros block Metal1 to Metal4, so the
gap carries those nets on Metal3 and Metal5, and over the macros only
Metal5 is left. The column stood 183 um above the core's south edge. In
r27 it stands on that edge and the slope gap takes all the height left:
334 um in place of 152. The slope ports take the gap's middle at a 2 um
pitch, and the APB ports move east of the column, between its corridor
and the clock pins (``scripts/floorplan.py``).

3 r27a
======

==========================================  ====================================
Figure                                      r27a
==========================================  ====================================
Synthesized cells                           44,683 (``synth_stat.txt``)
Floorplan utilization                       54.5%
Setup after the tree's repair               -0.376 ns with the 0.15 ns margin
Hold buffers at the tree                    601 (3,430 endpoints under 0.10 ns)
Global route                                0 overflow after 10 extra
                                            iterations, 50 s
Repair after global route                   setup -0.651 ns with the margin,
                                            hold -0.981 ns at the fast corner
Result                                      GRT-0232 in the incremental route
                                            after hold repair: one gcell at
                                            (115.2, 583.2), capacity 25,
                                            usage 26
==========================================  ====================================

The first global route of the new RTL ended without overflow:

.. code-block:: text

   Metal2          397805        167378           42.08%             0 /  0 /  0
   Metal3          637561        249445           39.12%             0 /  0 /  0
   Metal4          580255         87610           15.10%             0 /  0 /  0
   Metal5          789130        104360           13.22%             0 /  0 /  0
   Total          2404751        608793           25.32%             0 /  0 /  0

The stock script then repaired design (284 buffers for 263 slew and 29
capacitance misses) and timing. Setup ended at -0.651 ns with the margin
on 160 endpoints. Hold repair started with 1,364 endpoints under the
margin and a worst of -0.981 ns at ``g_lane[1].u_lane.m5_q[3]`` (scan
input), inserted 417 buffers, and the incremental route after it failed on
the single gcell above, in the west lane beside the gap.

Diagnosis, read from the placed and clock-tree databases:

- **Placement** (``r27_units.png``, a colour a unit). Lane 1 (green)
  was spread over the slope gap, the west lane and the south edge: the
  middle 80% of its cells by x lay between 144 and 1,551 um, and by y
  between 110 and 1,225 um.
  The ingress (orange) stood east of the column, at x = 1,123 to 1,358
  um, not beside the slope ports. The wide gap had given the placer
  262,000 um2 next to the window registers, and it filled it with lane
  logic.
- **Clock tree.** On the placement estimate at the slow corner, pix_clk
  sinks arrived from 0.38 to 5.86 ns, the lanes' from 3.10 to 5.86 ns.
  The latest path ran through 20 root delay buffers (``delaybuf_*``,
  sg13g2_buf_16, 0.10 to 0.15 ns each) before the lane's clock gate.
- **Hold against the estimate.** The worst hold path, from
  ``u_line_buffer.window_middle_q[5]`` to ``g_lane[1].u_lane.m5_q[3]``,
  two registers 16 um apart in the west lane, read +0.273 ns on the
  placement estimate and -0.954 ns on the global routes, at the fast
  corner. The capture clock came 0.50 ns later (1.08 ns at the slow
  corner): the net from the lane's clock gate
  (sg13g2_slgcp_1) to its subtree root was 0.071 pF estimated and
  0.193 pF routed, gate and root standing 314 um apart. The launch clock
  came 0.71 ns earlier; its leaf buffer stood at x = 36 um, 160 um west
  of the register.
- **Setup** at the tree: the worst path (-0.509 ns on the func SDC with
  ideal clocks, as ``make paths`` reads it) ran 40 levels from
  ``u_run_labeler.win_head_q[0]`` to ``u_run_encoder.head_walk_q[6]``;
  3.2 ns of its 8.3 ns were in the 15 buffers that placement and repair
  had put on it.

An inclusive placement region for the lanes (``odb::dbRegion_create``,
INCLUSIVE, east of the column) stopped the global placer with GPL-0301
(utilization 524%) and was not used.

4 r27b
======

The gap's middle (between 200 um pockets at its ends, for the ingress and
the beat register in the west and the window and carry registers in the
east) and the west lane beside the outer macros and their channels are
soft placement blockages (ac4e8e7; the run was started from the same
content before it was committed). Lane 1 then drew together in the south
of the lane area and lane 0 stood in the middle; 10% of lane 1 stayed in
the gap's pockets and the northwest corner. The ingress still stands east
of the column.

The hold repair at r27b's tree needed 2,808 buffers, against r27a's 601,
and still ended at -0.334 ns on the scan input of
``g_lane[1].u_lane.m4_q[8]``: the chains, stitched by location, join
registers of clock subtrees that arrive far apart. Section 5 gives how
far r27b got.

5 r27b's global route
=====================

Overflowing gcells in the router's reports (``congestion-N.rpt``):

=====  ====  ====  =====
Run    10    20    30
=====  ====  ====  =====
r27a   0     \-    \-
r27b   436   424   1,504
=====  ====  ====  =====

r27b was stopped at the 32nd iteration. Its overflow lay in the 40 um
strip between the line-buffer column and the run rows and, by the 30th
iteration, over the run-row macros and the upper line-buffer macro on
Metal5 (``r27b_congestion.png``): with the west lane beside the outer
macros closed, the cells left in the northwest corner (labeler and part of
lane 1) reach the rest of the block only through that strip or over the
macros. Its flow check also found the row under the keep-out without VSS
(PSM-0069), which 5234ddc blocks.

6 r27c and r27d
===============

Two trials were started side by side from clean worktrees with five
threads each, one change each against r27b:

- r27c (branch g4, 8624047): only the gap's middle kept from the placer;
  the west lane open again. Lane 1 spread again (the middle 80% of its
  cells by x between 110 and 1,389 um), and the tree's hold repair needed
  2,948 buffers. It was stopped in global routing's pin access.
- r27d (branch g5, 9e28f86; main 7b70358): r27b with the northwest corner,
  west of the run rows and above the column, kept from the placer as well
  (``r27d_units.png``). Both lanes stand together east of the column,
  lane 1 in the south (y from 91 to 696 um for the middle 80%), and the
  corner is empty.

=============================  =============  ==========  =============
Figure                         r27a           r27b        r27d
=============================  =============  ==========  =============
Setup after the tree's repair  -0.376 ns (m)  \-          +0.061 ns (m)
Hold buffers at the tree       601            2,808       956
Overflow, first route          0 (10 its)     1,504 (30)  0 (11 its)
Metal2 / Metal3 usage          42.1% / 39.1%  \-          38.5% / 35.6%
=============================  =============  ==========  =============

(m): the repair's own figure with its 0.15 ns setup margin, on the
placement estimate. The tree's repair left r27d with 0 hold endpoints
under the 0.10 ns margin. Section 8 gives where r27d stood when this
record was last written.

r27d went on through the whole global-route stage, the first build of
the new RTL to do so (``5_1_grt.odb`` written after 27 minutes):

- repair_design: 270 buffers on 279 nets;
- repair_timing: 667 endpoints under the 0.15 ns margin at the start,
  +0.007 ns with the margin at its end;
- hold: 1,089 endpoints under the 0.10 ns margin, 34 buffers, one endpoint
  left at -0.138 ns with the margin (``u_line_buffer.u_row1_hi.rdata[47]``,
  scan input, from the APB side's ``read_hold[21]``);
- the stage's closing report (``5_global_route.rpt``, after the
  incremental routes) reads setup at -1.01 ns (TNS -29.88 ns) and pix_clk
  at 9.52 ns at least: ``u_lane_feed.lane_slot_cycle`` to
  ``g_lane[0].u_lane.by_middle_q[16]``, 1.7 ns in the select's buffer
  tree and 7 ns of lane arithmetic, launched at 4.5 ns of clock latency.

Its detailed route was then started again with 14 threads from
``5_1_grt.odb`` (ORFS ``do-5_2_route``). It ended its first iteration
with 6 violations and its second with 0, 22 minutes in; the antenna
repair round after it (one net) was still running when this record was
last written, so no final database, GDS or sign-off run of r27d exists.

7 The tree's padding
====================

On r27a's tree (placement estimate, slow corner), 400 of 8,629 clock
sinks have no root delay buffer on their path; the others have 1 to 32,
most 27 or 28. The latest sinks without padding are the line buffer's
carry registers, at 5.41 ns: seven trunk levels (1.57 ns), a leaf buffer
0.66 ns away from the carry gate, the gate itself (sg13g2_slgcp_1, 0.72
ns into 0.108 pF), and nine levels of its subtree, two of them over 0.37
ns of wire. Every other branch is padded towards that subtree.

A trial on branch g6 (be1949a, not in the flow) moved each of the 172
clock gates to the median of its registers before the tree, 278 um on
average, and built the tree on r27a's placement with the flow's options:

==========================================  =========  ===========
Figure                                      as placed  gates moved
==========================================  =========  ===========
Latest pix_clk sink (ns)                    5.655      5.533
Earliest pix_clk sink (ns)                  2.476      2.344
Carry register ``carry_middle_q[23]`` (ns)  5.354      5.156
Root delay buffers                          371        393
==========================================  =========  ===========

The gates' places account for about 0.1 to 0.2 ns; the depth of the
subtrees and the trunk account for the rest. The insertion target stays
pending.

8 Next
======

- r27d, the floorplan on main from 7b70358, is the base for the next
  run: finish it to GDS, run ``make signoff`` on it, and then take setup
  (the lane feed's slot select into the lane arithmetic, -1.01 ns at
  global route) and the tree.
- The placement of the lanes and of the ingress, and the clock gates
  standing apart from their subtrees, are the causes to fix before the
  tree: hold the clock gates with their registers, and give the ingress
  its place by the slope ports (specification 6.3).
- The tree pads to its slowest branch with a chain of root delay buffers;
  the insertion target stays pending.
- The labeler to encoder path needs an RTL look (40 levels).
