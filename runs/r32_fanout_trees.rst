=====================================================
r32 Fanout trees and the causes of r31's worst paths
=====================================================

1 What r31's two worst paths are made of
========================================

Both paths were read with ``report_checks`` on r31's ECO database
(``eco/6_final.odb``) with sign-off's slow-corner SPEF and the func SDC,
with clock pins' slew and load shown.

``c_center_q[0]`` to ``c_q[18]`` of lane 1 (-0.855 ns). The launch clock
arrives at 4.454 ns and the capture clock at 3.489 ns: 0.97 ns of skew
against the path. The launch register sits behind the lane's stage-1 clock
gate, whose ``sg13g2_slgcp_1`` drives 0.280 pF at 1.436 ns of slew
(1.146 ns of delay); the capture register sits behind the stage-2 gate,
which drives 0.112 pF (0.591 ns). The data path itself is 7.85 ns, with a
hold buffer (0.58 ns) at the launch register's output. In the synthesized
netlist with ideal wires the same logic takes 4.05 ns (34 cells).

.. code-block:: text

   clock network delay, launch   4.454   (stage-1 gate GCLK  1.146, slew 1.436)
   clock network delay, capture  3.489   (stage-2 gate GCLK  0.591, slew 0.578)
   g_lane[1].u_lane.c_q[18]/D   12.302   slack -0.855

``lane_slot_cycle`` to ``a_bottom_q[16]`` of lane 1 (-0.791 ns). The slot
select reaches its 759 loads through the placement's buffers: 13 in series
on this path, 3.57 ns, then a hold delay cell (0.79 ns).

.. code-block:: text

   u_lane_feed.lane_slot_cycle$_DFF_PN0_/Q   4.581
   place25284/X (13th buffer in series)      8.149
   hold31535/X (sg13g2_dlygate4sd3_1)        9.896
   g_lane[1].u_lane.a_bottom_q[16]/D        12.798   slack -0.791

The records of r28 and r31 named the lanes' adders (26 to 34 levels) as the
cause. The adders are long, but these two readings put most of the miss on
the clock gates' wires and on the select's buffer chain.

2 Where the chain comes from
============================

The global-placement log of r31 shows the placer's first timing-driven
round repairing 496 fanout violations at an overflow of 0.634 and keeping
the 4,882 buffers it inserted. The resizer meets the fanout limit of 8 by
splitting off eight loads at a time: each buffer drives seven loads and the
next buffer. Read on r31's ``3_3_place_gp.odb``, the select's tree was 18
buffers deep.

3 Trials on r31's global placement
==================================

Each trial starts from r31's ``3_2_place_iop.odb`` or ``3_3_place_gp.odb``,
runs the flow's placement and placement repair (``do-3_3_place_gp``,
``do-3_4_place_resized``) with the flow of 3033999 at four threads, and is
read with placement parasitics and ideal clocks (WNS and TNS at slow).

==============================================  ===========  =======  ========  ========
Trial                                           Select tree  WNS      TNS       Buffers
==============================================  ===========  =======  ========  ========
r31 as built (stock)                            18 deep      -0.72    -2.95     6,329
Gain buffering before placement (gain 4)        18 deep      -0.80    -10.87    6,754
Trees after placement, nets over 32 loads       4 deep       -0.96    -26.90    6,134
Trees after placement, nets over 128 loads      4 deep       -0.72    -3.02     6,174
==============================================  ===========  =======  ========  ========

Gain buffering (``repair_design -pre_placement -buffer_gain 4``, run right
after the placer's own ``remove_buffers``) inserted 3,646 buffers on 2,844
nets and left the placer no fanout to repair, but its tree for the select
was as deep as the chain.

``flow/fanout_tree.tcl`` (branch g11) removes the buffers under each wide net and builds
a tree from the loads' places: halves across the longer side of the box
until a group holds at most eight, a buffer at each group's median, and the
same again on the buffers. With a threshold of 32 loads it rebuilt 70 nets;
the labeler's nets of 35 to 100 loads then lost the direct connection that
the chain gives its nearest seven loads, and ``commit_count_q`` fell to
-0.96 ns. With 128 it rebuilt 14 nets, and slack stayed at r31's figure: scan
enable from its port buffer (8,796 loads, four levels), the pixel reset
after the gate behind its synchronizer (618), the select (759), the line buffer's read
parity (513), the run encoder's ``head_q[0]`` (346), the accumulator's two
hit histories and queue read, the MBIST value, and five decoded nets
(129 to 333 loads) whose drivers synthesis left unnamed.

4 Decision
==========

The trial branch g11 took the trees at 128 loads (605623d) together with
r30's clock gate move (``flow/gate_place.tcl``), the cause of the first
path, and judged both in full builds, r33 to r36
(``r33_r36_trees_and_gates.rst``). Gain buffering was not kept. The branch
was not merged.
