==============================================
r04 Clock tree trial
==============================================

1 Run
=====

``make cts`` on the placed design of the flow files of commit a1c23aa,
with the post-tree hook that reads the SDC again before repair. The tree
is the stock tree builder's, with a cluster size of at most 8. The planned
trunk from the pin to the die's centre was not built.

2 Result
========

The tree step reported the skew below (``4_cts_final.rpt``, slow corner).

.. code-block:: text

   3.39 source latency u_feature_accumulator.stage3_type_q[0]$_DFF_P_/CLK ^
  -1.67 target latency u_feature_accumulator.u_history1_gate.u_cell/CLK ^
   1.87 setup skew

======================================  ==========
Figure                                  Value
======================================  ==========
Mean pix_clk arrival, slow              3.02 ns
Setup skew, gated against free          1.87 ns
Worst setup slack after repair          -0.02 ns
Hold buffers                            231
Hold, both corners                      met
======================================  ==========

3 Diagnosis
===========

The mean arrival is 0.02 ns over the 3.0 ns limit, and the skew between
clock-gate pins and the registers behind them is large because the tree
builder balances gated and free branches coarsely. The next run builds the
planned trunk to the die's centre and balances the gated branches, and the
insertion-delay script of the specification's own list measures it.
