==============================================
r05 Global route trial
==============================================

1 Run
=====

``make final`` with eight threads on the RTL of commit 11cc335 and the
flow files from the working tree shortly before commit a1c23aa. Placement
and the clock tree completed. Global routing did not converge and the run
was stopped in its congestion iterations. No detailed routing was
attempted.

2 Result
========

The router's resource table shows how much of Metal2 and Metal3 the
layer adjustments leave:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       667165        220783          66.91%
   Metal3     Horizontal     894062        427948          52.13%
   Metal4     Vertical       681038        540371          20.65%
   Metal5     Horizontal     901608        739035          18.03%
   [INFO GRT-0019] Found 3363 clock nets.

The congestion reports after each fifth iteration grew instead of
shrinking.

==========  ==================  ================
Iteration   Congested tiles     Total overflow
==========  ==================  ================
5           3,707               5,323
10          3,835               4,491
25          5,296               6,906
==========  ==================  ================

The congested tiles name the line buffer's beat and capture registers and
the lanes' stencil registers (``u_line_buffer.beat_q``,
``u_line_buffer.row0_lo_data``, ``g_lane[1].u_lane.by_q``), the 128-bit
fan-out of the slope path. The placed picture (``placed.png``) shows the
logic packed into the middle of the core at a placement density of 0.62,
while the south-west and the area between the line buffer and the lanes
are nearly empty.

3 Next run
==========

All of the causes above go into one run, judged at global route:

- layer adjustments of about 0.3 on Metal2 and 0.2 on Metal3 in place of
  0.65 and 0.5, which cut the vertical capacity to a third,
- a lower placement density, so that the lanes spread over the free core
  beside the line buffer,
- the clock tree's non-default rule only on the trunk, not on the 3,363
  gated leaf nets.

Detailed routing, antenna repair, the GDS and the full sign-off were not
run.
