==============================================
r59 Release 1.4 run
==============================================

1 Run
=====

Release 1.4 is run r59, a clean clone of dbc3cd1. One command built every
layout stage, from synthesis through the second ECO round:

.. code-block:: sh

   make eco2 NUM_CORES=10

The first start of the same command, in the same clone at 22b8467, stopped
in synthesis after 20 seconds: Yosys left the blob queue's entries, written
as unpacked arrays through clock gates of their own, as two ``$mem_v2``
cells, and ``check -assert`` failed. dbc3cd1 writes the three entries as
registers of their own. The clone was advanced to it and the command
started again, and its synthesis stamp, a hash of the RTL, made synthesis
run again. No other stage had been written.

The clone was then advanced to 9e07f08, which differs from dbc3cd1 in the
testbench, its cases and the documents only, and ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` found every stage up to date by
content and ran the sign-off command, the own checks and the views on the
second round's database. The release run followed in the same clone, in a
folder of its own, once the recording run had written
``runs/signoff.csv`` (section 3).

The first 12 digits of the SHA-1 of each database are given below.

==========================  ==============
Database                    r59
==========================  ==============
Placement (3_place)         cce10ae3f4de
Tree stage (4_1_cts)        2a2ea4dcd1c9
Global route (5_1_grt)      d1e65df5049e
Detailed route (5_2_route)  cc15f0a8cf13
First ECO round, final      da28bfeeba4f
Second ECO round, final     fa7414819ff2
==========================  ==============

The stages took the times below, from the flow's logs. The command ran
from 10:06 to 10:56 (UTC), beside the bench runs of the repaired RTL and
one CI run.

==============================  ==========  ==========
Stage                           Minutes     Threads
==============================  ==========  ==========
Synthesis to placement          4           10
Tree stage (4_1_cts)            3           10
Global route and its repair     7           10
Detailed route, base report     16          10
First ECO round                 13          10
Second ECO round                7           10
==============================  ==========  ==========

2 Layout
========

The global route ended with no overflow (22.8% of the routing resources
used) and the detailed route with no violation. On the flow's own
estimates, the tree stage's report read -1.03 ns worst setup slack, the
global route's -0.12 ns (TNS -0.14 ns), and the base variant's +0.21 ns. The ECO rounds read
sign-off's parasitics, and each prints its state before it starts, as
below.

==============================  ================  ================  ============  ============
Round                           Setup at slow     Hold at fast      Clock pins    Pins over
                                                                    over 140 ps   slew, cap
==============================  ================  ================  ============  ============
First, before                   met               -0.043 ns, 16     11 (318 ps)   210, 9
Second, before                  met               met               0             5, 1
==============================  ================  ================  ============  ============

The first round removed 34 antenna diodes from 6 nets that they put over
the fanout limit, put 6 clock leaf buffers on 6 nets, buffered 36 SRAM
pins, repaired hold, placed 34 diodes in its antenna round and buffered
one pin against its antenna ratio, and touched 579 nets of its limit of
1,200. The second
round buffered 2 SRAM pins and one driver (``g_lane[0].u_lane.bx_right_q[1]``)
and touched 8 nets of 300.

3 Sign-off
==========

The recording run (``-D variant=eco2 -j 8 --record``, from ``make
signoff``) gave **SIGNOFF PASS** with 29 checks passed. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge, and the
record check wrote its 15 figures to ``runs/signoff.csv``, committed at
4335a13. The main figures are given below with r58's.

==============================  ==================  ==================
Figure                          r59                 r58 (release 1.3)
==============================  ==================  ==================
Setup at slow                   +0.117 ns           +0.026 ns
Hold at fast                    +0.038 ns           +0.044 ns
Clock-pin slew at typical       135.2 ps            128.9 ps
Port-register skew, pix_clk     265 ps              403 ps
Port-register skew, apb_pclk    62 ps               87 ps
Mean pix_clk arrival, slow      2.050 ns            1.999 ns
Power, workload at typical      87.79 mW            84.31 mW
Cell area                       1,138,072 um2       1,118,681 um2
Synthesized cells               48,992              48,649
Flip-flops                      8,768               8,642
Wire length                     4,036,593 um        3,860,570 um
==============================  ==================  ==================

The worst SRAM output load reads 62.66 fF against 64 at slow
(``u_run_labeler.u_runs1_odd`` ``A_DOUT[22]``), and the worst slew
0.588 ns against 0.595 at ``u_feature_accumulator.u_feature0``
``B_ADDR[3]``. DRC ran 862 KLayout rules with the macros as black boxes
and without density, and LVS passed with the same black boxes.

The release run is ``signoff run signoff/marabou_dcc.toml -D
variant=eco2 --release --out build/release -j 4`` in the same clone,
started at 11:30 with the new ``runs/signoff.csv`` in place. It ended at
11:49 with **SIGNOFF PASS** and 30 checks passed, its record check among
them (17 of 17 items within 2% of the record). ``frozen``, ``rebuilt``,
``levels`` and ``faults`` had nothing to judge. Its DRC did not run the
kit's extra rules, as for any release of over 10,000 cells; the recording
run's DRC ran them (1,402 s) and passed.

4 Own checks and views
======================

The own checks ran beside the recording run, then ``make views``. Every
one passed, and ``make signoff`` ended with exit status 0.

==============================  ==============================================
Check                           r59
==============================  ==============================================
Clock insertion, slow           2.558 ns (2.437 ns without derates),
                                ``u_feature_accumulator.entry1_record_q[112]``
Power ratios                    idle 9.0%, half 57.7% of the workload's
                                standard-cell power (78.69 mW)
IR drop by workload             0.39% VDD, 0.37% VSS at full load
Gated flip-flops                8,676 of 8,768, 99.0%
Scan shift                      8 chains, 214 and 7 of 1,222 flip-flops
Four-state                      synthesized and final netlist
Gate-level fault cases          cut chain, spare flop, lost reset and
                                crossed MBIST fail bits each detected
MBIST, routed netlist           10,256 cycles, four memory faults detected
Power-fault cases               6 of 6 broken inputs rejected
Views agree                     PASS
==============================  ==============================================

The latest register's clock passes the port's buffer, the root buffer,
three branch buffers and two delay buffers of the tree
(``delaybuf_137_pix_clk``, 0.12 ns, and ``delaybuf_55_pix_clk``,
0.18 ns), a leaf buffer, the clock gate of queue entry 1, three buffers
of its gated subtree and a first-round ECO clock leaf buffer
(``eco_clkbuf_132219``, 0.31 ns with its input wire).

``make paths-final`` gave the ten worst setup endpoints below, on the
recording run's slow parasitics.

.. code-block:: text

   slack  levels  cell  wire  startpoint -> endpoint
   0.117      36  6.99  0.09  g_lane[1].u_lane.b_magnitude_q[5] -> g_lane[1].u_lane.b_high_low_q[16]
   0.128      17  3.22  0.36  slope_valid -> u_line_buffer.u_row0_lo.u_macro/A_WEN
   0.136      17  3.22  0.36  slope_valid -> u_line_buffer.u_row0_hi.u_macro/A_WEN
   0.146      16  3.06  0.37  slope_valid -> u_line_buffer.u_row0_lo.u_macro/A_MEN
   0.157       2  0.38  0.08  u_line_buffer.u_row1_hi.u_macro/A_DOUT[21] -> u_line_buffer.u_row1_hi.rdata[21]
   0.159      36  6.95  0.09  g_lane[1].u_lane.b_magnitude_q[5] -> g_lane[1].u_lane.b_high_low_q[15]
   0.162      16  3.06  0.37  slope_valid -> u_line_buffer.u_row0_hi.u_macro/A_MEN
   0.176       5  0.76  0.04  u_line_buffer.u_row0_hi.u_macro/A_DOUT[29] -> u_line_buffer.u_row0_hi.rdata[29]
   0.200       2  0.37  0.10  u_line_buffer.u_row1_hi.u_macro/A_DOUT[23] -> u_line_buffer.u_row1_hi.rdata[23]
   0.213       2  0.39  0.08  u_line_buffer.u_row1_hi.u_macro/A_DOUT[18] -> u_line_buffer.u_row1_hi.rdata[18]

None of them is in the units that release 1.4 changed.

5 Repairs on the bench
======================

The three repairs of release 1.4 are checked by the bench on the RTL. The
runs below are the bench of 105a0a4 on release 1.3's RTL (e78bcd2) and on
dbc3cd1's.

==================================  ============  ============  ============
Check                               Limit         e78bcd2       dbc3cd1
==================================  ============  ============  ============
Blob port, 511 records (frames)     1,020         1,275         1,020
Flush behind them (frames)          2,211         2,343         2,088
Flush without blobs (frames)        1,700         1,578         1,578
Checkerboard, first run touching    1,024         1,137         1,024
two (paced)
Dots closing two rows before        1,024         1,029         1,024
(paced, longest line)
APB reset behind a written          blobs sent    none sent     sent
configuration (resets)
==================================  ============  ============  ============

On e78bcd2 the frames run stops at the span check, so its flush figure
comes from a scratch copy whose span limit was widened. c1ef770 then held
the wait states of the register port to the interface's figures; that
bench ran after r59's sign-off, on the same RTL, and passed.

6 Not run
=========

``make signoff`` alone, at one thread count from synthesis on, was not
run for this release; the layout stages ran at 10 threads and the
sign-off at 8. Whether the stages give the same databases at another
thread count was not tried. The flush bound at one lane is checked by no
bench run.
