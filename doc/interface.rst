================
hdbtrx interface
================

``hdbtrx_chip`` takes video packets from the link PHY and drives an HDMI
transmitter on a 24-bit pixel bus. Software reaches its registers over SPI, the
DPLL steers the board's synthesizer over a 3-wire port, a 4-bit back-channel
returns link status to the PHY, and a JTAG TAP runs MBIST. How the units behind
the pins work is described in the specification. Times are at the pins unless
stated, and a link cycle is 10 ns.

Ports
=====

Every output drives a 10 pF board load, except the two tri-state outputs
(``spi_miso`` and ``tdo``), which drive 9 pF at most. In the ``shift`` and ``capture`` modes
every port except the JTAG ports has 10 ns of input and output delay on the
40 ns scan clocks.

.. list-table::
   :header-rows: 1
   :widths: 15 5 17 6 13 18 26

   * - Port
     - Dir
     - Pad cell
     - Side
     - Clock
     - Timing budget
     - Function
   * - ``phy_rx_clk``
     - in
     - sg13g2_IOPadIn
     - west
     - 
     - 10 ns period
     - link clock from the PHY
   * - ``phy_rx_dv``
     - in
     - sg13g2_IOPadIn
     - west
     - phy_rx_clk rise
     - input delay 0 to 6.5 ns
     - valid word on ``phy_rx_data``
   * - ``phy_rx_data[15:0]``
     - in
     - sg13g2_IOPadIn
     - west
     - phy_rx_clk rise
     - input delay 0 to 6.5 ns
     - link word. Bits 7:0 are scan-in 7:0 in scan
   * - ``phy_bc_clk``
     - out
     - sg13g2_IOPadOut16mA
     - west
     - 
     - forwarded clk_link
     - back-channel clock
   * - ``phy_bc_data[3:0]``
     - out
     - sg13g2_IOPadOut16mA
     - west
     - phy_bc_clk rise
     - output delay 0 to 6.5 ns
     - link status to the PHY
   * - ``pix_clk_out``
     - out
     - sg13g2_IOPadOut16mA
     - east
     - 
     - forwarded clk_pix
     - pixel clock to the HDMI transmitter
   * - ``pix_de``, ``pix_hsync``, ``pix_vsync``
     - out
     - sg13g2_IOPadOut16mA
     - east
     - pix_clk_out rise
     - output delay 0 to 6.0 ns
     - data enable and syncs
   * - ``pix_data[23:12]``
     - out
     - sg13g2_IOPadOut16mA
     - east
     - pix_clk_out rise
     - output delay 0 to 6.0 ns
     - R and upper G
   * - ``pix_data[11:0]``
     - out
     - sg13g2_IOPadOut16mA
     - north
     - pix_clk_out rise
     - output delay 0 to 6.0 ns
     - lower G and B. Bits 7:0 are scan-out 7:0 while ``scan_mode`` is 1
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - sg13g2_IOPadIn
     - south
     - clk_link, oversampled
     - input delay 4 ns from the mean clock arrival
     - SPI target, mode 0
   * - ``spi_miso``
     - out
     - sg13g2_IOPadTriOut30mA
     - south
     - clk_link
     - output delay 4 ns from the mean clock arrival
     - SPI read data, driven only while ``spi_cs_n`` is low
   * - ``tck``
     - in
     - sg13g2_IOPadIn
     - south
     - 
     - 100 ns period
     - JTAG clock
   * - ``tms``, ``tdi``
     - in
     - sg13g2_IOPadIn
     - south
     - tck rise
     - input delay 25 ns, every mode
     - JTAG
   * - ``tdo``
     - out
     - sg13g2_IOPadTriOut16mA
     - south
     - tck fall
     - output delay 25 ns, every mode
     - JTAG, driven only in Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - sg13g2_IOPadIn
     - south
     - asynchronous
     - 100 ns minimum low
     - TAP reset
   * - ``syn_sclk``, ``syn_sdata``, ``syn_le``
     - out
     - sg13g2_IOPadOut30mA
     - south
     - clk_link
     - output delay 4 ns from the mean clock arrival
     - 3-wire port to the synthesizer
   * - ``pix_clk_in``
     - in
     - sg13g2_IOPadIn
     - south
     - 
     - 13.468 ns period
     - pixel clock from the synthesizer
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - south
     - asynchronous
     - 200 ns minimum low
     - chip reset
   * - ``scan_mode``, ``scan_en``
     - in
     - sg13g2_IOPadIn
     - south
     - static
     - 
     - scan test mode and shift enable
   * - ``bist_mode``
     - in
     - sg13g2_IOPadIn
     - south
     - static
     - 
     - MBIST mode, FIFO read ports on the link clock

The supply pads are five core VDD and five core VSS (sg13g2_IOPadVdd,
sg13g2_IOPadVss, one pair each on west, east and south and two pairs on
north) and four IOVDD and four IOVSS (sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss,
two pairs on east, one on north and one on south). Pad instances are named
``u_pad_<port>`` and ``u_pad_<port>_<bit>``.

Link packets
============

The PHY launches a word on each rising ``phy_rx_clk`` and ``phy_rx_dv`` marks
every valid word. A packet is:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Contents
   * - header0
     - [15:12] type (0x1 video line, 0x2 timestamp, others skipped by length),
       [11:0] payload length in words
   * - header1, video
     - [15] sof (first line of a frame or field), [14] field, [13] chroma
       (a 4:2:0 line that carries chroma), [12:11] 0, [10:0] line number
       within the field
   * - header1, timestamp
     - 0
   * - payload
     - length words. Video as packed by CTRL.format (see the specification,
       Unpacker). Timestamp, length 2: count[31:16], then count[15:0]
   * - crc_hi, crc_lo
     - final CRC, high word first

The CRC is CRC-32/BZIP2 (polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection, final XOR 0xFFFFFFFF) over header0, header1 and the payload, each
word fed bit 15 first. Run over the whole packet including its CRC words, the
receiver's register is left with the residue 0xC704DD7B. A timestamp count is
the source's pixel clock count, 32 bits wrapping. A timestamp packet of any
other length takes its last two payload words as the count. A timestamp
packet with fewer than two payload words is not allowed.

Example, a timestamp with count 0x12345678::

    0x2002 0x0000 0x1234 0x5678 0x4FAB 0x91F5

The sender keeps the framing and pacing rules of the specification (Link
receiver): at least 16 idle cycles between packets, at most 8 inside one, and
an idle cycle after every 4:2:0 word that carries two pixels.

Back-channel
============

``phy_bc_data`` is registered on the link clock in every cycle, one cycle after
its sources, and is 0 while ``rst_n`` is low. The PHY samples it on the rising
edge of ``phy_bc_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - DPLL locked (STATUS.dpll_locked)
   * - 1
     - FIFO running (STATUS.fifo_running)
   * - 2
     - a CRC error (video or timestamp) within the last 65,536 link cycles
   * - 3
     - a good video packet within the last 65,536 link cycles

Pixel bus
=========

``pix_data`` is {R[23:16], G[15:8], B[7:0]}. All pixel outputs are registered
on the pixel clock and launched by its rising edge, and the transmitter samples
them on the rising edge of ``pix_clk_out``. ``pix_data`` is 0 whenever
``pix_de`` is low. The syncs are active high, and SYNC_POL bit 0 inverts hsync
and bit 1 vsync. While the pixel side is in reset all four outputs are 0
regardless of SYNC_POL. While the raster waits for a frame start, DE is low
and both syncs are at their inactive level. The raster timing is given in the
specification (Raster generator and formats).

SPI
===

The target works in mode 0 (CPOL 0, CPHA 0), MSB first, with ``spi_sck`` up to
10 MHz. Its pins are oversampled on the link clock through two-flop
synchronizers. A frame is 24 bits while ``spi_cs_n`` is low:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 23
     - R
     - 1 read, 0 write
   * - 22:16
     - address
     - register address
   * - 15:0
     - data
     - write data on MOSI, or read data on MISO

A write takes effect when the 24th bit is taken. For a read the register is
sampled once, after the 8th bit is taken and before the falling sck edge that
follows it, and is shifted out from that falling edge, so the master samples
bit 15 on the 9th rising edge and bit 0 on the 24th. MISO is driven 0 during
the command bits and during the data bits of a write. No register has a side
effect on read.

.. list-table:: SPI timing
   :header-rows: 1
   :widths: 60 20 20

   * - Parameter
     - Min
     - Max
   * - spi_sck frequency
     - 
     - 10 MHz
   * - spi_sck high, spi_sck low
     - 40 ns
     - 
   * - spi_cs_n falling to the first rising spi_sck
     - 50 ns
     - 
   * - spi_mosi setup before rising spi_sck
     - 10 ns
     - 
   * - spi_mosi hold after rising spi_sck
     - 30 ns
     - 
   * - 24th rising spi_sck to spi_cs_n rising
     - 50 ns
     - 
   * - spi_cs_n high between frames
     - 100 ns
     - 
   * - 24th rising spi_sck to the register holding the written value
     - 
     - 40 ns
   * - falling spi_sck to spi_miso changing
     - 20 ns
     - 44 ns
   * - spi_cs_n falling to spi_miso driven
     - 
     - 44 ns
   * - spi_cs_n rising to spi_miso released (high impedance)
     - 
     - 44 ns

The MISO figures are two to four link cycles through the synchronizers plus
the 4 ns output budget. At 10 MHz with a 50% duty cycle the master has at
least 6 ns of setup on MISO.

Synthesizer port
================

The DPLL writes its 24-bit frequency word (see the specification, DPLL) to the
synthesizer as one frame. All three outputs are registers on the link clock
and are low while idle and during ``rst_n``.

.. list-table:: Frame, in link cycles from the frame start (cycle 0)
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Event
   * - 0
     - ``syn_sdata`` shows bit 23 (MSB first)
   * - 8b + 4
     - ``syn_sclk`` rises for bit 23-b (b = 0 to 23), high for 4 cycles
   * - 8b, b = 1 to 23
     - ``syn_sclk`` falls and ``syn_sdata`` shows bit 23-b
   * - 192
     - ``syn_sclk`` falls, ``syn_le`` rises and ``syn_sdata`` goes low
   * - 196
     - ``syn_le`` falls
   * - 197
     - earliest start of the next frame

The bit period is 80 ns. ``syn_sdata`` and ``syn_le`` change 4 cycles (40 ns)
away from every rising ``syn_sclk`` edge, which covers any skew between the
three pads. The synthesizer shifts ``syn_sdata`` on the rising edge of
``syn_sclk`` and latches the word with ``syn_le``.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0101. TDI is sampled and registers shift on the rising edge of ``tck``, and
``tdo`` changes on the falling edge. IDCODE is selected after ``trst_n`` and in
Test-Logic-Reset.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 10 20 18 52

   * - Code
     - Name
     - Data register
     - Action
   * - 0000
     - EXTEST
     - BYPASS, 1 bit
     - no boundary register
   * - 0001
     - IDCODE
     - IDCODE, 32 bits
     - reset instruction, captures 0x5DB80001
   * - 0010
     - SAMPLE/PRELOAD
     - BYPASS, 1 bit
     - no boundary register
   * - 1000
     - MBIST_RUN
     - BYPASS, 1 bit
     - at Update-IR, starts MBIST if ``bist_mode`` is 1
   * - 1001
     - MBIST_STATUS
     - 16 bits
     - captured in Capture-DR, see below
   * - 1111
     - BYPASS
     - BYPASS, 1 bit
     - 
   * - others
     - BYPASS
     - BYPASS, 1 bit
     - 

.. list-table:: IDCODE (0x5DB80001)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Value
     - Field
   * - 31:28
     - 0x5
     - version, on revision ties
   * - 27:12
     - 0xDB80
     - part number
   * - 11:1
     - 0x000
     - manufacturer identity, until one is assigned
   * - 0
     - 1
     - fixed

From release 1.1 on, the IDCODE version field and ID[3:0] come from tie
cells, one tie-high and one tie-low cell per bit with the bit's net on one of
them. A metal-only revision can therefore set each bit either way without new
base layers. Both fields read 0x1 in releases 1.0 and 1.1, 0x2 in release 1.2,
0x3 in release 2.0 and 0x4 in release 2.1, whose scan chains and capture
differ from release 2.0's. Releases 2.0 and 2.1 are new builds from the RTL.
Each later revision, metal or full, raises both.

MBIST_STATUS captures {2'b00, fail[6:0], done[6:0]}, bit 0 first out. Bit i of
done and fail is macro i: 0 to 2 ``u_lb_chroma0..2``, 3 ``u_lb_luma``, 4 to 6
``u_fifo_ram0..2``. It captures all zeros until every macro is done, so the
first capture that shows done also shows every failure.

Registers
=========

Registers are 16 bits at 7-bit addresses. Unused addresses read 0 and ignore
writes, writes to read-only registers are ignored, and bits outside a field
read 0. Signed fields read back as two's complement in their own width, so
HF_COEF2 = -38 reads 0x03DA. Counters clear on a write of any data. PACKETS
wraps, and the other counters saturate at 0xFFFF.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 17 11 10 53

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0xDB05
     - [15:4] chip identity 0xDB0, [3:0] revision on revision ties
   * - 0x01
     - CTRL
     - RW
     - 0x0006
     - see CTRL
   * - 0x02
     - STATUS
     - RO
     - 
     - see STATUS
   * - 0x03
     - EVENTS
     - W1C
     - 0x0000
     - see EVENTS
   * - 0x04
     - CRC_ERRORS
     - RO, clear on write
     - 0x0000
     - [15:0] CRC errors on video and timestamp packets, saturating
   * - 0x05
     - FRAMING_ERRORS
     - RO, clear on write
     - 0x0000
     - [15:0] framing errors, saturating
   * - 0x06
     - OVERRUNS
     - RO, clear on write
     - 0x0000
     - [15:0] pacing overruns, saturating
   * - 0x07
     - RESTARTS
     - RO, clear on write
     - 0x0000
     - [15:0] FIFO restarts, saturating
   * - 0x08
     - PACKETS
     - RO, clear on write
     - 0x0000
     - [15:0] video and timestamp packets with a good CRC, wrapping
   * - 0x10
     - H_ACTIVE
     - RW
     - 0x0780
     - [11:0] active pixels per line (1920), a multiple of 4, at least 16,
       at most 2,048 in format 3
   * - 0x11
     - H_FRONT
     - RW
     - 0x0058
     - [11:0] front porch pixels (88), may be 0
   * - 0x12
     - H_SYNC
     - RW
     - 0x002C
     - [11:0] hsync pixels (44), may be 0
   * - 0x13
     - H_BACK
     - RW
     - 0x0094
     - [11:0] back porch pixels (148), may be 0
   * - 0x14
     - V_ACTIVE
     - RW
     - 0x0438
     - [10:0] active lines per field (1080), at least 4, even in 4:2:0
   * - 0x15
     - V_FRONT
     - RW
     - 0x0004
     - [10:0] front porch lines (4), may be 0
   * - 0x16
     - V_SYNC
     - RW
     - 0x0005
     - [10:0] vsync lines (5), may be 0
   * - 0x17
     - V_BACK
     - RW
     - 0x0024
     - [10:0] back porch lines (36), of field 0 when interlaced, may be 0
   * - 0x18
     - SYNC_POL
     - RW
     - 0x0000
     - [0] invert hsync, [1] invert vsync
   * - 0x19
     - START_FILL
     - RW
     - 0x0100
     - [10:0] FIFO words before the raster starts (256), below 1,024 and
       below one field's words, and in formats 0 and 1 at least the line
       lag of the plan's Read side (55 for 1920-pixel lines)
   * - 0x20 to 0x27
     - HF_COEF0 to HF_COEF7
     - RW
     - 0x03FE, 0x000C, 0x03DA, 0x009C, 0x009C, 0x03DA, 0x000C, 0x03FE
     - [9:0] signed horizontal filter coefficient (-2, 12, -38, 156, 156,
       -38, 12, -2)
   * - 0x28 to 0x30
     - CSC_M00, M01, M02, M10, M11, M12, M20, M21, M22
     - RW
     - 0x04A8, 0x0000, 0x072C, 0x04A8, 0x3F26, 0x3DDE, 0x04A8, 0x0873, 0x0000
     - [13:0] signed matrix entry (1192, 0, 1836, 1192, -218, -546, 1192,
       2163, 0)
   * - 0x31 to 0x33
     - CSC_OFF0 to CSC_OFF2
     - RW
     - 0x01F0, 0x0180, 0x0180
     - [8:0] signed input offset for Y, Cb, Cr (-16, -128, -128)
   * - 0x38
     - FREQ_NOMINAL_HI
     - RW
     - 0x0080
     - [7:0] nominal word bits 23:16
   * - 0x39
     - FREQ_NOMINAL_LO
     - RW
     - 0x0000
     - [15:0] nominal word bits 15:0
   * - 0x3A
     - FREQ_RANGE
     - RW
     - 0x2000
     - [15:0] largest offset of the word from FREQ_NOMINAL
   * - 0x3B
     - LOOP_SHIFTS
     - RW
     - 0x0684
     - [3:0] KP_SHIFT (4), [7:4] KI_SHIFT (8), [11:8] KF_SHIFT (6)
   * - 0x3C
     - FILL_TARGET
     - RW
     - 0x0200
     - [10:0] FIFO fill in words that the loop aims for (512)
   * - 0x3D
     - REACQ_LIMIT
     - RW
     - 0x1000
     - [15:0] phase error, in pixel clocks, beyond which two updates in a row
       reacquire
   * - 0x3E
     - LOCK_LIMIT
     - RW
     - 0x0040
     - [15:0] phase error, in pixel clocks, within which four updates in a
       row lock
   * - 0x40
     - FREQ_WORD_HI
     - RO
     - 0x0080
     - [7:0] current frequency word bits 23:16
   * - 0x41
     - FREQ_WORD_LO
     - RO
     - 0x0000
     - [15:0] current frequency word bits 15:0
   * - 0x42
     - PHASE_ERROR
     - RO
     - 0x0000
     - [15:0] last phase error, signed, saturated
   * - 0x43
     - FILL
     - RO
     - 0x0000
     - [10:0] FIFO fill in words, link domain

The timing registers, SYNC_POL and START_FILL must only be written, and
CTRL.interlaced only changed, while CTRL.pix_reset is 1, because the pixel
domain takes them as static values.

.. list-table:: CTRL (0x01)
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bit
     - Field
     - Reset
     - Meaning
   * - 1
     - link_reset
     - 1
     - holds the link datapath, FIFO write side and DPLL acquisition in reset
   * - 2
     - pix_reset
     - 1
     - holds the pixel domain in reset
   * - 5:4
     - format
     - 0
     - 0 RGB 4:4:4, 1 YCbCr 4:4:4, 2 YCbCr 4:2:2, 3 YCbCr 4:2:0
   * - 6
     - interlaced
     - 0
     - alternating fields in the raster
   * - 0, 3, 15:7
     - 
     - 0
     - read 0

.. list-table:: STATUS (0x02)
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - Field
     - Meaning
   * - 0
     - dpll_locked
     - four updates in a row within LOCK_LIMIT
   * - 1
     - dpll_acquired
     - offset loaded from a timestamp
   * - 2
     - pix_clock_stopped
     - local pixel count unchanged for 64 link cycles
   * - 3
     - fifo_running
     - 1 from the raster's start out of WAIT until the next restart cause
       or reset
   * - 4
     - pix_side_in_reset
     - pixel side in reset (synchronized)
   * - 15:5
     - 
     - read 0

The pixel counter stands still while the pixel side is in reset, so
pix_clock_stopped is then 1 even with the clock running. After ``rst_n``
STATUS reads 0x0010, and 0x0014 from 66 link cycles after the release.

fifo_running does not watch the pixel clock. When the pixel clock stops with
the FIFO running, fifo_running and back-channel bit 1 stay at 1 until the
FIFO restarts, on an overflow or on the line-count correction at the next sof,
whichever comes first.

.. list-table:: EVENTS (0x03), sticky, write 1 to clear
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - Field
     - Set by
   * - 0
     - crc_error_video
     - a video packet with a bad CRC
   * - 1
     - crc_error_ts
     - a timestamp packet with a bad CRC (the timestamp is dropped)
   * - 2
     - framing_error
     - an aborted packet or a stretch of stray words
   * - 3
     - overrun
     - a valid word directly after a two-pixel word
   * - 4
     - overflow
     - a FIFO word to write while 1024 are held
   * - 5
     - underflow
     - the raster needed a pixel that was not there
   * - 6
     - line_corrected
     - a line or field count corrected by the write side
   * - 7
     - frame_missing
     - no frame-start event for the field the raster starts
   * - 8
     - reacquired
     - two updates in a row beyond REACQ_LIMIT
   * - 15:9
     - 
     - read 0

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - SPI write of 1 to an EVENTS bit in the cycle its event occurs
     - The bit stays set, because the event wins. Writing 0 to a bit never
       changes it.
   * - SPI write to a counter in the cycle of an increment
     - The counter reads 1 afterwards (2 for CRC_ERRORS with both CRC
       strobes).
   * - Both CRC strobes in one cycle
     - CRC_ERRORS adds 2 (saturating) and EVENTS bits 0 and 1 are both set.
       The receiver ends at most one packet per cycle, so this does not occur
       in the chip as built.
   * - SPI read in the cycle of a hardware update of the register
     - The order is free. The read returns the value from before or after the
       update, never a mixture.
   * - An update of the DPLL between the writes of FREQ_NOMINAL_HI and
       FREQ_NOMINAL_LO
     - The order is free. That update uses the new high byte with the old low
       word. Software avoids it by writing while the loop holds.
   * - Timing registers, SYNC_POL or START_FILL written, or CTRL.interlaced
       changed, while CTRL.pix_reset is 0
     - Not allowed. The raster may run with inconsistent boundaries until the
       next pixel reset. A changed CTRL.interlaced can carry the line count
       past the field's last line, which ends in an overflow and a restart.
   * - SPI frame cut short (spi_cs_n rises before the 24th bit)
     - Nothing is written. A cut read has no effect.
   * - SPI frame longer than 24 bits
     - The write takes effect at the 24th bit. Later bits are ignored until
       spi_cs_n rises, and MISO shifts 0 after bit 0.
   * - SPI frame under way when rst_n rises
     - Not decoded. Nothing is written and spi_miso stays released, however
       many spi_sck edges follow. The frame must be repeated after spi_cs_n
       has been high. spi_cs_n high at any phy_rx_clk edge after rst_n rose
       is enough, so a frame may begin in the first cycle after the release.
   * - MBIST_RUN while a run is going
     - Ignored. The run goes on and its status is unchanged.
   * - MBIST_RUN with bist_mode 0
     - Ignored.
   * - MBIST_RUN after a completed run
     - The status clears and a new run starts.
   * - bist_mode falls during a run
     - The run is aborted and done stays 0. MBIST_STATUS reads 0x0000, also
       after an earlier completed run, because the aborted run cleared that
       status when it started.
   * - MBIST_STATUS captured during a run
     - Reads 0x0000.
   * - trst_n in MBIST mode, during a run or after one
     - No run starts. A run in progress goes on, and the status of a completed
       run is kept.
   * - rst_n in MBIST mode while MBIST_RUN is still the instruction
     - No run starts. The status reads 0 until the next MBIST_RUN has
       completed.
   * - A frame start (sof) arrives while a FIFO restart handshake is in
       progress
     - The sof is ignored. Writing starts at the first sof after the
       handshake that finds the frame-start event channel idle, and the raster
       waits for that event.
   * - A sof arrives before the previous frame-start event is acknowledged
     - Line-count correction and a restart.
   * - Restart causes on both FIFO sides at once
     - Both sides restart together at the next frame start, and RESTARTS
       counts one restart.
   * - A timestamp arrives while the DPLL holds
     - It is dropped, not queued. The loop acquires from the first timestamp
       after both FIFO sides run and the pixel clock is seen again.
   * - A timestamp arrives while an update is in progress
     - It is dropped. Legal framing keeps timestamps at least 22 cycles
       apart and an update takes 9, so this needs a framing violation.
   * - A FIFO restart or hold during an update
     - The update is abandoned, no word is sent and lock and acquisition
       clear.
   * - A word is sent to the synthesizer port while a frame is being sent
     - The new word waits and is sent after the current frame, one idle cycle
       later. A later word replaces a waiting one, so only the newest is sent.
   * - Link soft reset written while the pixel clock is stopped
     - The write side's restart request is held. When the pixel clock
       returns, the read side flushes, both sides restart at the next frame
       start and RESTARTS counts it.
   * - Pixel soft reset written while the pixel clock is stopped
     - The pixel outputs go to 0 at once and the link side restarts. The
       pixel domain is released on the second pixel clock edge after the bit
       clears and the clock runs.
   * - PHY words while the datapath is in reset
     - Ignored and counted nowhere. After release the receiver waits for 16
       idle cycles before it takes a header.
