==============================================
r28 First sign-off of the new RTL, and its ECO
==============================================

1 Run
=====

r28 is ``make signoff NUM_CORES=8`` in a clean clone of 1260a6b with an
empty HOME: the RTL of a1afb25 and the floorplan of r27d. It built to GDS
without the ECO stage, which ``make signoff`` did not yet run. Its global
route ended without overflow and its closing report equalled r27d's
(setup -1.01 ns, TNS -29.88 ns). The detailed route reached 0 violations;
the antenna rounds after it then rerouted the design five times for one
net and left it as it was.

The sign-off command returned SIGNOFF FAIL: 25 checks passed, antenna and
record failed, and slack, clocks and electrical stayed open on their
pending rows. Bench, coverage, mutants, gate-level simulation, equivalence,
crossings, DRC, LVS, routing, power and IR drop passed.

=================================  =========================================
Check                              r28 (1260a6b, base variant)
=================================  =========================================
Setup at slow                      -1.366 ns, 57 endpoints, TNS -23.39 ns
Hold at slow / typical / fast      -0.418 / -0.234 / -0.172 ns (64 / 66 / 87)
Clock-pin slew at typical          520 ps, 135 of 8,616 pins over 150 ps
Slew at slow                       403 pins over; 1.948 ns worst
Capacitance at slow                12 pins (SRAM data outputs), 82.5 fF
Fanout                             16 tree roots, up to 32
Antenna                            1 net (Metal2 ratio 261 against 200)
Record                             7 figures off r13's (new RTL)
Power, workload at typical         99.1 mW
IR drop                            0.42% VDD, 0.40% VSS
DRC, LVS                           clean (DRC 2,059 s)
=================================  =========================================

The antenna net is ``net25060`` at ``u_line_buffer.carry_middle_q[32]/SCD``,
a scan hop. The record check compares with ``runs/signoff.csv``, which
still holds r13's figures on the RTL of b8f8d7e.

2 Worst endpoints
=================

The ten worst setup endpoints at slow, func mode, on sign-off's
parasitics (``scripts/worst_paths.tcl``, cell and wire delay in ns):

.. code-block:: text

    slack levels  cell  wire  startpoint -> endpoint
   -1.366   29    7.60  0.07  g_lane[1].u_lane.c_center_q[0] -> g_lane[1].u_lane.c_q[18]
   -1.093   31    8.37  0.24  u_lane_feed.lane_slot_cycle -> g_lane[0].u_lane.bx_center_q[16]
   -1.000   34    8.43  0.15  u_lane_feed.lane_slot_cycle -> g_lane[0].u_lane.by_middle_q[16]
   -0.934   34    8.38  0.15  u_lane_feed.lane_slot_cycle -> g_lane[0].u_lane.by_middle_q[15]
   -0.858   30    8.18  0.23  u_lane_feed.lane_slot_cycle -> g_lane[1].u_lane.a_bottom_q[16]
   -0.841   29    8.15  0.24  u_lane_feed.lane_slot_cycle -> g_lane[1].u_lane.a_bottom_q[14]
   -0.832   30    8.26  0.14  u_lane_feed.lane_slot_cycle -> g_lane[0].u_lane.by_middle_q[12]
   -0.789   29    8.13  0.23  u_lane_feed.lane_slot_cycle -> g_lane[1].u_lane.a_bottom_q[15]
   -0.704   28    7.98  0.23  u_lane_feed.lane_slot_cycle -> g_lane[0].u_lane.bx_center_q[13]
   -0.704   23    8.09  0.19  u_lane_feed.lane_slot_cycle -> g_lane[0].u_lane.by_middle_q[13]

Every miss is in the lanes' first two stages: the slot select's buffer
tree into the stage-1 differences, and the stage-2 sum of three 17-bit
differences. Both are 23 to 34 levels of cells, because ABC's area script
maps the adders as ripple chains. Its delay target is not read by either
of the kit's ABC scripts: synthesis at 5,500 and 2,800 ps gave a netlist
identical to 8,510 ps, so the period cannot steer it (e35a45a).

The hold misses at slow are scan hops from the line buffer's window
registers into the lanes' first stage, and those at fast are SRAM data
inputs. The slew misses at slow start at the lanes' stage clock gates: the
placer left each gate up to 660 um from its registers, and the gate's
``sg13g2_slgcp_1``, the kit's only size, drives that wire alone (1.9 ns).

3 ECO stage on the same layout
==============================

r27d's routed database (branch g5, 9e28f86, the same floorplan and RTL
and the same sign-off figures as r28) was repaired by ``flow/eco.tcl`` as
``make eco`` runs it, with the net limit raised to 1,200. The first try,
at the old limit of 600, stopped with 852 nets touched.

==========================  ====================  ====================
Edit                        Count                 Note
==========================  ====================  ====================
Clock leaf buffers          85 on 61 nets         sg13g2_buf_8
Setup                       49 sized up, 5        \-
                            buffers, 5 swaps
Hold buffers                228                   \-
Nets touched, routed        852, 856              0 violations
Antenna rounds              1 (5 nets, 7 diodes)  0 left
ECO stage time              1,461 s               routing 1,336 s
==========================  ====================  ====================

Sign-off on the result (``--only parasitics,timing,antenna,routing``):

=================================  ====================  ====================
Check                              Before (r28)          After the ECO
=================================  ====================  ====================
Setup at slow                      -1.366 ns, 57         -0.923 ns, 50
Hold at slow                       -0.418 ns, 64         -0.055 ns, 3
Hold at fast                       -0.172 ns, 87         -0.092 ns, 3
Clock-pin slew at typical          520 ps, 135 pins      158 ps, 4 pins
Slew at slow                       403 pins              401 pins
Antenna                            1 net                 pass
Routing                            pass                  pass
=================================  ====================  ====================

The repair's own estimate read setup and hold met; the flow's extraction
after it read -0.613 ns. The remaining setup misses are the same lane
paths, about 0.4 ns shorter (``c_center_q[0]`` to ``c_q[18]`` at
-0.923 ns, then the slot select at -0.80 ns). The ECO cannot shorten a
29-level adder by 0.9 ns with sizing. DRC, LVS and the other groups were
not run on this result.

4 Clock gates at their registers (r30)
======================================

Trial r30 (branch g10, on r28's placement, four threads) moved each of
the 172 clock gates to the median of its registers before the tree
(``flow/gate_place.tcl`` of the g6 trial), 204 um on average. At the tree
the repair needed 83 hold buffers in place of 956, and setup stood at
+0.124 ns with the 0.15 ns margin (r27d: +0.061 ns). The global-route
stage then stopped in repair_design's incremental route with GRT-0183
(heap underflow during 3D maze routing) on a net that the repair had
created. There was no time for another attempt before the release run,
so the change was not merged.

5 Decisions
===========

- The ECO stage became the last stage of ``make signoff`` (392b069), and
  sign-off, the own checks and the views read its database.
- The antenna rule is repaired with a 30% margin after the global route,
  and the detailed route makes two diode rounds at most (5f3c0a4).
- The slot-cycle copies (r29) and the gate move (r30) were not merged.
- The setup misses need faster adders in the lanes' first two stages (a
  parallel-prefix map, or a stage split); the slew and hold misses need
  the clock gates at their registers with a global route that completes.
