==============================================
r31 Release 1.0 run
==============================================

1 Run
=====

r31 is ``make signoff NUM_CORES=8`` in a clean clone of e35a45a with an
empty HOME, the first run with the ECO stage inside ``make signoff``. The
clone was advanced to 64b3e62 and then 2193c08 while the detailed route
and the ECO stage ran. The commits in between change only documents,
records, ``scripts/worst_paths.tcl`` and ``signoff/pending``; none of them
is an input of a flow stage, so the build is the one a clean clone of
2193c08 gives. The sign-off command read ``signoff/pending`` of 2193c08.

Synthesis, placement and the tree equalled r28's (same database hashes
after detailed placement and after the tree). The global-route stage took
23 minutes and its closing report equalled r28's (setup -1.01 ns). The
antenna repair with a 30% margin after it found nothing more to repair,
and the detailed route (28 minutes) again ended with the one scan net over
the antenna rule after its two diode rounds.

The ECO stage then touched 850 nets (85 clock leaf buffers, 228 hold
buffers and the setup edits), routed 854 nets to 0 violations in 952 s,
cleared the antenna net in its own repair round and took 1,061 s in all.

2 Sign-off
==========

The verdict was SIGNOFF OPEN: 26 checks passed, and slack, clocks,
electrical and record failed only on their pending rows. Antenna, DRC,
LVS, routing, gate-level simulation, equivalence, crossings, power and IR
drop passed.

=================================  ====================  ====================
Check                              r28 (base)            r31 (ECO variant)
=================================  ====================  ====================
Setup at slow                      -1.366 ns, 57         -0.855 ns, 52
Hold at slow                       -0.418 ns, 64         -0.071 ns, 3
Hold at fast                       -0.172 ns, 87         -0.092 ns, 5
Clock-pin slew at typical          520 ps, 135 pins      158 ps, 4 pins
Slew / capacitance / fanout, slow  403 / 12 / 16         403 / 12 / 16
Antenna                            1 net                 pass
Port-register skew, pix_clk        0.425 ns              0.423 ns
IR drop VDD / VSS (sign-off)       0.42% / 0.40%         0.42% / 0.40%
Power, workload at typical         99.1 mW               99.9 mW
DRC (time), LVS                    clean (2,059 s)       clean (2,048 s)
Record                             7 figures off         7 figures off
=================================  ====================  ====================

The record check compares with r13's figures in ``runs/signoff.csv``. A
second sign-off run of the same database with ``--record`` then wrote
r31's 15 figures there. It gave the same checks and figures, and failed
only on the pending row for the record, under which nothing failed any
more; the row was removed.

3 Worst endpoints
=================

The ten worst setup endpoints at slow, func mode, on sign-off's
parasitics (``make paths-final``'s script, cell and wire delay in ns):

.. code-block:: text

    slack levels  cell  wire  startpoint -> endpoint
   -0.855   29    7.13  0.14  g_lane[1].u_lane.c_center_q[0] -> g_lane[1].u_lane.c_q[18]
   -0.791   30    7.99  0.23  u_lane_feed.lane_slot_cycle -> g_lane[1].u_lane.a_bottom_q[16]
   -0.756   31    7.96  0.20  u_lane_feed.lane_slot_cycle -> g_lane[0].u_lane.bx_center_q[16]
   -0.747   29    7.93  0.23  u_lane_feed.lane_slot_cycle -> g_lane[1].u_lane.a_bottom_q[14]
   -0.725   29    7.93  0.23  u_lane_feed.lane_slot_cycle -> g_lane[1].u_lane.a_bottom_q[15]
   -0.621   34    7.93  0.17  u_lane_feed.lane_slot_cycle -> g_lane[0].u_lane.by_middle_q[16]
   -0.556   34    7.89  0.17  u_lane_feed.lane_slot_cycle -> g_lane[0].u_lane.by_middle_q[15]
   -0.539   31    7.75  0.20  u_lane_feed.lane_slot_cycle -> g_lane[1].u_lane.bx_right_q[15]
   -0.499   29    7.65  0.23  u_lane_feed.lane_slot_cycle -> g_lane[1].u_lane.a_bottom_q[13]
   -0.488   26    7.83  0.18  u_lane_feed.lane_slot_cycle -> g_lane[0].u_lane.by_bottom_q[13]

As in r28, every miss is in the lanes' first two stages, ripple adders of
26 to 34 cells. The hold misses left are SRAM data inputs of the line
buffer and one scan hop into its read register.

4 Own checks and views
======================

``make own-checks`` ran on the ECO variant's database. Scan shift (eight
chains, 214 and 1,200 to 1,201 flops), four-state on both netlists, the
gate-fault cases, power ratios (idle 11.7% and half width 58.6% of full
load's 91.28 mW of standard cells, SRAM 11.13 mW, no SRAM enabled without
an access), IR drop by workload (0.43% VDD and 0.41% VSS at full load),
MBIST on the routed netlist (10,256 cycles, every injected fault in its
own macro) and gated flops (99.0%) passed, and the utilization report
read 60.5% with macros, which has no limit. The insertion
check failed at 5.139 ns against 3.0 ns; the ECO stage's leaf buffers add
0.22 ns to the latest branch (``u_line_buffer.u_row1_hi.rdata[45]``).
``make own-checks`` stopped there, so the power-fault cases did not run.
They were run afterwards on the same ECO database
(``tests/cases/power_faults/run.sh`` with r31's ECO results and placed
database), and all six broken inputs were rejected:

.. code-block:: text

   gated: rejected as expected: gated_flops: FAIL 6793 of 8616 flops gated, 78.8%, under 90%
   insertion: rejected as expected: clock_insertion: FAIL max insertion 7.900 ns is over 3.00 ns
   ir: rejected as expected: ir_workloads: FAIL full load VDD drop 4.44%, at most 1.6% (5.55% at 1.25 times the power, at most 2.0%)
   power faults: 6 passed, 0 failed

``make views`` then built every view and its agreement check passed.
``make signoff`` ended with exit status 1 because of the insertion check.

The picture of the routed ECO variant is ``r31_routed.png``.
