==============================================
r29 Slot-cycle copies, judged at global route
==============================================

1 Cause
=======

In r27d (7b70358) 81 endpoints missed setup at the global-route stage's
closing report, and all but eleven started at ``u_lane_feed.lane_slot_cycle``.
That one register selects the window of all six lane rows in the line
buffer (576 multiplexer selects). Its buffer tree took 1.7 ns before
about 7 ns of stage-1 subtraction:

.. code-block:: text

   u_lane_feed.lane_slot_cycle$_DFF_PN0_/Q     4.88
   place25179/X (sixth buffer of the tree)     6.56
   g_lane[0].u_lane.by_middle_q[16]/D         13.68   slack -1.01

2 Change
========

The trial (branch g9, c4f927d, not merged) gives the lane feed one copy of
the slot-cycle register for each lane row, with the same gated clock,
reset and input, kept apart in synthesis by ``keep`` on each
``always_ff``. The line buffer selects each row by its own copy. An
assertion checks that the copies agree; a copy loaded with the inverted
cycle fails it in all five front-end unit cases. Sign-off's bench,
coverage (100% lines, 99.50% branches) and mutants (86.7% all, 80%
control) passed, and the front-end unit benches passed in both lane
configurations. Synthesis gave 45,947 cells and 8,621 flops (44,683 and
8,616 before), the netlist holding six copies.

3 Result
========

The build ran from synthesis through the global-route stage with the
floorplan and flow of 1260a6b, four threads. Global routing ended without
overflow. The stage's closing report was worse:

==========================  ==============  ==============
Figure                      r27d            r29
==========================  ==============  ==============
WNS at slow (ns)            -1.01           -1.87
TNS at slow (ns)            -29.88          -38.40
Repair's own WNS (ns)       +0.007 (m)      -0.653 (m)
Worst endpoint              by_middle_q     bx_left_q
==========================  ==============  ==============

(m): with the repair's 0.15 ns setup margin, before the antenna repair
and the closing report.

The worst path starts at copy 5 and reaches the lane's logic through
eleven buffers in series, 4.4 ns from the copy's output. The placement's
fanout repair split each copy's 96 loads into a chain of buffers driving
seven or eight loads each, not a tree. Two hold delay cells
(``sg13g2_dlygate4sd3_1``, 0.75 ns each) from hold repair sit
on the same path:

.. code-block:: text

   u_lane_feed.lane_slot_cycle[5]$_DFF_PN0_/Q  5.11
   place25426/X (eleventh buffer)              9.56
   hold31947/X (sg13g2_dlygate4sd3_1)         10.83
   hold31948/X (sg13g2_dlygate4sd3_1)         11.87
   g_lane[1].u_lane.bx_left_q[16]/D           14.35   slack -1.87

The copies therefore did not remove the select's delay; the buffering of
each copy's net did worse than that of the single register. The change was
not merged. The hold cells point at the clock of the lanes' first stage,
whose gate stood far from its registers (run r30).
