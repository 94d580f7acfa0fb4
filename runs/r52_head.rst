==============================================
r52 Head RTL to sign-off
==============================================

1 Run
=====

r52 is ``make signoff NUM_CORES=8`` in a clean clone of 13c6aed, which
holds the line-time RTL, the 11-bit run counts, the clock nets on Metal4
and Metal5 and the labeler's per-slot root compares
(*Marabou-DCC Design Review* row 40). The clone was advanced to 0bd1bca
(rebuffer chains taken out at the tree stage) during its global
placement, before the tree stage read ``flow/cts.tcl``. After its base
variant was finished, make was stopped and the clone advanced to
8fc3f81, which adds the ECO rounds' buffer at a pin that a diode round
leaves over the antenna rule (0eaaa2e) and otherwise documents and
records. The stopped make had begun the tree stage again, because its
stamp had been written before the advance. The tree database it wrote
has the SHA-1 of the first one (8191362f), and the base stamps of 8fc3f81
were taken over with the results touched, so ``make eco2`` went on from
the base variant as built. None of the commits between 0bd1bca and
8fc3f81 changes an input of a stage before the ECO rounds.

The sign-off command (``-D variant=eco2 --record``), ``make -k
own-checks`` and then ``make views`` ran side by side on the second
round's database, as the commands of ``make signoff``.

2 r50, stopped
==============

r50 was ``make signoff NUM_CORES=8`` in a clean clone of f864af1, whose
labeler also compared every slot with the run's columns. Those columns
come late from the encoder's queue, so the compare moved behind the
window multiplexers on the commit path. Its tree stage started its
repair worse than r49's (-0.878 ns), and its global-route repair did not
move, so it was stopped. The repairs' own lines are given below.

.. code-block:: text

   tree stage      0* | ... |   -1.397 | ... | 309 | u_run_labeler.g_commit[1].u_entry_gate.u_cell/GATE
   tree stage   final | ... |   -0.565 | ... | 187 | u_run_labeler.g_commit[0].u_entry_gate.u_cell/GATE
   global route  511* | ... |   -1.151 | ... | 801 | u_run_labeler.new_wait_q$_DFF_PN0_/D

The worst path into ``new_wait_q`` ended in 20 rebuffer cells in series
(2 ns), which 0bd1bca takes out at the tree stage. f6db287 compares the
columns after the multiplexers again.

3 Stages
========

The figures of each stage are given below. Those of the tree and global
route stages are their repairs' own (placement and global-route
estimates, slow), and those of the ECO rounds are read on sign-off's
parasitics of the database before each round.

================================  ==========================  ==========================
Stage                             Setup                       Hold / other
================================  ==========================  ==========================
Tree, repair start                -1.127 ns (commit-entry     \-
                                  clock gate's enable)
Tree, repair end                  +0.118 ns                   met (0.10 ns margin)
Tree, 17 rebuffer cells out       +0.149 ns                   met
Global route, repair start        -0.700 ns, 718 endpoints    \-
Global route, repair end          +0.008 ns                   met; overflow 0
Detailed route                    \-                          0 violations
Base, flow's own report           +0.10 ns                    \-
ECO round 1, before               -0.364 ns, 6 endpoints      -0.116 ns, 30; 21 clock
                                                              pins up to 317 ps; 213 slew
                                                              and 21 capacitance pins
ECO round 1, after (estimates)    met                         met; 750 nets, 10 clock
                                                              leaf buffers, 54 SRAM pin
                                                              buffers, 56 diodes
ECO round 2, before               met                         -0.008 ns, 1; 2 clock pins
                                                              at 153 ps; 10 slew pins
ECO round 2, after (estimates)    met                         met; 26 nets
================================  ==========================  ==========================

The first ECO round's first diode round left one pin over the antenna
rule, ``A_DIN[25]`` of ``u_line_buffer.u_row0_lo``. It is a macro pin,
which the new buffer step passes by (FLW-0937), and the second diode
round cleared it with one diode. Both rounds ended with no antenna net.

4 Sign-off
==========

The sign-off command gave **SIGNOFF PASS** with 29 checks passed, on the
second round's database (``-D variant=eco2 --record``). ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge, and the
record check wrote its 15 figures to ``runs/signoff.csv`` without a
comparison. The DRC check took 67 minutes.

The command's last lines are given below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1544 s
   PASS  lvs          13 of 13 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 4017 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marabou_dcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are given below, with r42's for comparison.

================================  ==========================  ==========================
Figure                            r52                         r42
================================  ==========================  ==========================
Setup at slow                     +0.052 ns                   +0.014 ns
Hold at fast                      +0.019 ns                   +0.006 ns
Clock-pin slew at typical         134.5 ps (150)              140 ps
Port-register skew, pix_clk       306 ps at slow (500)        277 ps
Slew, capacitance, fanout         0, 0 and 0 pins over        0, 0 and 0
Synthesized cells                 48,649                      44,670
Cell area                         1,144,200 um2               1,123,900 um2
Power on the workload, typical    87.92 mW                    91.50 mW
================================  ==========================  ==========================

5 Own checks
============

``make -k own-checks`` passed every check but the insertion delay. The
fault cases of the gate-level checks were each detected (a cut chain, a
flop on no chain, a tied reset and crossed MBIST fail bits).

================================  ==========================  ==========================
Check                             Limit                       r52
================================  ==========================  ==========================
Clock insertion delay, slow       3.0 ns                      3.670 ns (fail)
Idle over full load               15%                         10.1%
Half-width over full load         60%                         58.4%
Full load, typical                \-                          78.92 mW cells, 11.13 mW SRAM
Static IR drop, full load         1.6%                        0.38% (VDD), 0.37% (VSS)
Gated flip-flops                  90%                         99.0% (8,552 of 8,642)
Scan shift, 8 chains              all pass                    pass, no flop left off
MBIST on the routed netlist       about 10,300 cycles         10,256, faults detected
Four-state after reset            no X                        pass
================================  ==========================  ==========================

The latest register is ``u_feature_accumulator.u_feature3.rd_data[22]``.
Its clock passes the second round's driver buffer
``eco2_drvbuf_132198`` (``sg13g2_buf_4``), which the round put on the
``GCLK`` output of ``u_a_capture_gate`` for that pin's slew. The buffer
takes 0.37 ns and its wire to the subtree's root 0.09 ns more, so a
stronger clock gate or a buffer that drives the root directly is needed
there. Without derates the latest register reads 3.495 ns.

6 Not covered
=============

- r52's stages ran at three commits of one clone, and the sign-off
  command, the own checks and the views were run side by side, not as
  one ``make signoff``. No release run (``--release``) was made.
- The power-fault cases were stopped after their first case (an idle run
  at 32.6% of the workload, rejected as expected); the other five were
  not run on r52. ``make views`` ran after the own checks, wrote every
  view and passed its agreement check.
- The second ECO round treats a clock gate's output like any other
  driver over its slew limit, and its buffer adds to the insertion delay.

The layout picture of the second round's database is ``r52_routed.png``
(made by ``scripts/layout_png.py``).
