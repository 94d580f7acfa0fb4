=====================================================================
r41 ECO stage: antenna diodes as loads, estimates with the flow's wires
=====================================================================

1 Cause of r39's setup loss
===========================

r39's routed database before the ECO stage (``base/6_final.odb``) and
after it (``eco/6_final.odb``) were timed in OpenROAD at the slow corner,
each on sign-off's slow parasitics of that database, with the functional
SDC and propagated clocks (a session of its own, not a project script).
The path to ``u_feature_accumulator.history1_record_q[26]`` read
+0.201 ns before the stage and -0.261 ns after it, as sign-off did.

========================================  ==============  ==============
Path from ``hit_history1_q``              before (base)   after (ECO)
========================================  ==============  ==============
Slack to ``history1_record_q[26]``        +0.201 ns       -0.261 ns
Loads of ``place26247`` (sg13g2_buf_4)    7 and 10 diodes  3
Stage after ``place26247``                place26232      fanout30392
========================================  ==============  ==============

The net of ``place26247`` had 7 loads and 10 antenna diodes, two at most
of its loads, from the global-route stage's antenna rounds. The Liberty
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
