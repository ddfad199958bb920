Closure of scan hold, SRAM pins and clock slew
==============================================

Run signoff-2 left three classes open besides the mutants and the ``tool:``
row: hold in shift and capture, SRAM pins over their electrical limits and
one clock pin over its slew limit. This record gives the cause and the fix of
each. The figures after the fix come from run signoff-3 (commit 6b1ae16),
whose record is ``runs/2026-12-24-third-signoff.rst``.

Scan-mode hold
--------------

The flow repairs shift hold in its own pass at the tree and at the route
stage, after ``read_sdc constraints/shift.sdc``. OpenSTA's ``read_sdc`` adds
to the constraints already loaded, so the function's exceptions from
``flow.sdc`` stayed in place: the SPI inputs kept their one-period bound and
no hold check, and the crossings between ``clk_link`` and ``clk_pix`` kept
theirs. The pass therefore never saw the paths that sign-off failed. Loading
the route database with both files showed it::

    report_checks -path_delay min -from [get_ports spi_mosi]
    No paths found.

With the exceptions lifted first (``unset_path_exceptions``), the same
session gave -2.19 ns on ``spi_mosi`` and -0.41 ns on the FIFO's
``read_running`` synchronizer. Lifting only the SPI hold exception was not
enough. The SPI bound of 10 ns stayed and its setup already failed against
the 10 ns scan input delay, and hold repair leaves such a path alone, so the
inputs still had no delay cell after the tree stage (-2.20 ns). The procedure
``read_shift_constraints`` in ``flow/setup.tcl`` now removes both exceptions
on the SPI inputs and both on each crossing pair, reads the shift
constraints and stops the stage if ``spi_mosi`` still has no hold path.

The crossings are timed as synchronous in both scan modes, as the
specification has the tester drive both clocks from one source, so no timing
exception is needed in shift or capture. The repair puts delay cells on the
50 synchronizer inputs and the three SPI inputs. Their functional bound in
``func`` and ``mbist`` is unchanged.

The first clean run of this fix stopped at the tree stage with ``DPL-0036``.
Hold repair puts the first delay cell of an input at its driver, the SPI
pad's core pin, which lies under the FIFO block, about 250 um from the
nearest row and beyond the legalizer's default reach. The procedure
``legalize`` moves cells outside the core to its edge and calls
``detailed_placement -max_displacement {1000 500}``. The first SPI delay cell
then sat about 400 um from its pad.

The SPI inputs now miss their functional bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan hold met everywhere in signoff-3, but the delay that gives the SPI
inputs their scan hold breaks their own 10 ns bound in ``func`` and
``mbist``::

    fail setup/func/slow_1p08V_125C: -0.9715 ns (at least 0), spi_sck to
        u_core.u_spi_target.u_sck_sync.stage_reg[0]$_DFF_PN0_/D; 3 of 9334 endpoints miss

The two requirements leave no room at the slow corner. Scan hold needs the
fastest (rising) path from the pin to reach the synchronizer after its
2.60 ns of clock insertion, which took four delay gates (2.94 ns, +0.54 ns of
hold slack). The bound counts the 4 ns input delay from the mean link clock
arrival (2.48 ns) and then the slowest path, where the pad's core pin falls
in 0.98 ns into the 158 fF wire to that first delay gate, and the gates add
2.9 ns. The arrival is 10.61 ns against 9.64 ns. Even with the hold met
exactly, the ratio of about 1.4 between the slow and the fast path through
the pad and the gates leaves about -0.2 ns. A fix has to shorten the wire
from the pads (the SPI input pads moved west of the FIFO block, which
changes the pinout) or clock the three synchronizers earlier, within the
0.5 ns that the port skew rule allows, and then trim the delay. Neither was
tried in this session, so the item stays in ``signoff/pending``.

SRAM pins
---------

In signoff-2, 7 SRAM inputs were over their 0.5952 ns slew limit and 4 read
data outputs over 64 fF, all at the slow corner. Reading the nets on that
layout showed the cause. The worst pin, ``u_lb_chroma1`` ``A_BIST_MEN``, was
driven by a repair buffer (``buf_4``) 74 um away, but that buffer also drove
a 490 um net to the other line buffers (0.375 pF), so the pin saw 0.81 ns.
The placement stage had given that net a pin buffer, and the later repairs
rebuffered it. The read-data nets ran 250 to 300 um from the macro to their
flops (``fifo_ram2`` ``B_DOUT[17]``, 271 um, 69.4 fF).

The first fix tried was an ECO stage on the routed database: extract, buffer
every SRAM pin over 90% of its limit (23 pins on that layout), legalize the
new cells alone and route again. The router could not read back the routed
database. It stopped on 49 nets with ``DRT-1010`` (non-orthogonal wire),
paths that it had written itself with an extended end point at off-grid
macro and pad pins. With the wires of all 1,629 such nets removed, it routed
the whole design again and ended with ``DRT-0206`` (checkConnectivity) on
3,726 nets. That stage was dropped.

The fix now sits in ``flow/route.tcl`` after the last repair and before the
antenna pass and detailed routing. Every SRAM signal pin whose net reaches
more than 100 um (``sram_buffer_reach``) from it gets a ``buf_4`` at the pin
edge. One buffer serves all pins of a macro on one input net, and each read
data pin gets its own. This placed 133 buffers on the development build (a
largest move of 15.9 um in legalization) and 134 in signoff-3.

Clock pin slew
--------------

The clock pin of ``u_raster_gen`` ``pix_rgb[18]`` read 243.6 ps at the
typical corner against 150 ps. The tree builder had hung that register
straight on a level-4 net of ``clk_pix`` whose driver sat 1,070 um away,
with four leaf buffers beyond it. By the placement estimate its slew was
0.757 ns at slow, while every other clock pin stayed under 0.27 ns. The tree
stage now gives each clock pin over 0.3 ns (``clock_sink_slew``) a copy of its
tree buffer beside it. In the development build and in signoff-3 that was this register and
the ``pix_clk_out`` pad (0.305 ns).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-2
     - signoff-3
   * - Hold in shift and capture, slow / fast
     - -1.801 / -0.853 ns
     - +0.287 / +0.102 ns
   * - SRAM inputs over 0.5952 ns
     - 7 (worst 0.810 ns)
     - 0
   * - SRAM read-data outputs over 64 fF
     - 4 (worst 69.4 fF)
     - 0
   * - Worst clock pin slew at typical
     - 243.6 ps
     - 112.6 ps
   * - Setup in func at slow
     - +0.086 ns (PHY receive)
     - -0.971 ns (SPI inputs), PHY receive +0.099 ns
   * - Placed cells
     - 36,641
     - 36,942

The routing row
---------------

The routing check of signoff 1.6d was run again on the signoff-2 layout
(``signoff run --only routing``). It still counts the 68 signal pads'
connections to their bond pads on TopMetal2::

    fail top_layer: 68 nets above Metal5: bist_mode on TopMetal2 at 2200.000 105.000 um, ...

so the ``tool:`` row stays and ``flow/check_top_layer.tcl`` still stands in.
