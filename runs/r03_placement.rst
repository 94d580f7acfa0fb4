==============================================
r03 Placement of the full design
==============================================

1 Run
=====

``make ci`` at commit 279dacb in a clean clone, as CI runs it: synthesis,
the generated floorplan, scan replacement and stitching, global and
detailed placement, then ``make paths`` on the placed database. Func mode,
slow_1p08V_125C, ideal clocks, 5% derates and 0.25 ns setup uncertainty.

2 Result
========

The floorplan generator and the placement reports give the figures below.

==============================  ======================
Figure                          Value
==============================  ======================
Die                             2,516.2 x 1,935.4 um
Floorplan utilization           53.0%
Worst setup slack               -0.18 ns
Total negative slack            -0.95 ns
Scan chains (flip-flops)        214, then 1,075 or 1,076 x 7
Floorplan check                 pass
Early sign-off                  PARTIAL (lock, sdc, constrained, exceptions pass)
==============================  ======================

The worst paths all run from the labeler into the run encoder:

.. code-block:: text

     slack levels  from_unit        to_unit          endpoint
    -0.175     34  u_run_labeler    u_run_encoder    u_run_encoder.run_peak[15]$_DFF_P_/D
    -0.174     36  u_run_labeler    u_run_encoder    u_run_encoder.run_sum[15]$_DFF_P_/D
    -0.123     34  u_run_labeler    u_run_encoder    u_run_encoder.run_sum[12]$_DFF_P_/D

3 Diagnosis
===========

The labeler's ``run_ready`` depends in the same cycle on the offered run's
columns, through the head of its lookup window (``win_head_q``), a buffer
chain of about 1 ns and a ripple compare. The encoder then uses it to pop
its queue and to enable every accumulator register. The slack is within
the 5% of the period that the trial allows, and the fix is to take the
compare off the ready path: accept the run into a register of the labeler
and decide it there, so that ``run_ready`` comes from a flip-flop.

The early sign-off notes that both reset pins are timed by their
``set_max_delay`` alone. The picture ``placed.png`` shows the logic packed
into the middle of the core, which r05 found too dense to route.
