==============================================
Marabou-DCC Design Review
==============================================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in
it and got only the requirements and the plan. The specification that
followed changed the label bookkeeping, so it went through a second review
of the same kind, and a further list of cases was worked against the plan.
Each reviewer worked concrete cases and reported only faults with a failing
case. This page keeps the result. A row's last column names the testbench
run, directed case, model test or script that covers it. Runs are those of
``tb/marabou_dcc_tb.sv``, and model tests those of ``model/test_model.py``.

2 Plan review
=============

The findings on the plan are listed below.

==  ====================================  ========  ==========================================  ==========================================  ===========================================
#   Failing case                          Severity  Fix                                         Where it is fixed                           Covered by
==  ====================================  ========  ==========================================  ==========================================  ===========================================
1   No label free, a merge in the         serious   The labeler never waits. Allocatability is  Specification 3.3                           labels run (exhaustion frame), model test
    exhausting row, and the walk waits              fixed for a whole row, and a run that                                                   of exhaustion with merges
    for a label that only a later row               finds none is dropped and counted.
    can free, so the row never ends.
2   A reset on one side tears the value   serious   Holding registers take no reset, the whole  Interface 4                                 resets run (each cycle of a configuration
    that the other side captures, and a             configuration is sent again after either                                                write and status read), infra unit bench
    cleared read-back returns 0 with no             reset, and an open access ends with
    error.                                          ``apb_pslverr``.
3   A pixel reset between the two beats   serious   Port flip-flops take the synchronized       Specification 5.2, interface 1              resets run (reset between blob beats)
    of a blob joins three beats at the              reset, and the receiver discards a lone
    receiver.                                       first beat.
4   The region's edge columns use         serious   The first and last columns of the region    Specification 2.6                           half run, frames run (region changes),
    unstored neighbours and flag                    are border pixels.                                                                      model test of a region edge
    garbage.
5   A merge reads a record while an       serious   Every read is compared with every write     Specification 4.6                           labels run (merges one to three runs after
    update of it is in flight.                      in flight and takes the forwarded record.                                               an update), accumulator unit bench
6   A reused label inherits its former    serious   A new label's first update writes its       Specification 3.1, 4.3                      labels run (over 511 blobs a frame)
    owner's record.                                 record without a read.
7   Per-label state in flip-flops         serious   Label state is a 16-bit word of the         Specification 4.2                           cell count by unit at the first synthesis,
    costs about 10,000 instances.                   equivalence macro.                                                                      ``runs/``
8   Clock insertion exceeds 3.0 ns with   serious   One gate level per flip-flop and a trunk    Specification 5.3, 6.5                      own insertion-delay script on the built
    two gate levels in series.                      to the die's centre.                                                                    tree (first routed run, not yet run)
9   A half-width region takes fewer       serious   ``slope_ready`` paces every line at one     Specification 2.2                           own power-ratio script on the three
    cycles a line, so its power ratio               beat every two cycles.                                                                  workloads (first routed run, not yet run)
    cannot reach 60%.
10  One labeler step a run makes dense    serious   Previous runs are read two at a time, each  Specification 4.5                           workload run (``FIGURE line_cycles``),
    rows take over 1,024 cycles.                    root is looked up once, and the density                                                 labels run (frame above the bound)
                                                    bound is stated.
11  Testing both ports of a two-port      minor     Port A and port B are tested in turn.       Specification 5.5                           mbist run, MBIST fault-injection script
    macro at once corrupts data.
12  Label chains break the 6-cycle        minor     Beaten roots point at the winner, and the   Specification 4.4                           assertion in the labeler, labels run
    bound.                                          bound is stated for first-parent lookups.                                               (comb shapes)
==  ====================================  ========  ==========================================  ==========================================  ===========================================

3 Cases worked against the plan
===============================

A second list of cases was worked against the plan by reading alone. Each
is listed below with its outcome in the specification.

==  ====================================  ========  ==========================================  ==========================================  ===========================================
#   Failing case                          Severity  Fix                                         Where it is fixed                           Covered by
==  ====================================  ========  ==========================================  ==========================================  ===========================================
13  The equivalence words keep live       serious   All 512 words are written FREE after each   Specification 4.3                           resets run (frames after a mid-frame pixel
    labels through a pixel reset, so                pixel reset and each MBIST run, before                                                  reset), mbist run (frame after MBIST),
    stale blobs close in the next frame.            ``slope_ready`` may rise.                                                               gate-level runs from random memory
                                                                                                                                            contents
14  A merged label is released one row    serious   A merged label is released two rows after   Specification 3.2                           model test of the release case, labels
    after its merge while stored runs               its merge.                                                                              run
    of that row still name it.
15  A port completes a transfer after     serious   Reset is asserted on clock edges, ports     Specification 5.2, interface 5              resets run
    the logic behind it has been reset.             first and logic one edge later.
16  The first frame after a pixel reset   serious   ``slope_ready`` stays low until the         Specification 2.2, interface 5              resets run (start of frame waiting right
    runs on the shadow's reset values.              configuration has arrived.                                                              after a pixel reset)
17  Whether a run is dropped depends on   serious   Labels released in a row become             Specification 3.3                           model test of exhaustion, labels run with
    the sweep's position, and the wait              allocatable in the next, so the outcome                                                 random stalls
    can hang.                                       is fixed at the row's start and there is
                                                    no wait.
==  ====================================  ========  ==========================================  ==========================================  ===========================================

4 Specification review
======================

The findings on the specification are listed below. Each was fixed in the
specification before the RTL of the labeler was completed.

==  ====================================  ========  ==========================================  ==========================================  ===========================================
#   Failing case                          Severity  Fix                                         Where it is fixed                           Covered by
==  ====================================  ========  ==========================================  ==========================================  ===========================================
18  The sweep reads a label released in   serious   A walk write to a label issued after the    Specification 4.4                           labeler unit bench (random cases only),  
    the previous row, a run allocates               sweep's read cancels the sweep's write.                                                 labels run                              
    it, and the sweep's late write sets
    the new root FREE.
19  A held root was merged by an          serious   The held root of the last previous run      Specification 4.4                           labeler unit bench, labels run (merges one
    earlier run of the row, and a later             touched is replaced by the run's winner.                                                to three runs after an update)
    run wins with the merged label.
20  A comb builds a chain of 255          serious   Lookups split paths, and the throughput     Specification 4.4, 4.5                      labels run (comb shapes and a frame above
    labels, so lookups take hundreds of             bound states chain length. The outcome is                                               the bound)
    reads.                                          unchanged, only its timing.
21  The reset synchronizer's first,       serious   A three-stage chain: the synchronized       Specification 5.2                           crossings check of the sign-off, resets run
    possibly metastable, stage stops the            second stage stops the ports and the
    ports.                                          third resets the logic.
22  The port-A budget does not follow     minor     The bound is restated with runs, live       Specification 4.5                           workload run
    from 256 runs a row.                            labels and chain length.
23  A MERGE needs two record reads.       minor     Stated. The workload stays within the       Specification 4.6                           workload run
                                                    bound.
24  Path compression that rewrites a      minor     Such writes keep the state and tag.         Specification 3.1                           labeler unit bench
    tag moves a release.
25  The ordering table misses an MBIST    minor     Each case is given an outcome.              Specification 2.8, interface 6              mbist run (MBIST start in mid-frame with a
    against a held start of frame, a                                                                                                        start of frame held for the same flush).
    disabled held beat, a transfer at a                                                                                                     No run targets the other three cases.
    start of frame and CLEAR against an
    event.
26  The frame flush can take about        minor     Stated.                                     Specification 4.5                           none needed
    2,050 cycles, not 1,600.
27  A row holds up to 1,023 runs, not     minor     Corrected. It still fits a bank.            Specification 2.7                           none needed
    1,022.
==  ====================================  ========  ==========================================  ==========================================  ===========================================

The specification review also checked without a fault: every bit width of
sections 2 and 3 at its worst case (``k1`` and ``k2`` stay within 403,844
in magnitude, so the default threshold never flags), the record and memory
sizes, the labeling rules over 300 random frames against connected
components, the tag width, the three-pass flush, the independence of blob
order from timing, and the minimum reset lengths.

5 Findings at layout
====================

The findings below were made after the first full pass through layout,
on the routed run r13 from the sign-off's reports and on the sign-off
bench, except rows 34 to 39, which were found in the RTL and reproduced
in simulation. The run records under ``runs/`` give the reports. A fix that
is not yet in a routed run says so in its last column.

The findings at layout are listed below.

==  ====================================  ========  ==========================================  ==========================================  ===========================================
#   Failing case                          Severity  Fix                                         Where it is fixed                           Covered by
==  ====================================  ========  ==========================================  ==========================================  ===========================================
28  The enables of the APB-side gates     serious   Both enables take the APB reset, as the     Specification 5.3, ``dcc_apb_regs``         crossings check of the sign-off (on a
    ``u_xfer_gate`` and ``u_hold_gate``             other gates of the register file do. Every                                              synthesized netlist), enable check of the
    take the synchronized pixel reset. A            gate's enable comes from its own clock                                                  register-file unit bench, registers run
    pixel reset that asserts or releases            domain.                                                                                 (pixel reset held and pulsed under register
    near an ``apb_pclk`` edge can catch                                                                                                     traffic, which shows nothing at the ports
    the gate's latch mid-change and clip                                                                                                    in a zero-delay simulation)
    the clock of the accepted transfer,
    so a configuration write waiting on
    the handshake lands in the wrong
    register or is lost.
29  A master that keeps ``apb_psel``      minor     The rule is stated. ``apb_psel`` must be    Interface 2                                 apb run (back-to-back transfers, wait
    high after its last transfer, or for            low in every cycle outside a transfer to                                                states, idle gaps that carry other slaves'
    a setup phase of more than one                  the block, and ``apb_penable`` is not                                                   transfers), testbench check of
    cycle, gets the transfer repeated,              read. The unread input is listed with its                                               ``apb_pready`` outside an access phase
    because the block does not read                 reason.
    ``apb_penable`` and takes a select
    while idle as a new transfer.
30  Setup misses by 1.224 ns in r13       serious   The lane feed registers every ingress       Specification 4.7                           workload, half, stalls, resets, frames and
    (func, slow corner):                            signal bound east of the line buffer,                                                   labels runs, front-end unit bench (one and
    ``u_slope_ingress.tail_cycle_q``                and a carry of three pixels a row keeps                                                 two lanes, random stalls), timing of a new
    through the lane multiplexers to                the window for the slot's delayed last                                                  layout run (not yet made)
    ``g_lane[1].u_lane.c_left_q[13]``,              cycle. Runs and blobs leave one cycle
    about 1.2 ns of it wire across the              later.
    line-buffer column.
31  The run queue's fill, which depends   serious   The advance is decided three cycles ahead,  Specification 4.5, 4.7                      stalls run, labels run (frame above the
    on the labeler's late ``run_ready``,            and the ingress keeps its own copy. The                                                 bound), paced run (frames within the
    reaches ``slope_ready`` across the              run queue keeps places for the tokens of                                                bound), front-end unit bench (random and
    column in one cycle, and the ingress            the steps already decided, so the pipeline                                              long ``run_ready`` stalls, copy compared
    uses the encoder's ``advance`` in               holds only where a queue with a one-cycle                                               every cycle)
    the cycle it crosses.                           decision would.
32  Within the run-density bound, 128     serious   A run with one loser takes two cycles: a    Specification 4.4, 4.5, 4.6                 paced run (every line against 1,024, with
    lines every 4 pixels take 1,026                 commit queue of two entries, and the run's                                              127 merging runs and runs every 2 pixels),
    cycles a line and a row of 39 runs              ADD folds its last loser. A touched head                                                labeler and accumulator unit benches
    that each merge two labels 1,055: a             with nothing behind it ends the walk, a
    run with a loser takes three cycles,            new pair's even run is looked up on
    and a row start takes 8 while the               arrival, and the pipeline holds only at
    run queue holds four runs.                      eight waiting tokens.
33  Specification 4.4 says that every     minor     The specification states the labeler's      Specification 4.4                           model test of the lookup write-back
    label passed in a lookup is                     write-back: the label looked up, when its
    re-pointed, while the labeler                   root is two or more steps up, with its
    re-points only the label looked up.             state and tag kept.
34  A checkerboard of 128 one-pixel runs  serious   Fixed as row 38. The cause first given      Specification 4.4, 4.5, 4.6                 paced run (checkerboard frame, every line
    a flag row, within the run-density              here, a merging run held two cycles on                                                  against 1,024)
    bound, takes 1,139 cycles a line                port B and in the accumulator, was the
    (six lines, merging or not). Every              second limit. It held the merging row
    run touches two previous runs, so               alone once the walk passed two previous
    the walk takes two cycles a run                 runs a step.
    while the runs arrive one a cycle.
35  An MBIST start during a frame, with   serious   The MBIST no longer waits for a held        ``dcc_slope_ingress`` (``frontend_idle``),  mbist run (MBIST start in mid-frame with a
    a start of frame held for the same              beat. It runs once the flush has ended,     interface 6.3                               start of frame held for the same flush),
    flush, never runs. The MBIST waits              and the held beat starts its frame after                                                also on r28's routed netlist
    for a front end with no held beat,              the run and the memory initialization.
    and the held beat waits for the
    MBIST, so ``slope_ready`` stays low
    and ``STATUS.BUSY`` and
    ``MBIST.RUNNING`` read 1 until a
    pixel reset.
36  127 runs to the right of 128          serious   Fixed as row 38.                            Specification 4.4, 4.5                      paced run (skip frame, every line against
    previous runs that none of them                                                                                                         1,024)
    touches, within the run-density
    bound, take 1,152 cycles a line. The
    walk passes previous runs one a
    cycle and only while a current run
    waits, so the first run waits for
    all 128 and the runs behind it fill
    the run queue.
37  With ``blob_ready`` high in only a    serious   CLOSE and commit events leave in the order  ``dcc_run_labeler`` (``close_ahead_q``),    stalls run (a drawn frame with
    few cycles of every thousand, the               in which they were queued. A count of the   specification 4.4                           ``blob_ready`` high one cycle in 300, which
    labeler's CLOSE queue can stay full             CLOSEs queued before the output register's                                              fails on the labeler of 023e047 at blob
    from the commit of a flag row's last            event, taken when the event is loaded,                                                  beat 780), also on r28's routed netlist
    run until the sweep two rows later              replaces the one-bit hold of an offered
    closes that run's label. Every                  event.
    queued CLOSE went ahead of the event
    in the output register unless that
    event was already on offer, so the
    CLOSE passed the run's NEW or ADD
    and the blob carried an empty or
    stale record. A frame's last run, at
    the right end of its last flag row,
    shows it.
38  Rows 34 and 36, within the            serious   The encoder gives the labeler a floor       Specification 4.4, 4.5, 4.6,                paced run (checkerboard and skip frames,
    run-density bound, miss the line                column, and the walk passes previous runs   ``dcc_run_encoder`` (``run_floor``),        every line against 1,024, which fail on the
    time of 1,024 cycles. Once the walk             that end before it while no run waits. A    ``dcc_run_labeler``,                        RTL of 21c6868 with 1,139 and 1,152
    keeps up, the checkerboard's merging            step passes two touched previous runs that  ``dcc_feature_accumulator``                 cycles), labels run (runs that touch four
    row still takes 1,137 cycles,                   add one merge at most. A ROOT word written                                              previous runs, the last two with roots one
    because a run with one loser takes              last in the row is not written again, and                                               bit apart), labeler unit bench (random
    two cycles on port B and two in the             an ADD right behind an update of its own                                                floor columns); not yet in a routed run
    accumulator while the runs arrive               label takes one cycle in the accumulator.
    one a cycle.
39  A flag row of 1,023 runs, every       serious   The run counts of the current and the       Specification 2.7, ``dcc_run_labeler``      labels run (a grid frame with rows of 1,023
    other pixel as in a full-width                  previous row and the fetch pointer are 11   (``fetch_ptr_q``, ``cur_count_q``,          runs and a full-width checkerboard, each of
    checkerboard, never ends. The                   bits, so each reaches 1,024. The run        ``prev_count_q``)                           which stops at the watchdog on the RTL of
    labeler's fetch pointer into the                encoder keeps no count of a row's runs.                                                 630194e), labeler unit bench (rows of 1,023
    previous row is 10 bits and steps by                                                                                                    and 1,024 runs); not yet in a routed run
    two, so it goes from 1,022 to 0. The
    previous row is then fetched again
    without end, and the row's last run
    is never accepted. A row of 1,024
    runs, which only the labeler's own
    ports can carry, also wrapped the
    run count to 0. The fault dates from
    the first labeler and was found by a
    review of the line-time change.
40  The labeler's merge decision misses   serious   Each slot's root is compared in parallel    ``dcc_run_labeler`` (window head,           ``make rtl-equiv`` of the labeler against
    setup at the global route by 0.321              with the best root and the other slots'     ``loses``)                                  1ec3a75 (2,301 points proven) and ``make
    ns on 198 endpoints (r49, a5857b2).             roots, and the head pointer selects single                                              rtl-equiv-faults``, sign-off bench,
    The path runs from the window head              result bits. A held root's loss is                                                      coverage and mutants; setup in r52
    pointer through the slot                        selected from its equality with each
    multiplexers, the compare of the two            candidate. The run's columns, which come
    candidate roots, the compare of each            late from the encoder, are still compared
    held root with the loser and the                with the selected slots: comparing them
    merge select into slot_root_q, about            per slot (f864af1) made the commit path
    45 gates.                                       0.5 ns worse at the tree stage (r50,
                                                    stopped). The function is unchanged.
==  ====================================  ========  ==========================================  ==========================================  ===========================================
