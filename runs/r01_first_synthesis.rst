==============================================
r01 First synthesis and the lane count
==============================================

1 Run
=====

``make synth`` at commit 279dacb, in a clean clone, as CI runs it. Yosys
with ``read_slang`` and the flow's ABC script, mapped to the IHP SG13G2
cells, with ``LANES`` at 2.

2 Result
========

The synthesis report gives 41,253 cells, of which 8,131 are buffers that
ABC inserts and placement removes or resizes. The other counts are below.

==============================  ==========
Item                            Count
==============================  ==========
Cells                           41,253
Cells without buffers           33,122
Flip-flops                      7,743
Clock gates                     161
SRAM macros                     13
Standard-cell area              612,232 um2
==============================  ==========

An earlier count by unit, with Yosys alone on the typical library at
commit 0876b21, gave the figures below (wrappers inside their units).

==============================  ==========
Unit                            Cells
==============================  ==========
Curvature lane, each            7,377
Run labeler                     5,925
Feature accumulator             3,806
Line buffer                     2,465
Run encoder                     1,633
APB registers                   1,232
Slope ingress                   552
MBIST                           237
==============================  ==========

3 Lane count
============

``LANES`` stays at 2. Without buffers the block comes to 33,122 cells,
7% over the planned 31,000, and one lane would give about 25,700, 17%
under it. One lane would also double the line time to 2,048 cycles and miss
the specification's 1,024. The lanes are smaller than the planned 9,500
because the square root and multipliers map to fewer cells than
estimated. The labeler is over its planned 4,000 by about 1,900 cells,
because of its lookup window, pending-merge table and allocation queue.
Nothing was padded or cut.
