==============================================
r58 Release 1.3 run
==============================================

1 Run
=====

Release 1.3 is run r58, a clean clone of 12b9047. Its layout stages were
built by the commands below, each at the thread count at which the same
stages had run before: placement as in r52 and r54, the tree stage, the
route and the first ECO round as in r56, and the second ECO round as in
r57.

.. code-block:: sh

   make place NUM_CORES=8
   make cts route NUM_CORES=10
   make eco NUM_CORES=10
   make eco2 NUM_CORES=5

The clone was then advanced to d40b5c4, which differs from 12b9047 in
``runs/signoff.csv`` (r57's figures, section 2) and ``runs/README.rst``
only, and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` found
every stage up to date by content and ran the sign-off command, the own
checks and the views on the second round's database. The release run
ran in the same clone, in a folder of its own, beside the recording run.

The first 12 digits of the SHA-1 of each database, as the flow prints it,
are given below with those of the earlier run of the same stage.

==========================  ======================  ======================  ==============
Database                    r58                     earlier run             Run
==========================  ======================  ======================  ==============
Placement (3_place)         c1ddd00eae23            c1ddd00eae23            r52
Tree stage (4_1_cts)        e81f0b5b2177            e81f0b5b2177            r56
Global route (5_1_grt)      eaae6375f7ad            f1f34f6ea665            r56
Detailed route (5_2_route)  1a8f33fd8edc            1a8f33fd8edc            r56
First ECO round, final      55b75da2fc8e            55b75da2fc8e            r56, r57
Second ECO round, final     6de38ec06ea0            6de38ec06ea0            r57
==========================  ======================  ======================  ==============

The global-route database differs from r56's, while its log equals r56's
in every line but the paths and run times (same repairs, same overflow,
same slack), and the detailed route written from it has r56's SHA-1
again. What differs inside the global-route database was not found.

The stages took the times below, as the flow's logs give them.

==============================  ==========  ==========
Stage                           Minutes     Threads
==============================  ==========  ==========
Synthesis to placement          15          8
Tree stage (4_1_cts)            7           10
Global route and its repair     52          10
Detailed route, base report     45          10
First ECO round                 31          10
Second ECO round                41          5
==============================  ==========  ==========

The commands ran from 17:41 to 20:51 (UTC). The global route shared the
machine with r57's recording run (section 2), and the tree stage and
global route times are the flow's own, the others from the commands'
start and end.

2 Record
========

Before r58, ``runs/signoff.csv`` held release 1.2's figures, which a
layout of the head cannot meet within 2% (r56: cell area -2.2%, power
-4.1%). A recording run of the whole sign-off command on r57's second
ECO round database (``signoff run signoff/marabou_dcc.toml -D
variant=eco2 --record``, in r57's worktree at c7d91d1) gave SIGNOFF PASS
with 29 checks passed, and its file was committed at d40b5c4. r57's
second round is the head's (d5e0d30), and r58 was expected to give r57's
databases, so the release run could start beside r58's recording run.

3 Release run
=============

The release run is the sign-off command with its release bars on the
second round's database, in the same clone and in a folder of its own:

``signoff run signoff/marabou_dcc.toml -D variant=eco2 --release --out build/release -j 4``

It started with the recording run, as soon as the clone had been
advanced, so its record check compared the run with ``runs/signoff.csv``
of d40b5c4, which holds r57's figures (section 2). r58's second-round
database is r57's byte for byte, and the figures that the run printed
(setup +0.026275 ns, hold +0.044204 ns, 84.314 mW, 38,451 timed and
2,730 excepted endpoints) equal that record. The run
took 48 minutes (20:51 to 21:39 UTC).

The verdict was **SIGNOFF PASS** with 30 checks passed. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge. The
command's last lines are given below, with the two notes of its DRC
check.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2030 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  macros       19 of 19 items passed, 2103 s
   PASS  lvs          13 of 13 items passed, 2260 s
   PASS  ir           2 of 2 items passed, 2462 s
   PASS  gatesim      24 of 24 items passed, 2483 s
   PASS  mutants      2 of 2 items passed, 2872 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS marabou_dcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

4 Sign-off
==========

The recording run (``-D variant=eco2 -j 8 --record``, from ``make
signoff``) gave **SIGNOFF PASS** with 29 checks passed. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge, and the
record check wrote its 15 figures to ``runs/signoff.csv``. The file it
wrote equals the committed one of d40b5c4, r57's, byte for byte (``git
status`` in the clone showed no change). Its DRC check ran the kit's
extra rules and took 66 of the run's 75 minutes (20:51 to 22:06 UTC).
The command's last lines are given below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1531 s
   PASS  lvs          13 of 13 items passed, 1605 s
   PASS  drc          3 of 3 items passed, 3970 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marabou_dcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are those of r57: setup +0.026 ns at slow, hold +0.044 ns at
fast, the worst clock pin 128.9 ps at typical, the port registers of
``pix_clk`` within 403 ps of the mean at slow (``apb_pclk`` 87 ps), no
pin over its slew, capacitance or fanout limit, 48,649 synthesized
cells, 1,118,681 um2 of cell area and 84.31 mW on the workload at
typical.

5 Own checks and views
======================

``make signoff`` ran ``make -k own-checks`` beside the recording run, and
``make views`` after it. Every own check passed, and ``make signoff``
ended with exit status 0.

================================  ==========================  ==========================
Check                             Limit                       r58
================================  ==========================  ==========================
Clock insertion delay, slow       3.0 ns                      2.701 ns
Idle over full load               15%                         9.5%
Half-width over full load         60%                         58.1%
Full load, typical                \-                          75.27 mW cells, 11.13 mW SRAM
Static IR drop, full load         1.6%                        0.38% (VDD), 0.36% (VSS)
Gated flip-flops                  90%                         99.0% (8,552 of 8,642)
Scan shift, 8 chains              all pass                    pass, no flop left off
MBIST on the routed netlist       about 10,300 cycles         10,256, faults detected
Four-state after reset            no X                        pass
Views agree                       all pass                    pass
================================  ==========================  ==========================

The insertion check read the latest register,
``u_feature_accumulator.entry1_record_q[48]``, at 2.701 ns (2.573 ns
without derates) and the earliest at 1.596 ns, on the sign-off command's
slow parasitics; the path passes the port's buffer, the root buffer and
five more tree buffers to its clock gate (``delaybuf_33_pix_clk`` among
them, 0.12 ns), the gate,
three buffers of the gated subtree and a first-round ECO clock leaf
buffer (``eco_clkbuf_231504``, 2.396 to 2.701 ns with its input wire).
The scan shift moved 2,424 bits through each of the seven ``pix_clk``
chains of 1,204 flops and 444 through the ``apb_pclk`` chain of 214, and
every chain came out as shifted in. The gate-level fault cases were each
rejected (a cut chain, a flop on no chain, a tied reset and crossed
MBIST fail bits). The MBIST fault runs set the fail bit of the faulty
macro only, in each of the four macro types. All six power-fault cases
ran, and each broken input was rejected, as listed below.

.. code-block:: text

   power: rejected as expected: power_ratios: FAIL idle standard-cell power is 32.9% of the workload's, at most 15% (with SRAM 29.2%)
   sram: rejected as expected: power_ratios: FAIL idle: SRAM enabled without an access in 10091 cycles, at marabou_dcc_power.tb.dut.u_line_buffer.u_row0_lo.u_macro.u_port_a_monitor
   gated: rejected as expected: gated_flops: FAIL 6819 of 8642 flops gated, 78.9%, under 90%
   utilization: rejected as expected: utilization: FAIL 100 instances are not placed
   insertion: rejected as expected: clock_insertion: FAIL max insertion 5.098 ns is over 3.00 ns
   ir: rejected as expected: ir_workloads: FAIL full load VDD drop 3.86%, at most 1.6% (4.83% at 1.25 times the power, at most 2.0%)

``make views`` wrote every view, and the agreement check passed
(``views_agree: PASS``, 25 ports of 302 bits in the LEF, ``pix_clk``
1.595 to 2.514 ns of insertion in the slow model). The power ratios, the
IR drop by workload and the views give r57's figures again, where r57's
were taken (section 7): r58's LEF, models and netlist equal r57's byte
for byte. ``make signoff`` ran from 20:51 to 22:37 (UTC).

6 Ten worst endpoints
=====================

``make paths-final`` on r58's second-round database, with the recording
run's slow parasitics, lists the ten worst setup endpoints below
(func mode, slow corner; cell and wire delay in ns). The worst, +0.026 ns,
equals the sign-off command's. Four run from the labeler's close head to
the enables and clock gates of feature memories 0 and 1, three from the
labeler's window head to its merge decision, and three are SRAM reads
into their capture registers.

.. code-block:: text

      slack levels   cell   wire  from_unit                        to_unit                          startpoint -> endpoint
      0.026     30   6.60   0.34  u_run_labeler                    u_feature_accumulator.u_feature1 u_run_labeler.close_head_q[1]$_DFFE_PN0P_/Q -> u_feature_accumulator.u_feature1.u_macro/A_MEN
      0.088     31   6.89   0.34  u_run_labeler                    u_feature_accumulator.u_feature1.u_a_gate u_run_labeler.close_head_q[1]$_DFFE_PN0P_/Q -> u_feature_accumulator.u_feature1.u_a_gate.u_cell/GATE
      0.092     30   6.60   0.34  u_run_labeler                    u_feature_accumulator.u_feature0 u_run_labeler.close_head_q[1]$_DFFE_PN0P_/Q -> u_feature_accumulator.u_feature0.u_macro/A_MEN
      0.132      4   0.82   0.05  u_line_buffer.u_row1_lo          u_line_buffer.u_row1_lo          u_line_buffer.u_row1_lo.u_macro/A_DOUT[23] -> u_line_buffer.u_row1_lo.rdata[23]$_DFF_P_/D
      0.137     47   7.08   0.21  u_run_labeler                    u_run_labeler                    u_run_labeler.win_head_q[1]$_DFF_PN0_/Q -> u_run_labeler.new_wait_q$_DFF_PN0_/D
      0.149     40   6.80   0.25  u_run_labeler                    u_run_labeler                    u_run_labeler.win_head_q[1]$_DFF_PN0_/Q -> u_run_labeler.slot_root_q[30]$_DFFE_PP_/D
      0.151      4   0.60   0.05  u_line_buffer.u_row0_hi          u_line_buffer.u_row0_hi          u_line_buffer.u_row0_hi.u_macro/A_DOUT[29] -> u_line_buffer.u_row0_hi.rdata[29]$_DFF_P_/D
      0.160      4   0.80   0.05  u_line_buffer.u_row1_lo          u_line_buffer.u_row1_lo          u_line_buffer.u_row1_lo.u_macro/A_DOUT[22] -> u_line_buffer.u_row1_lo.rdata[22]$_DFF_P_/D
      0.172     42   6.81   0.23  u_run_labeler                    u_run_labeler                    u_run_labeler.win_head_q[1]$_DFF_PN0_/Q -> u_run_labeler.slot_root_q[59]$_DFFE_PP_/D
      0.175     31   6.89   0.34  u_run_labeler                    u_feature_accumulator.u_feature0.u_a_gate u_run_labeler.close_head_q[1]$_DFFE_PN0P_/Q -> u_feature_accumulator.u_feature0.u_a_gate.u_cell/GATE

7 Not covered
=============

- The layout stages ran as four make commands at the thread counts of
  the runs that had built the same stages, not inside ``make signoff``
  at ``NUM_CORES=8``; ``make signoff`` then found them up to date by
  content. Whether ``make signoff`` alone, at one thread count from
  synthesis on, gives the same databases was not tried.
- The record in ``runs/signoff.csv`` that the release run compared with
  came from a recording run on r57's database, in a worktree at c7d91d1
  whose build folder was a copy of r56's, not from a clean clone. r58's
  recording run then wrote the same file byte for byte.
- The global-route database differs from r56's in its bytes while its
  log and the detailed route built from it are r56's; what differs was
  not found.
- The DRC check of the release run left out the kit's extra rules and
  the density rules, as its notes say; the recording run ran the extra
  rules and passed.
- r57's views, power ratios and IR drop by workload were run beside r58
  to draft *Marabou-DCC Integration*; r57's power ratios and IR drop ran
  as the scripts of d40b5c4 called directly on r57's build folder. Every
  figure that the document gives as r58's was then read from r58's own
  runs.
- The layout picture of r58's second-round database, made by
  ``scripts/layout_png.py``, equals ``r57_routed.png`` byte for byte, so
  that file serves as r58's picture.
