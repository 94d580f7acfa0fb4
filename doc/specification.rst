==============================================
Marabou-DCC Dent and Curvature Classifier
==============================================

--------------------------------------------------------------------------
Specification
--------------------------------------------------------------------------

1 Overview
==========

Marabou-DCC is the classification path of a paint-shop deflectometry
processor. It takes slope maps from the phase-unwrap block, forms the
surface Hessian of every pixel, flags concave pixels, joins the flagged
pixels of a frame into blobs in one pass, and sends one feature record for
each blob as the blob closes. The block is flat, runs at 117.5 MHz in
IHP SG13G2, and holds 13 SRAM macros.

The ports, registers and resets are given in *Marabou-DCC Interface*. This
document gives the function bit by bit, the organization of the units and
memories, and the derivation of the main sizes and margins. The Python
reference model in ``model/`` follows this document and is the reference of
the testbench.

The figures below are used throughout.

=====================================  ==========================
Item                                   Value
=====================================  ==========================
Pixel clock                            117.5 MHz (8.51 ns)
Pixels per line                        2,048
Beats per line (4 pixels a beat)       512
Lines per frame                        1 to 2,048 (programmed)
Curvature lanes (``LANES``)            2
Pixels computed per cycle              ``LANES``
Cycles per beat                        4 / ``LANES`` (2)
Cycles per line                        1,024
Labels                                 1 to 511 (0 means none)
=====================================  ==========================

2 Data path
===========

2.1 Slope stream
----------------

A beat carries four pixels. Pixel ``k`` of a beat occupies
``slope_data[32k+31:32k]``. Its x slope ``sx`` is the signed 16-bit low
half and its y slope ``sy`` the signed 16-bit high half. The pixel of beat
``b`` and position ``k`` lies in column ``x = 4b + k``.

The block counts columns and rows itself. A frame starts with an accepted
beat that has ``slope_sof`` set while the block is idle and the pending
configuration has ``ENABLE`` set. That beat is column 0 of row 0. Each
further accepted beat moves one beat along the line, and a line ends after
beat 511. ``slope_sol`` is only checked. A beat whose ``slope_sol`` differs
from ``(b == 0)`` sets the sticky status bit ``LINE_ERR`` and is taken at
its counted position, so short and long lines shift the data that follows
but never the framing. The frame ends after row ``LINES - 1``.

While no frame is open, beats are accepted at the pacing rate and
discarded. A beat with ``slope_sof`` set inside an open frame ends that
frame early (section 2.8).

2.2 Pacing
----------

``slope_ready`` is high in at most one cycle of every ``4 / LANES``
cycles, so a line takes 1,024 cycles whether pixels are inside the region
of interest or not. It is also low while any of the following holds:

- the pixel domain is in reset, or has been released but has not yet
  received the configuration (*Marabou-DCC Interface*, section 4),
- the equivalence memory is being initialized, or the memory BIST runs,
- the frame's end is being flushed (section 4.5),
- the run path is stalled by the labeler.

2.3 Line buffer and window
--------------------------

The line buffer holds the two previous rows in four 512x64 single-port
macros. Row buffer 0 holds even rows and row buffer 1 odd rows. Each row
buffer is split into a low macro (pixels 0 and 1 of a beat) and a high
macro (pixels 2 and 3). The address is the beat index. In the first cycle
of a beat's two-cycle slot both row buffers are read at the beat's
address. In the second cycle the beat is written into the row buffer of its
own row parity, which held the row two above it.

A beat is stored and computed only when it overlaps the region of
interest, that is when ``4b + 3 >= ROI_FIRST`` and ``4b <= ROI_LAST``.
Other beats are accepted and dropped with no register, memory or lane
activity.

The window of pixel ``(x, y)`` is the 3x3 block of rows ``y-1``, ``y`` and
``y+1`` and columns ``x-1`` to ``x+1``. Row ``y`` of the window is called
the flag row. The window of flag row ``y`` is formed while input row
``y+1`` arrives: the arriving beat gives row ``y+1`` and the two read rows
give ``y-1`` and ``y``. The pixels of beat ``b`` are computed once beat
``b+1`` has arrived, because column ``4b+3`` needs column ``4b+4``. The
pixels of beat 511 are computed in the slot after it.

2.4 Hessian
-----------

Write ``sx(i, j)`` and ``sy(i, j)`` for the slopes at column ``x+i`` and
row ``y+j``, with ``i, j`` in {-1, 0, 1}. The four stencils are Sobel
derivatives without their scale of 1/8:

.. code-block:: text

   a  = (sx(1,-1) - sx(-1,-1)) + 2 (sx(1,0) - sx(-1,0)) + (sx(1,1) - sx(-1,1))
   c  = (sy(-1,1) - sy(-1,-1)) + 2 (sy(0,1) - sy(0,-1)) + (sy(1,1) - sy(1,-1))
   bx = (sx(-1,1) - sx(-1,-1)) + 2 (sx(0,1) - sx(0,-1)) + (sx(1,1) - sx(1,-1))
   by = (sy(1,-1) - sy(-1,-1)) + 2 (sy(1,0) - sy(-1,0)) + (sy(1,1) - sy(-1,1))

Each lies in [-262140, 262140] and is held as a 19-bit signed value. The
mixed term and the half sum and difference use arithmetic shifts, which
round toward minus infinity:

.. code-block:: text

   b = (bx + by) >>> 1
   m = (a + c)   >>> 1
   d = (a - c)   >>> 1

``b``, ``m`` and ``d`` are 19-bit signed.

2.5 Eigenvalues and square root
-------------------------------

The radicand ``q = d*d + b*b`` is an unsigned value below 2^37, held in 38
bits. ``r = floor(sqrt(q))`` is a 19-bit unsigned value. It is computed by a
non-restoring square root that gives one result bit a stage, so 19 stages.
The principal curvatures are

.. code-block:: text

   k1 = m + r
   k2 = m - r

both 20-bit signed, with ``k1 >= k2``. ``d*d`` and ``b*b`` come from
multipliers pipelined over at least two stages.

2.6 Classifier and depth score
------------------------------

A pixel is an interior pixel when ``1 <= x <= 2046``, ``1 <= y <=
LINES - 2`` and ``ROI_FIRST < x < ROI_LAST``. Only interior pixels are
flagged. Border pixels are never flagged because their windows reach data
that was never stored.

An interior pixel is flagged concave when ``k1 >= K1_THRESH`` and
``k2 >= K2_THRESH``, both compared as 20-bit signed values. Its depth
score is

.. code-block:: text

   s = (m < 0) ? 0 : (m >> 2)

a 16-bit unsigned value (``m`` is at most 262,140, so ``s`` is at most
65,535).

2.7 Runs
--------

A run is a maximal group of consecutive flagged pixels of one flag row.
The run encoder sends each run as it closes, in column order, with the
fields below. Because a pixel beside a flagged pixel must be unflagged for
a run to close and the last column is a border, at most one run closes a
cycle.

=========  =====  ===================================================
Field      Bits   Meaning
=========  =====  ===================================================
row        11     flag row ``y``
first      11     first column
last       11     last column
sum        27     sum of the scores of the run's pixels
peak       16     largest score of the run's pixels
=========  =====  ===================================================

A flag row holds at most 1,023 runs, which fits the 1,024 entries of a run
bank. The labeler's run counts and its fetch of the previous row reach
1,024 runs, so a full bank is also handled. After the last run of a flag
row the encoder sends an end-of-row token, and after the frame's last flag
row an end-of-frame token.

2.8 Frame end
-------------

The flag rows of a frame of ``LINES`` rows are 1 to ``LINES - 2``. When a
start of frame arrives at beat ``b0`` of row ``y`` of an open frame, the
frame ends early and the sticky status bit ``EARLY_SOF`` is set. Flag row
``y - 1`` then keeps the pixels of beats 0 to ``b0 - 2`` and is cut after
them, the pending beat ``b0 - 1`` is dropped, and the frame's last flag row
is ``y - 1`` (or ``y - 2`` when ``b0`` is 0). Flag rows below 1 do not
exist. The start-of-frame beat transfers as any beat and is held inside the
block until the flush has ended. It is then taken as any beat of an idle
block, so it starts a frame only if the pending ``ENABLE`` is set at that
time. An MBIST start that waited for the same flush runs first.

3 Labels
========

3.1 Labeling rule
-----------------

Two runs touch when they lie on adjacent flag rows and
``R.first <= P.last + 1`` and ``P.first <= R.last + 1``, which is
eight-connectivity. The labeler handles the runs of flag row ``c`` in
column order against the stored runs of flag row ``c - 1``. Every stored
run carries the label that it was given, or 0 when it was dropped.

Each label is in one of the states below.

==========  =====================================================
State       Meaning
==========  =====================================================
FREE        unused, may be allocated
ROOT        live blob, ``tag`` is the last flag row joined
MERGED      joined to ``parent``, ``tag`` is the row of the merge
RELEASED    freed by the sweep of flag row ``tag``
==========  =====================================================

For run ``R`` of flag row ``c``, take the labels of all previous runs that
touch it, leave out 0, and find the root of each by following ``parent``.

- With no root, ``R`` takes a new label ``L`` by the allocation rule of
  section 3.3. ``L`` becomes ROOT with tag ``c``, and its record is written
  from ``R`` alone. When no label can be allocated the run is dropped:
  it is stored with label 0, ``DROP_COUNT`` counts it and the sticky
  status bit ``RUN_DROP`` is set.
- Otherwise the smallest root ``W`` wins. Every other root ``X`` becomes
  MERGED with parent ``W`` and tag ``c``, and ``X``'s record is folded into
  ``W``'s. ``R`` is added to ``W``'s record, ``W``'s tag becomes ``c``, and
  ``R`` is stored with label ``W``.

The result does not depend on the order in which roots are merged, on path
compression, or on how lookups and merges overlap in time. A write that
only shortens a path keeps the word's state and tag, so it never moves a
release.

3.2 Sweep
---------

Before the runs of flag row ``c`` are labeled, one sweep pass visits labels
1 to 511 in ascending order:

- a ROOT whose tag is ``c - 2`` closes: its record is sent as a blob and
  the label becomes RELEASED with tag ``c``,
- a MERGED label whose tag is ``c - 2`` becomes RELEASED with tag ``c``,
- a RELEASED label whose tag is not ``c`` becomes FREE.

A root with tag ``c - 2`` was joined by no run of row ``c - 1``, so no later
run can reach it. A label merged in row ``c - 2`` is named by no stored run
of row ``c - 1``, because those runs were labeled with roots, and so it can
be reused without aliasing. Releasing a merged label one row earlier would
let a stored run of the previous row name a reused label.

Tags are held modulo 4. Every label is visited in every row, so no tag can
wrap.

3.3 Allocation
--------------

A label is allocatable in flag row ``c`` when it is FREE, or RELEASED with a
tag other than ``c``. Labels released by the sweep of row ``c`` become
allocatable in row ``c + 1``, so the outcome never depends on how far the
sweep has gone when a run needs a label.

The allocation cursor is set to 1 at the start of each frame. A new label is
the first allocatable label at or after the cursor, counting cyclically
over 1 to 511, and the cursor then moves to the label after it. When no
label in the whole cycle is allocatable, the run is dropped, and every
further run of the same row that needs a new label is dropped too, because
no label can become allocatable before the next row.

3.4 Frame flush
---------------

After the end-of-frame token the labeler runs three sweep passes with no
runs, for rows ``last + 1`` to ``last + 3``, where ``last`` is the frame's
last flag row. They close every remaining blob and leave every label FREE.
The next frame is taken only after the third pass.

3.5 Record and blob
-------------------

Each label has one 128-bit feature record.

=========  =====  ===============================================
Field      Bits   Update
=========  =====  ===============================================
area       23     sum of run lengths ``last - first + 1``
sum        32     sum of run sums, saturating at 2^32 - 1
peak       16     largest run peak
xmin       11     smallest first column
xmax       11     largest last column
ymin       11     smallest row
ymax       11     largest row
=========  =====  ===============================================

A closed blob leaves as two 64-bit beats, ``blob_last`` low on the first
and high on the second.

==========  ======================================================
Beat        ``blob_data`` bits
==========  ======================================================
first       [10:0] xmin, [21:11] xmax, [32:22] ymin, [43:33] ymax,
            [59:44] peak, [63:60] zero
second      [31:0] sum, [54:32] area, [63:55] label
==========  ======================================================

Blobs leave in the order in which the sweeps close them, so by row and
within a row by ascending label.

4 Unit organization
===================

4.1 Units
---------

The units are listed in pipeline order, west to east.

========================  ====================================================
Module                    Function
========================  ====================================================
dcc_slope_ingress         pacing, framing, configuration at start of frame
dcc_line_buffer           row buffers, window and carry registers
dcc_lane_feed             ingress control registered east of the line buffer
dcc_curvature_lane        stencils, eigenvalues, square root, classifier
dcc_run_encoder           runs, row and frame tokens, pipeline advance
dcc_run_labeler           walk, lookups, merges, sweep, allocation
dcc_feature_accumulator   records, forwarding, blob egress
dcc_apb_regs              register file, clock-domain handshake
dcc_mbist                 March C- on all 13 macros
========================  ====================================================

SRAMs, clock gates, synchronizers and reset synchronizers are used only
through the wrappers ``dcc_sram_1p_512x64``, ``dcc_sram_1p_512x32``,
``dcc_sram_2p_512x16``, ``dcc_sram_2p_512x32``, ``dcc_clock_gate``,
``dcc_sync`` and ``dcc_reset_sync``.

4.2 Memories
------------

Each macro has one job.

==============  ===============  =====  ==========================================
Group           Macro            Count  Organization
==============  ===============  =====  ==========================================
Line buffer     1P 512x64        4      row buffer 0 and 1, low and high half
Run rows        1P 512x32        4      bank 0 and 1 (row parity), even and odd run index
Equivalences    2P 512x16        1      one word a label, A reads, B writes
Features        2P 512x32        4      word ``n`` of each record, A reads, B writes
==============  ===============  =====  ==========================================

A run word is ``{1'b0, label[8:0], first[10:0], last[10:0]}``. Run ``i`` of
flag row ``c`` is stored in bank ``c mod 2``, in the even macro when ``i``
is even, at address ``i >> 1``.

An equivalence word is ``{state[1:0], tag[1:0], 3'b000, parent[8:0]}``,
with state FREE = 0, ROOT = 1, MERGED = 2 and RELEASED = 3. The parent of a
ROOT is its own label.

A feature record is spread over the four feature macros, one 32-bit word
each: word 0 holds bits [31:0] of the first blob beat, word 1 bits [59:32]
of the first beat, word 2 the sum and word 3 the area. A record is read and
written whole.

Every wrapper asserts ``MEN`` only in a cycle with an access, and holds an
assertion on it. ``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks
to all ones. The macros' own BIST ports are held inactive with ``BIST_EN``
low. The MBIST reaches each macro through a multiplexer in its wrapper.
Read data is captured in a register of the wrapper at the end of the cycle
after the access, so it is usable two cycles after the access cycle, with
no logic between the macro's ``DOUT`` and the capture register.

The logic never reads an address on one port of a two-port macro in the
cycle in which the other port writes it. It forwards the written data
instead.

4.3 Equivalence memory initialization
-------------------------------------

The contents of the equivalence macro are unknown at power-up and survive a
reset. After each release of the pixel reset and after each MBIST run, all
512 words are written FREE through port B before ``slope_ready`` may rise.
This takes 512 cycles. A feature record needs no clearing because a new
label's first update writes its record without reading it.

4.4 Labeler
-----------

The labeler walks the current row's runs as they come from the run
encoder against the previous row's runs, read two at a time from the even
and odd macros of the previous bank into a window of eight. The root found
for a previous run is held for every current run that touches it. When a
run has been labeled, the held root of the last previous run that it
touched is replaced by the run's winner, because that root may just have
been merged. Each step of the walk passes the head of the window. It
passes the previous run after the head as well when the current run
touches both, the head ends no later than the run, and either no root is
held yet for the run or the two previous runs do not carry two different
roots. Such a pair adds at most one merge to the run. A pair with two
different roots, one of them the held root, would add only one merge too,
but it is passed in two steps, which costs throughput only. A run is
accepted in the cycle in which it touches its last previous run, or in the
next cycle when its walk ends on a previous run beyond it, so a run that
touches one or two previous runs takes one cycle.

The run encoder gives the labeler a floor column, the lowest first column
that a run of the row not yet queued can have. It is the first column of
the run being built, else the next column to be encoded, and 0 from a row
end until the first group of the next row. The labeler registers it. While
no run waits, the walk passes, one a cycle, each previous run that ends
more than one column before the registered floor, because no later run of
the row can touch it. Previous runs that no current run touches are thus
passed while the encoder moves along the row, not in the cycles of the next
run.

A lookup reads the parent word on port A and follows the parents to the
root. Only the label that was looked up is then re-pointed. When its root
lies two or more steps up, its word is written back to point at the root,
with its state and tag kept. The labels passed on the way are not written.
One write-back waits at a time, and a further one found while it waits is
left out. Lookups are issued for every slot of the window, and the even run
of an arriving pair is looked up in the cycle in which it enters the window
when no other slot waits.

Every root that a run beat is written to point at the winner. Merges still
on their way to port B are forwarded into the compare, so the compare and
select of the smallest root close in one cycle. An accepted run enters a
commit queue of two entries, and a run is accepted only while the queue
has a free entry at the start of the cycle. The head entry writes the
run's losers and then its ROOT word on port B, one word a cycle. A run
leaves out its ROOT word when the last ROOT word written in the row is its
winner's, because a label merged in a row never wins later in that row, and
neither the sweep nor a write-back changes a root of the current row. Only
the last ROOT word written is kept for this, so a label's ROOT word can be
written more than once in a row (winners W, then V, then W again write W's
word twice). A dropped run writes no ROOT word and leaves the last one in
place. A run with one loser whose ROOT word is left out writes only its
loser, in the cycle after its acceptance, and its ADD leaves in the same
cycle. Otherwise a run with one loser leaves the queue two cycles after its
acceptance. A run's label is final at its acceptance, and its ADD or NEW
leaves within 6 cycles of reaching the head of the queue unless a sweep
write or a full event register holds it. An assertion in the labeler
checks this bound.

The sweep of row ``c`` uses the port A cycles that lookups leave free. It
starts when the end-of-row token of row ``c - 1`` has been handled. The
walk of row ``c`` may proceed during the pass, and its end-of-row token
waits until the pass is complete. Allocation reads words ahead of the
cursor on free port A cycles into a short queue of allocatable labels.
Because labels released in row ``c`` are not allocatable until row
``c + 1``, the queue is refilled from the cursor at each row start.

The sweep reads a word on port A and writes its new state some cycles
later on port B. A walk write to the same label issued after the sweep's
read (an allocation of a label released in the previous row, for example)
cancels the sweep's write, so a freshly allocated root is never written
FREE.

The labeler sends the feature accumulator one event at a time, in order:

==========  =======================================================
Event       Effect on the records
==========  =======================================================
NEW         record ``L`` is written from the run alone
ADD         the run is added to record ``L``, and record ``X`` is
            folded into it when ``X`` is not 0
MERGE       record ``X`` is folded into record ``L``
CLOSE       record ``L`` is read and sent as a blob
==========  =======================================================

A run with losers sends a MERGE for each loser but the last, and its ADD
names the last one as ``X``. A loser written early because the pending
merges fill up sends a MERGE of its own. Events about one label reach the
accumulator in the order of section 3. A CLOSE of a label always precedes
its next NEW because a label released in one row is allocated in a later
one.

CLOSE events wait in a queue of four and the other events in one output
register. The two leave in the order in which they were queued, a CLOSE
first when both are queued in the same cycle, so a NEW or ADD held through
a long ``blob_ready`` stall is never passed by the CLOSE of its label from
a later sweep.

4.5 Throughput
--------------

A line takes 1,024 cycles while the labeler keeps up with the run encoder.
The pipeline holds only when eight run tokens wait in the run encoder's
queue (section 4.7). With the pacing of section 2.2, a line therefore takes
exactly 1,024 cycles in every frame in which eight tokens never wait.

Port A of the equivalence macro serves one read a cycle. The sweep takes
511 of each row's cycles, and lookups and allocation reads take the rest.
The labeler keeps up within the run-density bound, the run density of the
dense-dent workload. A frame is within the bound when ``blob_ready`` stays
high and every flag row meets the terms below. A live label is one in state
ROOT or MERGED once the row's sweep has run.

- The row holds at most 128 runs.
- At most 128 labels are live.
- Each lookup reaches its root within two reads.
- The row's lookup and allocation reads fit in the 513 port A cycles that
  the sweep leaves.
- Each run touches at most two previous runs and its walk takes one step,
  or it takes two steps and starts at least 4 pixels after the row's
  previous run.
- A run with one loser starts at least 4 pixels after the row's previous
  run, or takes one cycle on port B and in the accumulator (below).

Denser rows, longer label chains or a long allocation scan lower
``slope_ready`` through the stalled run path and lose nothing. A comb of
interleaved runs can build a chain of over 200 labels, whose first lookup
then takes one read a label.

The walk takes one step a cycle while a current run waits. A step passes
one previous run, or a pair that the run touches on the terms of section
4.4, and a run needs at least one step. Previous runs that end more than
one column before the floor column are passed while no run waits, one a
cycle, which keeps pace with the encoder because previous runs are at
least 2 pixels apart and the encoder moves 2 pixels a cycle. The pipeline
advances while at most seven tokens wait, so a line keeps its 1,024 cycles
as long as the walk never falls eight tokens behind the encoder.

The runs of a row may come in a burst at the start of a line. The labeler
accepts a run that touches one or two previous runs every cycle, which is
the fastest that the encoder sends runs (one pixel, then a gap of one). A
run with one loser takes one cycle on port B when the last run committed
before it in the row that was not dropped had the same winner, because
that winner's ROOT word is then the last one written (section 4.4).
Dropped runs committed in between do not change this. It also takes one
cycle in the accumulator when its ADD is accepted right behind another
event of its label (section 4.6), as in a row that merges a series of
labels into one. Otherwise a run with one loser takes two cycles, which
matches runs 4 pixels apart. From the end-of-row token to the first
accepted run of the next row takes 6 cycles, for the read of the previous
row's first pair, its lookup and the walk, and the run queue takes up the
runs that arrive meanwhile.

Every line of the paced frames of the sign-off testbench is checked against
1,024 cycles. Among them are the workload and half frames and, within the
bound, two checkerboards of rows of 128 one-pixel runs every 2 pixels, in
which every run touches two previous runs and merges one label (one whose
first merging run touches two previous runs, one whose first touches one),
rows of 128 one-pixel runs every 2 pixels on every second flag row, whose
sweeps each close the 128 blobs of two rows before, and 127 runs to the
right of 128 previous runs that none of them touches.

The frame flush runs the tail of the last row and three sweep passes of
511 cycles, during which the next start of frame waits. With ``blob_ready``
high, ``slope_ready`` can be high again at most 1,700 cycles (``LANES`` 2)
or 1,800 cycles (``LANES`` 1) after the frame's last accepted beat, plus one
cycle for each blob that closes in the passes, because the blob port sends
a record every two cycles (section 4.6). A stalled blob port lengthens the
flush.

4.6 Feature accumulator
-----------------------

Each event is a read, combine and write of one record through port A and
port B of the four feature macros. A MERGE, and an ADD that names a loser,
read two records over two cycles, and the ADD adds its run to the winner's
record in the first of them. An ADD that names a loser reads only the
loser's record when it is accepted in the cycle after a NEW or one-cycle ADD
of its label, or two cycles after a MERGE or two-cycle ADD of its label,
since that event then writes the label's record in the cycle before the ADD
combines. It takes its label's record from the write history and folds the
loser's record, its label's record and the run in one cycle. Every read is
compared with all writes still in flight, and takes the newest written
record where the addresses match, so a MERGE one, two or three cycles after
an update of either label sees that update. A CLOSE reads the record into a
three-entry blob queue, and ``blob_ready`` low holds the queue. A record
keeps its entry until its second beat is on ``blob_data``, and CLOSE events
in flight count against the same three entries, so the port sends a record
every two cycles while ``blob_ready`` is high. A full queue stops the
events, and a long stall reaches ``slope_ready`` through the labeler.

4.7 Pipeline timing
-------------------

The ingress, the lane feed, the window and carry registers, the lanes and
the run encoder's group pipe move together on one advance signal. A cycle
in which it is high is a step, and in any other cycle each of their
registers holds. The line buffer stands between the ingress on the west
and the lanes on the east. Every signal from the ingress to the units east
of it ends in a register at its east edge, and the advance returns from a
register of the encoder straight into registers of the ingress, so that
each crossing has a cycle of its own.

The lane feed registers each ingress output bound east of the line buffer
for one step: the slot cycle, the pixel valids, the group valid, row end
and frame end, the window load and the read parity. It also copies the
frame's ``ROI_FIRST``, ``K1_THRESH`` and ``K2_THRESH`` in the cycle after a
frame start. Its registers belong at the line buffer's east edge. The
registers that make up each crossing are listed below. In the flat netlist
each name is prefixed with its instance path.

===================================  =========  ==============================================
Registers                            Side       Contents
===================================  =========  ==============================================
``u_lane_feed.*_east_q``             east edge  slot cycle, pixel valids, group valid, row
                                                end, frame end, window load, read parity,
                                                region start, thresholds
``u_line_buffer.window_*_q``         east       window rows of the beat last loaded
``u_line_buffer.carry_*_q``          east       last three pixels of each window row of the
                                                beat being computed
``u_run_encoder.advance_plan_q``     east       advance two cycles ahead
``u_run_encoder.advance_ahead_q``    east       advance one cycle ahead
``u_run_encoder.advance``            east       advance
``u_slope_ingress.advance_next_q``   west       advance one cycle ahead
``u_slope_ingress.advance_q``        west       advance
===================================  =========  ==============================================

The steps of beat ``b`` of input row ``y``, accepted in step ``t`` with no
stall, are given below. Beat ``b - 1`` is computed in them when it is
stored and ``b`` is not 0. A register that takes a value in a step holds
it from the next step on.

============================  =======================================================
Step                          Action
============================  =======================================================
``t``                         beat taken into the beat register, both row buffers
                              read at address ``b``
``t + 1``                     beat written into row buffer ``y mod 2``, ingress
                              issues slot cycle 0 of beat ``b - 1``
``t + 2``                     ingress issues slot cycle 1, lanes take slot cycle 0
                              (columns ``4b - 4`` and ``4b - 3``), window registers
                              take beat ``b``, carry takes columns ``4b - 3`` to
                              ``4b - 1``
``t + 3``                     lanes take slot cycle 1 (columns ``4b - 2`` and
                              ``4b - 1``)
``t + 28`` and ``t + 29``     run encoder takes the flags and scores of slot cycles
                              0 and 1
============================  =======================================================

Without the lane feed the lanes would take the slot in steps ``t + 1`` and
``t + 2`` and the encoder in ``t + 27`` and ``t + 28``. The lane feed
therefore makes every run token, and so every blob, leave one ``pix_clk``
cycle later, and changes no result. The tail slot of beat 511 is issued in
steps ``t + 3`` and ``t + 4`` after beat 511 is taken and reaches the lanes
in ``t + 4`` and ``t + 5``.

A lane reads every column from a register. In slot cycle 0 the window
registers still hold beat ``b - 1`` and the carry's last pixel is column
``4b - 5``. In slot cycle 1 the window registers already hold beat ``b``,
so columns ``4b - 3`` to ``4b - 1`` come from the carry and column ``4b``
from the window registers. The carry is loaded only at the end of slot
cycle 0 of a computed beat, so it also serves when beat ``b`` is not stored
and the window registers keep beat ``b - 1``. A column that no register
holds at that time, such as the first column of a beat outside the region,
is read only for pixels that are never flagged.

The run encoder decides the advance of step ``s`` in cycle ``s - 3`` from
the fill of its run queue at the end of that cycle. The pipeline advances
while at most seven tokens wait. The decision is held in three registers of
the encoder and, from the first of them, in two registers of the ingress,
so both sides see the same advance in every cycle, and ``slope_ready`` is
raised from the ingress's copy for the next cycle. Once eight tokens wait,
only the two steps already decided can still push a token each, so the
queue holds ten.

A pipeline without the lane feed, with a queue of eight and a decision
made one cycle ahead, holds in every cycle in which eight tokens wait. The
lane feed delays every token by one cycle. When ``blob_ready`` is also one
cycle later, the labeler sees the same inputs one cycle later, and until
either pipeline holds the fill follows the same trace one cycle later.
When that pipeline's fill first reaches eight, it holds in the next cycle
and this pipeline three cycles later, so a frame then holds this pipeline
exactly when it would have held that one.

``blob_ready`` is an input of the block and need not arrive one cycle
later. For the same ``blob_ready`` the two fills can differ, and that a
frame holds this pipeline only when it would have held that one is not
proven. It was only searched, in 250 simulations of one frame each. The
100 frames were dent fields and random slopes, played under random
``blob_ready`` patterns high in 0.5 to 100 percent of the cycles on the
RTL of 93131d6 and on the front end of fbec159 with the same labeler. No
frame held this pipeline alone, and one held only that one. With
``blob_ready`` one cycle later for this pipeline all 250 agreed, and this
pipeline first held exactly three cycles after that one.

5 Clocks, resets and test
=========================

5.1 Clocks
----------

``pix_clk`` clocks every unit but the APB side of ``dcc_apb_regs``, which
runs on ``apb_pclk``. The two are asynchronous. Configuration, status and
commands cross in one request and acknowledge handshake on ``dcc_sync``
(*Marabou-DCC Interface*, section 4). No multi-bit value is sampled across
the clocks except from a holding register that is stable while the
handshake is open.

5.2 Reset structure
-------------------

Each reset pin goes to a ``dcc_reset_sync`` of its own domain, a chain of
three flip-flops with no reset of their own. The first two form a
synchronizer. Its output stops the domain's ports, and the third stage,
one edge later, resets the domain's logic. The port reset is the AND of
the second and third stages, so it falls with the second and rises only
with the third. Both outputs assert and release just after clock edges, so
a port never completes a transfer with logic that is already in reset, and
``slope_ready``, ``blob_valid`` and ``apb_pready`` never move inside the
partner's setup window. In ``test_mode`` both outputs follow the pin so
that scan controls the reset.

5.3 Clock gating
----------------

Every register group with an enable is clocked through ``dcc_clock_gate``
on ``sg13g2_slgcp_1``, with ``scan_en`` on its test enable. Each flip-flop
sits behind one gate level at most. A gate's enable is driven from the
gate's own clock domain, and a reset term in it is that domain's reset,
because the gate's latch is open in the low phase of the clock and would
otherwise take a foreign edge at any time. The activity of each unit (each
lane, the line buffer, the labeler, the accumulator and the MBIST) is
folded into the enables of its register groups, so that at least 90% of
the flip-flops are gated. With no frame, only the ingress, the register
file, the handshake and the clock trunk toggle. Every macro clock is gated
by its own access.

5.4 Scan
--------

All flip-flops are scan flip-flops, in eight chains stitched by location.
Chain 0 holds the ``apb_pclk`` domain and chains 1 to 7 the ``pix_clk``
domain, balanced within 10%. No chain ends on a synchronizer's first
stage. The scan ports are declared in the RTL, with ``scan_out`` tied low
there. In the netlist each chain's last flip-flop reaches its ``scan_out``
through an AND with ``scan_en``, because that flip-flop may have no reset,
so the port stays low in functional mode as in the RTL. A chain
description (chain, clock, length and order) is written by the flow as
``scan_chains.txt`` beside the results and is shipped with the views.

5.5 Memory BIST
---------------

The MBIST runs March C- with the all-zeros and all-ones backgrounds on all
13 macros in parallel: up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0), down (r0). A two-port macro is tested through port A and
then through port B, so a run takes 2 x 10 x 512 operations plus the
pipeline, about 10,300 cycles. Each wrapper compares its captured read data
with the expected background and returns one mismatch bit, and the MBIST
keeps a sticky fail bit for each macro.

6 Floorplan and sizes
=====================

6.1 Size
--------

The plan counts about 9,500 instances a lane and 31,000 in all. ``LANES``
is 2, and the figure of the first synthesis is recorded under ``runs/``.

6.2 Outline
-----------

The macros take 1,610,371 um^2. The die is 1.3 wide to 1 high, with its
core sized so that standard cells and macros fill 53% of the core less the
keep-out at the first synthesis. The keep-out is 30% of the die's width by
a third of its height at the northeast corner, a tenth of the outline. It
holds a placement blockage and a routing blockage on every layer, the
power grid included, for the chip's fuse bank.

6.3 Placement
-------------

Macros keep R0 or MX and stand along the core's edges, paired so that
their bottom-edge pins face a shared channel of at least 80 um where their
capture registers are placed. The line buffer stands on the west beside
the slope inputs, the run rows and the equivalence macro along the north
edge west of the keep-out, and the feature macros on the east below the
keep-out beside the blob outputs. The lanes sit between the line buffer
and the labeler. The slope pins are on the west edge, the blob pins on the
east edge below the keep-out, and the APB, clock, reset and test pins on
the south edge. Signals route on Metal1 to Metal5.

The slope pins and the ingress lie between the two row pairs of the line
buffer, while the write data pins of every line-buffer macro face the
channels above and below. A macro blocks both upright routing layers, so
about 256 write nets must pass beside the macros. The line-buffer column
therefore stands 240 um in from the west core edge, and the strips west of
the two inner macros are kept free of cells for those nets. A strip of
40 um east of the column is kept free of cells as well, and the lane
feed's registers stand just east of it (section 4.7). The channels
between facing macros are 120 um wide. The column stands on the core's
south edge, and the gap between the row pairs takes the height that the
macros and channels leave, about 334 um, since every net between the west
lane and the lanes crosses the column there or over the macros on Metal5
alone. Only the gap's two ends hold cells; its middle, the west lane
beside the outer macros and the corner west of the run rows are kept for
routing. The APB pins stand on the
south edge east of the column.

6.4 Power grid
--------------

The grid has a ring and straps on TopMetal1 (vertical) and TopMetal2
(horizontal), Metal1 follow-pins, and Metal5 straps across the SRAMs'
Metal4 supply pins. It stops at the keep-out. Supply enters from the chip's
TopMetal2 grid at six taps a rail: on the north edge at 1/6, 1/2 and 5/6 of
the length west of the keep-out, and on the south edge at 1/6, 1/2 and 5/6
of the die's width. The static drop limit of 2% per rail at 1.25 times
full-load power gives 1.6% at the full-load workload.

6.5 Clock tree
--------------

The farthest registers lie about 2.6 mm from the ``pix_clk`` pin. The tree
runs as a trunk from the pin to the die's centre and then as a balanced
tree of strong buffers, with the fanout limit of 8. Its insertion delay is
at most 3.0 ns at the slow corner, and one gate level per flip-flop keeps
the gates out of the trunk.
