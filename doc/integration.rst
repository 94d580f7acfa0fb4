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
The figures of this document come from run r60, which is release 1.5.
Run r60 is not a single clean build. It was built in a clone of 2592254
that was advanced through a37235d and 6763419 to fcc894a, with synthesis
to the tree stage at 8 threads and the route stage and both ECO rounds at
10 threads. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` was then
run at fcc894a. ``make signoff`` runs the sign-off command with
``--record`` beside the project's own checks, followed by ``make views``,
all on the second round's routed database, from which the views were
written. The sign-off command gave SIGNOFF PASS with 28 checks passed.
Every own check but ``make gds-rules`` passed, the clock insertion delay
among them (section 3.1). That check, new in release 1.5, found no TM2.bR
marker but missed the kit's antenna rule, counted strictly, on one SRAM
input net, ``u_line_buffer.u_row0_hi.u_macro/A_DIN[55]`` (net
``net31459``), whose two gates read a ratio of 204.5 from Metal3 up
against 200. The release run of the sign-off command (``signoff run
signoff/marabou_dcc.toml -D variant=eco2 --release``) gave SIGNOFF PASS
on the same database with 29 checks passed, its record check among them.
Where r60 gives no figure, the figure
of an older run is kept and named as that run's.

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
the fill cells and antenna diodes. The final database of r60 holds
108,463 fill cells and 1,694 antenna diodes.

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
the taps and the obstructions of section 7. It passed on r60, whose LEF
holds 25 signal ports of 302 bits.

2 Pins
======

The block is 2,516.16 um wide and 1,935.36 um high, with its origin at the
lower left corner. The pins are those of the LEF of r60. Every signal pin
touches the die edge and is 0.72 um deep and 0.20 um wide, on Metal3 on
the west and east edges and on Metal2 on the south edge. The north edge
has no pin.

The pins are listed below by edge, with the span of their centres along
the edge (y on the west and east edges, x on the south edge). The place of
each bit is in the LEF. The flow places the pins within their edges, so
their places can change from one release to the next. Against release
1.4 (r59) every port keeps its span.

=============  ===  ====  ======  ======  =========  =========
Port           Dir  Bits  Edge    Layer   From (um)  To (um)
=============  ===  ====  ======  ======  =========  =========
slope_data     in   128   west    Metal3  564.90     826.98
slope_ready    out  1     west    Metal3  819.42     819.42
slope_sol      in   1     west    Metal3  821.10     821.10
slope_valid    in   1     west    Metal3  825.30     825.30
slope_sof      in   1     west    Metal3  827.82     827.82
blob_data      out  64    east    Metal3  612.78     679.14
blob_valid     out  1     east    Metal3  637.14     637.14
blob_ready     in   1     east    Metal3  637.98     637.98
blob_last      out  1     east    Metal3  638.82     638.82
apb_penable    in   1     south   Metal2  1098.72    1098.72
apb_pwdata     in   32    south   Metal2  1099.68    1201.44
apb_prdata     out  32    south   Metal2  1104.48    1215.84
apb_paddr      in   12    south   Metal2  1181.28    1227.36
apb_pwrite     in   1     south   Metal2  1182.24    1182.24
apb_pslverr    out  1     south   Metal2  1202.40    1202.40
apb_psel       in   1     south   Metal2  1203.36    1203.36
apb_presetn    in   1     south   Metal2  1204.32    1204.32
apb_pready     out  1     south   Metal2  1205.28    1205.28
apb_pclk       in   1     south   Metal2  1216.80    1216.80
pix_clk        in   1     south   Metal2  1238.88    1238.88
pix_rst_n      in   1     south   Metal2  1277.28    1277.28
scan_in        in   8     south   Metal2  1384.80    1710.24
scan_out       out  8     south   Metal2  1386.72    1709.28
scan_en        in   1     south   Metal2  1396.32    1396.32
test_mode      in   1     south   Metal2  1397.28    1397.28
=============  ===  ====  ======  ======  =========  =========

``apb_penable`` and ``apb_pwdata[31:27]`` are not read by the block. They
stand among the other APB pins, ``apb_penable`` at x = 1,098.72 um and
``apb_pwdata[31:27]`` at x = 1,099.68 to 1,103.52 um. The APB transfer and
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
pix_clk   slow    2.046         1.709                   2.312
pix_clk   typ     1.338         1.124                   1.568
pix_clk   fast    0.934         0.784                   1.135
apb_pclk  slow    0.974         0.829                   0.990
apb_pclk  typ     0.628         0.538                   0.647
apb_pclk  fast    0.431         0.369                   0.446
========  ======  ============  ======================  ======================

The means are those of the r60 sign-off, and the register spans those of
the r60 models. Release 1.4's means were 2.050 ns for ``pix_clk`` and
0.974 ns for ``apb_pclk`` at slow, so a chip balanced to release 1.4
stands within 0.004 ns of release 1.5's means, with ``pix_clk`` that much
earlier. The specification limits the insertion delay to 3.0 ns at the
slow corner. The project's own insertion
check takes it at the latest register, with the SDC's driver at the clock pin and its derates,
and sign-off's slow parasitics, with their maximum RC. On r60 it reads
2.473 ns at ``u_feature_accumulator.history1_record_q[60]`` (2.355 ns
without derates), within the limit. Release 1.4 (r59) read 2.558 ns.
At the slow corner of the r60 sign-off, the registers at the ports stand
within 0.269 ns of the mean for ``pix_clk`` (limit 0.5 ns) and within
0.062 ns for ``apb_pclk`` (limit 0.6 ns).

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
clock-to-output 0.15 ns later. These two figures are r13's, because no
later run gives such a comparison. A model holds no port delay, load or
derate. In the models of r60, ``scan_in`` keeps the setup and hold arcs
of the scan input of the first flip-flop of each chain, which the
functional mode does not use. ``scan_out`` and ``scan_en`` have no arc,
since the functional mode holds ``scan_en`` at 0.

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
slope in     S = 1.875             0.939         H = 0.780             0.204
slope_ready  C = 3.491             3.415         C = 1.429             0.445
blob_ready   S = 0.924             1.040         H = 0.543             0.441
blob out     C = 3.687             2.369         C = 1.110             0.126
APB in       S = 3.212             6.564         H = 0.269             0.212
APB out      C = 1.694             10.030        C = 0.586             0.105
===========  ====================  ============  ====================  ============

The arcs are those of the r60 models (``marabou_dcc_summary.txt``), which
also lists them port by port, and the margins use the r60 means of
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

All 8,768 flip-flops of r60 are scan flip-flops in eight chains. The
chains shift at 25 MHz (40 ns) on both clocks, and the tester has 40% of
the period for ``scan_in`` and for ``scan_out``. Each ``scan_out`` is the
last flip-flop of its chain ANDed with ``scan_en``, so it is 0 in
operation.

The chains of r60 are listed below. Their lengths are those of release
1.4 (r59).

=====  ========  ===========  ============  ======
Chain  Clock     Input        Output        Length
=====  ========  ===========  ============  ======
0      apb_pclk  scan_in[0]   scan_out[0]   214
1      pix_clk   scan_in[1]   scan_out[1]   1,222
2      pix_clk   scan_in[2]   scan_out[2]   1,222
3      pix_clk   scan_in[3]   scan_out[3]   1,222
4      pix_clk   scan_in[4]   scan_out[4]   1,222
5      pix_clk   scan_in[5]   scan_out[5]   1,222
6      pix_clk   scan_in[6]   scan_out[6]   1,222
7      pix_clk   scan_in[7]   scan_out[7]   1,222
=====  ========  ===========  ============  ======

``marabou_dcc_scan_chains.txt`` holds one header line for each chain
(``chain``, number, clock, input, output, length) followed by its
flip-flops, from ``scan_in`` to ``scan_out``. A full shift of the longest
chain takes 1,222 cycles, 48.9 us. The chains of r60 passed the own shift
simulation of the final netlist, which shifted each ``pix_clk`` chain for
2,460 cycles.

6 Memory BIST
=============

The MBIST tests all 13 macros with March C- (*Marabou-DCC Specification*,
section 5.5) and is run through the ``MBIST`` register at 0x030. On the
final netlist of r60 a run took 10,256 ``pix_clk`` cycles (87.3 us) from
the start write to the ``DONE`` read. A fault was injected into one macro
of each of the four types, and each was reported in that macro's ``FAIL``
bit alone. The run is followed by the memory initialization of 512
cycles, during which ``slope_ready`` stays low.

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
of r60 holds this order. The results are kept until the next start or a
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
edges. They stand 5.0 um apart on TopMetal2 and 2.0 um on TopMetal1. The
chip's TopMetal2 grid lands on the rings at six taps a rail, and the LEF
has one supply pin of 8 by 8 um at each tap.

The taps are listed below with their currents on r60 at the full-load
workload of section 8.

====  =====  ==========  ==========  ============
Net   Edge   x (um)      y (um)      Current (mA)
====  =====  ==========  ==========  ============
VDD   north  293.52      1,927.90    8.61
VDD   north  880.56      1,927.90    8.78
VDD   north  1,467.60    1,927.90    9.31
VDD   south  419.36      7.46        15.99
VDD   south  1,258.08    7.46        17.47
VDD   south  2,096.80    7.46        14.75
VSS   north  293.52      1,914.90    8.00
VSS   north  880.56      1,914.90    9.22
VSS   north  1,467.60    1,914.90    8.93
VSS   south  419.36      20.46       16.89
VSS   south  1,258.08    20.46       17.35
VSS   south  2,096.80    20.46       14.52
====  =====  ==========  ==========  ============

Each rail takes 74.9 mA in all. The currents come from the own static IR
analysis of r60 by workload, in which each tap feeds the nearest node of
the ring, at most 5.0 um away.

The block's share of the chip's static drop budget is 2% of the supply a
rail at 1.25 times full-load power, which is 1.6% (19.2 mV) at full
load, counted from the taps. The chip's grid must hold the taps within
the rest of the chip's budget. The drops measured on r60 by the own IR
analysis are given below for each workload of section 8, with the drop
that 1.25 times the power would give.

==========  ====  ===============  ================
Workload    Net   Worst drop       At 1.25 times
==========  ====  ===============  ================
Full load   VDD   0.39% (4.71 mV)  0.49%
Full load   VSS   0.37% (4.41 mV)  0.46%
Half width  VDD   0.20% (2.41 mV)  0.25%
Half width  VSS   0.19% (2.27 mV)  0.24%
Idle        VDD   0.06% (0.74 mV)  0.07%
Idle        VSS   0.06% (0.70 mV)  0.07%
==========  ====  ===============  ================

The sign-off's own IR check on r60, over its window of the full load,
found 0.38% (4.59 mV) on ``VDD`` and 0.36% (4.28 mV) on ``VSS``.

8 Power
=======

The power of the block at typical, with ``pix_clk`` at 117.5 MHz and
``apb_pclk`` at 50 MHz, from gate-level activity of the final netlist
with its parasitics, is given below for each workload of r60.

==========================================  ==========  ==========  ==========
Workload                                    Total (mW)  Cells (mW)  SRAM (mW)
==========================================  ==========  ==========  ==========
Full load (dense-dent frame, both lanes)    89.862      78.729      11.134
Half width (the same frame, region of       47.587      45.427      2.161
interest 1,024 columns wide)
Idle (configuration written, no frame)      7.123       7.119       0.004
==========================================  ==========  ==========  ==========

These figures come from the own power-ratio script on r60. The SRAM
figures rest on the kit's Liberty views of the macros and are estimates.
The standard-cell power of the idle run is 9.0% of the full load's and
that of the half-width run 57.7%. In every run each SRAM was enabled only
with an access, and 8,676 of the 8,768 flip-flops (99.0%) stand behind
clock gates. The sign-off's power check on r60 gives 87.86 mW for the full
load over its own window, of which 10.81 mW is in the SRAMs and 37.22 mW
in the clock network. Its leakage is 0.02 mW. Release 1.4 (r59) read
89.821 mW in the own script and 87.79 mW in the sign-off's check, and
release 1.5 takes 0.03 mW more in the clock network.

9 Open items
============

The sign-off command passes r60 in its recording run and in its release
run. The project's own
checks of r60 find every target of the specification met, the clock
insertion delay among them (2.473 ns at slow against 3.0 ns), and
``make gds-rules`` finds the antenna miss of section 1.
``signoff/pending`` has no row. The RTL, constraints, bench and sign-off
limits of release 1.5 are those of release 1.4, and only the layout
differs. The power ring's TopMetal2 sides stand 5.0 um apart. An antenna
diode stands beside each SRAM input that is not driven by a tie cell and
is not a clock, and beside each gate that an SRAM output drives. For the
chip, the change is the place of the ``VDD`` taps of section 7.2.

The items of release 1.1 and their state at r60 are listed below.

==================================  =========================================  ==========================================
Item                                State at r60                               Effect on the chip
==================================  =========================================  ==========================================
Clock insertion delay               Mended. 2.473 ns at the slow corner        The chip balances its registers at the
                                    against the limit of 3.0 ns (section       ports to the means of section 3.1, from
                                    3.1). Release 1.4 (r59) read 2.558 ns,     which the port budgets count; the
                                    release 1.3 (r58) 2.701 ns, release 1.2    ``pix_clk`` mean is 0.004 ns earlier
                                    (r54) 3.670 ns and release 1.1 (r42)       than release 1.4's at slow.
                                    3.601 ns.
Line time at the run-density        Mended. The sign-off bench's paced run     On such frames the block keeps 1,024
bound                               contains both patterns of release 1.1, a   cycles a line, as on any other frame
                                    checkerboard of 128 one-pixel runs and     within the bound.
                                    127 runs beside 128 previous runs that
                                    none of them touches. On the RTL of r60
                                    it timed 137 lines, the longest at
                                    1,024 cycles, where r42's RTL took
                                    1,139 and 1,152.
Labeler stops on a row of 1,023     Mended. The run counts and the walk's      Release 1.5 can be given frames with a
runs                                fetch pointer are 11 bits wide. The        flag row of 1,023 runs, as can releases
                                    bench's labels run, with rows of 1,023     1.4, 1.3 and 1.2. Release 1.1 must still
                                    one-pixel runs and a full-width            not be given them.
                                    checkerboard, passed on the RTL and the
                                    final netlist of r60.
==================================  =========================================  ==========================================

Release 1.0 (run r31) ended its sign-off open on slack, clock-pin slew and
the electrical limits. These checks pass on r60, as listed below.

==================================  ==============================  ==============================
Check                               r60                             r31, release 1.0
==================================  ==============================  ==============================
Setup at slow                       +0.148 ns                       -0.855 ns, 52 endpoints
Hold at fast                        +0.050 ns                       -0.092 ns, 5 endpoints
Clock-pin slew at typical           138.6 ps, no pin over 150 ps    158 ps, 4 pins over 150 ps
Slew, capacitance, fanout at slow   no pin over                     403, 12 and 16 pins over
Antenna, DRC, LVS (sign-off)        clean                           clean
==================================  ==============================  ==============================

The crossing item of r13 is closed. In the current RTL the clock gates of
the APB register file are opened by the APB reset, except that of the
holding register, and the sign-off's crossing check passed on r31, r42,
r54, r58, r59 and r60.

The layout of r60 ends in two ECO rounds on the routed database. The first
judges the nets that it changes on placement estimates, and the second
works on sign-off's parasitics of the first round's database. Before the
first round, on sign-off's parasitics of the base database, setup was
missed by 0.246 ns on 2 endpoints and hold by 0.067 ns on 8 endpoints.
Before the second, setup was missed by 0.017 ns on 1 endpoint and hold
was met. These figures are each round's own reading in r60.
