==============================================
r60 Antenna diodes at the SRAMs and ring spacing
==============================================

1 Faults in the GDS of release 1.4
==================================

The final GDS of release 1.4 breaks two of the kit's rules that the
sign-off command does not run:

- An antenna ratio over the rule. The GDS holds the SRAMs' own layout,
  and the kit's antenna deck, made stricter so that a diode or driver
  counts for a gate only from the layer whose metal joins it, marks SRAM
  gates whose net reaches 200 from Metal3 up. The SRAM LEFs give their
  antenna values on Metal2 alone, so ``check_antennas`` passed them.
- TM2.bR. The VDD and VSS rings are 8 um wide on TopMetal2 and stood
  2.0 um apart along the north and south edges, where the rule asks
  5.0 um beside a line wider than 5.0 um over more than 50 um.

``make gds-rules`` (``scripts/gds_rules.py``) now runs both. On the base
variant's GDS of 64b5dc9, rebuilt from a clean clone, it failed as below.
The kit's main deck runs TM2.bR as a separation between TopMetal2 and its
wide part and found nothing on that GDS, so the check takes the rule from
``scripts/drc/tm2_wide_space.drc``.

.. code-block:: text

   gds rules: antenna: Ant.b_Metal3 at (638.39, 376.97) ratio 246.9
   gds rules: antenna: Ant.b_Metal4 at (638.39, 376.97) ratio 247.2
   gds rules: antenna: Ant.b_Metal3 at (966.80, 210.42) ratio 204.5
   gds rules: antenna: Ant.b_Metal3 at (1522.78, 584.85) ratio 200.3
   gds rules: antenna: Ant.b_Metal3 8, Ant.b_Metal4 8, Ant.b_Metal5 8, Ant.b_TopMetal1 8, Ant.b_TopMetal2 8
   gds rules: tm2: TM2.bR at (1258.08, 15.46)
   gds rules: tm2: TM2.bR at (862.10, 1919.90)

The eight gates lie inside SRAMs, on three nets. The first is
``u_line_buffer.u_row0_hi`` ``A_ADDR[6]``.

2 Change
========

- The ring's TopMetal2 sides stand 5.0 um apart (``flow/pdn.tcl``); the
  TopMetal1 sides keep 2.0 um. The outer VDD ring moves 3 um out, and its
  taps with it, to y = 7.46 and 1,927.90 um.
- After the global route's repairs, the route stage puts an
  ``sg13g2_antennanp`` beside each SRAM input and beside each gate that an
  SRAM output drives (``flow/macro_diodes.tcl``), and each ECO round adds
  those that its new nets lack. Inputs driven by a tie cell and clock
  inputs get none.

3 r60a
======

r60a built the change of 2592254 and a37235d in a clean clone of 2592254
(synthesis to the tree stage at 8 threads, the route stage again at 8
after a37235d). The route stage added 1,466 diodes, the global route kept
no overflow and the detailed route ended with no violation. Sign-off
(``make signoff``, stopped after the command's timing groups) failed on
one SRAM:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_run_labeler.u_runs1_odd.u_macro/A_DOUT[27] 64.66 fF (at most 64)
   FAIL  slack        35 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.22987 ns, u_run_labeler.u_runs1_odd.u_macro/A_DOUT[15] to u_run_labeler.u_runs1_odd.rdata[15]$_DFF_P_/D; 32 of 18598 endpoints miss, by 2.729 ns in all
         fail hold/func/slow_1p08V_125C: -0.070294 ns, u_run_labeler.bank_slot_q$_DFFE_PN0P_/Q to u_run_labeler.u_runs1_odd.u_macro/A_DIN[22]; 4 of 18517 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.017052 ns, u_run_labeler.slot_first_q[58]$_DFF_P_/Q to u_run_labeler.slot_first_q[80]$_DFF_P_/SCD; 2 of 18517 endpoints miss

The route stage had put a diode on each SRAM clock net, and the first ECO
round a second one on ``u_runs1_odd``'s, where legalization had left the
first beyond its 40 um reach. The clock gate (``sg13g2_slgcp_1``) then
drove both diodes' wires, and the macro's ``A_CLK`` read over 140 ps.
The second round's clock leaf buffer went to the macro's lower left
corner, because a group took its place from the instance's box, 200 um
from the pin, and the gate drove 126.6 fF at 0.80 ns of slew. The macro's
clock arrived at 3.128 ns, 1.24 ns after its read-data registers' clock, which
gave the setup misses on its read data and the hold misses into its data
inputs. The hold miss at fast came from another of that round's clock leaf
buffers (0.147 ns before ``slot_first_q[80]``), which the round had judged
on a placement estimate with 0.02 ns of margin.

The strict antenna count on r60a's final GDS marked two gates of one net,
``u_line_buffer.u_row0_hi`` ``A_DIN[55]``, at 204.3 from Metal3 up. Its
driver stands 460 um away, and its diode 20 um from the pin, below the
row of tie cells at the macro's edge. TM2.bR found nothing.

4 r60
=====

r60 is the clone of r60a advanced to 6763419 and fcc894a:

- Clock inputs get no diode: each clock gate stands beside its SRAM pin.
- A net that holds a macro diode for each of its sites gets none more.
- A clock leaf buffer goes to the centre of its group's chosen pin.
- The second round's hold margin is the first round's 0.05 ns.

The route stage was built again from r60a's tree database, at 10
threads, and both ECO rounds followed.

The stages took the times below, from the flow's logs, beside the
sign-off runs of r60a and a strict antenna run on r60a's GDS.

==============================  ==========  ==========
Stage                           Minutes     Threads
==============================  ==========  ==========
Global route and its repair     16          10
Detailed route                  19          10
First ECO round                 9           10
Second ECO round                5           10
==============================  ==========  ==========

The first 12 digits of the SHA-1 of each database are given below.

==========================  ==============
Database                    r60
==========================  ==============
Placement (3_place)         18428c653347
Tree stage (4_1_cts)        599c973f9daf
Global route (5_1_grt)      6ad9a929d6d5
Detailed route (5_2_route)  58d23379a574
First ECO round, final      7ee95cb194ee
Second ECO round, final     7816ece94e3d
==========================  ==============

The route stage added 1,448 diodes (1,560 pins and gates, 112 served by
a diode already). The global route kept no overflow (22.84% of the
resources used) and the detailed route ended with no violation. The ECO
rounds print their state on sign-off's parasitics before they start.

==============================  ================  ================  ============  ============
Round                           Setup at slow     Hold at fast      Clock pins    Pins over
                                                                    over 140 ps   slew, cap
==============================  ================  ================  ============  ============
First, before                   -0.246 ns, 2      -0.067 ns, 8      7 (327 ps)    192, 13
Second, before                  -0.017 ns, 1      met               0             5, 1
==============================  ================  ================  ============  ============

The first round removed 87 antenna diodes from 25 nets that they put over
the fanout limit, put 7 clock leaf buffers on 6 nets, buffered 34 SRAM
pins, added 107 SRAM diodes and 33 diodes in its antenna round, and
touched 616 nets. The second round buffered 7 SRAM pins, added 14 SRAM
diodes and touched 30 nets. The final database holds 1,694 antenna
diodes, 1,519 of them SRAM diodes, and 108,463 fill cells.

5 Sign-off
==========

The recording run (``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
at fcc894a) gave **SIGNOFF PASS** with 28 checks passed. ``lock``
had nothing to compare in the clone, ``frozen``, ``rebuilt``, ``levels``
and ``faults`` had nothing to judge, and the record check wrote its 15
figures to ``runs/signoff.csv``. The main figures are given below with
r59's.

==============================  ==================  ==================
Figure                          r60                 r59 (release 1.4)
==============================  ==================  ==================
Setup at slow                   +0.148 ns           +0.117 ns
Hold at fast                    +0.050 ns           +0.038 ns
Clock-pin slew at typical       138.6 ps            135.2 ps
Port-register skew, pix_clk     269 ps              265 ps
Port-register skew, apb_pclk    62 ps               62 ps
Mean pix_clk arrival, slow      2.046 ns            2.050 ns
Power, workload at typical      87.86 mW            87.79 mW
Cell area                       1,146,623 um2       1,138,072 um2
Wire length                     4,047,208 um        4,036,593 um
Static drop, VDD / VSS          0.383% / 0.357%     \-
==============================  ==================  ==================

The worst SRAM output load reads 62.0 fF against 64 at slow
(``u_run_labeler.u_equiv`` ``A_DOUT[3]``), and the worst slew 0.589 ns
against 0.595 at ``u_line_buffer.u_row1_lo`` ``A_DIN[5]``. The command's
DRC ran 862 KLayout rules with the macros as black boxes and without
density, and the kit's extra rules (2,720 s in all), and its LVS passed
with the same black boxes.

The release run, ``signoff run signoff/marabou_dcc.toml -D variant=eco2
--release --out build/release -j 4`` in the same clone, started at 04:20
UTC once the recording run had written ``runs/signoff.csv``, beside the
own checks. It ended at 04:55 with **SIGNOFF PASS** and 29 checks
passed, its record check among them (17 of 17 items within 2% of the
record). ``lock``, ``frozen``, ``rebuilt``, ``levels`` and ``faults``
had nothing to judge.

6 Own checks
============

The own checks ran beside the recording run, then ``make views``. All
passed but ``make gds-rules``. ``make own-checks`` ran the IR check
after the other checks; its figures were also taken from a run of the
same script into a folder of its own while the make was still running,
with the same result.

==============================  ==============================================
Check                           r60
==============================  ==============================================
Clock insertion, slow           2.473 ns (2.355 ns without derates),
                                ``u_feature_accumulator.history1_record_q[60]``
Power ratios                    idle 9.0%, half 57.7% of the workload's
                                standard-cell power (78.73 mW)
IR drop by workload             0.39% VDD, 0.37% VSS at full load
Gated flip-flops                8,676 of 8,768, 99.0%
Scan shift                      8 chains, 214 and 7 of 1,222 flip-flops
Four-state                      synthesized and final netlist
Gate-level fault cases          cut chain, spare flop, lost reset and
                                crossed MBIST fail bits each detected
MBIST, routed netlist           10,256 cycles, four memory faults detected
Power-fault cases               6 of 6 broken inputs rejected
GDS rules                       FAIL: one SRAM input net at 204.5 against
                                200; no TM2.bR marker
Views agree                     PASS
==============================  ==============================================

The latest register's clock passes the port's buffer, the root buffer,
one delay buffer (``delaybuf_137_pix_clk``, 0.12 ns), three branch
buffers, a leaf buffer, the history entry's clock gate and three buffers of its gated
subtree. No ECO clock leaf buffer is on it.

``make gds-rules`` on r60's final GDS:

.. code-block:: text

   gds rules: antenna: Ant.b_Metal3 at (955.56, 343.37) ratio 204.5
   gds rules: antenna: Ant.b_Metal3 at (955.56, 345.18) ratio 204.5
   gds rules: antenna: Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2
   gds rules: tm2: no marker
   gds rules: FAIL: 10 markers

The two gates lie inside ``u_line_buffer.u_row0_hi`` behind ``A_DIN[55]``
(net ``net31459``). Its driver, ``wire31468`` (``sg13g2_buf_8``), stands
460 um away at (1,134, 612) um, and its diode ``macrodiode_618`` 20 um
below the pin, beyond the row of tie cells at the macro's edge. The ratio
reaches 204.5 at Metal3, so the diode joins the gate's wire only above
Metal3. The same net read 204.3 in r60a, and release 1.4's three nets
(247.2 at worst) are clear. The miss stays open. A buffer at the pin,
as the ECO rounds give an SRAM pin over its slew limit, would leave the
gate only the buffer's short wire; it was not tried.

7 Not run
=========

``make signoff`` alone, at one thread count from synthesis on, was not
run for this release. r60 is a clone advanced between stages, not a
single build from one commit, though every stage's inputs at fcc894a
match those it was built from. Whether the stages give the same databases
at another thread count was not tried.
