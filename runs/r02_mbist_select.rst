==============================================
r02 MBIST select at placement
==============================================

1 Run
=====

The first placement of the full RTL (commit 0876b21) with the flow files
as they stood before commit a1c23aa. Func mode, slow_1p08V_125C, ideal
clocks.

2 Result
========

The worst path started at ``u_mbist.bist_mode`` and ended at the ``A_DIN``
and ``B_DIN`` multiplexers of every SRAM wrapper, with -1.32 ns of slack.
One ``nand2`` cell drove about a millimetre of wire at a slew of 2.3 ns,
because the flow had no transition limit on the net and repair left it
alone.

3 Fix
=====

``constraints/environment.sdc`` sets ``set_max_transition 1.0``, the
SRAM inputs' own limit, so that repair buffers the select. The path then
left the list of worst paths, and the worst slack became -0.175 ns on the
labeler's back-pressure path (r03).

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
Worst slack (ns)        -1.32       -0.175
Worst path              MBIST       labeler to
                        select      encoder
======================  ==========  ==========

A registered copy of the BIST select in each wrapper would be more robust
and was not made.
