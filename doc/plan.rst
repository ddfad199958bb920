=====================
hdbtrx specification
=====================

hdbtrx is the video sink of an HDBaseT extender, built as a flat chip in IHP
SG13G2. It takes the 16-bit source-synchronous stream of the link PHY, checks
the CRC-32 of every packet, rebuilds 4:4:4 video from RGB or YCbCr 4:4:4, 4:2:2
or 4:2:0 packings, converts it to RGB and hands it to an HDMI transmitter on a
24-bit pixel bus. The pixel clock comes from a fractional-N synthesizer on the
board. We steer it over a 3-wire serial port from the source's timestamps and
our own FIFO fill, so that the output runs at the source's pixel rate. The
supported formats are the 74.25 MHz ones (720p60, 1080i60, 1080p30).

The chip has 86 pads, seven SRAM macros and about 32,000 standard cells. The
ports, the registers and the wire formats are given in the interface
specification.

Data path
=========

Everything from the PHY capture flops to the FIFO write side runs on the link
clock (100 MHz) and accepts one pixel in every cycle, with no back-pressure
anywhere. Only the FIFO read side, the raster generator and the pixel bus run
on the pixel clock (74.25 MHz).

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 52 22

   * - Unit
     - Clock
     - Function
     - Latency (link cycles)
   * - ``link_rx``
     - link
     - Capture of the PHY bus, framing, CRC-32 at one word a cycle, packet
       decode, timestamp release
     - payload word 1 edge after capture
   * - ``unpacker``
     - link
     - Payload words to pixels for every packing
     - 1 after the word that completes a pixel, 2 for the second pixel of a
       4:2:0 luma word
   * - ``chroma_resampler``
     - link
     - 4:2:0 to 4:2:2 with the vertical filter and a one-line luma delay
     - 7 in every format, plus one line in 4:2:0
   * - ``horizontal_filter``
     - link
     - 4:2:2 to 4:4:4 with a TAPS-tap FIR on Cb and Cr
     - TAPS + 5 (13 at TAPS = 8)
   * - ``color_converter``
     - link
     - 3x3 matrix with offsets, rounding and clamping to 8-bit RGB
     - 4
   * - ``elastic_fifo``
     - link, pixel
     - Four pixels a 96-bit word over three 2P SRAMs, frame alignment and the
       restart handshake
     - word written 2 edges after its fourth pixel
   * - ``raster_gen``
     - pixel
     - Blanking, syncs and DE from the timing registers, both fields of 1080i
     - outputs registered
   * - ``pixel_counter``, ``dpll``, ``synth_port``
     - pixel, link
     - Local pixel count, phase detector, PI loop with a fill term, 24-bit
       frequency word to the synthesizer
     - see DPLL
   * - ``spi_target``, ``regfile``
     - link
     - SPI target oversampled on the link clock, control and status registers
     - see the interface specification
   * - ``backchannel``
     - link
     - 4-bit link status to the PHY
     - 1
   * - ``mbist``, ``march_sequencer``
     - link
     - March C- on all seven macros
     - 10,246 cycles a run
   * - ``jtag_tap``
     - TCK
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the MBIST instructions
     -

The horizontal filter latency is counted in pixels of its own line. A pixel
leaves five cycles after TAPS more pixels of its line have entered, and after
a line end the filter steps once a cycle until the line is out, so the tail of
a line never waits for the next one. In a continuous line it is TAPS + 5
cycles.

The timestamp path is fixed. Take the cycle in which the last CRC word of a
timestamp packet is at the pads as t. The word is captured at edge 1 (``rx_dv_reg``,
``rx_data_reg``, with no logic in front), enters the CRC register at edge 2,
the residue check registers ``ts_valid`` at edge 3, and the DPLL phase
detector loads at edge 4. The limit is 6 edges, and the assertion
``timestamp_latency`` in ``hdbtrx_core`` checks every timestamp. The CRC
register absorbs one word per cycle, so its next-state logic (32 state bits,
16 data bits) is a single-cycle loop with no pipelining.

Link receiver
=============

The packet format, the CRC and the word layouts are in the interface
specification (Link packets). A packet is two header words, the payload and
two CRC words. ``phy_rx_dv`` marks every valid word, and the header length
delimits the packet.

Framing
-------

Packets are framed by idle runs, so that the receiver finds the next header
after any error without help from the sender.

* The sender leaves at least 16 consecutive idle cycles (``phy_rx_dv`` low)
  between packets, and at most 8 consecutive idle cycles inside a packet.
* A header is taken only as the first valid word after a run of at least 16
  idle cycles. Fifteen are not enough.
* A run of 16 idle cycles inside a packet aborts it. The abort counts one
  framing error, and the same run frames the next header. An aborted video
  packet whose payload had started ends its line there (``line_abort``).
* Valid words that arrive before a 16-cycle idle run has completed (stray
  words, or the tail of a packet cut by an abort or a reset) are discarded and
  count one framing error for each stretch of such words up to the next
  16-cycle idle run.
* After a CRC error the receiver needs nothing special. It waits for the next
  16-cycle idle run, as it always does after a packet.
* After the datapath reset (``rst_dp_n``) is released, the idle run counts from
  the release, so the receiver needs 16 idle cycles before it takes a header.
  An idle run that began before the reset does not count.
* A packet of an unknown type is skipped by its length. It raises no counter
  and its CRC is not judged.

Video packets are passed on cut-through, so a CRC error on video is counted and
reported while the pixels are already downstream. Timestamps are released only
when the residue check passes.

Pacing
------

The datapath takes one pixel a cycle. A 4:2:0 luma-only word carries two
pixels, so the sender must follow it with at least one idle cycle. If a payload
word directly follows a two-pixel word, the second pixel of the two-pixel word
is dropped and ``OVERRUNS`` counts one. A CRC word carries no pixel, so the
second pixel of the last payload word leaves while it arrives and nothing is
counted. All other words carry at most one pixel.

Line budget example: a 1080p30 line lasts 2200 / 74.25 MHz = 29.6 us, which is
2963 link cycles. An RGB line (2880 payload words) with its headers, CRC and
idle run, plus a 22-cycle timestamp packet, takes 2924 cycles and fits. A
4:2:0 line without chroma needs 960 words and 960 idle cycles.

Unpacker
========

Bytes are taken from each payload word low byte first (bits 7:0, then 15:8).
The unpacker outputs a stream with ``c0``, ``c1`` and ``c2``. In the 4:2:2
form, ``c0`` is Y and ``c1`` is the pixel's chroma sample (Cb on even x, Cr on
odd x, both co-sited with the even pixel), and ``c2`` is 0.

.. list-table:: Packings (CTRL.format)
   :header-rows: 1
   :widths: 12 22 40 26

   * - Format
     - Packing
     - Byte stream
     - Words for 1920 pixels
   * - 0
     - RGB 4:4:4
     - R0 G0 B0 R1 G1 B1 ... (3 words carry 2 pixels)
     - 2880
   * - 1
     - YCbCr 4:4:4
     - Y0 Cb0 Cr0 Y1 Cb1 Cr1 ...
     - 2880
   * - 2
     - YCbCr 4:2:2
     - Cb0 Y0 Cr0 Y1 Cb1 Y2 Cr1 Y3 ... (one word per pixel, chroma in the low
       byte)
     - 1920
   * - 3
     - YCbCr 4:2:0, line with chroma
     - as 4:2:2
     - 1920
   * - 3
     - YCbCr 4:2:0, line without chroma
     - Y0 Y1 Y2 Y3 ... (two pixels per word)
     - 960

A 4:4:4 line that ends on a word completing no pixel gets an end of line
without a pixel, and a partial pixel at the end of a line is never emitted.
The ``chroma`` flag of header1 is followed as it comes, so a line without
chroma where chroma was expected (or the reverse) is taken at its word.

Chroma resampler
================

In format 3 the resampler restores 4:2:2. Chroma line k arrives with input
line 2k, and only three chroma lines are stored, one in each of
``u_lb_chroma0..2``, in rotation. The next chroma line goes into the buffer that
holds the oldest one. Luma is delayed by one line in ``u_lb_luma``. Output line
n is produced while input line n+1 arrives, pixel x of the output line in step
with pixel x of the input line. The first input line of a field therefore
produces no output.

With three stored lines the vertical filter has two phases. While a chroma line
arrives (phase A) the incoming sample is the fourth tap. On the next line no
chroma arrives, and phase B uses the three stored lines.

.. list-table:: Vertical filter, per sample at x
   :header-rows: 1
   :widths: 20 30 50

   * - Phase
     - Output line, produced while
     - Output sample
   * - A
     - 2k+1, input line 2k+2 brings C(k+1)
     - (C(k-2) - 4 C(k-1) + 30 C(k) + 5 C(k+1) + 16) >>> 5
   * - B
     - 2k+2, input line 2k+3 has no chroma
     - (-3 C(k-1) + 14 C(k) + 21 C(k+1) + 16) >>> 5

Both sets sum to 32. The arithmetic is signed, the sum fits in 15 bits, the
shift is arithmetic (floor) and the result is clamped to 0..255. At the frame
edges C(j) for j < 0 is C(0) and C(j) for j > K-1 is C(K-1), where K is
V_ACTIVE / 2. Output line 0 is therefore phase B with C(0) three times, and
line 1 is phase A with C(0), C(0), C(0) and C(1), which gives
(27 C(0) + 5 C(1) + 16) >>> 5. The line count restarts at 0 at every sof.
After a reset it stands at its saturated value, so lines that arrive before
the first sof produce no output.

After the end of input line V_ACTIVE - 1 of a field, the resampler drains
output line V_ACTIVE - 1 (phase A with C(K) taken as C(K-1)) from the luma
buffer at one pixel a cycle, starting in the next cycle. The drain line has the
length of input line V_ACTIVE - 1. Real formats have vertical blanking after
the last line, so nothing arrives during the drain. If the next field's first
line arrives during the drain anyway, the drain ends with an end of line and
the FIFO write side pads the short line. A sof also drops any line still
waiting in the luma delay. An input line after line V_ACTIVE - 1 of a field
produces no output line. One that arrives during the drain cuts the drain
line as the next field's first line would.

Buffers are written in place. If an input line ends early at pixel x, the next
output line carries the luma of the line before it from x onward, and the
output line produced alongside the short line is short and gets padded.
In format 3 a line carries at most 2,048 pixels, the 2,048 bytes of one line
buffer. A longer one is not allowed.

In formats 0 to 2 the stream passes through the same seven stages and the
SRAMs stay idle.

Horizontal filter
=================

In formats 2 and 3 the filter restores 4:4:4. Let Cb(m) be the chroma sample of
pixel 2m and Cr(m) that of pixel 2m+1. The even pixel x = 2m keeps its own pair
Cb(m), Cr(m). For the odd pixel x = 2m+1 each of Cb and Cr is interpolated::

    S' = clamp((sum over i = 0..TAPS-1 of coef[i] * S(m - TAPS/2 + 1 + i) + 128) >>> 8, 0, 255)

``coef[i]`` are the signed 10-bit registers HF_COEF0 to HF_COEF7, of which the
first TAPS are used. Samples past either end of the line repeat the first or
the last pair, and the line end is taken from its end of line, not from
H_ACTIVE. In a line of odd length Cb and Cr each repeat their own last sample,
and a line of one pixel takes its Cb as its Cr. Luma is unchanged. Products
are 18 bits, the sum 21 bits, and the scaled result 13 bits before clamping.
The filter has four stages behind its window (taps, products, sum with
rounding, clamp). One multiplier set serves both components, filtering Cb on
the even pixel's pass and Cr on the odd one's.

TAPS is the sizing parameter ``HORIZONTAL_TAPS`` of ``hdbtrx_core``, even and
from 4 to 8, and is 8 as built. It changes area and latency, never throughput.
It is set at synthesis to land nearest the planned 32,000 cells (29,741 cells
at 8, against 28,301 at 6 and 26,849 at 4). The reset values are the 8-tap
set, and software programs another set only if the chip is built with fewer
taps.

.. list-table:: Coefficient sets (each sums to 256)
   :header-rows: 1
   :widths: 15 85

   * - TAPS
     - HF_COEF0 .. HF_COEF(TAPS-1)
   * - 4
     - -16, 144, 144, -16
   * - 6
     - 3, -25, 150, 150, -25, 3
   * - 8
     - -2, 12, -38, 156, 156, -38, 12, -2 (reset)

In formats 0 and 1 the stream passes through the same stages unchanged.

Color converter
===============

For formats 1 to 3 the converter computes, for output i in (R, G, B) and input
j in (Y, Cb, Cr)::

    out[i] = clamp((sum over j of M[i][j] * (in[j] + OFF[j]) + 512) >>> 10, 0, 255)

M is signed 14-bit (CSC_M00 to CSC_M22), OFF is signed 9-bit (CSC_OFF0 to
CSC_OFF2). The offset sum is 10 bits, the products 24 bits and the sums 26
bits. The reset values convert BT.709 limited range to full-range RGB.

.. list-table:: Reset coefficients
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Row
     - Y
     - Cb
     - Cr
     - Offset (column)
   * - R
     - 1192
     - 0
     - 1836
     - Y: -16
   * - G
     - 1192
     - -218
     - -546
     - Cb: -128
   * - B
     - 1192
     - 2163
     - 0
     - Cr: -128

In format 0 the same four stages run with the unit matrix (1024 on the
diagonal) and no offset, which leaves RGB unchanged at the same latency.
Example: Y = 235, Cb = Cr = 128 gives (1192 x 219 + 512) >>> 10 = 255 on all
three outputs.

Elastic FIFO and frame alignment
================================

The FIFO holds four pixels per 96-bit word {p3, p2, p1, p0}, p0 in bits 23:0
and each pixel {R, G, B}. Bits 31:0 go to ``u_fifo_ram0``, 63:32 to
``u_fifo_ram1`` and 95:64 to ``u_fifo_ram2``. The depth is 1024 words, which is
4096 pixels or 55 us at 74.25 MHz. Pointers are 11 bits (10-bit address and a
wrap bit) and cross in Gray code through two-flop synchronizers. The fill in
the link domain is the write pointer minus the synchronized read pointer, in
words.

The FIFO words carry pixels only, so alignment is kept by counting.

Write side (link clock)
-----------------------

* Every line is made exactly H_ACTIVE pixels long (a multiple of 4, so every
  line starts on a word boundary). A short line is padded with its last pixel,
  one per cycle. Pixels past H_ACTIVE are dropped. A line aborted after some
  pixels pads from its last pixel, and an aborted line with no pixel is a lost
  line, as is a video packet with no payload.
* If a pixel arrives while a line is being padded, or a line starts before the
  previous one is complete, the line count is corrected.
* At a sof the previous field must have had exactly V_ACTIVE lines. Fewer
  (a lost packet) or more is a line-count correction.
* At every sof that is written, the write side sends a frame-start event
  {field, word address of the line's first word} to the read side by a
  four-phase request and acknowledge, with the data held until the
  acknowledge. A new sof before the previous event has been acknowledged is a
  correction.
* A word written while the FIFO holds 1024 words is an overflow.

Read side (pixel clock)
-----------------------

* After a restart or a reset the read side is in WAIT. The raster counters are
  held at the first active pixel of a field and DE, hsync and vsync are
  inactive.
* It leaves WAIT when a frame-start event has arrived whose address equals its
  read head, the fill (measured from the read head) is at least START_FILL
  words, and two words have been read ahead. The raster then starts on the
  event's field at the first active line. An event at any other address is a
  missing frame and restarts both sides.
* While running, the raster checks at the end of every field that a new event
  for the next field has arrived at its read head. If none has, or the field
  differs, the read side restarts (``frame_missing``). The raster never waits
  while running.
* If the raster needs a pixel and none has been read, that is an underflow.
* Words are read ahead into a two-word buffer, so a pixel is on ``pix_data`` in
  the cycle its DE is high.

START_FILL must be below 1,024 and below one field's words (H_ACTIVE x V_ACTIVE
/ 4). A larger value is never reached before the next field's frame-start
event, which then does not sit at the read head and counts as a missing frame,
so the raster never starts. In formats 0 and 1 START_FILL must also cover the
lag of a line's arrival behind the raster. Such a line arrives at 1.5 words a
pixel and one word a link cycle, so a 1920-pixel line takes at least 2,880 link
cycles, while the raster reads it in 1920 pixel clocks (2,586 link cycles). The
last pixels arrive up to 294 link cycles late, which is 218 pixel clocks or 55
words, so START_FILL must be at least 55 for 1920-pixel lines (H_ACTIVE x
0.0284 words, rounded up, in general). A smaller value underflows in every
field. The test cases use half a line (H_ACTIVE / 8 words).

Restart
-------

An overflow, an underflow, a line-count correction, a missing frame or a reset
of either side restarts both sides at the next frame start. The side that sees
the cause raises its restart request (a flop whose reset value is 1), which
stays up until the other side acknowledges it. The write side stops writing
and holds its pointer. The read side flushes its pointer onto the write
pointer, waits until four equal samples of the synchronized write pointer show
that nothing from before the request is left, and then acknowledges. After the
handshake the write side discards pixels until the next sof that finds the
event channel idle and writes from there, and the read side waits in WAIT.
A sof that arrives during the handshake is ignored. Every restart counts once
in RESTARTS. A reset that comes while a restart is pending may count as a
further restart. ``fifo_running`` (STATUS bit 3) is 1 from the raster's start
out of WAIT until the next restart cause or reset.

Because a reset sets the request flop and the flop is only cleared by the
acknowledge, a reset that ends while the other clock is stopped is still seen
when that clock returns.

The first sof after a reset is never a line-count correction. When traffic
stops, the raster reaches its next field end without an event and restarts
with ``frame_missing``, which is expected at the end of every test case.

Raster generator and formats
============================

A line is H_ACTIVE pixels, then H_FRONT, H_SYNC and H_BACK. A field is
V_ACTIVE lines, then V_FRONT, V_SYNC and V_BACK. Hsync is active for H_SYNC
pixels starting at H_ACTIVE + H_FRONT, and vsync for V_SYNC lines starting at
line V_ACTIVE + V_FRONT. Syncs are active high unless inverted in SYNC_POL. In
interlaced timing (CTRL.interlaced) the fields alternate, field 1 has one more
back-porch line than field 0, and field 1's vsync starts and ends at
h = H_TOTAL / 2 (rounded down) of the lines where field 0's would. With
V_SYNC 0 neither field has vsync.

.. list-table:: Standard formats (74.25 MHz)
   :header-rows: 1
   :widths: 14 30 34 10 12

   * - Format
     - H active/front/sync/back (total)
     - V active/front/sync/back (total)
     - CTRL.interlaced
     - Rate
   * - 720p60
     - 1280/110/40/220 (1650)
     - 720/5/5/20 (750)
     - 0
     - 60 frames/s
   * - 1080i60
     - 1920/88/44/148 (2200)
     - per field 540/2/5/15 (562), field 1 back porch 16 (563)
     - 1
     - 60 fields/s
   * - 1080p30
     - 1920/88/44/148 (2200)
     - 1080/4/5/36 (1125)
     - 0
     - 30 frames/s

The reset values of the timing registers are 1080p30. For simulation V_ACTIVE
may be programmed short. Any V_ACTIVE of at least 4 (even for 4:2:0) and any
H_ACTIVE of at least 16 (a multiple of 4), and at most 2,048 in format 3, are
legal. Porches and sync widths may be 0. The timing registers, SYNC_POL,
START_FILL and CTRL.interlaced feed the pixel domain as static values and must
only be changed while CTRL.pix_reset is 1. This is a rule for software and is
not enforced.

DPLL
====

``pixel_counter`` counts pixel clocks in 32 bits and presents the count in Gray
code. The DPLL samples it through two-flop synchronizers into the link domain
and converts it to binary, so the local count is the count of three link edges
earlier. That fixed delay is part of the loop and is absorbed by the offset.

Phase detector and loop filter
------------------------------

On each released timestamp the phase detector registers
``pd_diff = ts_count - local_count`` (32-bit wrap) one cycle after
``ts_valid``. The loop then runs eight one-cycle steps and sends the new word
to the synthesizer nine cycles after the phase detector.

* Acquisition. If the loop has not acquired, the first difference becomes the
  offset, the loop is marked acquired and no word is sent. Absolute counts
  never matter.
* Error. Otherwise ``error = pd_diff - offset``, saturated to 24 bits signed.
  PHASE_ERROR shows it saturated to 16 bits.
* Loop filter. With the shifts from LOOP_SHIFTS:
  ``integrator += error >>> KI_SHIFT``, saturated to plus or minus FREQ_RANGE
  (17-bit signed), ``fill_error = FILL - FILL_TARGET`` sampled three cycles
  after the phase detector, and
  ``word = FREQ_NOMINAL + (error >>> KP_SHIFT) + integrator + ((fill_error * 16) >>> KF_SHIFT)``.
  The sum of the three terms is clamped to plus or minus FREQ_RANGE, and the
  word is also held within 0 to 0xFFFFFF.
* Lock. ``locked`` is set after four consecutive updates with
  ``|error| <= LOCK_LIMIT``, and cleared by any larger error, by a hold and by
  a reacquisition. The reacquiring update does not count toward the four.
* Reacquire. If ``|error| > REACQ_LIMIT`` on two consecutive updates, the
  offset is reloaded from the current difference and the update runs with an
  error of 0, so only the integrator and the fill term act. The word is sent,
  lock is cleared and EVENTS.reacquired is set. PHASE_ERROR shows the measured
  error. After every FIFO restart the loop also drops its acquisition and
  reloads the offset from the next timestamp, without setting
  EVENTS.reacquired.
* Hold. While ``fifo_running`` is 0 (from a restart cause or a reset until the
  raster starts out of WAIT) or the pixel clock is seen stopped, the word is
  held, the integrator and fill term are frozen, timestamps are dropped (not
  queued), any update in progress is abandoned and acquisition and the
  reacquire history are cleared. When both sides run again the loop acquires
  from the next timestamp. A pixel-only reset therefore never puts a step into
  the loop.
* Pixel clock stop. ``pix_clock_stopped`` is set 64 to 66 link cycles after
  the low byte of the local count last changed.

With the reset values (KP 4, KI 8, KF 6) an error of 16 pixel clocks moves the
word by 1 LSB directly, and a fill 256 words above FILL_TARGET adds 64 LSB.

Synthesizer scale
-----------------

We assume the synthesizer's step is 1 LSB = 2^-24 of its nominal frequency,
which is 0.06 ppm or about 4.4 Hz at 74.25 MHz. FREQ_RANGE 0x2000 is then
8192 x 2^-24, about 488 ppm (36 kHz). FREQ_NOMINAL (reset 0x800000) is the word
that gives the nominal frequency. A board with a different synthesizer step
scales FREQ_RANGE, LOCK_LIMIT and the shifts with it.

Start-up and resends
--------------------

* After ``rst_n`` the word is FREQ_NOMINAL's reset value and is sent in the
  first cycle after the link reset is released, without waiting for a
  timestamp or a pixel clock. The frame is latched about 2 us later.
* While the pixel clock is stopped the held word is sent again 65,536 link
  cycles after the stop flag rises and every 65,536 cycles after that, in case
  the synthesizer lost it. The pixel counter stands still while the pixel side
  is in reset, so the flag and the resends also appear then.
* A link soft reset clears the offset, acquisition, lock, reacquire history,
  phase detector and PHASE_ERROR. It keeps the frequency word and the
  integrator, which only ``rst_n`` clears, so the pixel clock keeps its held
  frequency.
* Writing FREQ_NOMINAL does not send a word. It takes effect at the next
  update.

Memories
========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 22 30 18 30

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_lb_chroma0..2``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.6 x 191.3
     - one chroma line each (1920 samples in 480 words)
   * - ``u_lb_luma``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.6 x 191.3
     - one luma line (1920 samples in 480 words)
   * - ``u_fifo_ram0..2``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.5 x 385.4
     - 32 bits each of the 96-bit FIFO word

Every line buffer packs four samples a word (sample x at byte x mod 4, low byte
first, address x / 4). Each buffer is read in the cycle of pixel 4a and
written in the cycle of pixel 4a+3 or of the line end, so a single port sees at
most one read and one write per four pixels. The read for phase A reaches the
oldest chroma line before the incoming line overwrites it at the same address.
A line that ends on pixel 4a would need a read and a write in one cycle, so
its last write waits one cycle and is served from the packing registers. The
last write of a line that ends inside a word enables only the bytes that the
line filled (the macro's ``A_BM``, one bit per byte from the resampler's mask
registers), so the rest of the word keeps the older line. MBIST writes whole
words.

The FIFO is written on port A (link clock) and read on port B (pixel clock in
function, link clock in MBIST). Read data is registered in the wrappers
(``rdata_reg``, ``read_data_reg``), so a read has a latency of two cycles.
``A_DLY`` and ``B_DLY`` are tied to 1. The macros' own BIST ports carry MBIST,
selected by ``bist_mode``, and each ``*_BIST_CLK`` is on the same net as its
functional clock pin.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 18 14 50

   * - Clock
     - Source port
     - Period
     - Use
   * - ``clk_link``
     - ``phy_rx_clk``
     - 10.0 ns
     - datapath, FIFO write side, SPI, registers, DPLL, synthesizer port,
       back-channel, MBIST
   * - ``clk_pix``
     - ``pix_clk_in``
     - 13.468 ns
     - FIFO read side, raster, pixel counter, pixel bus
   * - ``tck``
     - ``tck``
     - 100 ns
     - TAP
   * - ``clk_bc_fwd``
     - ``phy_bc_clk`` (output)
     - = clk_link
     - forwarded to the PHY with the back-channel
   * - ``clk_pix_fwd``
     - ``pix_clk_out`` (output)
     - = clk_pix
     - forwarded to the HDMI transmitter

The three sources are asynchronous to one another. Setup uncertainty is 3% of
the period and hold uncertainty 50 ps, with 5% OCV at every corner. The FIFO's
B ports and their read-data flops hang below ``u_fifo_rclk_mux``, which selects
``clk_pix`` in function and ``clk_link`` while ``bist_mode`` is 1. The mux
select is static, so the mux need not be glitch-free. Register groups with a
common load enable are gated through ``clock_gate`` (sg13g2_slgcp_1), whose
test enable is ``scan_mode``. The register file has one gate per setting
register (37) and the DPLL has 10.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 42 44

   * - Mode
     - Pins held
     - Clocks
   * - ``func``
     - scan_mode 0, scan_en 0, bist_mode 0
     - clk_link 10 ns, clk_pix 13.468 ns, tck 100 ns
   * - ``mbist``
     - bist_mode 1, scan_mode 0, scan_en 0
     - as func, and the FIFO B ports on clk_link
   * - ``shift``
     - scan_mode 1, scan_en 1, bist_mode 0
     - phy_rx_clk and pix_clk_in at 40 ns, tck 100 ns
   * - ``capture``
     - scan_mode 1, scan_en 0, bist_mode 0
     - as shift

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Signal
     - Direction
     - Scheme
   * - FIFO pointers
     - both ways
     - Gray code, two flops per bit
   * - Frame-start event, restart requests and acknowledges
     - both ways
     - four-phase handshake, data held until acknowledged
   * - Underflow and frame-missing strobes
     - pixel to link
     - toggle, synchronized, edge detected
   * - Pixel count
     - pixel to link
     - Gray code, two flops per bit
   * - MBIST start
     - tck to link
     - request level, two flops, rising edge detected
   * - MBIST done_all
     - link to tck
     - two flops, the done and fail bits captured as data qualified by it
   * - SPI pins
     - pins to link
     - two flops each (oversampled)
   * - Timing registers, SYNC_POL, START_FILL, CTRL.interlaced, bist_mode
     - to pixel or tck
     - static

Resets
======

``rst_n`` is asynchronous. It is synchronized separately into each domain by
``reset_sync`` (asserted at once, released on the second edge of the domain's
clock). The soft-reset bits CTRL.link_reset and CTRL.pix_reset are ANDed into
the inputs of the datapath and pixel synchronizers. While ``scan_mode`` is 1
the synchronizers pass the raw pin reset and the soft resets are masked, so
that shifting a control flop never clears the chains.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 30 40

   * - Reset
     - Domain
     - Asserted by
     - Clears
   * - ``rst_link_n``
     - link
     - rst_n
     - spi_target, regfile, mbist, synth_port, backchannel, DPLL frequency
       word, integrator and pixel-count synchronizers
   * - ``rst_dp_n``
     - link
     - rst_n or CTRL.link_reset
     - link_rx, unpacker, chroma_resampler, horizontal_filter,
       color_converter, FIFO write side, DPLL acquisition and update state
   * - ``rst_pix_n``
     - pixel
     - rst_n or CTRL.pix_reset
     - FIFO read side, raster_gen, pixel_counter, pixel output registers
   * - ``rst_fifo_read_n``
     - FIFO read clock
     - rst_n or CTRL.pix_reset
     - read-data registers of the three FIFO wrappers
   * - ``trst_n`` (pin)
     - tck
     - trst_n pin, or Test-Logic-Reset for the instruction
     - jtag_tap and the done_all synchronizer

A reset of one domain alone has these effects:

* ``rst_n`` resets every domain except the TAP and loads the register reset
  values. CTRL resets to 0x0006, so both soft resets are set afterwards and the
  datapath and pixel side stay in reset until software has programmed the
  format and cleared them. The first frequency word is sent in the first cycle
  after release.
* A link soft reset drops the packet in flight and the pixels in the
  datapath. The write side's restart request reaches the read side, which
  flushes and waits, so the raster stops (DE low) until the next frame start
  after the reset. Registers, counters and EVENTS keep their values. The DPLL
  holds its word and reacquires from the first timestamp after both sides run.
  After release the receiver needs 16 idle cycles before a header.
* A pixel soft reset drives the pixel bus to 0 and clears the local pixel
  count. The write side sees the read side in reset, restarts and discards
  until the next sof after the handshake. The DPLL holds, so the count's jump
  never reaches the loop.
* ``trst_n`` resets the TAP alone and selects IDCODE. Traffic goes on. In
  MBIST mode a run in progress goes on and no new run starts, because the
  link side starts MBIST only on a rising edge of the TAP's run request,
  which ``trst_n`` can only lower. The request's synchronizer and edge
  detector reset to 1, so a link reset while MBIST_RUN is still loaded starts
  no run either.

No port accepts a transfer while the logic behind it is in reset. While
``rst_dp_n`` is low, words on the PHY bus are ignored and counted nowhere.
SPI frames are ignored while ``rst_n`` is low, and ``spi_miso`` is released.
While ``rst_pix_n`` is low, ``pix_de``, ``pix_hsync``, ``pix_vsync`` and
``pix_data`` are 0 (before SYNC_POL, which applies only once out of reset).
While ``rst_n`` is low, ``phy_bc_data`` and the ``syn_*`` outputs are 0.
While ``trst_n`` is low the TAP stays in Test-Logic-Reset and ``tdo`` is
released. MBIST starts are ignored while ``rst_link_n`` is low.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_n``
     - 200 ns low
     - Every flop is cleared asynchronously, so the length is not needed to
       clear state. 200 ns spans 20 link and 14 pixel periods, so at least
       three edges of every functional clock fall inside it and every
       synchronizer sees the reset. With the pixel clock stopped, ``rst_pix_n``
       still asserts at once and is released two pixel edges after the clock
       returns.
   * - CTRL.link_reset, CTRL.pix_reset
     - one SPI write between set and clear
     - The reset lasts from the write that sets the bit to the write that
       clears it. A write frame is 24 sck periods (2.4 us at 10 MHz) plus at
       least 100 ns of cs_n high, so any pulse software can make lasts more
       than 2.5 us, which is 250 link and 185 pixel cycles. The restart
       handshake takes a few cycles of each clock, and it is carried by the
       request flop, which the reset sets and only the acknowledge clears, so
       no handshake depends on the reset's length. The domain reset is
       released on the second edge of its own clock after the bit clears.
   * - ``trst_n``
     - 100 ns low (one TCK period)
     - The TAP flops are cleared asynchronously, and one period covers the
       done_all synchronizer. Five TCK periods with TMS high reach
       Test-Logic-Reset as well, which resets the instruction but not the
       synchronizer.

The first access after each reset may come in the first cycle after release.
An SPI frame is decoded only if ``spi_cs_n`` was high at a ``phy_rx_clk``
edge after ``rst_n`` rose, so a frame may begin in the first cycle after the
release. A frame already under way when ``rst_n`` rises is not decoded and
must be repeated.

Test
====

Scan
----

Full scan covers every flop of the link and pixel domains. The TAP stays out of
the chains, and ``trst_n`` holds it in reset during scan. There are eight
chains, balanced within 4 flops, ordered by placement with no hop over 300 um,
with a lockup latch (sg13g2_dllrq_1) at every change of clock domain along a
chain. Scan-in is ``phy_rx_data[7:0]`` and scan-out is ``pix_data[7:0]``
through a mux selected by ``scan_mode``. Scan is inserted on the synthesized
netlist by the flow, so the RTL ties the scan-out bus low.

The link and pixel domains meet in capture through the FIFO pointers and
handshakes. To keep capture timed, every capture cycle pulses exactly one of
``phy_rx_clk`` and ``pix_clk_in``, and patterns that need both use two capture
cycles. In shift both pins are driven from one tester clock, so the shift and
capture constraints time them as two 40 ns clocks from one source. The 1.2 ns
of setup uncertainty covers a tester skew of 1 ns between the pins, and hold
uses the specification's 50 ps, so a lockup latch (half a cycle) takes up the
skew between the pins at every change of domain along a chain. Functional paths
between the two domains, the synchronizer inputs among them, are timed as
synchronous in both scan modes and get hold repair like any other path. A
pattern that pulses both clocks in one capture cycle is outside this
specification, because its result would depend on the skew between the two
trees.

MBIST
-----

One March C- sequencer serves the four line buffers (512 deep) and one the
three FIFO slices (1024 deep), and both start together. Each performs one
operation per cycle, so a read and its write in an (r, w) element take two
cycles. The data background is solid (0x00000000 and 0xFFFFFFFF).

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 10 20 70

   * - Element
     - Operations
     - Order
   * - 0
     - w0
     - up
   * - 1
     - r0, w1
     - up
   * - 2
     - r1, w0
     - up
   * - 3
     - r0, w1
     - down
   * - 4
     - r1, w0
     - down
   * - 5
     - r0
     - up

That is 10 operations per word, 5,120 cycles for the line buffers and 10,240
for the FIFO. The FIFO slices are written on port A and read on port B, both
on the link clock. Every read is compared two cycles after its address, on the
wrapper's registered read data, and a mismatch sets that macro's sticky fail
bit. A sequencer's done is set one cycle after its last comparison has been
registered, so no fail bit changes while done is high, and ``done_all`` (the
registered AND of the seven done bits) follows one cycle later, 10,246 link
cycles after the start. Only ``done_all`` crosses into the TAP domain. Through
the TAP the run takes about 10,330 link cycles from Update-IR of MBIST_RUN to
the first status capture that shows all seven done, against the limit of
20,000.

A run starts only while ``bist_mode`` is 1 and neither sequencer is busy.
Every start clears the status. Dropping ``bist_mode`` during a run aborts it
and leaves done and fail at 0, so MBIST_STATUS then reads 0x0000 even when an
earlier run had completed.

TAP
---

The TAP follows the IEEE 1149.1 state machine (16 states, Test-Logic-Reset on
five TMS ones or ``trst_n``). The instruction register is 4 bits and captures
0101. Registers shift on the rising edge of TCK and TDO changes on the falling
edge. The new instruction is loaded on the rising edge that leaves Update-IR
rather than on the falling edge inside it, which keeps every flop but TDO on
one edge. There is no boundary register, because board interconnect test is
not in scope, so EXTEST and SAMPLE/PRELOAD select BYPASS. The other
instructions are IDCODE (0001, 32 bits, the reset instruction), MBIST_RUN
(1000, BYPASS register, starts a run at Update-IR), MBIST_STATUS (1001, 16
bits) and BYPASS (1111 and every unused code). IDCODE is 0x5DB80001 in
release 2.2, which is version 5, part number 0xDB80, a manufacturer field of
0 until one is assigned, and bit 0 set. From release 1.1 the version field is
on revision ties, and it was 1 in releases 1.0 and 1.1, 2 in 1.2, 3 in 2.0
and 4 in 2.1. The interface specification gives the register layouts.

Floorplan
=========

The die is square with a seal ring and fill. Data flows from west to east. The
PHY pads are on the west, the pixel bus on the east wrapping onto the north,
and SPI, JTAG, synthesizer, reset and test pins on the south, with power on
every side. The link logic sits in a 150 um band along the west edge, with
the PHY capture and launch flops in the first rows next to their pads.

The four line buffers form a 2 x 2 block at the north-west, pins down towards
the resampler, with a 100 um channel between the two rows. The three FIFO
macros sit along the south edge at the east end, mirrored so that their pins
face up. Two sit side by side on the core edge and the third is stacked above
the east one across a 100 um channel, so every pin edge faces open logic or a
channel of its own. The east and north-east stay open for the raster and the
pixel output flops, and the filters and the color converter fill the centre.
SPI, registers, DPLL, synthesizer port and TAP sit at the south-west next to
their pads. Halos are 20 um, and 5 um at the pin edges, which leaves rows there
for the read-data flops.

Signals route on Metal1 to Metal5. The power grid has a core ring on TopMetal1
and TopMetal2 fed by five core VDD and five core VSS pads, TopMetal1 and
TopMetal2 straps over the core, Metal5 straps across every SRAM's Metal4
supply pins, and Metal1 followpins.

Die and core size
-----------------

Utilization is 52% on the final layout, counting standard cells (fill aside)
and macros over the core. The core is sized from the synthesized area with
every flop taken as its scan twin (sg13g2_sdfrbpq_1, 63.5 um2), plus 20% for
the clock tree, timing repair and hold buffers (each SRAM input needs up to
1.4 ns of hold at the slow corner)::

    core area = (M + 1.2 S) / 0.52

.. list-table:: Core and die, from the synthesized netlist
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Macros M (4 x 0.0797 + 3 x 0.2642 mm2)
     - 1.111 mm2
   * - Cells S with every flop at scan size (28,321 cells, 4,192 flops)
     - 0.498 mm2
   * - Core area, (M + 1.2 S) / 0.52
     - 3.285 mm2
   * - Core side, rounded up to 10 um
     - 1820 um
   * - Die, core plus 2 x 420 um ring band
     - 2660 um
   * - Die, pad-limited west side
     - 2680 um

The ring band is 140 um for the bond pad and seal ring, 180 um for the pad and
100 um of gap to the core. The west side holds 25 pads of 80 um with I/O
fillers beside its supply pads between two 180 um corners inside the 140 um
band, which needs 2680 um, so the west side sets the die (7.18 mm2). The
architecture's early estimate (a 1.96 mm core and a 2.80 mm die) assumed more
logic than synthesis produced. Utilization at placement is (M + S) / core
area, 48.6%, and our own check measures it on every layout.

Budgets and margins
===================

SRAM read paths
---------------

Read data leaves the macros 6.4 ns (1P) and 7.4 ns (2P) after the clock at the
slow corner. On the 10 ns link clock with 0.3 ns of uncertainty that leaves
3.3 ns (1P) and 2.3 ns (2P in MBIST) for the wire and the setup of the next
flop. Every DOUT bus therefore goes straight into flops placed at the macro's
pin edge, with no logic in between. In function the FIFO B port runs on the
pixel clock, with 13.468 - 0.404 - 7.4 = 5.7 ns, so MBIST sets the limit there.

PHY ports
---------

The PHY's data sheet leaves 10 ns - 6.5 ns = 3.5 ns inside the die for the pad
and the capture or launch flop, with 0 ns of hold on the other side. On the
receive side the data and the clock enter through the same pad type, so the
pad delays cancel and the window of 3.5 ns sits at the link tree's insertion
delay at the capture flops. The data path from pad to flop must be longer than
that insertion delay plus 50 ps for hold and shorter than it plus
3.5 - 0.3 ns for setup. On the back-channel the forwarded ``phy_bc_clk`` leaves
through the same pad type as the data, so the budget covers clock-to-Q and the
skew between the launch flops and the forwarding point. These flops are also
scan flops, which is why they sit in the first rows by their pads and why the
link tree reaches them within 0.5 ns of its mean arrival.

SPI and synthesizer ports
-------------------------

No board clock travels with these ports, so their 4 ns input and output delay
counts from the mean clock arrival at our own registers, and the outputs use
the 30 mA pads. ``syn_sdata`` and ``syn_le`` change 4 link cycles away from
every rising ``syn_sclk`` edge (at least 2 are required), which covers any skew
between the three pads.

IR drop
-------

The static drop limit is 2% per rail at 1.25 times the power of sustained
1080p30 4:2:0. Static drop scales with current, so that is 2% / 1.25 = 1.6% at
that power (about 19 mV of the 1.2 V supply). Sign-off checks it with the
activity of the workload run's window of steady video, which carries
sustained 1080p30 4:2:0 (Workload activity).

Release 1.1 additions
=====================

Release 1.1 is release 1.0's layout with three additions for later
metal-only changes: revision ties, spare cells and decoupling cells. They go
in by an ECO on release 1.0's final database (``make eco``), because once the
base layers are frozen none of them can be added. The ECO files named here
and in Release 1.2 change are in commit bd19295, which builds release 1.2.
Release 2.0 makes the same additions in its own flow. Every cell of release 1.0
keeps its place, its master and its clock tree, and the RTL of release 1.0
stays as it is. The RTL change is ``eco/revision.patch``, which make applies
to a copy.

Revision code
-------------

The IDCODE version field (bits 31:28) and the revision bits of the ID
register (bits 3:0) come from ``revision_code``, a wrapper with one
``sg13g2_tiehi`` and one ``sg13g2_tielo`` cell per bit. The bit's net sits on
one of the two, so moving it to the other changes Metal1 to Metal5 and vias
only. Both fields read 0x1, as in release 1.0.

In release 1.0 synthesis folded both constants into the input logic of the
registers that load them. The ECO therefore puts a ``sg13g2_mux2_1`` in front
of the D pin of each of the eight registers, which takes the tie net while the
bit loads and the old input otherwise. The load condition is decoded from
existing registers: Capture-DR with IDCODE in the TAP (``state[7]`` of the
one-hot state register, and every stored instruction bit low, since
``instruction[0]`` is kept inverted), and a read of address 0 in the register
file. Equivalence against the patched RTL proves the result.

Spare cells
-----------

A small logic fix needs a few gates of each kind and now and then a flop. One
cluster holds 11 cells: ``inv_1``, ``buf_4``, ``nand2_1``, ``nor2_1``,
``and2_1``, ``or2_1``, ``xor2_1``, ``mux2_1``, ``a21oi_1`` and two
``dfrbpq_1`` flops with reset. Their 24 inputs are tied low by three local
``sg13g2_tielo`` cells of 8 loads each, the Liberty fanout limit, with the
inputs of one cell on different tie cells. The outputs
stay open, and the flops' clock pins are tied, so they are not on the clock
tree.

Clusters stand on a grid of 9 x 9 points, 202 um apart on the 1820 um core,
which leaves every point within 143 um of a grid point. A point over a macro,
its halo or its pin channel moves to the nearest free point at least 40 um
from them, because the legalizer spreads a cluster over about 60 um, and a
logic cell that is then still more than 150 um from every cluster gets a
cluster of its own. The pin channels themselves stay free of spares, so their
cells are further away.

.. list-table:: Spare cells
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Clusters
     - 55
   * - Spare cells
     - 605 (2.0% of 29,880 logic cells, 1.7% of 36,508 core cells)
   * - Tie cells for their inputs
     - 165
   * - Area of one cluster (11 cells and 3 ties)
     - 214 um2
   * - Area of all clusters
     - 0.0118 mm2 (0.36% of the core)
   * - Farthest logic cell outside the pin channels
     - 151 um (one cell over 150 um, of 28,403)
   * - Farthest logic cell in a pin channel
     - 450 um (3,390 of 8,934 cells over 150 um)

Decoupling cells
----------------

The free sites of the core take ``sg13g2_decap_8`` and ``sg13g2_decap_4``
cells, and ``sg13g2_fill_2`` and ``sg13g2_fill_1`` close the gaps that no
decap cell fits. A decap cell that would come within 0.21 um of a routed
Metal1 shape is turned into a filler of its width, so no routed wire moves
for it. The router then sees the decap cells when it routes the ECO's nets.

The capacitance per cell is simulated by ``eco/decap_data.py`` from the
kit's SPICE netlist of the standard cells with its ngspice models (PSP 103,
corners ``mos_tt``, ``mos_ss`` and ``mos_ff``), as the small-signal
capacitance from VDD to VSS at 1 MHz. Leakage is taken from the kit's
Liberty.

.. list-table:: Decap cells
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cell
     - Typical
     - Slow
     - Fast
   * - ``sg13g2_decap_4``
     - 17.9 fF, 0.40 nW
     - 17.1 fF, 0.10 nW
     - 18.6 fF, 1.47 nW
   * - ``sg13g2_decap_8``
     - 35.5 fF, 0.79 nW
     - 33.8 fF, 0.20 nW
     - 36.9 fF, 2.94 nW

The core of release 1.0 draws 30.05 mW on the workload at the slow corner
(63.53 mW less 33.48 mW in the pads), which is 27.8 mA at 1.08 V or 278 pC in
each 10 ns link cycle. The decap cells' 3.4 nF at the slow corner give 184 pC
for a 5% droop, two thirds of one cycle's charge, for 20 uW of leakage at
slow (80 uW at typical). Static IR drop does not change, since decap cells
store charge and carry no current.

Release 1.2 change
==================

Release 1.2 fixes the SPI target for a frame that is under way when ``rst_n``
rises, and sets the revision to 2 (IDCODE 0x2DB80001, ID 0xDB02). It is a
metal-only change on release 1.1's final database (``make metal``): pins of
existing cells move between nets, and the only cells that change function
are spare cells and revision ties. No cell is added, removed, moved or
resized, and the base layers stay as they are. The RTL change is
``eco/release-1.2.patch``, applied after ``eco/revision.patch``. It also sets
the testbench's expected revision to 2.

SPI frame qualifier
-------------------

In releases 1.0 and 1.1 the frame is simply the synchronized chip select, and
the chip-select synchronizer is reset to deselected with the SPI target. With
``spi_cs_n`` held low across the release, a frame therefore starts two link
cycles later with the bit counter at 0, and 24 rising edges of ``spi_sck``
then write whatever MOSI holds.

Release 1.2 adds ``cs_seen_high`` to ``spi_target``. It is cleared by the SPI
target's reset, set when the synchronizer shows ``spi_cs_n`` high, and a frame
needs it (``frame_active = cs_sync & cs_seen_high``). The synchronizer's
reset value must not set it, so the synchronizer no longer has a reset. It
samples the pin through reset, and because ``rst_link_n`` is itself released
on the second link clock edge after ``rst_n`` rises, its output in the first
cycle after the release is the pin's level at the first edge after
``rst_n`` rose. A frame whose ``spi_cs_n`` was high at that edge, or at any
later edge, is decoded exactly as in release 1.1, so the first access may
still come in the first cycle after the release.

The flop and three gates come from spare cluster ``spare_r1c3``, whose cells
lie 40 to 70 um from the chip-select synchronizer. The new AND gate takes
over every functional load of ``cs_sync``. The flop takes a leaf of the link
clock tree with six sinks and a leaf of the SPI target's reset tree with six
loads, so both nets stay within the fanout limit of 8. The clock leaf drives
neither a PHY capture register nor the first flop of chain 7. The
synchronizer's two reset pins move to the free tie-high cell of ID bit 2.

Test cost
---------

Spare flops have no scan input, so ``cs_seen_high`` is off the chains. It is
reset with the SPI target and clocked in shift, so after a reset it is set in
the first shift cycle in which the chip-select synchronizer reads deselected,
and then holds. In capture the new gate passes ``cs_sync`` as before, and the
SPI target's bit counter, transmit register and ``spi_miso_enable`` capture as
in release 1.1. The stuck-at faults of the flop, its inverter and its OR gate
are not tested by scan. The scan chain definitions of release 1.2 list the
flop under ``off_chain`` with this note, and the floorplan and scan check
counts it apart.

Release 2.0
===========

Release 2.0 has the function of release 1.2 and its floorplan, pads, pin
order, macro placement and power grid. The RTL holds the revision ties and
the SPI frame qualifier of releases 1.1 and 1.2, and ``cs_seen_high`` is now
an ordinary scan flop on the chains. The revision is 3 (IDCODE 0x3DB80001,
ID 0xDB03). The register groups of the power plan below are clock gated. The
flow makes the spare clusters, the decap cells and the revision ties itself,
so there is no ECO stage.

Revision ties in the flow
-------------------------

The RTL's ``revision_code`` puts one ``sg13g2_tiehi`` and one
``sg13g2_tielo`` per bit, as in release 1.1. The floorplan stage's
``repair_tie_fanout`` would replace the driven tie of each pair with a new
cell and delete the other, so the 16 revision ties are dont_touch across it.
The placement stage puts both ties of each bit beside the register that
loads the bit, and the floorplan and scan check fails unless all 16 are
there with one load each, within 20 um of it.

Spare and decap cells in the flow
---------------------------------

Spare clusters are made in the placement stage, after scan stitching, so
their flops stay off the chains. They start on a grid of 260 um, moved off
the macros and their halos. A grid point in a macro pin channel keeps a small
cluster (inverter, NAND, NOR, mux, AOI and one flop) so that the channel's
rows stay free for the macro pins' buffers and flops. A logic cell that is
then further than 175 um from every cluster gets a cluster of its own,
which leaves 25 um for legalization to spread it. In signoff-18 the stage
made 56 clusters (15 in pin channels, 13 added for reach), 541 spare cells
and 168 tie cells, and the farthest logic cell was 173.8 um from a cluster
at placement.

Decap cells go into the free sites after global routing and the antenna
repair, before detailed routing, so the router keeps its wires clear of
them and no Metal1 spacing is broken. The finishing stage fills the gaps
left with plain fillers. In signoff-18 they were 95,838 ``decap_8`` and
10,782 ``decap_4`` cells, 1.296 mm2 and 3.42 nF at the slow corner, for
20 uW of leakage, against 3.40 nF in release 1.1.

Power
=====

Release 1.2 draws 63.56 mW on the workload run at the slow corner
(signoff-17). The pads take 33.48 mW of it, and the core 30.08 mW. Release 2.0
cuts the core's share by clock gating. Its function, pinout and floorplan are
those of release 1.2. It is a new build from the RTL, since the gates and the
subtrees below them cannot come from spare cells, so placement, the clock
tree and routing are new and every mode is signed off again. The revision
becomes 3 (section Release 2.0).

Where the power goes
--------------------

Sign-off computes the power of every instance with the activity of the
workload run (``power/instances.tsv``). ``flow/power_units.tcl`` sorts the
instances by kind and by unit. A register belongs to its module, a logic
cell to the unit whose registers it drives, and a clock buffer to the unit
that owns most of the sinks below it (the trunk where none owns half).

.. list-table:: Release 1.2 core power by kind (signoff-17, mW)
   :header-rows: 1
   :widths: 40 20 40

   * - Kind
     - Power
     - Note
   * - Clock tree
     - 16.16
     - buffers and their nets, the registers' clock pins included
   * - Registers
     - 11.66
     - internal power, almost all of it at the clock edge
   * - Logic
     - 1.85
     -
   * - Macros
     - 0.41
     - seven SRAMs
   * - Core total
     - 30.08
     -

Clock and register power follow the register count. A register clocked at
100 MHz costs about 2.6 uW at its own clock pin and about 3.5 uW in the
tree above it, whatever its data does. Every tree buffer is a ``buf_16``, and
the fanout limit of 8 gives 758 leaf buffers for about 4,300 clock pins. The
leaves take 9.10 mW, the trunk 6.41 mW, and the dummy loads and forwarded
clocks 0.65 mW. Three units of the link datapath take half of the core.

.. list-table:: Release 1.2 core power by unit (signoff-17, mW)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Registers
     - Clock
     - Registers' own
     - Logic
     - Macro
     - Total
   * - ``horizontal_filter``
     - 673
     - 2.34
     - 2.50
     - 0.47
     -
     - 5.31
   * - ``chroma_resampler``
     - 631
     - 2.53
     - 2.14
     - 0.27
     -
     - 4.95
   * - ``color_converter``
     - 492
     - 2.16
     - 1.75
     - 0.58
     -
     - 4.50
   * - clock trunk
     -
     - 2.07
     -
     -
     -
     - 2.07
   * - FIFO write side
     - 240
     - 1.04
     - 0.74
     - 0.11
     -
     - 1.89
   * - FIFO read side (pixel clock)
     - 282
     - 0.90
     - 0.64
     - 0.10
     -
     - 1.64
   * - ``regfile``
     - 543
     - 0.95
     - 0.38
     - 0.01
     -
     - 1.33
   * - ``link_rx``
     - 170
     - 0.64
     - 0.59
     - 0.08
     -
     - 1.31
   * - ``dpll``
     - 427
     - 0.77
     - 0.49
     - 0.02
     -
     - 1.28
   * - FIFO slices and read-data flops
     - 101
     - 0.73
     - 0.22
     - 0.03
     - 0.23
     - 1.21
   * - Line buffers and read-data flops
     - 128
     - 0.41
     - 0.38
     - 0.03
     - 0.18
     - 1.00
   * - ``raster_gen``
     - 163
     - 0.37
     - 0.43
     - 0.05
     -
     - 0.84
   * - ``mbist``
     - 82
     - 0.21
     - 0.29
     - 0.00
     -
     - 0.50
   * - the other units
     - 525
     - 1.04
     - 1.11
     - 0.10
     -
     - 2.25
   * - Core
     - 4,457
     - 16.16
     - 11.66
     - 1.85
     - 0.41
     - 30.08

Workload activity
-----------------

The workload run carries sustained 1080p30 4:2:0. Its case keeps the
1080p30 line (1920 of 2200 pixels, 2963 link cycles, paced as in the test
cases) and the format's share of active lines, 1080 of 1125, which is 24 of
25. Each field therefore has 24 active lines and one vsync line, and the run
sends three fields. Field 0 starts the raster and locks the DPLL, and field 2
closes the window on a real frame start. Sign-off takes power over field 1
alone, from the first header word of its line 0 at the PHY pins to that of
field 2, one field period of 74,075 link cycles. The run prints both ends
(``FIGURE steady_from_ns`` and ``steady_to_ns``) and fails if the window is
not one field period, does not offer 46,080 pixels, or sees the DPLL lose
lock, the FIFO stop or the raster stop.

``tests/power/run.sh`` runs the workload on the RTL with a monitor beside it
(``tests/power/activity_monitor.sv``) that counts the cycles in which each
unit has work, over the window and over the whole run (``make
power-activity``, figures of signoff-28). In the window the datapath has a
pixel in 62.2% of the link cycles and the FIFO is read in
20.9% of the pixel cycles, as in sustained 1080p30 4:2:0 (1920 x 1080 pixels
in 1125 x 2963 link cycles, and 480 word reads in each 2200-clock line on
1080 of 1125 lines).

.. list-table:: Share of cycles with work in the workload run
   :header-rows: 1
   :widths: 50 14 18 18

   * - Signal
     - Clock
     - Window
     - Whole run
   * - PHY words in a packet (``link_rx``)
     - link
     - 46.9%
     - 34.1%
   * - pixels out of the unpacker, the resampler, the filter and the converter
     - link
     - 62.2%
     - 45.2%
   * - line buffer reads, FIFO word writes
     - link
     - 15.6%
     - 11.3%
   * - resampler drain
     - link
     - 2.6%
     - 1.9%
   * - timestamps released
     - link
     - 0.03%
     - 0.02%
   * - ``bist_mode``
     - link
     - 0
     - 0
   * - FIFO word reads
     - pixel
     - 20.9%
     - 15.2%
   * - FIFO read buffer loads
     - pixel
     - 41.9%
     - 30.4%
   * - raster running
     - pixel
     - 100%
     - 72.7%

Release 2.0's gate plan below was sized with the shares of the workload of
that time, whose fields had 8 active lines and four blanking lines and whose
whole run had a pixel in 30.6% of the link cycles.

Clock gates
-----------

Every gate is a ``clock_gate`` instance (``sg13g2_slgcp_1``) with
``scan_mode`` on its test enable, so every gate is open in shift and capture.
Registers under a gate keep their asynchronous reset, so a reset acts with
the gate closed. Every enable that follows a stage's flags is 0 in the first
cycle after a reset, because the flags are reset registers. A gate adds no
cycle. Registers that already had a load enable load in exactly the cycles
they did before. Stage registers that loaded in every cycle now hold in
cycles without an event, so release 2.0 is not sequentially equivalent to
release 1.2, and the testbench is what shows that nothing at the pins
changes.

The rule for a pipeline stage is this. Each stage has its own gate. A
stage's registers load when the stage before it holds an event (valid, sof,
sol or eol, a bare line end included), or when the stage itself holds one,
so that its flags clear one cycle after the last event. A single gate for a
whole pipeline would stop the tail of a line inside it, since the last
pixel's eol must keep moving with no new input behind it. With the gate
closed, both stages hold no event, so the flags that would have loaded are
0 already. Only data that no event accompanies is then
held instead of being overwritten, and no unit reads data without its event.
Where a unit does read a field without an event (a field flag that a line
end carries, for example), that register stays on the free clock.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 22 30 30 18

   * - Unit and group
     - Registers
     - Enable
     - Expected saving (mW)
   * - ``horizontal_filter`` window
     - 323 (``window_*``)
     - ``push`` or ``eol_mark``, the two conditions under which the window
       loads today
     - 1.37
   * - ``horizontal_filter`` tap, product, sum and output stages
     - 343
     - one gate per stage, by the stage rule
     - 1.45
   * - ``color_converter`` matrix and offset copies
     - 153
     - the copies' D input (settings and format select) differs from the
       copies
     - 0.84
   * - ``color_converter`` offset, product, sum and clamp stages
     - 318
     - one gate per stage, by the stage rule on all four flag pipes
       (a bare eol after an RGB line and a line-abort eol must pass)
     - 1.35
   * - ``chroma_resampler`` pipeline, packing and write data
     - 613
     - one gate per stage, by the stage rule, with the drain and the memory
       requests as events, and exact gates on the registers that already had
       a load enable
     - 2.90
   * - SRAM read-data flops (seven wrappers)
     - 224
     - a read, functional or BIST, in the cycle before
     - 1.12
   * - FIFO write word and last pixel
     - 120
     - ``cc_valid`` and padding
     - 0.51
   * - FIFO read front and back words (pixel clock)
     - 192
     - two gates, the front word's and the back word's load conditions
     - 0.68
   * - ``mbist`` sequencers and ``done_all``
     - 82
     - ``bist_mode``, or ``bist_mode`` one cycle earlier, so that the abort
       clears after it falls
     - 0.45
   * - ``link_rx`` timestamp shift and count
     - 64
     - timestamp payload words and the release
     - 0.35

Each saving is N x 6.1 uW x (1 - share) at the link clock and N x 4.5 uW x
(1 - share) at the pixel clock, with the shares of release 2.0's workload run. Idle
groups (the matrix copies, MBIST, the timestamp registers) save 90% of that,
because the trunk above their gate still toggles and their registers still
leak. The sum is 11.0 mW. About 60 gates with their enable logic cost about
0.6 mW, so the core is expected at about 19.7 mW, against the goal of
25.5 mW. The PHY
capture and launch registers, the CRC register, the unpacker, the raster
generator, the pixel output registers, the synchronizers (the MBIST start
synchronizer and its edge register among them) and the register file's free
registers keep the free clock. The capture and launch registers
stay free because their clock arrival sets the port budgets and the link
port skew.

The timestamp path keeps its 4 edges. Its registers load in the same cycles
as before, and a gate moves no edge.

``bist_mode`` is a static mode pin that is set before a run and held, and
the sequencers already sample it directly, so the MBIST gate takes it
without a synchronizer. The read-data flops are reset by ``rst_link_n``,
and the FIFO slices' by ``rst_n`` alone while ``bist_mode`` is 1, so MBIST
works with CTRL at its reset value and the soft resets still asserted.

Scan cannot observe the gate enables. Every gate is open in capture, so a
stuck-at fault in an enable or its logic (the copies' 153-bit compare, for
example) only changes power. These faults are listed as untested, as are
those of ``cs_seen_high``'s spare gates in release 1.2.

SRAM enables
------------

A macro is enabled only in a cycle whose read or write is used. The line
buffers are enabled by the resampler's read and write requests, once every
four pixels, and the FIFO slices by word writes and by the read side's word
reads. A read enables only the chroma buffers that feed a tap, so in the
first output lines of a field, when one or two buffers hold no line of the
field yet, those stay idle. In MBIST the sequencers drive the BIST ports. The read-data flops at
the pin edge load one cycle after a read, so between reads they hold the last
word read.

Operand isolation
-----------------

Logic takes 1.85 mW in all, so isolation pays only where a wide product
toggles without a pixel. With the stage registers gated, the multipliers'
inputs already hold between pixels, so no separate isolation is added.

Clock tree
----------

Each gate is placed at the root of its group and drives the group's own
subtree, so the tree above it toggles only its trunk while the gate is
closed. The tree builder sees a gate's output as a clock net and clusters
its registers in eights (the Liberty fanout limit). It may choose
``sg13g2_buf_4``, ``buf_8`` or ``buf_16``, and in releases 1.2 and 2.0 it
took ``buf_16`` for every tree buffer. Free branches and gated branches are
balanced against each other. The link port registers stay on free leaves,
whose skew must stay within 0.5 ns. Every register clock pin must stay
within 150 ps of slew at the typical corner, which sign-off checks over
the 4,356 register clock pins. The gates' own clock pins and the FIFO read
clock mux are held to the same figure here, though sign-off's check does not
count them. The tree stage gives every register over 180 um from its leaf
buffer a nearer copy of the buffer, because a leaf that legalization pushes
into the pin channel on the far side of a line buffer row routes round the
macro.

Result
------

Sign-off measured release 2.0 in signoff-22 (commit 2943375). The core
draws 17.39 mW on the workload, 42% below release 1.2's 30.08 mW and under
the goal of 25.5 mW. The clock tree fell from 16.16 to 8.90 mW and the
registers' own power from 11.66 to 6.27 mW, with logic and macros unchanged
at 1.85 and 0.38 mW. Before routing, ``make gate-report`` on the clock tree
stage had expected 19.1 mW from the gates' register counts and their
enables' shares in an RTL run of the workload. The tree has 1,543 buffers
and dummy loads besides its 84 gates, against 1,464 and 47 in release 1.2,
since the gated subtrees and the nearer leaf copies add buffers. The record
(``runs/2026-12-26-release-2.0.rst``) gives the power of every unit before
and after.

Release 2.1
===========

Release 2.1 closes the test gaps of release 2.0. Scan now observes every clock
gate enable, the capture patterns are aimed at the enables, and the revision
is 4 (IDCODE 0x4DB80001, ID 0xDB04), so a tester can tell the new chains from
release 2.0's.

Clock gate observation
----------------------

Scan holds all 84 gates open in shift and capture through their test enable,
which stays as the modes require. An enable stuck at 0 would therefore stop
its registers in the field and still pass every pattern. The flow now adds
observation flops after global placement, just ahead of the scan stitch
(``flow/scan_observe.tcl``):

- Each gate gets a buffer beside it (the tap), which drives the gate's
  enable pin and one observation cell on a net of its own. The tap and its
  net are marked dont-touch, so the later repairs may buffer the enable
  logic's net but never split the net at the gate from its observation.
  Without the taps, repair at the routing stage put a buffer between the
  fork and the enable pin of five gates in trial-23b, and the fault run
  missed those ten faults.
- The gates are grouped by the clock net on their CLK pin, which is the
  clock of the registers that load their enables. Within a net they are
  ordered along a nearest-neighbour path from the westmost gate and taken
  four at a time.
- The observation cell of a group's first gate is a buffer, and each of
  the others is an XOR of the running value with its enable, placed beside
  its gate. The last cell feeds a scan flop (sg13g2_sdfrbpq_1) on the
  group's clock net, whose reset is tied high by a tie cell beside it.
- The stitcher then places the flop on a chain by location, with a lockup
  latch wherever its chain changes clock domain.

Every enable net thus gets its extra load next to its gate, and only the
running value travels between the gates of a group. A single stuck enable
flips the group's XOR whenever its good value differs from the stuck one,
whatever the other three enables do, so a group needs no more patterns than
one gate would. Gates that share an enable (the three FIFO slice read data
gates) each have their own tap, so no net enters an XOR twice. The grouping
gives 22 flops:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Clock net
     - Flops
     - Gates
   * - ``clk_link`` (``core_phy_bc_clk``)
     - 20
     - 79: resampler, color converter, DPLL, FIFO write packing, horizontal
       filter, line buffer read data, link receiver, MBIST, 37 settings
       registers
   * - ``clk_pix`` (``core_pix_clk_in``)
     - 1
     - 2: FIFO read side front and back words
   * - FIFO read clock (``u_core.fifo_read_clk``)
     - 1
     - 3: FIFO slice read data

The flow writes the groups to ``reports/scan_observe.txt``. The cost is 22
scan flops (1,397 um2), 62 XOR gates (900 um2), 106 buffers (84 taps and 22
first cells, 769 um2) and 22 tie cells (160 um2), 0.7% of the cell area.
The flops are clocked in every cycle and their D inputs follow the enables,
so they add to the clock tree and register power in function. The power
table of signoff-26 gives them 0.10 mW (``make power-units``).

In each mode the flops behave as follows:

- func: ``scan_en`` is low, so each flop loads its XOR every cycle. Its Q
  reaches only the scan input of the next flop on its chain, which the scan
  mux ignores, so nothing functional depends on it.
- shift: the flops are ordinary chain stages.
- capture: the gates are open by their test enable, and each observation
  flop loads the XOR of its enables at the capture edge of its own clock.
  The path from an enable through the XOR tree to the flop is a
  single-cycle path of that clock, timed in every mode like any other, and
  the FIFO read clock follows ``clk_pix`` in capture as before.
- mbist: ``bist_mode`` moves the FIFO read clock to ``clk_link``, and the
  FIFO read clock's observation flop follows it, so its path stays within
  one clock.

Capture patterns for the enables
--------------------------------

Random patterns rarely set some enables. A settings register's enable needs
its seven-bit address and a write in the same cycle, about one capture in
256. ``tests/scan/enable_faults.py`` therefore builds targeted patterns from
the final netlist. For each enable it traces the combinational fan-in back
to scan flops and to the inputs that the tester may set in capture
(``phy_rx_data``, ``phy_rx_dv``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``),
with the scan pins, ``rst_n`` and the held ``trst_n`` at their capture
values. It then looks for a setting of those sources that drives the enable
to 0 and one that drives it to 1. Cones with up to 18 free sources are
searched exhaustively and larger ones with 16,384 random trials, and
Yosys's SAT solver settles any value that the search misses. The settings
are merged into as few patterns as their bits and capture clocks allow, and
16 random patterns follow.

The fault run (``make enable-faults``) simulates these patterns on the final
netlist in Verilator, with no delays, once without a fault and once for each
enable stuck at 0 and at 1 (168 faults). A fault is forced on the enable net
from time zero, before reset. It is caught when any strobe (the eight
scan-outs and the other outputs that are not tri-stated) differs from the
good run. A fault that no pattern catches must be listed with its reason in
``tests/scan/enable_misses.txt``, and a listed fault that is caught fails the
run too, so the list stays true. The first four patterns of the good run
are repeated in Icarus, and both simulators must give the same strobes.
``make enable-faults-bad`` plants the resampler's pack gate enable stuck at
0, as a defective chip would have it, and the run must report that its
capture differs from the good netlist's.

The fault is forced on the tap's net, which feeds the gate and its
observation cell alone. A fault inside the gate cell is not observed, and a
fault upstream of the tap is seen only where it reaches the tap. The XOR trees
and the observation flops themselves are tested only as far as the shift
test and the captures reach them, and no ATPG covers the rest of the logic
(see the record for the attempt with fault-dft).

Clock gate pins
---------------

Release 2.0's tree held register clock pins to 150 ps at typical but not
the gates' own CLK pins, and ``u_chroma_resampler.u_chroma_pack_gate`` read
157 ps at typical in signoff-22, 368 um from its leaf buffer. The tree stage
now gives a gate or an SRAM clock pin farther than ``clock_sink_reach``
from its buffer a nearer copy of the buffer, as it does for registers. The
SRAM pins were added after trial-23a, where ``u_fifo_ram2`` A_CLK read
245 ps at typical, 456 um from its leaf buffer. The clock report at
typical (``reports/clock_func_typ.rpt``) lists the worst register, SRAM
clock, gate and FIFO read clock mux input pin, and ``make
clock-pin-check`` holds all four to 150 ps. In signoff-26 they read 69.6,
130.9, 59.1 and 105.3 ps.

Chain starts
------------

The first flop of each chain is a port register of its scan-in pin, so its
clock must arrive within 0.5 ns of the link clock's mean. Gated subtrees
arrive later than free ones, and in trial-23b a chain began on a register
behind the FIFO packing gate, 1.32 ns after the mean. The scan order now
turns a chain's first run of one clock domain round, up to the nearest flop
whose clock passes no gate, wherever the hops and balance stay within their
limits. Only about a quarter of the scan flops are on free clocks, and
chain 7 keeps a gated first flop, which arrives within the limit
(signoff-26: the link port skew is 0.285 ns at slow in mbist).

Release 2.2
===========

Release 2.2 has the floorplan, pads, clock gates and test structure of
release 2.1 and repairs three rules of the datapath. A line's last write into
a line buffer enables only the bytes that the line filled (Memories), the
resampler's line count leaves reset saturated (Chroma resampler), and field 1
has no vsync when V_SYNC is 0 (Raster generator and formats). The byte masks
add six flops, which are on the chains. The revision is 5 (IDCODE
0x5DB80001, ID 0xDB05).

Test plan
=========

The self-checking testbench ``hdbtrx_tb`` selects its run with
``+test=NAME``. Every run also checks these rules all the time: the timestamp
latency assertion, the synthesizer frame timing (8-cycle bit, 4-cycle high
sclk, data and latch at least 2 cycles away from a rising sclk, 24 bits, word
inside FREQ_NOMINAL plus or minus FREQ_RANGE), the pixel outputs at 0 while the
pixel side is in reset, ``phy_bc_data`` at 0 in ``rst_n``, and ``spi_miso``
driven during a read and released after cs_n rises. Generated cases come from
the reference model (``model/gen_cases.py``) and are compared pixel for pixel
at the pixel bus.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Rules covered
   * - ``workload``
     - Sustained 1080p30 4:2:0 at width 1920, paced, in three fields of 24
       active lines and one vsync line. One pixel per cycle (``FIGURE
       pixels_per_kcycle``, at least 1000), unpacker 4:2:0, both vertical
       filter phases, frame edges and the drain across field boundaries,
       DPLL lock, back-channel bits 0, 2 and 3, and the power window over
       field 1 (``FIGURE steady_from_ns`` and ``steady_to_ns``) with the DPLL
       locked, the FIFO and the raster running and 46,080 pixels offered
   * - ``p720_422``
     - 720p60 timing, 4:2:2 packing, horizontal filter, color converter
   * - ``p1080_rgb``
     - 1080p RGB at 1.5 words per pixel, RGB pass-through
   * - ``ycc444``
     - YCbCr 4:4:4 packing and conversion, then 1080i 4:2:0 (``i1080_420``)
       with both fields, the resampler per field and field parity at the
       pixel bus. From release 2.1 its last phase flips and restores every
       CSC coefficient and offset bit in YCbCr 4:4:4 traffic, and checks
       RGB against YCbCr, each frame against the converter's arithmetic
       (formerly the extra bench ``tests/csc_update``)
   * - ``i1080_rgb``
     - 1080i60 fields and interlaced vsync, start on field 0, then the case
       ``i1080_rgb_f2``, which starts on field 1. Then ``i_vsync0_rgb`` and
       ``i_vsync0_rgb_inv``, interlaced 32x6 fields with V_SYNC 0 at
       SYNC_POL 0 and 3, in which neither field has vsync. DE, hsync and
       vsync are compared at the pins in every pixel cycle of both fields
   * - ``errors_420``
     - CRC errors on video and timestamp, truncated line padded, lost line
       corrected with a restart, overrun, counters and EVENTS, W1C and
       clear-on-write, OVERRUNS saturating at 0xFFFF, back-channel bits 2 and
       3 falling 65,536 cycles after their last event. Then the case
       ``short_lines_420``: luma lines of 10 pixels (a short packet) and of
       9 pixels (an overrun) and a chroma line of 10 pixels. Their buffers
       are written in place, so the next output lines carry the older
       line's samples from the line end on, and those pixels are also
       compared on their own
   * - ``framing_422``
     - Length field error, stray words after video and timestamp packets,
       framing count, resynchronisation. Then the frame-start event with the
       pixel clock stopped: one-field 4:2:2 frames, the clock stopped at a
       swept time after the sof and the next sof sent while it is stopped.
       A sof before the previous event has been acknowledged is a line-count
       correction, and a stopped clock freezes the handshake, so the
       corrections must end at one stop time and never come back
   * - ``registers``
     - Reset values, every RW register with two patterns, aliases, writes to
       read-only and unused addresses, CTRL masks. TAP: ``trst_n`` holds it,
       IDCODE after reset and after five TMS ones, Capture-IR, every
       instruction code, BYPASS, TDO release, MBIST_RUN ignored with
       ``bist_mode`` low. Sync polarity at the pins: SYNC_POL 3, 2 and 1
       against the raster's timing, inactive level while the raster waits,
       0 in reset
   * - ``mbist``
     - March C- on all seven macros, status zero until all are done, done
       within the limit (``FIGURE mbist_cycles``, at most 20,000), a second
       MBIST_RUN during a run, ``trst_n`` in MBIST mode after a run and in
       the middle of one, ``rst_n`` with MBIST_RUN loaded, ``bist_mode``
       dropped during a run that follows a completed one (status 0x0000),
       a run cut by ``rst_n`` (status 0) followed by a clean run that passes
   * - ``dpll``
     - First word after ``rst_n`` without a pixel clock, resend every 65,536
       cycles, acquisition from a random source count, link soft reset keeps
       the word, pixel soft reset puts no step in, hold with the pixel clock
       stopped, link reset while the pixel clock is stopped is seen
       (RESTARTS), reacquire after a source count jump, FIFO overflow with
       the pixel clock stopped (FILL read line by line up to 1024, EVENTS
       overflow, one restart, pixel-exact frames after the clock returns),
       scan-out on ``pix_data[7:0]`` in scan shift while the RTL shows video.
       From release 2.1, STATUS.fifo_running and back-channel bit 1 stay 1
       after the pixel clock stops until the overflow, and a field written
       while the clock was stopped in the raster's wait is shown pixel for
       pixel when it returns, with the read side's first two words fetched
       back to back
   * - ``resets``
     - Random state before the first reset, ``rst_n`` and ``trst_n`` together
       at their minimum, start at a random frame phase, ``trst_n`` alone in
       traffic with IDCODE in the first TCK, link soft reset at its minimum
       in mid-packet with an access in the next cycle, PHY words ignored in
       reset, pixel soft reset alone, both soft resets together, ``rst_n`` in
       mid-traffic with an SPI read right after, SPI ignored during ``rst_n``,
       and each reset at twelve cycle offsets around a frame start. From
       release 2.1, ``rst_n`` in traffic with the pixel clock stopped across
       it and across the release of both soft resets (reset values, STATUS
       0x0014 and FILL 0 before the clock returns, then two fields shown).
       Last, the cases ``link_reset_420`` and ``link_reset_420_sof``: a link
       soft reset in 4:2:0 traffic that starts inside a packet before the sof
       line of a field, or inside the sof packet itself, and ends after that
       line. DE stays low and STATUS.fifo_running reads 0 until the sof of
       the field after, RESTARTS counts the one restart, no underflow
       follows, and that field is shown
   * - ``spi_reset``
     - SPI frames under way when ``rst_n`` rises: a CTRL write clocked three
       link cycles after a release with ``spi_cs_n`` low, and 30 ``spi_sck``
       periods with MOSI held 0 and then 1. Nothing is written, ``spi_miso``
       stays released, and the next proper frames work. From release 2.1,
       ``spi_cs_n`` high across only the last link edge before ``rst_n``
       rises (not decoded), only the first edge after it, in the same link
       cycle as ``rst_n``, and only the second (both decoded at once)

``tests/revision`` reads IDCODE over the TAP and ID over SPI at the pins of
a final netlist and compares them with given values (``make
metal-revision-check`` in every ``make signoff`` from release 1.2 on, before
that ``make revision-check``).

These rules have no bench run yet: MBIST with a memory fault (including one
that only the last read finds, which cannot be injected from the ports),
horizontal filter sizes 4 and 6, SPI frames that are partial or too long, an
SPI write meeting a hardware event or increment in the same cycle, and a send
to the synthesizer port while a frame is being sent.
