HORIZONTAL_TAPS from the first synthesis
========================================

We synthesized the whole chip three times with the flow's own script
(``flow/synth.tcl``, area-mapping ABC script, slow corner), changing only the
default of ``HORIZONTAL_TAPS`` in ``hdbtrx_core``. The count is the one that
sign-off's size check uses: logic cells without ABC's buffers, pads and
macros.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Cells with buffers
     - Flops
     - Cell area (um2)
   * - 4
     - 26,849
     - 33,628
     - 4,062
     - 417,125
   * - 6
     - 28,301
     - 35,466
     - 4,192
     - 437,111
   * - 8
     - 29,741
     - 37,309
     - 4,322
     - 457,522

Eight taps come nearest the planned 32,000 cells, so the chip is built with
``HORIZONTAL_TAPS = 8`` and the reset coefficients are the 8-tap set. The count
stays 7% short of the plan with the parameter at its limit. Most of the gap is
the horizontal filter itself: one multiplier set serves Cb and Cr on alternate
pixels, so the filter is about 5,400 cells at 8 taps where the plan estimated
7,000 at 6. The color converter (9,300 cells) and the FIFO (2,200) come out
above their estimates. Nothing was added or removed to reach the plan's figure.
