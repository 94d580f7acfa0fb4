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
The figures of this document come from run r13. Its layout was made at
commit b377954, its sign-off ran at c28107b and its views were written at
7e1d3fb. They will be replaced by those of the final run, so each is kept
in a table that names its source. The floorplan has changed since r13
(5234ddc): the line-buffer column stands on the south edge, the slope pins
stand within y = 564 to 828 um on the west edge, and the APB pins within
x = 1,098 to 1,228 um on the south edge. The pin table of section 2
is still r13's.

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
tap, end or decap cells, so the physical netlist differs from the other by
117,187 fill cells and 273 antenna diodes.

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
the taps and the obstructions of section 7. On r13 it found 25 ports of
302 bits and passed.

2 Pins
======

The block is 2,516.16 um wide and 1,935.36 um high, with its origin at the
lower left corner. Every signal pin touches the die edge and is 0.72 um
deep and 0.20 um wide, on Metal3 on the west and east edges and on Metal2
on the south edge. The north edge has no pin.

The pins are listed below by edge, with the span of their centres along
the edge (y on the west and east edges, x on the south edge). The place of
each bit is in the LEF.

=============  ===  ====  ======  ======  =========  =========
Port           Dir  Bits  Edge    Layer   From (um)  To (um)
=============  ===  ====  ======  ======  =========  =========
slope_data     in   128   west    Metal3  721.98     853.02
slope_sof      in   1     west    Metal3  816.06     816.06
slope_ready    out  1     west    Metal3  827.82     827.82
slope_sol      in   1     west    Metal3  831.18     831.18
slope_valid    in   1     west    Metal3  852.18     852.18
blob_data      out  64    east    Metal3  620.34     679.14
blob_valid     out  1     east    Metal3  633.78     633.78
blob_ready     in   1     east    Metal3  634.62     634.62
blob_last      out  1     east    Metal3  635.46     635.46
apb_penable    in   1     south   Metal2  126.24     126.24
apb_pwdata     in   32    south   Metal2  127.20     972.00
apb_prdata     out  32    south   Metal2  770.40     999.84
apb_paddr      in   12    south   Metal2  943.20     1005.60
apb_pwrite     in   1     south   Metal2  944.16     944.16
apb_pslverr    out  1     south   Metal2  972.96     972.96
apb_psel       in   1     south   Metal2  973.92     973.92
apb_presetn    in   1     south   Metal2  974.88     974.88
apb_pready     out  1     south   Metal2  975.84     975.84
apb_pclk       in   1     south   Metal2  994.08     994.08
pix_clk        in   1     south   Metal2  1238.88    1238.88
pix_rst_n      in   1     south   Metal2  1277.28    1277.28
scan_out       out  8     south   Metal2  1384.80    1710.24
scan_in        in   8     south   Metal2  1385.76    1709.28
scan_en        in   1     south   Metal2  1392.48    1392.48
test_mode      in   1     south   Metal2  1476.96    1476.96
=============  ===  ====  ======  ======  =========  =========

``apb_penable`` and ``apb_pwdata[31:27]`` are not read by the block and
stand apart at x = 126.24 to 131.04 um. The APB transfer and the part
that ``apb_penable`` plays in it are given in *Marabou-DCC Interface*,
section 2. Every input pin carries the gate area of the cells it drives,
and every output pin the diffusion area of its driver, so that the chip's
antenna check sees the block's side of each net.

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
pix_clk   slow    3.406         2.518                   3.924
pix_clk   typ     2.174         1.629                   2.511
pix_clk   fast    1.497         1.121                   1.708
apb_pclk  slow    0.989         0.738                   0.901
apb_pclk  typ     0.634         0.481                   0.587
apb_pclk  fast    0.426         0.333                   0.405
========  ======  ============  ======================  ======================

The means are those of the r13 sign-off at c28107b, and the register
spans those of the r13 models at 7e1d3fb. The specification's limit of
3.0 ns at the slow corner is not met yet (section 9).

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
a driving cell into every arc and the top adds its own. On r13, with the
SDC's drivers, the typical model's insertion delay read 0.13 ns longer and
its clock-to-output 0.15 ns later. A model holds no port delay, load or
derate. The scan ports have no arc in it, since the functional mode holds
``scan_en`` at 0.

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
slope in     S = 1.398             0.056         H = 1.154             0.393
slope_ready  C = 4.496             3.770         C = 1.933             0.386
blob_ready   S = -0.013            0.617         H = 1.107             0.440
blob out     C = 4.984             2.432         C = 1.653             0.106
APB in       S = 4.543             5.218         H = 0.202             0.274
APB out      C = 1.953             9.786         C = 0.559             0.083
===========  ====================  ============  ====================  ============

The arcs are those of the r13 models at 7e1d3fb
(``marabou_dcc_summary.txt``), which also lists them port by port.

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

All 7,747 flip-flops are scan flip-flops in eight chains. The chains shift
at 25 MHz (40 ns) on both clocks, and the tester has 40% of the period for
``scan_in`` and for ``scan_out``. Each ``scan_out`` is the last flip-flop
of its chain ANDed with ``scan_en``, so it is 0 in operation.

The chains are listed below.

=====  ========  ===========  ============  ======
Chain  Clock     Input        Output        Length
=====  ========  ===========  ============  ======
0      apb_pclk  scan_in[0]   scan_out[0]   214
1      pix_clk   scan_in[1]   scan_out[1]   1,076
2      pix_clk   scan_in[2]   scan_out[2]   1,076
3      pix_clk   scan_in[3]   scan_out[3]   1,076
4      pix_clk   scan_in[4]   scan_out[4]   1,076
5      pix_clk   scan_in[5]   scan_out[5]   1,076
6      pix_clk   scan_in[6]   scan_out[6]   1,076
7      pix_clk   scan_in[7]   scan_out[7]   1,077
=====  ========  ===========  ============  ======

``marabou_dcc_scan_chains.txt`` holds one header line for each chain
(``chain``, number, clock, input, output, length) followed by its
flip-flops, from ``scan_in`` to ``scan_out``. A full shift of the longest
chain takes 1,077 cycles, 43.1 us. The chains of r13 passed the own
shift simulation of the final netlist.

6 Memory BIST
=============

The MBIST tests all 13 macros with March C- (*Marabou-DCC Specification*,
section 5.5) and is run through the ``MBIST`` register at 0x030. A run
takes about 10,300 ``pix_clk`` cycles (88 us) and is followed by the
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
initialization are over (*Marabou-DCC Interface*, section 6.3). The views
of r13 predate this order. Their netlist stops in that case until a pixel
reset, so step 1 must not be left out with them. The results are kept
until the next start or a pixel reset.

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

The taps are listed below with their currents at the full-load workload
of section 8.

====  =====  ==========  ==========  ============
Net   Edge   x (um)      y (um)      Current (mA)
====  =====  ==========  ==========  ============
VDD   north  293.52      1,924.90    10.43
VDD   north  880.56      1,924.90    10.32
VDD   north  1,467.60    1,924.90    10.50
VDD   south  419.36      10.46       15.01
VDD   south  1,258.08    10.46       17.47
VDD   south  2,096.80    10.46       14.59
VSS   north  293.52      1,914.90    9.81
VSS   north  880.56      1,914.90    10.92
VSS   north  1,467.60    1,914.90    10.09
VSS   south  419.36      20.46       15.57
VSS   south  1,258.08    20.46       17.43
VSS   south  2,096.80    20.46       14.50
====  =====  ==========  ==========  ============

Each rail takes 78.3 mA in all. The currents are those of the grid
segments at each tap in the static IR analysis of the r13 sign-off
(c28107b), where each tap feeds the nearest node of the ring.

The block's share of the chip's static drop budget is 2% of the supply a
rail at 1.25 times full-load power, which is 1.6% at full load, counted
from the taps. The chip's grid must hold the taps within the rest of the
chip's budget. The drop measured at full load is given below.

====  ===============  ===============  ========
Net   Worst drop       Limit            Run
====  ===============  ===============  ========
VDD   0.43% (5.1 mV)   1.6% (19.2 mV)   r13
VSS   0.40% (4.9 mV)   1.6% (19.2 mV)   r13
====  ===============  ===============  ========

8 Power
=======

The power of the block at typical, with ``pix_clk`` at 117.5 MHz and
``apb_pclk`` at 50 MHz, from gate-level activity of the final netlist
with its parasitics, is given below for each workload.

==========================================  ==========  ==========  ==========
Workload                                    Total (mW)  Cells (mW)  SRAM (mW)
==========================================  ==========  ==========  ==========
Full load (dense-dent frame, both lanes)    96.22       85.09       11.13
Half width (the same frame, region of       51.73       49.57       2.16
interest 1,024 columns wide)
Idle (configuration written, no frame)      9.40        9.40        0.004
==========================================  ==========  ==========  ==========

These figures come from the own power-ratio script on r13. The sign-off's
power check gives 93.98 mW for the full load over its own window, of which
10.81 mW is in the SRAMs and 44.00 mW in the clock network. Leakage is
0.02 mW.

9 Open items
============

The block is not signed off. The items open at r13 are listed below with
their effect on the chip. The line time, insertion delay, slack, clock-pin
slew and electrical items stand on the sign-off's pending list.

==================================  =========================================  ==========================================
Item                                State at r13                               Effect on the chip
==================================  =========================================  ==========================================
Line time at the run-density        1,026 cycles a line against 1,024, and     On such frames ``slope_ready`` paces
bound                               1,055 on a row of 39 merging runs          lines slightly slower than 1,024 cycles.
Clock insertion delay               4.217 ns against 3.0 ns at the slow        The chip balances to the figures of
                                    corner (own script, with derates)          section 3.1, which will change.
Crossings                           The APB register file's two clock gates    No effect at the ports is known. The
                                    are forced open by the pixel reset         sign-off's crossing check stays open
                                    instead of the APB reset                   until the RTL is mended.
Slack                               Setup -1.224 ns at slow (71 endpoints),    The block does not yet meet 117.5 MHz at
                                    hold -0.137 ns at fast (68 endpoints)      the slow corner. The models of section
                                                                               3.3 will change.
Clock-pin slew                      602 ps at typical on 208 of 7,747 pins,    None at the ports.
                                    limit 150 ps
Slew, capacitance, fanout           738, 15 and 21 pins over at slow           None at the ports.
==================================  =========================================  ==========================================
