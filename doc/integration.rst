==============================================
Marabou-DCC Integration
==============================================

--------------------------------------------------------------------------
Views, timing, test and supply for the chip
--------------------------------------------------------------------------

1 Views
=======

Marabou-DCC is placed in the chip as a hard block. Its views are written
by ``make views`` from the final routed database into ``build/views``.
The figures of this document come from run r31, which is release 1.0. Its
layout, sign-off and views were made by ``make signoff`` in a clean clone
of commit e35a45a, with the ECO stage as the last stage of the layout. The
clone was advanced to 2193c08 during the run by commits that change no
input of a flow stage, and the views were written from the ECO stage's
routed database. Where r31 gives no figure, the figure of an older run is
kept and named as that run's. The older runs are r28, the first full
sign-off of the current RTL and floorplan, which had no ECO stage, and r13.

Run r42 (``runs/r41_eco_diodes.rst``), made after release 1.0 with the
same RTL, floorplan and clock tree as r39 and two ECO rounds, is the newest
layout. Its views were built by ``make views`` and their agreement check
passed, but this document was not rewritten to them: sections 1 to 8 still
give r31's figures, and only section 9 gives r42's state. r42's clock
insertion delay at the slow corner is 3.451 ns (own script, with derates;
r31: 5.139 ns), its full-load standard-cell power at typical 82.76 mW with
11.13 mW in the SRAMs, and its full-load drop 0.38% on VDD and 0.37% on
VSS.

The views are listed below.

=================================  ==============================================================
File                               Contents
=================================  ==============================================================
``marabou_dcc.gds``                layout, top cell ``marabou_dcc``
``marabou_dcc.lef``                abstract with the pins, the supply pins at the taps, the
                                   obstructions and the antenna areas of the pins
``marabou_dcc_slow.lib``           timing model at slow_1p08V_125C
``marabou_dcc_typ.lib``            timing model at typ_1p20V_25C
``marabou_dcc_fast.lib``           timing model at fast_1p32V_m40C
``marabou_dcc.v``                  final netlist without fill and antenna cells
``marabou_dcc_physical.v``         final netlist with fill and antenna cells and the ports
                                   ``VDD`` and ``VSS``
``marabou_dcc_slow.spef``          parasitics of the slow corner (maximum wire capacitance)
``marabou_dcc_typ.spef``           parasitics of the typical corner
``marabou_dcc_fast.spef``          parasitics of the fast corner (minimum wire capacitance)
``constraints/``                   SDC of the functional and the shift mode and the files they
                                   read
``marabou_dcc_scan_chains.txt``    scan chains, section 5.2
``marabou_dcc_summary.txt``        pins by edge and the port arcs of each model
=================================  ==============================================================

The typical parasitics are the flow's extraction of the routed layout. The
slow and fast files carry 12% more and 12% less wire capacitance at
nominal resistance, as the sign-off takes its corners. The block has no
tap, end or decap cells, so in the views of r31 the physical netlist
differs from the other by 104,589 fill cells and 296 antenna diodes.

The SDC of a mode is read from the views folder, as the sign-off reads it
from the project's root: ``constraints/marabou_dcc_func.sdc`` or
``constraints/marabou_dcc_shift.sdc``, each followed by
``constraints/scan_ports.sdc``. They place the port budgets against the
block's mean clock arrival with the procedures of the sign-off
installation (``/opt/signoff/sdc.tcl``), which must be present where they
are read.

``make views`` checks that the LEF, each model, both netlists and the
port table of *Marabou-DCC Interface*, section 1 agree on every port's
name, width and direction, and that the LEF holds the database's pins,
the taps and the obstructions of section 7. It passed on r31, whose LEF
holds 25 signal ports of 302 bits.

2 Pins
======

The block is 2,516.16 um wide and 1,935.36 um high, with its origin at the
lower left corner. The pins are those of the LEF of r31. Every signal pin
touches the die edge and is 0.72 um deep and 0.20 um wide, on Metal3 on
the west and east edges and on Metal2 on the south edge. The north edge
has no pin.

The pins are listed below by edge, with the span of their centres along
the edge (y on the west and east edges, x on the south edge). The place of
each bit is in the LEF.

=============  ===  ====  ======  ======  =========  =========
Port           Dir  Bits  Edge    Layer   From (um)  To (um)
=============  ===  ====  ======  ======  =========  =========
slope_data     in   128   west    Metal3  564.90     827.82
slope_sol      in   1     west    Metal3  796.74     796.74
slope_valid    in   1     west    Metal3  801.78     801.78
slope_sof      in   1     west    Metal3  819.42     819.42
slope_ready    out  1     west    Metal3  826.14     826.14
blob_data      out  64    east    Metal3  612.78     679.14
blob_valid     out  1     east    Metal3  628.74     628.74
blob_ready     in   1     east    Metal3  629.58     629.58
blob_last      out  1     east    Metal3  630.42     630.42
apb_pwdata     in   32    south   Metal2  1098.72    1222.56
apb_prdata     out  32    south   Metal2  1099.68    1226.40
apb_penable    in   1     south   Metal2  1117.92    1117.92
apb_paddr      in   12    south   Metal2  1174.56    1227.36
apb_pwrite     in   1     south   Metal2  1175.52    1175.52
apb_pslverr    out  1     south   Metal2  1190.88    1190.88
apb_psel       in   1     south   Metal2  1191.84    1191.84
apb_presetn    in   1     south   Metal2  1192.80    1192.80
apb_pready     out  1     south   Metal2  1193.76    1193.76
apb_pclk       in   1     south   Metal2  1212.96    1212.96
pix_clk        in   1     south   Metal2  1238.88    1238.88
pix_rst_n      in   1     south   Metal2  1277.28    1277.28
scan_out       out  8     south   Metal2  1384.80    1710.24
scan_in        in   8     south   Metal2  1385.76    1709.28
test_mode      in   1     south   Metal2  1392.48    1392.48
scan_en        in   1     south   Metal2  1395.36    1395.36
=============  ===  ====  ======  ======  =========  =========

``apb_penable`` and ``apb_pwdata[31:27]`` are not read by the block. They
stand among the other APB pins, ``apb_penable`` at x = 1,117.92 um and
``apb_pwdata[31:27]`` at x = 1,119.84 to 1,123.68 um. The APB transfer and
the part that ``apb_penable`` plays in it are given in *Marabou-DCC
Interface*, section 2. Every input pin carries the gate area of the cells
it drives, and every output pin the diffusion area of its driver, so that
the chip's antenna check sees the block's side of each net.

3 Timing
========

3.1 Clocks
----------

``pix_clk`` runs at 117.5 MHz (8.51 ns) and ``apb_pclk`` at 50 MHz
(20 ns). The two are asynchronous. Each enters on the south edge and has
its own tree. The port budgets count from the mean arrival of each clock
at the block's registers, so the chip's registers that exchange data with
the block should be balanced to that arrival.

The insertion delays are given below. The mean arrival is the sign-off's,
with the derates of the SDC. The earliest and latest register come from
the clock tree paths of the models, which carry no derates.

========  ======  ============  ======================  ======================
Clock     Corner  Mean (ns)     Earliest register (ns)  Latest register (ns)
========  ======  ============  ======================  ======================
pix_clk   slow    3.845         2.645                   4.843
pix_clk   typ     2.439         1.677                   3.056
pix_clk   fast    1.667         1.132                   2.041
apb_pclk  slow    1.012         0.732                   0.889
apb_pclk  typ     0.646         0.476                   0.580
apb_pclk  fast    0.431         0.327                   0.398
========  ======  ============  ======================  ======================

The means are those of the r31 sign-off, and the register spans those of
the r31 models. The specification's limit of 3.0 ns at the slow corner is
not met yet (section 9). At the slow corner of the r31 sign-off, the
registers at the ports stand within 0.423 ns of the mean for ``pix_clk``
(limit 0.5 ns) and within 0.055 ns for ``apb_pclk`` (limit 0.6 ns).

3.2 Port budgets
----------------

Each budget is the part of the period that the chip takes outside the
block, counted from the mean clock arrival of section 3.1. The block's
SDC drives every input with ``sg13g2_buf_4`` and uses a setup uncertainty
of 0.25 ns, a hold uncertainty of 0.05 ns and derates of 5% on cells and
nets.

The budgets are listed below.

===================================  ========  ==============  ==============  ========
Ports                                Clock     Input (ns)      Output (ns)     Load
===================================  ========  ==============  ==============  ========
slope_valid, slope_data, slope_sol,  pix_clk   0.1 to 3.4      0.0 to 3.4      10 fF
slope_sof, slope_ready
blob_ready, blob_valid, blob_data,   pix_clk   0.1 to 4.25     0.0 to 4.25     20 fF
blob_last
apb_psel, apb_penable, apb_pwrite,   apb_pclk  0.1 to 9.0      0.0 to 9.0      10 fF
apb_paddr, apb_pwdata, apb_prdata,
apb_pready, apb_pslverr
scan_in[0], scan_out[0]              apb_pclk  0 to 40% of     0 to 40% of     10 fF
                                               the period      the period
scan_in[7:1], scan_out[7:1],         pix_clk   0 to 40% of     0 to 40% of     10 fF
scan_en                                        the period      the period
===================================  ========  ==============  ==============  ========

The first figure of a range is the earliest change after the clock
(``-min``), the second the latest (``-max``). The resets are bounded by
one ``pix_clk`` period through their synchronizers, and ``test_mode``
is held in each mode.

3.3 Timing models
-----------------

Each model is written in an OpenROAD session of its own corner from the
functional mode's SDC, so that a model never takes another corner's
delays. Its inputs have no driver, because ``write_timing_model`` counts
a driving cell into every arc and the top adds its own. With the SDC's
drivers, the typical model's insertion delay read 0.13 ns longer and its
clock-to-output 0.15 ns later. These two figures are r13's, because
neither r28 nor r31 gives such a comparison. A model holds no port delay,
load or derate. The scan ports have no arc in it, since the functional
mode holds ``scan_en`` at 0.

Every arc counts from the block's clock pin and includes the insertion
delay. A setup arc S and a hold arc H at an input, and a clock-to-output
C at an output, keep a budget of section 3.2 when, with T the period, L
the mean arrival and U the uncertainty,

.. code-block:: text

   input:   S <= T - U_setup - L - input_max        H <= L + input_min - U_hold
   output:  C <= T - U_setup + L - output_max       C >= L - output_min + U_hold

The worst arcs of each interface and the margin that they leave on these
relations are given below, for setup at the slow corner and for hold at
the fast one. A clock-to-output is taken at the budget's load. The margin
mixes the models, which have no derates, with the sign-off's mean
arrival, which has them, so it is a guide and not a sign-off figure.

===========  ====================  ============  ====================  ============
Ports        Slow: S or C (ns)     Margin (ns)   Fast: H or C (ns)     Margin (ns)
===========  ====================  ============  ====================  ============
slope in     S = 0.768             0.247         H = 1.301             0.416
slope_ready  C = 5.338             3.367         C = 2.207             0.490
blob_ready   S = -0.748            0.913         H = 1.227             0.490
blob out     C = 4.856             2.999         C = 1.743             0.026
APB in       S = 5.302             4.436         H = 0.229             0.252
APB out      C = 1.698             10.064        C = 0.549             0.068
===========  ====================  ============  ====================  ============

The arcs are those of the r31 models (``marabou_dcc_summary.txt``), which
also lists them port by port, and the margins use the r31 means of
section 3.1.

4 Resets
========

Both resets are active low and asynchronous at the pins, and each acts
through the synchronizer of its own domain, so both clocks must run while
either reset is low. At power-up both are held low. They may be released
in either order. The effect of each reset on the block is given in
*Marabou-DCC Interface*, section 5.

The minimum lengths and what the chip must do after each release are
given below.

=================  ================================  ====================================================
Reset              Minimum low time                  After the release
=================  ================================  ====================================================
``pix_rst_n``      16 ``pix_clk`` cycles (136 ns)    The configuration is sent again by the block.
alone                                                ``slope_ready`` rises after the memory
                                                     initialization of 512 cycles.
``apb_presetn``    8 ``apb_pclk`` cycles (160 ns)    The configuration registers hold their reset
alone                                                values, ``ENABLE`` 0 with them. The chip writes
                                                     the configuration and then ``ENABLE`` again.
Both               each its own minimum, together    As after ``apb_presetn``. The block takes no
                   or apart                          start of frame until ``ENABLE`` has been written.
=================  ================================  ====================================================

A status read or command completes with ``apb_pslverr`` set while the
pixel domain is in reset and until the APB side has seen it leave reset,
which takes up to 4 ``pix_clk`` and 3 ``apb_pclk`` cycles after
``pix_rst_n`` rises. ``STATUS.CFG_LOADED`` shows when the pixel domain
holds a configuration.

5 Test
======

5.1 Test mode and scan enable
-----------------------------

``test_mode`` and ``scan_en`` are 0 in operation. With ``test_mode`` at 1
the reset synchronizers are bypassed and each reset pin acts directly on
its domain's flip-flops. With ``scan_en`` at 1 every flip-flop takes its
scan input and every clock gate is open.

The settings of the test pins are given below.

=========  ===========  =========  ========================  ======================
Mode       test_mode    scan_en    Resets                    Timed at sign-off
=========  ===========  =========  ========================  ======================
operation  0            0          as in section 4           yes, 8.51 and 20 ns
shift      1            1          held high by the tester   yes, 40 ns both clocks
capture    1            0          held high by the tester   no
=========  ===========  =========  ========================  ======================

``scan_en`` changes only while both clocks are stopped between shift and
capture. Capture is not a signed-off mode, so its timing is not known.

5.2 Scan chains
---------------

All 8,616 flip-flops of r31 are scan flip-flops in eight chains. The
chains shift at 25 MHz (40 ns) on both clocks, and the tester has 40% of
the period for ``scan_in`` and for ``scan_out``. Each ``scan_out`` is the
last flip-flop of its chain ANDed with ``scan_en``, so it is 0 in
operation.

The chains of r31 are listed below.

=====  ========  ===========  ============  ======
Chain  Clock     Input        Output        Length
=====  ========  ===========  ============  ======
0      apb_pclk  scan_in[0]   scan_out[0]   214
1      pix_clk   scan_in[1]   scan_out[1]   1,200
2      pix_clk   scan_in[2]   scan_out[2]   1,200
3      pix_clk   scan_in[3]   scan_out[3]   1,200
4      pix_clk   scan_in[4]   scan_out[4]   1,201
5      pix_clk   scan_in[5]   scan_out[5]   1,200
6      pix_clk   scan_in[6]   scan_out[6]   1,200
7      pix_clk   scan_in[7]   scan_out[7]   1,201
=====  ========  ===========  ============  ======

``marabou_dcc_scan_chains.txt`` holds one header line for each chain
(``chain``, number, clock, input, output, length) followed by its
flip-flops, from ``scan_in`` to ``scan_out``. A full shift of the longest
chain takes 1,201 cycles, 48.0 us. The chains of r31 passed the own shift
simulation of the final netlist, which shifted each ``pix_clk`` chain for
2,418 cycles.

6 Memory BIST
=============

The MBIST tests all 13 macros with March C- (*Marabou-DCC Specification*,
section 5.5) and is run through the ``MBIST`` register at 0x030. On the
final netlist of r31 a run took 10,256 ``pix_clk`` cycles (87.3 us) from
the start write to the ``DONE`` read, and each fault injected into a macro
was reported in that macro's ``FAIL`` bit. The run is followed by the
memory initialization of 512 cycles, during which ``slope_ready`` stays
low.

The chip runs it in this order:

1. Write ``CTRL`` with ``ENABLE`` 0, and read ``STATUS`` until ``BUSY``
   is 0, so that no frame is open and no start of frame is offered.
2. Write 1 to ``MBIST``. ``RUNNING`` reads 1 and ``DONE`` and ``FAIL``
   read 0 from then on.
3. Read ``MBIST`` until ``DONE`` is 1. ``RUNNING`` is then 0.
4. Take ``FAIL[12:0]``, one bit a macro as mapped in *Marabou-DCC
   Interface*, section 2. A set bit is a failed macro.
5. Write the configuration with ``ENABLE`` 1.

A start during a frame waits for the frame and its flush to end. A start
of frame held for that flush waits in turn until the run and the memory
initialization are over (*Marabou-DCC Interface*, section 6.3). The RTL
of r31 holds this order. The results are kept until the next start or a
pixel reset.

7 Floorplan and supply
======================

7.1 Keep-out
------------

The keep-out for the chip's fuse bank is the northeast corner of the die,
from x = 1,761.12 um and y = 1,288.98 um to the corners of the die, 755.04
by 646.38 um. In the block it holds a placement blockage and a routing
blockage on every layer, Metal1 to TopMetal2 and their cuts, and no cell,
wire or supply of the block. The block's rings end south and west of it.

The LEF obstructs every routing layer over the whole die, the 13 macros
and the keep-out with it, and leaves only a window of the layer's spacing
around each pin. The keep-out is therefore not open for routing in the
abstract, and a chip tool that places the fuse bank there must take the
keep-out from this section.

7.2 Supply taps
---------------

The grid has a ring on TopMetal1 and TopMetal2, straps on both, Metal1
follow-pins and Metal5 straps over the macros' supply pins
(*Marabou-DCC Specification*, section 6.4). Its rings on TopMetal2 are
8 um wide, with ``VDD`` outside and ``VSS`` inside on the north and south
edges. The chip's TopMetal2 grid lands on the rings at six taps a rail,
and the LEF has one supply pin of 8 by 8 um at each tap.

The taps are listed below with their currents on r31 at the full-load
workload of section 8.

====  =====  ==========  ==========  ============
Net   Edge   x (um)      y (um)      Current (mA)
====  =====  ==========  ==========  ============
VDD   north  293.52      1,924.90    9.97
VDD   north  880.56      1,924.90    10.17
VDD   north  1,467.60    1,924.90    10.76
VDD   south  419.36      10.46       17.66
VDD   south  1,258.08    10.46       19.79
VDD   south  2,096.80    10.46       17.00
VSS   north  293.52      1,914.90    9.30
VSS   north  880.56      1,914.90    10.71
VSS   north  1,467.60    1,914.90    10.33
VSS   south  419.36      20.46       18.65
VSS   south  1,258.08    20.46       19.62
VSS   south  2,096.80    20.46       16.76
====  =====  ==========  ==========  ============

Each rail takes 85.4 mA in all. The currents come from the own static IR
analysis of r31 by workload, in which each tap feeds the nearest node of
the ring, at most 5.0 um away.

The block's share of the chip's static drop budget is 2% of the supply a
rail at 1.25 times full-load power, which is 1.6% (19.2 mV) at full
load, counted from the taps. The chip's grid must hold the taps within
the rest of the chip's budget. The drops measured on r31 by the own IR
analysis are given below for each workload of section 8, with the drop
that 1.25 times the power would give.

==========  ====  ===============  ================
Workload    Net   Worst drop       At 1.25 times
==========  ====  ===============  ================
Full load   VDD   0.43% (5.19 mV)  0.54%
Full load   VSS   0.41% (4.89 mV)  0.51%
Half width  VDD   0.24% (2.93 mV)  0.30%
Half width  VSS   0.23% (2.77 mV)  0.29%
Idle        VDD   0.08% (0.99 mV)  0.10%
Idle        VSS   0.07% (0.90 mV)  0.09%
==========  ====  ===============  ================

The sign-off's own IR check on r31, over its window of the full load,
found 0.42% (5.07 mV) on ``VDD`` and 0.40% (4.77 mV) on ``VSS``.

8 Power
=======

The power of the block at typical, with ``pix_clk`` at 117.5 MHz and
``apb_pclk`` at 50 MHz, from gate-level activity of the final netlist
with its parasitics, is given below for each workload of r31.

==========================================  ==========  ==========  ==========
Workload                                    Total (mW)  Cells (mW)  SRAM (mW)
==========================================  ==========  ==========  ==========
Full load (dense-dent frame, both lanes)    102.418     91.284      11.134
Half width (the same frame, region of       55.614      53.453      2.161
interest 1,024 columns wide)
Idle (configuration written, no frame)      10.691      10.687      0.004
==========================================  ==========  ==========  ==========

These figures come from the own power-ratio script on r31. The
standard-cell power of the idle run is 11.7% of the full load's and that
of the half-width run 58.6%. In every run each SRAM was enabled only with
an access, and 8,526 of the 8,616 flip-flops (99.0%) stand behind clock
gates. The sign-off's power check on r31 gives 99.91 mW for the full load
over its own window, of which 10.80 mW is in the SRAMs and 47.40 mW in
the clock network. Leakage is 0.02 mW.

9 Open items
============

The sign-off command gives SIGNOFF PASS for run r42 (29 checks passed;
its record was written by the same run). Release 1.0 is still r31, whose
sign-off ended open. The specification's own targets that the sign-off
command does not judge are measured by the project's scripts. Two of them
stay open at r42, so the block as laid out does not meet every target of
the specification. The clock insertion delay is a row of the project's own
in ``signoff/pending``. The line time at the run-density bound is met by the
RTL after r42, which has not been laid out yet.

==================================  =========================================  ==========================================
Item                                State at r42 (r31 in brackets)             Effect on the chip
==================================  =========================================  ==========================================
Line time at the run-density bound  1,139 cycles a line against 1,024 on a     On such frames r42 paces lines slower than
                                    checkerboard of 128 one-pixel runs, and    1,024 cycles through ``slope_ready``.
                                    1,152 on 127 runs beside 128 previous
                                    runs that none of them touches, on the
                                    RTL of 78539fe that r42 holds. The RTL
                                    after r42 keeps 1,024 cycles on both in
                                    the testbench's paced run, and has no
                                    layout run yet.
Clock insertion delay               3.451 ns against 3.0 ns at the slow        The chip balances to the block's
                                    corner (own script, with derates;          insertion delay; section 3.1 gives
                                    3.287 ns without; r31: 5.139 ns)           r31's figures, which no longer hold.
Slack                               Closed at sign-off: setup +0.014 ns at     None.
                                    slow, hold +0.006 ns at fast (r31: setup
                                    -0.855 ns, hold -0.092 ns)
Clock-pin slew                      Closed (r31: 158 ps at typical on 4 pins)  None.
Slew, capacitance, fanout           Closed: no pin over (r31: 403, 12 and 16)  None.
Antenna, DRC, LVS                   Clean                                      None.
==================================  =========================================  ==========================================

The crossing item of r13 is closed. In the current RTL the clock gates of
the APB register file are opened by the APB reset, and the sign-off's
crossing check passed on r31 and r42.

The ECO stage, now the last stage of ``make signoff``, was not part of
r28. Synthesis, placement and the clock tree of r31 equalled those of
r28, so the stage's effect shows in the figures of r28 given below,
against those of r31 in the table above and in sections 3.1 and 8. The
stage's clock leaf buffers raised the insertion delay while they cut the
clock-pin slew.

==================================  ==============================
Check                               r28, without the ECO stage
==================================  ==============================
Setup at slow                       -1.366 ns, 57 endpoints
Hold at slow                        -0.418 ns, 64 endpoints
Hold at fast                        -0.172 ns, 87 endpoints
Clock-pin slew at typical           520 ps on 135 pins
Slew, capacitance, fanout at slow   403, 12 and 16 pins over
Antenna                             one scan net, Metal2 ratio 261
                                    against 200
Port-register skew, ``pix_clk``     0.425 ns
Clock insertion delay at slow       4.869 ns
Power at typical (sign-off)         99.10 mW
==================================  ==============================
