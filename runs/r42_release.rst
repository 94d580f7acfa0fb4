==============================================
r42 Release 1.1 run
==============================================

1 Run
=====

Release 1.1 is run r42 (``runs/r41_eco_diodes.rst``): the clean clone whose
base stages were built at a0f71c6, its first ECO round at 021af42 and its
second at 46cd9e8, with the sign-off command, the own checks and
``make views`` at 0c920e0. The release run is the sign-off command with its
release bars on the same second-round database, in the same clone advanced
to 21c6868, whose commits after 0c920e0 change documents, records and a
comment only:

``signoff run signoff/marabou_dcc.toml -D variant=eco2 --release -j 5``

It ran in its own folder, because the command refuses to write the record
and apply the release bars in one run. It took 42 minutes.

2 Result
========

The verdict was SIGNOFF PASS with 30 checks passed. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge. The record
check, which the record-writing run of r42 could not apply, compared the
run's figures with ``runs/signoff.csv`` and passed 17 of 17 items.

The command's last lines are given below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2190 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          6 of 6 items passed, 2210 s
   PASS  gatesim      24 of 24 items passed, 2229 s
   PASS  mutants      2 of 2 items passed, 2523 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS marabou_dcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures were the record's: setup +0.014 ns at slow, hold +0.006 ns at
fast, cell area 1,123,900 um2, power 91.50 mW on the workload at typical.

3 Not covered
=============

The release bars pass, but two targets of the specification that the
command does not judge stay missed on the project's own checks and stand
as the project's rows of ``signoff/pending``: the clock insertion delay
(3.601 ns against 3.0 ns at slow on sign-off's slow parasitics) and the line time within the run-density
bound. The DRC check notes that the kit's extra rules and the density
rules were not run for a release of this size.
