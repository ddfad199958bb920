Release 2.2: datapath repairs and the 1080p30 workload
======================================================

Release 2.2 repairs three rules of release 2.1's datapath and measures power
and IR drop at the activity of sustained 1080p30 4:2:0. The line buffers take
a byte mask at a line's last write, the resampler's line count leaves reset
saturated, and field 1 has no vsync when V_SYNC is 0. The revision is 5
(IDCODE 0x5DB80001, ID 0xDB05). Commit 3b1db7d builds it with ``make
signoff`` (run signoff-28), which gives SIGNOFF OPEN with 27 checks passed.
The mutant score and the core power goal stay open, every own check
passed, and ``make signoff`` ended with exit 0 after 2 h 17 min.

Defects and bench runs
----------------------

Each broke a rule of the plan, and each got a case in an existing bench
run, since the bench already has its twelve runs.

- A 4:2:0 line that ends inside a line buffer word wrote the whole word, so
  bytes past the line end took the same line's older samples instead of
  keeping the line before it. The resampler now registers a byte mask with
  the write data (``luma_byte_mask``, ``chroma_byte_mask``), for the
  line-end write and for the delayed write of a line that ends on pixel
  4a, and the SRAM wrapper drives it onto ``A_BM``. MBIST still writes whole
  words. Case ``short_lines_420`` in ``errors_420``.
- After a link soft reset that ended inside a 4:2:0 field, the first line
  without a sof counted as line 1 of a field, so the raster started a field
  that no sof began and underflowed three lines later. The line count now
  resets to its saturated value and produces no output line until a sof.
  Cases ``link_reset_420`` and ``link_reset_420_sof`` in ``resets``.
- With V_SYNC 0 the interlaced form of vsync covered the whole line in
  field 1. Field 1's vsync is now "after the start point and before the end
  point", which is empty when they coincide. Cases ``i_vsync0_rgb`` and
  ``i_vsync0_rgb_inv`` in ``i1080_rgb``.

On release 2.1's RTL the new cases fail as follows (bench of commit
a6467c9 and dda4fae on the RTL of 45091a6)::

    case short_lines_420, luma_after_short_line: field 0 line 3 pixel 10 is 0xffb7ff, expected 0xeb00ff
    case short_lines_420, chroma_after_short_chroma_line: field 1 line 6, 9 of pixels 3 to 17 differ from the model
    case link_reset_420: pix_de high in 96 of 1168 pixel cycles between the release of CTRL.link_reset and the next sof
    case link_reset_420: RESTARTS went from 1 to 3 across the link soft reset, expected one restart
    sync pins: vsync 1 where the raster gives inactive (SYNC_POL 0, field 1, h 0, line 6, ...)

On the repaired RTL every run passes, for example::

    case link_reset_420: DE low for 1168 pixel cycles and fifo_running 0 in 6 reads until the next sof, one restart, field 3 shown
    case i_vsync0_rgb: sync pins checked in 1152 pixel cycles of field 0 and 1296 of field 1, vsync expected in 0, V_SYNC 0, SYNC_POL 0

The reference model needed no change, since it already writes the line
buffers in place. The mutant draw is unchanged at 24 of 30, and the control
draw rose from 18 to 19 of 20: the case with the reset inside the sof packet
catches the resampler's line count without reset.

Workload
--------

The workload case of release 2.1 sent three fields of 8 active lines with
four blanking lines, and sign-off took the activity over the whole run,
set-up, lock and drain included. The datapath then had a pixel in 30.6% of
the link cycles, against 62.2% in sustained 1080p30 4:2:0. The case now
keeps the 1080p30 line and 24 active lines in a field of 25, and sign-off's
``[power]`` takes field 1 alone (``steady_from_ns`` 775,455 to
``steady_to_ns`` 1,516,205, 74,075 link cycles). Over that window the
monitor of ``tests/power/run.sh`` finds a pixel in 62.2% of the link cycles,
FIFO word reads in 20.9% of the pixel cycles and the raster running all the
time. The workload run grew from 1.5 to 3.1 ms of simulated time.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Commit
     - Result
   * - trial-27a
     - b826dea
     - Release 2.1's RTL with revision 5, at six threads. Stopped in routing
       (ODB-0373): setup repair swapped the inputs of an observation XOR
       onto a tap's dont-touch net. It also showed the flow timing a
       clk_link chain end through the scan-out mux to ``pix_data[1]``
       against clk_pix_fwd, 0.1 ns after the launch (-14.4 ns).
   * - trial-27b
     - 1739668
     - Observation cells made dont-touch. Stopped in the tree stage
       (RSZ-3006): ``repair_design`` will not buffer a net whose load is a
       dont-touch cell.
   * - trial-27c
     - 16f44f2
     - Repaired RTL, setup repair without pin swaps and gate clones, the
       old bench. Whole run: SIGNOFF FAIL on antenna (two Metal2 nets after
       three rounds, their diodes 130 um from the gates), crossings (no
       chain ended on an observation flop, so the ``scan_observe_*``
       pattern matched nothing) and the core power goal (27.14 mW).
       Timing, DRC, LVS, IR and every own check passed.
   * - signoff-27
     - cb68225
     - Whole run from a clean clone: SIGNOFF OPEN, 27 passed, open mutants
       (24 of 30, 19 of 20 control) and the core power goal (27.14 mW). The
       floorplan and scan check failed: the tree stage's legalizer had left
       the free tie of IDCODE bit 2 20.8 um from its load, against 20 um, as
       in trial-27c.
   * - signoff-28
     - 3b1db7d
     - Whole run from a clean clone: SIGNOFF OPEN, 27 passed, open mutants
       (24 of 30, 19 of 20 control) and the core power goal (27.14 mW).
       Every own check passed: xcheck on the RTL and the final netlist,
       ``scan-sim``, ``scan-gate`` (4,841 strobes at slow and fast equal the
       zero-delay run), the enable fault run (168 of 168 by 57 patterns) and
       its planted fault (2 bits at ``scan_observe_17``), MBIST on the RTL
       (5 of 5) and on the final netlist at slow and fast (2 of 2 each,
       10,420 cycles), the revision read (0x5DB80001, 0xDB05) and its bad
       case, the clock pin check and its bad case, ``check_top_layer`` and
       the floorplan and scan check (hop 241.5 um, 12 lockups, spare reach
       177.3 um, 8 of 8 tie pairs). ``runs/signoff.csv`` is its
       ``--record``.

The flow changes that followed, each seen to work on the run after it:

- ``constraints/hdbtrx.sdc`` in the flow mode bounds clk_link to clk_pix_fwd to
  the 40 ns scan period, because that path exists only through the
  scan-out mux, which shift times.
- ``flow/cts.tcl`` and ``flow/route.tcl`` run setup repair with
  ``-skip_pin_swap -skip_gate_cloning``, since both moves reconnect an
  observation XOR's inputs.
- ``flow/route.tcl`` takes the decap cells within 10 um of every violating
  gate out before each antenna round after detailed routing. On
  trial-27c's database one such round left no violation, and in signoff-28
  two rounds did (10 gates and 210 decaps, then 1 gate and 8 decaps).
- The scan-out crossing in ``signoff/hdbtrx.toml`` names no instance, since
  the order follows the placement.

Figures
-------

.. list-table:: signoff-26 (release 2.1) against signoff-28 (release 2.2)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - signoff-26
     - signoff-28
   * - Verdict
     - OPEN, 28 passed (mutants)
     - OPEN, 27 passed (mutants, core power goal)
   * - Setup, slow, func and mbist
     - +0.301 ns
     - +0.424 ns (PHY capture)
   * - Hold, fast, worst mode
     - +0.035 ns
     - +0.048 ns (shift and capture)
   * - Hold, fast, func and mbist
     - +0.035 ns
     - +0.085 ns
   * - Shift and capture setup (recovery from ``rst_n``)
     - +4.883 ns
     - +5.868 ns
   * - PHY capture setup / hold
     - +0.431 / +0.385 ns
     - +0.424 / +0.392 ns
   * - Chain 7 scan-in setup
     - +0.661 ns
     - +0.872 ns
   * - Pixel bus setup / hold
     - +2.696 / +0.140 ns
     - +3.098 / +0.203 ns
   * - Back-channel setup / hold
     - +0.581 / +0.225 ns
     - +0.577 / +0.226 ns
   * - SPI and synthesizer outputs setup / hold
     - +0.660 / +1.104 ns
     - +0.694 / +1.096 ns
   * - SPI inputs against their bound
     - +1.313 ns
     - +1.305 ns
   * - Link port skew (mbist, slow)
     - 0.285 ns
     - 0.291 ns
   * - Register clock pin slew, typical
     - 68.7 ps
     - 68.3 ps
   * - SRAM, gate and mux clock pins, typical
     - 130.9, 59.1, 105.3 ps
     - 85.2, 102.4, 100.3 ps
   * - Logic cells synthesized / placed
     - 29,787 / 38,271
     - 29,855 / 38,413
   * - Utilization (sign-off)
     - 53.5%
     - 53.6%
   * - Scan flops / lockups / longest hop
     - 4,289 / 19 / 238.7 um
     - 4,295 / 12 / 241.5 um
   * - Enable faults caught
     - 168 of 168 by 57 patterns
     - 168 of 168 by 57 patterns
   * - Coverage, lines / branches
     - 97.3% / 95.3%
     - 97.8% / 95.8%
   * - Mutants, all / control
     - 24 of 30 / 18 of 20
     - 24 of 30 / 19 of 20
   * - Power, pads included
     - 51.46 mW (earlier workload)
     - 76.49 mW
   * - Core power (goal 25.5 mW)
     - 17.99 mW (earlier workload)
     - 27.14 mW
   * - Static IR drop, VDD / VSS
     - 0.30% / 0.29% (earlier workload)
     - 0.43% / 0.46%
   * - DRC, LVS, antennas
     - clean
     - clean

Setup at slow is now led by the PHY capture into ``rx_data_reg[2]`` (+0.424
ns). Release 2.1's worst path, the scan-in of chain 5 from its PHY pin
(+0.301 ns), is gone with the new order, and the worst scan-in setup of any
chain is +0.555 ns. The worst hold at fast moved from the resampler to the
pixel count's synchronizer in shift and capture and rose to +0.048 ns, and
func and mbist have +0.085 ns. The pixel bus has 402 ps more setup, with
``pix_de`` as its worst path instead of release 2.1's ``pix_rgb[1]`` and its
shift hold delay cell, and the scan-in of chain 7 211 ps more, into a new
first flop (``term_oldest[1]``).

Power and IR drop
-----------------

The power rows of the two runs rest on different workloads, so they are not
a change of the design. At the new activity the pads draw 49.3 mW instead
of 33.5 mW, since the raster and the pixel bus run all through the window, and
the core 27.1 mW instead of 18.0 mW. The clock gates now open far more
often, so the clock and register power of the datapath units rose most
(``build/power/units.txt``, mW):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - signoff-26
     - signoff-28
   * - horizontal_filter
     - 2.680
     - 5.393
   * - chroma_resampler
     - 2.291
     - 4.336
   * - color_converter
     - 1.988
     - 3.428
   * - fifo_write_side
     - 1.592
     - 2.212
   * - dpll
     - 1.294
     - 1.268
   * - regfile
     - 1.153
     - 1.144
   * - clock trunk
     - 1.079
     - 1.421
   * - link_rx
     - 0.967
     - 1.180
   * - scan_observe
     - 0.102
     - 0.098
   * - other units
     - 4.840
     - 6.542
   * - core, by unit
     - 17.986
     - 27.022

The core misses the project's power goal of 25.5 mW, which release 2.0 set
15% below release 1.2's 30.1 mW on the workload of that time. Release 1.2
was not measured on the new workload, so the goal stays as it was and the
miss stands in ``signoff/pending`` with its figure. The IR drop is
0.43% on VDD and 0.46% on VSS against the limit of 1.6% at this power.

Not run or not checked
----------------------

- ``signoff run --release`` was not run on signoff-28's build, so no
  record check compared ``runs/signoff.csv`` in this release.
- Release 1.2 and 2.1 were not measured on the new workload.
- The clock gate report (``make gate-shares``) still counts the enables
  over the whole workload run, not the window.
- No stuck-at ATPG ran on release 2.2's netlist.
