==============================================
r54 Release 1.2 run
==============================================

1 Run
=====

Release 1.2 is run r54, one ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` in a clean clone of 2d54ca1. The clone was not
advanced during the run. 2d54ca1 holds the RTL and flow of r52
(``r52_head.rst``) and changes only the recipe of ``make signoff``, which
now runs the sign-off command beside the own checks and then the views,
with ``-j NUM_CORES`` and ``SIGNOFF_FLAGS``.

The SHA-1 of each database that the flow prints is that of r52's, where
r52 has one, as given below.

==========================  ======================  ======================
Database                    r54                     r52
==========================  ======================  ======================
Tree stage (4_1_cts)        8191362f506a311c2dab    8191362f506a311c2dab
Detailed route (5_2_route)  820d89ca628c61e14842    820d89ca628c61e14842
Second ECO round, final     895c7a34bf6a7f481200    895c7a34bf6a7f481200
==========================  ======================  ======================

r54 is therefore r52's layout, built by one command at one commit.

The stages took the times below, as the flow's logs give them.

==============================  ==========
Stage                           Minutes
==============================  ==========
Synthesis to placement          14
Tree stage (4_1_cts)            5
Global route and its repair     57
Detailed route and antennas     68
First ECO round                 52
Second ECO round                26
Sign-off command, recording     87
==============================  ==========

The make was started at 05:02 and the second round's database was
written at 09:11 (UTC). The sign-off command's DRC check, with the kit's
extra rules, took 79 of its 87 minutes.

2 Release run
=============

The release run is the sign-off command with its release bars on the
second round's database, in the same clone and in a folder of its own:

``signoff run signoff/marabou_dcc.toml -D variant=eco2 --release --out build/release -j 5``

It was started as soon as the second round's database was written, after
its SHA-1 was found equal to r52's, so it ran beside the recording run
rather than after it. Its record check therefore compared the run with
``runs/signoff.csv`` as committed at 2d54ca1, which holds r52's figures.
The recording run, which ended 38 minutes later, wrote the same file
byte for byte (section 3), so the comparison holds for r54's own
figures. The release run took 48 minutes.

The verdict was **SIGNOFF PASS** with 30 checks passed. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge. The
command's last lines are given below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2087 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  macros       19 of 19 items passed, 2277 s
   PASS  lvs          13 of 13 items passed, 2388 s
   PASS  gatesim      24 of 24 items passed, 2513 s
   PASS  rtl          6 of 6 items passed, 2550 s
   PASS  ir           2 of 2 items passed, 2675 s
   PASS  mutants      2 of 2 items passed, 2898 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS marabou_dcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Sign-off
==========

The recording run (``-D variant=eco2 -j 8 --record``) gave **SIGNOFF
PASS** with 29 checks passed. ``frozen``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge, and the record check wrote its 15
figures to ``runs/signoff.csv``. The file it wrote equals the committed
one of r52 byte for byte (``git status`` in the clone showed no change).
The command's last lines are given below.

.. code-block:: text

   PASS  macros       19 of 19 items passed, 1134 s
   PASS  mutants      2 of 2 items passed, 1822 s
   PASS  lvs          13 of 13 items passed, 1939 s
   PASS  drc          3 of 3 items passed, 4745 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marabou_dcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are those of r52 (``r52_head.rst``, section 4): setup
+0.052 ns at slow, hold +0.019 ns at fast, the worst clock pin 134.5 ps at
typical, port-register skew 306 ps, no pin over its slew, capacitance or
fanout limit, 48,649 synthesized cells, 1,144,217 um2 of cell area and
87.92 mW on the workload at typical.

4 Own checks and views
======================

``make -k own-checks`` ran beside the recording run, and ``make views``
after it. Every own check passed except the clock insertion delay, so
``make signoff`` ended with exit status 2 after it had run everything.

================================  ==========================  ==========================
Check                             Limit                       r54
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
Views agree                       all pass                    pass
================================  ==========================  ==========================

The scan shift moved 2,424 bits through each of the seven ``pix_clk``
chains of 1,204 flops and 444 through the ``apb_pclk`` chain of 214, and
every chain came out as shifted in. The gate-level fault cases were each
rejected (a cut chain, a flop on no chain, a tied reset and crossed
MBIST fail bits). The MBIST fault runs set the fail bit of the faulty
macro only, in each of the four macro types. All six power-fault cases
ran, and each broken input was rejected, as listed below.

.. code-block:: text

   power: rejected as expected: power_ratios: FAIL idle standard-cell power is 32.6% of the workload's, at most 15% (with SRAM 29.0%)
   sram: rejected as expected: power_ratios: FAIL idle: SRAM enabled without an access in 10091 cycles, at ...u_row0_lo.u_macro...
   gated: rejected as expected: gated_flops: FAIL 6819 of 8642 flops gated, 78.9%, under 90%
   utilization: rejected as expected: utilization: FAIL 100 instances are not placed
   insertion: rejected as expected: clock_insertion: FAIL max insertion 6.620 ns is over 3.00 ns
   ir: rejected as expected: ir_workloads: FAIL full load VDD drop 3.98%, at most 1.6% (4.97% at 1.25 times the power, at most 2.0%)

``make views`` wrote every view, and the agreement check passed
(``views_agree: PASS``), with the same insertion spans in the models as
r52's (``pix_clk`` 1.962 to 3.189 ns at slow).

5 Not covered
=============

- The release run started beside the recording run, so its record check
  compared the run with r52's figures in ``runs/signoff.csv``; the
  recording run then wrote the same file.
- The DRC check of the release run left out the kit's extra rules and
  the density rules, as its notes say; the recording run ran the extra
  rules and passed.
- The clock insertion delay stays open at 3.670 ns (``signoff/pending``).
- The make ran from 05:02 to 11:09 (UTC), about six hours at
  ``NUM_CORES=8``, with a second layout run (r55, ``NUM_CORES=4``) on the
  same machine for most of it.

The picture that ``scripts/layout_png.py`` makes of r54's second-round
database equals ``r52_routed.png`` byte for byte, so that file serves as
r54's picture.
