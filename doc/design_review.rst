Design review
=============

The plan was reviewed twice before its RTL was written, by readers who had only the
requirements and the plan and who worked concrete cases through it. Every case below held
for the plan as it then stood. The fix is now part of the specification in ``plan.rst`` and
``interface.rst``, and the last column names the bench run (``+test=NAME`` in
``design.json``), assertion or flow step that shows it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Nothing marks frames, lines or fields across the FIFO, so a random power-up phase,
       a lost packet, a short line or a start on the second field of 1080i shifts or swaps
       the picture for good.
     - high
     - The write side pads or cuts every line and field to the programmed size and sends
       each frame start with its field over a request and acknowledge. The raster waits
       for it, and overflow, underflow or a corrected line count restart both sides at the
       next frame start.
     - ``errors_420`` (short and lost line), ``i1080_rgb`` (its second case starts on field 1),
       ``resets`` (random start phase), each checked pixel for pixel after the restart
   * - R2
     - A pixel-only reset, a stopped pixel clock or the arbitrary source count at power-up
       puts a phase step of up to 742 million counts into the loop.
     - high
     - The DPLL takes its offset from the first valid timestamp, holds its word and
       freezes integrator and fill term while either FIFO side is in reset or the pixel
       clock is stopped, and reacquires afterwards.
     - ``dpll``
   * - R3
     - The SPI and synthesizer outputs miss their 4 ns when counted from the clock pin.
     - high
     - Their budget counts from the mean clock arrival at our registers, they use the
       30 mA pads, and ``syn_sdata`` and ``syn_le`` change four link cycles away from the
       sampling ``syn_sclk`` edge.
     - placement timing in CI, ``signoff --early`` on the placed database
   * - R4
     - A core sized before scan and the clock tree lands near 58% utilization.
     - high
     - The core is sized from the synthesized area with every flop as a scan flop plus
       20%.
     - ``flow/check_floorplan.tcl`` in CI
   * - R5
     - Only three chroma lines fit in the line buffers, so a 4-tap filter has no fourth
       line on lines without chroma.
     - medium
     - Two filter phases: four taps while a chroma line arrives, three stored lines
       otherwise, with both coefficient sets in the specification.
     - ``workload`` against the reference model
   * - R6
     - The last 4:2:0 line of a frame waits in the luma delay until the next frame.
     - medium
     - After the last active line the resampler drains the delayed line at one pixel a
       cycle.
     - ``workload`` and ``errors_420``, every line checked
   * - R7
     - A 4:2:0 line without chroma delivers two pixels a cycle to a datapath that takes
       one.
     - medium
     - Each two-pixel word is followed by at least one idle cycle, and a broken rule is
       counted as an overrun.
     - ``workload`` (paced), ``errors_420`` (overrun count)
   * - R8
     - A reset status crossing as a level is missed while the other clock is stopped.
     - medium
     - Each FIFO side's reset is a request held until the other side acknowledges it.
     - ``resets`` (link reset with the pixel clock stopped)
   * - R9
     - MBIST done can reach the TAP ahead of a fail bit set by the last read.
     - medium
     - Done rises after the last comparison is registered, only done is synchronized and
       the fail bits are captured as data qualified by it.
     - RTL assertion in ``march_sequencer``; ``make mbist-rtl`` forces a stuck read-data
       bit on ``u_lb_luma`` and on ``u_fifo_ram2`` only during the last read of the final
       March element, and the first MBIST_STATUS capture that shows done also shows that
       macro's fail bit and no other. On the final netlist with SDF at slow and fast,
       ``make mbist-netlist-slow`` and ``mbist-netlist-fast`` do the same for
       ``u_lb_chroma1`` (0x017F).
   * - R10
     - The stacked FIFO macros faced their pins into one 60 um channel.
     - medium
     - All three FIFO macros face up, and every pin edge faces open logic or a channel of
       at least 80 um.
     - ``flow/check_floorplan.tcl`` in CI, global route
   * - R11
     - ``cells = 64000`` admits three times the planned netlist.
     - low
     - No change. The limit is a ceiling, and the README reports the count against the
       planned 32,000.
     - cell count from every synthesis
   * - R12
     - The plan gave the JTAG ports the 10 ns scan budget.
     - low
     - The JTAG ports have 25 ns on ``tck`` in every mode.
     - ``signoff --early`` in every mode in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With packets delimited only by their length, a reset in mid-packet or one bit
       error in a length field leaves the receiver framing on arbitrary words for good.
     - high
     - Packets are separated by at least 16 idle cycles, a packet holds at most 8 idle
       cycles in a row, a header is only taken after a 16-cycle idle run, and such a run
       ends any packet.
     - ``framing_422`` (length bit error, stray words), ``resets`` (link reset in
       mid-packet)
   * - S2
     - A source restart jumps the timestamp count by hundreds of millions while the sink
       keeps running, and the loop would need hours to pull it in.
     - high
     - Two timestamps in a row with an error over ``REACQ_LIMIT`` reload the phase offset
       with the integrator kept, and a FIFO restart also reloads it.
     - ``dpll``
   * - S3
     - At power-up the synthesizer has no word, so there is no pixel clock and the DPLL
       never sends one.
     - high
     - The reset value of ``FREQ_NOMINAL`` is sent right after ``rst_n`` and resent every
       65,536 link cycles while the pixel clock is stopped.
     - ``dpll`` (first word without pixel clock or timestamp)
   * - S4
     - For 4:4:4 video the raster reads a line faster than the link writes it, so a start
       without prefill underflows in every frame.
     - high
     - After a restart the raster starts its first active line only when the event has
       arrived and the FIFO holds ``START_FILL`` words. Later frames check the event
       without stalling.
     - ``p1080_rgb``
   * - S5
     - The scan clocks are declared asynchronous, so capture between the link and pixel
       domains is untimed and both clocks may pulse together.
     - medium
     - Each capture cycle pulses only one of the two functional clocks, and in shift both
       are timed as one clock with a stated tester skew, so that the lockup latches are
       checked.
     - The rule stands in ``plan.rst``. The shift and capture constraints time the two
       functional clocks together with 1.2 ns of uncertainty, so every lockup hop and
       every path between the domains is checked in both modes. ``make scan-sim`` shifts
       through all eight chains of the netlist.
   * - S6
     - The link soft reset cleared the DPLL, which the loop section said should hold.
     - medium
     - The link soft reset clears only the acquisition state. Frequency word and
       integrator are cleared by ``rst_n`` alone.
     - ``dpll`` (soft reset keeps the word)

Reading of release 1.1
----------------------

A later reading of the RTL of release 1.1 against ``interface.rst`` found one
defect in the chip, two faults in the specification's text and a gap in the
bench. Release 1.2 closes all four.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - An SPI frame that is under way when ``rst_n`` rises is decoded two link
       cycles after the release, although the specification says it is not.
       A host whose chip select sits low while it boots writes whatever MOSI
       holds once ``spi_sck`` has risen 24 times.
     - high
     - Release 1.2 (metal-only): the chip-select synchronizer runs through
       reset, and a frame needs ``cs_seen_high``, which is set once the pin
       has been seen high after the release.
     - ``spi_reset`` (a write of CTRL across the release, and 30 sck periods
       with MOSI held 0 and 1), which fails on the RTL of releases 1.0 and 1.1
       and passes on 1.2 and on its final netlist
   * - T2
     - ``interface.rst`` said both that MBIST_RUN after a completed run clears
       the status and that an aborted run keeps the status of an earlier
       completed one.
     - low
     - The text now says that an aborted run leaves MBIST_STATUS at 0x0000,
       which is what the RTL does.
     - ``mbist`` (bist_mode dropped during a run that follows a completed one,
       status read over the TAP)
   * - T3
     - STATUS.fifo_running and back-channel bit 1 stay at 1 after the pixel
       clock stops, which the specification did not say.
     - low
     - ``interface.rst`` says so under STATUS.
     - the text only; no run checks the bit after a clock stop
   * - T4
     - SYNC_POL was 0 in every run, and the pixel monitor applies the
       programmed polarity itself, so inverted syncs were never checked at
       the pins.
     - medium
     - A case with both polarity bits set, then each alone, checks the pins
       against the raster's timing, their inactive level while the raster
       waits, and 0 in reset.
     - ``registers`` (sync polarity section)


Power review
------------

The power plan of release 2.0 changes the microarchitecture, so it was
reviewed before its RTL by a reader who had only the requirements, the plan
and the interface specification. The "Covered by" column names the run or
check that shows the fix once the RTL exists.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - One gate for the whole chroma resampler closes in the cycle after a
       line's last pixel, since no new event arrives. The last seven pixels
       and the eol then wait in the pipeline for the next line, 45 lines
       after line 1079, and the raster underflows into a restart in every
       field.
     - high
     - One gate per stage, by the stage rule, with the drain and the memory
       requests counted as events.
     - ``workload`` and ``p720_422`` (pixel-exact frames with no restart)
   * - P2
     - Converter stages gated on ``valid_pipe`` alone hold a bare eol (an
       RGB line of 3n+1 words) at 1 for the rest of the line, and miss a
       line-abort eol that comes when no valid is in the pipe. The FIFO then
       miscounts lines and restarts.
     - high
     - Each stage's enable takes all four flags of its own stage and of the
       stage before it.
     - ``p1080_rgb`` (1.5 words a pixel), ``errors_420`` (truncated line
       padded)
   * - P3
     - MBIST started from the TAP right after ``rst_n``, with CTRL still at
       0x0006, would compare reads in read-data flops held in soft reset.
     - none in the design
     - The line buffers' read-data flops are on ``rst_link_n`` and the FIFO
       slices' on ``rst_n`` alone while ``bist_mode`` is 1. The plan now says
       so.
     - ``mbist`` (its run starts after ``rst_n`` with no SPI access)
   * - P4
     - Gating all of the MBIST unit would freeze the start synchronizer, so a
       request loaded in function mode would read as a new edge once
       ``bist_mode`` rises.
     - medium
     - The start synchronizer and its edge register stay on the free clock.
       Only the sequencers and ``done_all`` are gated.
     - ``mbist`` (``rst_n`` with MBIST_RUN loaded, MBIST_RUN with
       ``bist_mode`` low)
   * - P5
     - A compare of the CSC registers alone against the matrix copies misses
       a format change, which swaps the identity matrix in and out.
     - low
     - The enable compares the copies' whole D input, format select
       included, with the copies.
     - ``ycc444`` (RGB identity and YCbCr matrices in one run)
   * - P6
     - The plan said that a gate changes no register's load cycles, which
       the stage rule contradicts.
     - low
     - The text now says which registers stay equivalent and that the
       testbench shows the rest.
     - the text
   * - P7
     - Figures did not add up (2,371 registers, 10 DPLL gates), no activity
       share was given, and the release section was missing.
     - low
     - Figures corrected, shares measured by ``tests/power/run.sh``, and a
       Release 2.0 section added.
     - the text
   * - P8
     - Release 2.0 cannot reuse release 1.2's database or timing.
     - low
     - The plan states that 2.0 is a new build, signed off again in every
       mode.
     - ``make signoff``
   * - P9
     - Scan cannot observe the gate enables, since every gate is open in
       capture.
     - low
     - Listed as untested faults. They change only power.
     - none (no ATPG is installed)
   * - P10
     - The clock slew rule named only register clock pins at the slow
       corner.
     - low
     - Every pin of the tree, the gates' and the FIFO read clock mux's
       included, is held to 150 ps at the typical corner. Sign-off's check
       covers the register clock pins only.
     - sign-off ``clocks`` for the registers; the gates' pins were measured
       once on the final layout (``runs/2026-12-26-release-2.0.rst``)
   * - P11
     - Found while writing the RTL. The filter window also loads its newest
       eol flag on ``eol_mark``, a line end that comes a cycle after the
       line's last pixel with no push. A gate on ``push`` alone loses that
       line end.
     - high
     - The window's enable is ``push`` or ``eol_mark``.
     - a random comparison of the gated filter against release 1.2's, run
       once while the RTL was written and not kept, found the difference
       with ``push`` alone and none with the fix; the bench passes

Test review
-----------

The test plan of release 2.1 (``doc/plan.rst``, Release 2.1) was reviewed
before the observation flops were built, by a reader who had only the
requirements, the plan and the interface specification. The reader was
given a plan without the grouping by enable net and an interface still at
revision 3. The "Covered by" column names the check that shows the fix, or
says that the point stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The interface still gave ID 0xDB03 and IDCODE 0x3DB80001, and the
       plan's TAP section 0x1DB80001, so a bench written from them fails on
       a correct revision 4 chip.
     - high
     - Interface and plan at revision 4 (0xDB04, 0x4DB80001), with the
       history of the field.
     - ``registers`` (REVISION 4 in the bench package); ``make
       revision-check`` on the final netlist
   * - T2
     - The clock pin check read only the worst register and gate pin at
       typical in function, so a slow SRAM clock pin or the FIFO read clock
       mux could pass unseen.
     - high
     - The clock report lists the worst register, SRAM clock, gate and
       mux input pin in every report, and ``make clock-pin-check`` holds
       all four kinds to 150 ps at typical, the specification's figure. The
       tree stage gives far SRAM clock pins a nearer buffer copy too. The
       SDC limits no clock path slew, so the rule for every tree pin at
       every corner does not apply.
     - ``make clock-pin-check`` (and its bad case at 10 ps)
   * - T3
     - In capture the SRAM read-data flops load whatever the macros hold,
       which a tester cannot know, so a strobe that follows it can tell a
       good chip from a good chip.
     - high
     - The good run is made with three SRAM fills, and every strobe bit
       that differs between them is masked. The forwarded clocks left the
       strobes. The macros are not held idle in scan.
     - ``make enable-faults`` (masked bit count in its log)
   * - T4
     - A fault counted as caught on any differing strobe, so a wiring error
       in the XOR tree could hide behind an unrelated difference.
     - medium
     - Every detection is traced to the unloads of the fault's own
       observation flop, and the report counts the faults caught there. The
       planted fault ties the enable at its driver in a copy of the netlist,
       and must differ at the observation flop's unloads.
     - ``make enable-faults``, ``make enable-faults-bad``
   * - T5
     - An enable net that drives two gates of one group enters the XOR
       twice and cancels.
     - high
     - Each gate gets a tap buffer of its own that drives its enable pin
       and its observation cell, so no net enters an XOR twice. The three
       FIFO slice read data gates share one enable net ahead of their taps.
     - ``make enable-faults`` (168 of 168 at their observation flops in
       signoff-26)
   * - T6
     - A repair buffer between the fork and a gate's enable pin, or a fault
       inside the gate cell, stops registers and is not observed.
     - medium
     - Found in trial-23b too, where routing repair split five enables
       from their XOR and the fault run missed ten faults. Each gate now
       has a dont-touch tap buffer beside it, whose net feeds only the gate
       and its observation cell. Faults inside the gate cell stay untested.
     - ``make enable-faults``; open for the cell's own pins
   * - T7
     - Faults in the enable logic that make an enable fire in the wrong
       cycle (an address decode bit, a compare bit) change function and are
       neither aimed at nor counted.
     - medium
     - None in this release. Stuck-at coverage of the rest of the logic
       needs ATPG.
     - open (no ATPG; see the fault-dft attempt in the record)
   * - T8
     - ``bist_mode`` falling close to a link edge may reach a sequencer's
       busy flop and the MBIST gate enable in different cycles.
     - low
     - None in this release. The port table calls ``bist_mode`` static,
       and the interface specifies a fall during a run as an abort. The RTL
       runs drop it during a run, but no run with delays drops it at offsets
       across a link period.
     - ``mbist`` (RTL only); open at gate level with delays
   * - T9
     - A second MBIST_RUN while the instruction is already MBIST_RUN may
       give no new request edge.
     - low
     - The bench's cases of MBIST_RUN during and after a run stand as they
       are.
     - ``mbist``
   * - T10
     - Resets are not swept over every cycle of every crossing (restart
       handshake, underflow and frame-missing toggles, MBIST start and
       done).
     - medium
     - Partly covered. The sweep of each reset around a frame start stays,
       and the new reset-in-traffic runs add the pixel clock stopped across
       ``rst_n``.
     - ``resets`` and the new runs; the rest open
   * - T11
     - The plan said a frame may begin with chip select falling after
       ``rst_n`` rose, looser than the interface's rule.
     - medium
     - The plan now gives the interface's rule (chip select high at a link
       edge after the release).
     - ``spi_reset`` and the new chip-select cases
   * - T12
     - The first pixel that uses a CSC write and the pointer crossing
       latency are not given, so a check of either compares the RTL with
       itself.
     - medium
     - See the bench notes in the record for the form each check takes.
     - the CSC update runs; crossing latency open
   * - T13
     - No run makes MBIST see a miscompare.
     - none in the plan
     - MBIST runs with planted macro faults already exist.
     - ``make mbist-rtl`` and ``mbist-netlist`` (stuck and last-address
       faults in macros 1, 3, 4 and 6, each with its status word)
   * - T14
     - The ``dpll`` run's scan shift could leave shifted state on a
       netlist.
     - low
     - None needed so far.
     - gatesim on the synthesized and final netlists
