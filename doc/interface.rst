==============================================
Marabou-DCC Interface
==============================================

--------------------------------------------------------------------------
Ports, registers and resets
--------------------------------------------------------------------------

1 Ports
=======

Marabou-DCC has three interfaces and a test port. The slope and blob
streams are valid/ready streams on ``pix_clk``: a beat transfers on a
rising edge at which both valid and ready are high, and a valid beat is held
unchanged until it transfers. The register port is APB3 on ``apb_pclk``.

The ports are listed below with the die edge on which each is placed.

================  ===  =====  =========  ======  ==========================================
Port              Dir  Width  Clock      Edge    Function
================  ===  =====  =========  ======  ==========================================
pix_clk           in   1                 south   pixel clock, 117.5 MHz
pix_rst_n         in   1                 south   pixel reset, active low
slope_valid       in   1      pix_clk    west    slope beat valid
slope_ready       out  1      pix_clk    west    slope beat accepted
slope_data        in   128    pix_clk    west    four pixels, ``{sy, sx}`` each
slope_sol         in   1      pix_clk    west    first beat of a line
slope_sof         in   1      pix_clk    west    first beat of a frame
blob_valid        out  1      pix_clk    east    blob beat valid
blob_ready        in   1      pix_clk    east    blob beat accepted
blob_data         out  64     pix_clk    east    blob record beat
blob_last         out  1      pix_clk    east    second beat of a record
apb_pclk          in   1                 south   register clock, 50 MHz
apb_presetn       in   1                 south   register reset, active low
apb_psel          in   1      apb_pclk   south   APB select
apb_penable       in   1      apb_pclk   south   APB enable, not read (section 2)
apb_pwrite        in   1      apb_pclk   south   APB write
apb_paddr         in   12     apb_pclk   south   byte address
apb_pwdata        in   32     apb_pclk   south   write data
apb_prdata        out  32     apb_pclk   south   read data
apb_pready        out  1      apb_pclk   south   transfer complete
apb_pslverr       out  1      apb_pclk   south   transfer error
test_mode         in   1                 south   test mode, 0 in operation
scan_en           in   1                 south   scan shift enable, 0 in operation
scan_in           in   8                 south   scan chain inputs
scan_out          out  8                 south   scan chain outputs
================  ===  =====  =========  ======  ==========================================

The pixel and record formats are given in *Marabou-DCC Specification*,
sections 2.1 and 3.5. A receiver of the blob stream that sees a first beat
follow another first beat discards the earlier one, which is what a pixel
reset between the two beats of a record leaves.

2 Registers
===========

Registers are 32 bits wide at word addresses. Configuration registers are
held in the ``apb_pclk`` domain and read back at once. Status registers and
commands are held in the ``pix_clk`` domain and reached through the
handshake of section 4, so ``apb_pready`` stays low until it completes. An
access to an address not in the table, or a write to a status register or
to ``ID``, completes with ``apb_pslverr`` set and no effect, and a read
then returns 0. Unused bits read 0 and ignore writes.

Every transfer must follow APB3: one setup cycle with ``apb_psel`` high and
``apb_penable`` low, then the access phase with both high until
``apb_pready`` is high, with address, direction and write data held
throughout. A transfer may follow the previous one directly, with
``apb_psel`` staying high, or after any number of idle cycles in which
``apb_psel`` is low and the bus carries transfers to other slaves.

``apb_penable`` is not read. The block takes every cycle in which it is
idle and ``apb_psel`` is high as the setup phase of a new transfer and
times the access phase from there, so that an access started before the APB
reset synchronizer has released the logic still completes, with wait
states. ``apb_pready`` and ``apb_pslverr`` are therefore high only in the
last cycle of a transfer and never while ``apb_psel`` is low, except when
the master breaks off a transfer at an APB reset, before the ports stop
(section 6.4). The master or interconnect must drive ``apb_psel`` low in
every cycle that belongs to no transfer to this block. If ``apb_psel``
stays high after the last transfer, or the setup phase lasts more than one
cycle, the block starts another transfer with the values on the bus, which
repeats a write, a ``CLEAR`` or an ``MBIST`` start. Tying ``apb_penable``
off changes nothing.

The register map is given below.

=======  ============  ====  ==========================  ===========
Offset   Name          Kind  Fields                      Reset
=======  ============  ====  ==========================  ===========
0x000    CTRL          cfg   [0] ENABLE                  0x00000000
0x004    FRAME_LINES   cfg   [10:0] lines minus 1        0x000007FF
0x008    ROI           cfg   [10:0] ROI_FIRST,           0x07FF0000
                             [26:16] ROI_LAST
0x00C    K1_THRESH     cfg   [19:0] signed threshold     0x0007FFFF
0x010    K2_THRESH     cfg   [19:0] signed threshold     0x0007FFFF
0x020    STATUS        stat  see below                   0x00000000
0x024    FRAME_COUNT   stat  [31:0] frames ended, early  0x00000000
                             ends included
0x028    BLOB_COUNT    stat  [31:0] blobs sent           0x00000000
0x02C    DROP_COUNT    stat  [15:0] runs dropped,        0x00000000
                             saturating
0x030    MBIST         cmd   write [0] START; read       0x00000000
                             [12:0] FAIL, [16] DONE,
                             [17] RUNNING
0x034    CLEAR         cmd   write [0] clears STATUS     write only
                             sticky bits and counters
0x03C    ID            ro    [31:16] 0xDCC0, [7:0]       0xDCC00002
                             LANES
=======  ============  ====  ==========================  ===========

The STATUS register has the fields below.

=====  ===========  ======================================================
Bit    Name         Meaning
=====  ===========  ======================================================
0      BUSY         a frame is open or its end is being flushed
1      EARLY_SOF    sticky, a frame ended early at a start of frame
2      LINE_ERR     sticky, a beat's ``slope_sol`` disagreed with its column
3      RUN_DROP     sticky, a run was dropped for want of a label
4      CFG_LOADED   the pixel domain holds a configuration since its reset
=====  ===========  ======================================================

FAIL bit ``n`` of the MBIST register belongs to macro ``n``: 0 to 3 the line
buffer (row buffer 0 low, 0 high, 1 low, 1 high), 4 to 7 the run rows
(bank 0 even, 0 odd, 1 even, 1 odd), 8 the equivalences, 9 to 12 the
features (word 0 to 3).

3 Configuration
===============

Writing any configuration register completes in the next cycle unless a
handshake is open, in which case ``apb_pready`` stays low until it has
completed. Each completed configuration write then sends the whole
configuration to the pixel domain as pending values. The pixel domain
copies the pending values to its active configuration when it accepts a
start-of-frame beat with the pending ``ENABLE`` set, and that frame runs on
them throughout. A configuration written during a frame therefore takes
effect at the next frame.

4 Clock-domain handshake
========================

One four-phase request and acknowledge handshake carries every transfer
between the domains: a configuration, a status read or a command. The APB
side loads a holding register with the transfer and then raises the
request. The pixel side takes the transfer when it sees the request, loads
its own holding register with any read data, and raises the acknowledge.
The APB side then takes the read data and lowers the request, and the
pixel side lowers the acknowledge. Neither holding register is reset by
either reset, so a reset on one side never changes a value that the other
side is taking.

At the rated clocks and with both domains out of reset, a status read or a
command completes with at most 6 wait states if, in its setup cycle, no
handshake is open and no completed configuration write is still waiting
for its handshake. A handshake stays open for at most 8 ``apb_pclk``
cycles after the status read or command that opened it has completed. The
handshake that sends a configuration write stays open for at most 9
``apb_pclk`` cycles after the later of the write's completion and the last
cycle of the handshake before it. A configuration write has at most 8 wait
states.

The APB side also watches a synchronized copy of the pixel domain's reset.
While the pixel domain is in reset, or once a reset of it has been seen
during an open handshake, every access to a status register or a command
completes with ``apb_pslverr`` set and no effect, and the open handshake is
abandoned. After the pixel domain leaves reset, and after the APB domain
leaves its own reset, the APB side first sends the whole configuration in
one handshake. Accesses that need the handshake wait until then.

5 Resets
========

Both resets are active low and asynchronous at the pins. Each is taken
through its own domain's reset synchronizer, which stops the domain's
ports on a clock edge and resets the logic one edge later, and releases
them on clock edges. Both clocks must run during either reset.

The minimum reset lengths are set by the synchronizers and the handshake.

=============  ===================================  ==========================
Reset          Minimum low time                     Set by
=============  ===================================  ==========================
pix_rst_n      16 ``pix_clk`` cycles (136 ns)       APB-side synchronizer (3
                                                    ``apb_pclk`` cycles) and the
                                                    open handshake
apb_presetn    8 ``apb_pclk`` cycles (160 ns)       pixel-side synchronizer
                                                    and the acknowledge's fall
=============  ===================================  ==========================

The effect of each reset is given below.

- ``pix_rst_n`` alone clears the pixel pipeline, the label state and every
  pending blob. ``slope_ready`` and ``blob_valid`` fall just after the
  ``pix_clk`` edge at which the synchronizer's output falls, one edge before
  the logic is reset, and stay low.
  After the release the equivalence memory is initialized (512 cycles) and
  the configuration is received, and only then may ``slope_ready`` rise.
  Counters and sticky bits are 0. The register file keeps its values. A
  status read or a command that is open when the reset is seen completes
  with ``apb_pslverr`` set.
- ``apb_presetn`` alone returns the configuration registers to their
  reset values and sends them as pending values after its release. The
  pixel domain finishes any open frame with its active configuration and
  applies the defaults at the next start of frame, which, with ``ENABLE``
  at 0, is not taken as one.
- Both together reset both domains. The pixel domain leaves reset,
  initializes its memory and waits for the configuration of the released
  APB side.

6 Ordering
==========

Wherever two requests meet on one address or resource, the outcome seen at
the ports and registers is fixed as given in this section, or the order is
stated to be free. A cycle named in an outcome is one of the clock of the
domain that holds the register.

6.1 Register port
-----------------

The register port serves one APB transfer at a time, and the handshake of
section 4 carries one transfer between the domains at a time. The cases of
the register port are listed below.

============================  ===========================================================
Case                          Outcome
============================  ===========================================================
Configuration write during    The frame keeps its active configuration, and the write
a frame                       applies at the next start of frame. A transfer that lands
                              in the cycle in which a start of frame is accepted applies
                              to the frame after it.
Configuration write while a   ``apb_pready`` stays low until the handshake has closed.
handshake is open             The write then completes, and a handshake of its own sends
                              the whole configuration.
Two configuration writes      They complete in APB order, the second with wait states
                              only if it finds a handshake open. Every completed write
                              is followed by a handshake that sends the whole
                              configuration as it then stands, so the pending values
                              end with the last write.
Configuration read            Completes in the cycle after the select, with the value
                              held on the APB side, whether a handshake is open or not
                              and whether the value has reached the pixel domain or not.
Status read or command after  The pixel domain takes the configuration first. A
a configuration write         ``STATUS`` read then shows ``CFG_LOADED`` set, and a
                              command acts on a pixel domain that holds the written
                              configuration.
Status read during a frame    The value is taken in the pixel cycle that sees the
                              request. An event in that same cycle is not in it.
CLEAR against an event        The counters and sticky bits clear in the cycle that sees
                              the request. An event in that same cycle (a blob's second
                              beat, a drop, a frame end, a sticky condition) is not
                              counted or kept.
CLEAR or MBIST written with   Completes through the handshake with no effect.
bit 0 low
Read of CLEAR                 Completes in the cycle after the select with 0 and
                              ``apb_pslverr`` low.
============================  ===========================================================

6.2 Slope and blob ports
------------------------

The cases of the streams are listed below.

============================  ===========================================================
Case                          Outcome
============================  ===========================================================
Blob closing while            The beat at the port stays on ``blob_data`` and
``blob_ready`` is low         ``blob_last``, with ``blob_valid`` high, until it
                              transfers. Closed records wait in three places inside,
                              and a record keeps its place until its second beat is on
                              ``blob_data``. Beside a first beat at the port two more
                              closed records can wait, and beside a second beat three.
                              With all places taken the labeler stops, the run path
                              fills and ``slope_ready`` falls, and no pixel, run or blob
                              is lost. ``BLOB_COUNT`` counts a blob in the cycle in
                              which its second beat transfers.
Frame end while blobs wait    The flush ends once the frame's last blob has taken one of
                              the three places, so ``STATUS.BUSY`` can read 0 and
                              ``FRAME_COUNT`` count the frame while up to three of its
                              blobs, and the second beat of a fourth, still wait at the
                              port. The next frame may start, and its blobs follow them.
Blob order                    By closing row, and within a row by ascending label.
Run density above the         ``slope_ready`` falls more often, and no pixel, run or
bound of specification 4.5    blob is lost.
Labels exhausted              The run is dropped, counted in ``DROP_COUNT`` and flagged
                              in ``RUN_DROP``. No wait.
Two-port macro collision      Never happens. A read of an address written in the same
                              cycle takes the written data by forwarding.
============================  ===========================================================

6.3 Memory BIST
---------------

An MBIST start reaches the pixel domain through the handshake. Once the
write of ``START`` has completed, ``MBIST`` reads ``RUNNING`` 1 and
``DONE`` and ``FAIL`` 0, also while the run waits for a frame.

The cases of the memory BIST are listed below.

============================  ===========================================================
Case                          Outcome
============================  ===========================================================
MBIST start during a frame    The MBIST waits until the frame and its flush have ended,
                              then runs. ``slope_ready`` is low from the frame's end
                              until the run and the initialization of the equivalence
                              memory after it have ended.
MBIST start during a frame    The MBIST runs first, as soon as the flush has ended. The
with a start of frame held    held beat is taken once the run and the initialization of
for the same flush            the equivalence memory after it have ended, under the
                              pending configuration of that time, so it starts a frame
                              only if ``ENABLE`` is set then. ``slope_ready`` stays low
                              and ``STATUS.BUSY`` reads 1 until the held beat has been
                              taken.
MBIST start and a start of    The order is free. A start-of-frame beat accepted before
frame together                ``slope_ready`` falls starts its frame, and the MBIST runs
                              after the frame's flush. Otherwise the MBIST runs first and
                              the beat waits at the port.
MBIST start while an MBIST    Ignored. ``RUNNING`` stays 1 and the results of the run
waits or runs                 are kept.
MBIST start during the        The MBIST runs at once, and the initialization is done
initialization after a pixel  again after it.
reset
Pixel reset during a run      The run stops. After the reset ``MBIST`` reads 0, and the
                              initialization runs before ``slope_ready`` rises.
APB reset during a run        The run goes on. ``MBIST`` reads its state and results
                              once the APB side has left reset and sent the
                              configuration.
============================  ===========================================================

6.4 Resets during a transfer between the clocks
-----------------------------------------------

The cases of a reset of one domain while a transfer crosses are listed
below. Both resets together are given in section 5.

============================  ===========================================================
Case                          Outcome
============================  ===========================================================
Pixel reset with a status     The access completes with ``apb_pslverr`` set. A command
read or command open          has no effect after the reset, even one that the pixel
                              domain had already taken.
Pixel reset while the         The write has completed on the APB side before its
configuration is sent         handshake opened. The handshake is abandoned, and the
                              whole configuration is sent again once the pixel domain
                              has left reset, before any other transfer.
APB reset with a handshake    The APB access ends without a response, as ``apb_pready``,
open                          ``apb_pslverr`` and ``apb_prdata`` are held at 0 from the
                              edge at which the ports stop. A transfer whose request has
                              risen before the APB logic enters reset, one edge later,
                              is carried out by the pixel domain all the same, because
                              the holding register keeps its value: a configuration
                              becomes the pending values, a CLEAR clears and an MBIST
                              start starts the MBIST. After the release the APB side
                              waits until it sees the acknowledge low, and then sends
                              its reset configuration.
APB reset during a            The configuration registers return to their reset values,
configuration write           whether the write has completed or not. The pixel domain
                              keeps the active configuration of an open frame and
                              receives the reset configuration as pending values.
============================  ===========================================================
