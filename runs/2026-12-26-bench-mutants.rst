Mutants on the main bench alone
===============================

A release counts ``tb/hdbtrx_tb.sv`` and its twelve runs alone, and the
command allows no more than twelve runs. The converter settings test of
``tests/csc_update`` therefore became the last phase of ``ycc444``, and the
new checks went into existing runs as further phases. Nothing was removed
from the earlier phases, and each phase now has its own watchdog.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Run
     - New phase
     - Shown failing on
   * - ``ycc444``
     - every CSC coefficient and offset bit flipped and restored in YCbCr
       4:4:4 traffic, and RGB against YCbCr, each frame against the
       converter's arithmetic
     - mutant 9 (``matrix_next`` in the copy compare), at CSC_M02 bit 8
   * - ``dpll``
     - STATUS.fifo_running and back-channel bit 1 stay 1 after the pixel
       clock stops, at every line written, until the overflow
     - a fifo_running that falls with pix_clock_stopped
   * - ``dpll``
     - the pixel clock stopped while the raster waits, and the first field
       written meanwhile shown pixel for pixel when it returns. The read side
       then fetches its first two words back to back
     - the pixel clock inverted into ``u_fifo_rclk_mux``, which every
       earlier run passes
   * - ``spi_reset``
     - ``spi_cs_n`` high across only the last link edge before ``rst_n``
       rises (not decoded), only the first edge after it, in the same link
       cycle as ``rst_n``, and only the second (both decoded at once)
     - a third chip-select stage, and a ``cs_seen_high`` that misses the
       first edge after the release
   * - ``resets``
     - ``rst_n`` in traffic with the pixel clock stopped across it and across
       the release of both soft resets: reset values, STATUS 0x0014 and FILL
       0 before the clock returns, then two fields shown
     - a pix_side_in_reset taken from CTRL.pix_reset
   * - ``mbist``
     - a run cut by ``rst_n`` leaves MBIST_STATUS at 0, and the next run
       passes
     - a sequencer ``running`` flag without reset

The faults in the third column other than mutant 9 were made by hand in a
copy of the RTL outside the repository, each selected by a plusarg. The
unchanged RTL passes every run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - function-13 (locked bench)
     - function-14 (main bench alone)
   * - bench
     - not run on the RTL
     - 12 runs pass, 20.6 s of simulation (``resets`` 4.8 s and ``ycc444``
       3.9 s the longest)
   * - coverage, lines and branches
     - not run
     - 97.3%, 95.3%
   * - mutants, all
     - 23 of 30 (77%)
     - 24 of 30 (80%, bar 85%)
   * - mutants, control
     - 18 of 20
     - 18 of 20

Both drew the mutants of function-12, since only the revision constants
changed in the RTL. From function-14::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    note: survivor 24 (all): rtl/clock_mux.sv:9: u_core.u_dpll.g_count_sync[0].u_sync.clk inverted at pin A1 of u_core.u_fifo_rclk_mux.u_mux

Survivors
---------

Three attempts aimed at them: ``rst_n`` with the pixel clock stopped (2 and
15), MBIST cut by ``rst_n`` (28) and back-to-back FIFO reads after a clock
stop (24). None of them fails on its mutant, for these reasons:

- 0 and 23, the filter's output gate and the MBIST gate enabled all the
  time: the registers below them then load a value equal to the one they
  hold, or one that nothing reads, so only power changes.
- 2, bit 3 of the write pointer's synchronizer without reset: the pixel
  reset is released on the second pixel edge, and those two edges also
  flush the stage. During a pixel soft reset the stage follows the pointer.
  The read side's first flush sample then differs only when the write
  pointer is exactly 15, which moves the restart acknowledge by one pixel
  cycle. The specification does not fix the length of that handshake.
- 15, the pixel count without reset: ``count_gray`` is still reset, and the
  DPLL uses the count only against an offset that it loads after every
  pixel reset.
- 24 is the link clock input of the FIFO read clock mux, which only MBIST
  uses, and not the pixel clock input as the release 2.0 record says. March
  C- on fault-free memories with a solid background reads the same value in
  consecutive reads, so read data half a cycle early is not seen.
- 28, ``check_expect`` without reset: it shifts in the same cycles as
  ``check_valid``, so both of its stages are loaded before any compare.

The control group keeps its two survivors, ``tap_sol`` and the resampler's
``line_index`` without reset.

Not run here: gatesim on netlists synthesized with this bench.
