=======================================================================
r41 ECO stage: antenna diodes as loads, estimates with the flow's wires
=======================================================================

1 Cause of r39's setup loss
===========================

r39's routed database before the ECO stage (``base/6_final.odb``) and
after it (``eco/6_final.odb``) were timed in OpenROAD at the slow corner,
each on sign-off's slow parasitics of that database, with the functional
SDC and propagated clocks (a session of its own, not a project script).
The path to ``u_feature_accumulator.history1_record_q[26]`` read
+0.201 ns before the stage and -0.261 ns after it, as sign-off did.

========================================  ================  ==============
Path from ``hit_history1_q``              before (base)     after (ECO)
========================================  ================  ==============
Slack to ``history1_record_q[26]``        +0.201 ns         -0.261 ns
Loads of ``place26247`` (sg13g2_buf_4)    7 and 10 diodes   3
Stage after ``place26247``                place26232        fanout30392
========================================  ================  ==============

The net of ``place26247`` had 7 loads and 10 antenna diodes, in pairs
beside five of its loads, from the global-route stage's antenna rounds. The Liberty
fanout limit is 8, and ``repair_design`` counts the diodes as loads, while
sign-off leaves diodes aside. The ECO stage's ``repair_design`` therefore
split the net and put ``place26246``, two more buffers and five diodes
behind a new ``fanout30392``, an ``sg13g2_buf_2`` at (1,910, 941) um that
drove 175 fF; the path then ran through it and three buffers 300 to 650 um
apart, and 16 endpoints fell below zero. The second net the stage split
(``place24779``, 8 loads and a diode) holds no path within 0.1 ns.

The stage's own figures missed it for a second reason: the nets that a
repair changes are estimated, and the stage estimated them with the
platform's wire values instead of the flow's (``flow/layer_rc.tcl``, set
against sign-off's slow parasitics, 15% more capacitance and 20 ohm via
cuts). Three flop outputs into 350 um wires (``u_line_buffer.u_row0_hi``
``rdata[18]`` and ``rdata[24]``, ``u_row1_lo`` ``rdata[19]``) read
1.10 to 1.16 ns of slew on the base database; the stage resized one of
their loads, judged the net anew on the low estimate and left it, and
sign-off read the same 1.10 to 1.16 ns against 1.

2 Change
========

- Nets whose fanout is over the limit only with their diodes lose the
  diodes before the stage reads its parasitics; the antenna repair after
  routing puts back those that the new wires need. The stage counts fanout
  on the database, diodes aside, in its FLW-0924 lines.
- The highest-numbered diodes take the removed diodes' names: the antenna
  repair names a new diode after the count of diodes, and with a gap it
  made a name that was taken and stopped with signal 11
  (``RepairAntennas::setDiodeLoc``, trials r41 and r41b, about 35 minutes
  each).
- Estimates use ``flow/layer_rc.tcl``.
- Margins: slew and capacitance 10% to 15%, setup 0.05 to 0.1 ns, hold
  0.02 to 0.05 ns.

3 r41c: first round with the change
===================================

r41c ran ``flow/eco.tcl`` as committed at 021af42 on r39's routed base
database (b5569df, the same bits as a clean clone of 021af42 builds: run
r42's ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.def`` and
``6_final.v`` have the same MD5 sums), and sign-off (``signoff run
-D variant=eco --record``) judged it.

======================================  ==============  ==============
Figure                                  r39             r41c
======================================  ==============  ==============
Diodes removed, nets                    \-              14, 2
Nets touched by the stage               726             953
Setup at slow, worst (endpoints)        -0.261 (16)     -0.048 (1)
Hold at fast                            -0.004 (1)      met
Slew pins over, slow / typical / fast   16 / 0 / 0      13 / 1 / 1
Capacitance pins over                   1               0
Clock-pin slew at typical (limit 150)   140 ps          198 ps (3 pins)
======================================  ==============  ==============

- The one setup miss runs from ``hit_history1_q`` to
  ``history1_record_q[34]`` through ``hold30523``, an
  ``sg13g2_dlygate4sd3_1`` (0.69 ns) that the stage's hold repair put on
  a setup path it judged on estimates.
- Three flop outputs of the line buffer (``u_row0_hi`` ``rdata[24]`` and
  ``rdata[18]``, ``u_row1_lo`` ``rdata[19]``, all ``sg13g2_sdfrbpq_1``)
  still drive 350 um wires at 1.09 to 1.20 ns, and four SRAM inputs read
  0.60 to 0.63 ns against 0.595. repair_design left them: on its estimate
  they were within the limit.
- ``repair_design`` resized the capture register ``u_row1_hi``
  ``rdata[52]`` to ``sg13g2_sdfrbpq_2``; it moved 8 um in legalization, its
  clock leaf net was routed again, and three registers on that net read
  198 ps at typical.

4 r43: a second round on r41c's database
========================================

The first round judges each net it changes on a placement estimate, and
every miss of section 3 sat on such a net. A second round
(``flow/eco_final.tcl``, variant ``eco2``) reads sign-off's parasitics of
the first round's database, so it starts from sign-off's own view, and
changes only what that view shows. It runs no ``repair_design``.

- r43 (fcd7f3d) sized the drivers first: the drivers of the four SRAM
  pins went up one size, the pins were then judged on an estimate of the
  resized nets, and none was buffered. It was stopped in its detailed route.
- r43b (46cd9e8) buffers the SRAM pins first.

=========================================  ==========================
Step of r43b                               Cells
=========================================  ==========================
Clock leaf buffers (typical over 140 ps)   1, on the leaf net of the
                                           resized capture register
SRAM pin buffers                           4
Flop outputs buffered (sequential          3 (``rdata[24]``,
drivers are buffered, not sized)           ``rdata[18]``, ``rdata[19]``)
Setup repair (0.1 ns margin)               2 resized, 3 pin swaps
Hold repair (0.02 ns margin)               none needed
Nets touched and routed again              26
Antenna diodes                             2
=========================================  ==========================

The stage took 39 minutes, 36 of them in the detailed router. Sign-off's
timing groups on r43b's database (``signoff run -D variant=eco2 --only
parasitics,slack,electrical,clocks``):

==========================================  ============  ============
Figure                                      r41c          r43b
==========================================  ============  ============
Setup at slow, worst                        -0.048 ns     +0.014 ns
Hold at fast, worst                         met           +0.006 ns
Slew pins over, slow / typical / fast       13 / 1 / 1    0 / 0 / 0
Capacitance and fanout pins over            0, 0          0, 0
Clock-pin slew at typical, limit 150 ps     198 ps        passed
==========================================  ============  ============

Slack and electrical failed only on their rows of ``signoff/pending``,
under which nothing failed any more; the rows were removed (0c920e0).

5 r42: clean clone to sign-off
==============================

r42 is ``make final`` in a clean clone of a0f71c6 (r40), advanced to
021af42 and 46cd9e8 for ``make eco2``, and to 0c920e0 for the sign-off
command, the own checks and the views (README, section 1). Both ECO rounds
gave the same databases as r41c and r43b, bit for bit.

The sign-off command (``signoff run signoff/marabou_dcc.toml -D
variant=eco2 --record``, 0c920e0) gave SIGNOFF PASS: 29 checks passed,
with ``record`` not applicable in a run that writes it. Setup +0.014 ns
at slow, hold +0.006 ns at fast, clock-pin slew 139.9 ps at typical,
port-register skew 277 ps, cell area 1,123,928 um2, wire length
3,812,972 um, power 91.50 mW (sign-off's window). DRC took 75 of the
run's minutes. ``make -k own-checks`` beside it: all passed except the
clock insertion delay (3.451 ns against 3.0 ns). ``make views`` passed.

The ten worst setup endpoints at the slow corner, from ``make
paths-final`` on r42's second-round database and its sign-off parasitics
(cell and wire delay in ns):

=======  ======  =====  =====  ==========================================================================
Slack    Levels  Cell   Wire   Start and end
=======  ======  =====  =====  ==========================================================================
+0.014   20      6.92   0.30   ``u_run_labeler.close_count_q[2]`` to ``u_feature0.u_macro/A_MEN``
+0.163   2       0.28   0.01   ``u_feature1.u_macro/B_DOUT[0]`` to ``u_feature1.b_data_q[0]``
+0.164   20      6.92   0.30   ``u_run_labeler.close_count_q[2]`` to ``u_feature0.u_a_gate`` GATE
+0.165   20      6.92   0.30   ``u_run_labeler.close_count_q[2]`` to ``u_feature1.u_a_gate`` GATE
+0.171   28      6.74   0.23   ``hit_history1_q`` to ``history1_record_q[34]``
+0.194   2       0.23   0.01   ``u_feature2.u_macro/B_DOUT[17]`` to ``u_feature2.b_data_q[17]``
+0.215   19      6.67   0.29   ``u_run_labeler.close_count_q[2]`` to ``u_feature1.u_macro/A_MEN``
+0.234   2       0.22   0.01   ``u_feature1.u_macro/B_DOUT[1]`` to ``u_feature1.b_data_q[1]``
+0.243   2       0.22   0.01   ``u_feature2.u_macro/B_DOUT[18]`` to ``u_feature2.b_data_q[18]``
+0.255   2       0.21   0.01   ``u_feature1.u_macro/B_DOUT[2]`` to ``u_feature1.b_data_q[2]``
=======  ======  =====  =====  ==========================================================================

The ``u_featureN`` instances are in ``u_feature_accumulator``, and
``hit_history1_q`` and ``history1_record_q`` are its registers. The worst
endpoint is the SRAM enable that the base database missed by 0.132 ns;
the ECO rounds brought it to +0.014 ns. The clock insertion
delay is 3.451 ns at the slow corner (own script; 3.287 ns without
derates), against 3.381 ns in r39: the latest register,
``winner_record_q[51]``, stands behind a first-round clock leaf buffer.
