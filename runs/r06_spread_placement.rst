==================================================
r06 Spread placement and lighter layer adjustments
==================================================

1 Run
=====

The flow of commit 2e5df25 from the working tree, with two settings given on
the command line to test the causes found in r05: a placement density of
0.50 in place of 0.62, and global-route layer adjustments of 0.35, 0.25,
0.10 and 0.10 on Metal2 to Metal5 in place of 0.65, 0.50, 0.15 and 0.15.
Eight threads. Placement and the clock tree completed, and global routing
was stopped in its congestion iterations. The settings are not committed.

2 Result
========

The router kept more of Metal2 and Metal3:

.. code-block:: text

   Metal2     Vertical       667165        401880          39.76%
   Metal3     Horizontal     894062        638579          28.58%

The overflow fell to about a sixth of r05's, but did not reach zero.

==========  ==================  ================  ================
Iteration   Congested tiles     Total overflow    r05 overflow
==========  ==================  ================  ================
5           2,730               3,490             5,323
10          978                 1,156             4,491
20          524                 801               \-
25          2,794               2,808             6,906
==========  ==================  ================  ================

Timing moved the other way. Placed WNS was -0.24 ns (TNS -3.12 ns), and
after the clock tree and its repair the worst setup slack was -1.09 ns
(TNS -18.82 ns), with 1.81 ns of setup skew on ``pix_clk``.

3 Diagnosis
===========

Spreading and lighter adjustments help routability but do not close it on
their own, and the clock skew between gated and free branches now sets the
timing. The next run keeps the two settings and adds the planned clock
trunk to the die's centre with balanced gated branches, the registered
``run_ready`` of r03, and placement blockages that keep the lanes out of
the line buffer's channels. No detailed routing was run.
