Release 2.1: test closure
=========================

Release 2.1 keeps the function, pinout, floorplan and clock gating of
release 2.0 and closes its test gaps. Scan now observes every clock gate
enable, capture patterns are aimed at the enables and a fault run shows each
stuck enable caught, the gates', SRAMs' and FIFO read clock mux's clock pins
are held to 150 ps at typical, and the revision is 4 (IDCODE 0x4DB80001, ID
0xDB04). The lock no longer limits the top routing layer, and the main bench
is no longer locked. Commit bf52e3b builds it with ``make signoff``
(run signoff-26). It signs off OPEN on the mutant row alone, and every
own check of the run passed (``make signoff`` exit 0): xcheck on the RTL
and the final netlist, ``scan-sim``, ``scan-gate`` (4,841 strobes at slow
and fast equal the zero-delay run), the enable fault run and its planted
fault, MBIST on the RTL (5 of 5) and on the final netlist at slow and fast
(2 of 2 each, 10,420 cycles), the revision read (0x4DB80001, 0xDB04) and
its bad case, the clock pin check and its bad case, ``check_top_layer``
and the floorplan and scan check (hop 238.7 um, 19 lockups, spare reach
175.9 um, 8 of 8 tie pairs).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Commit
     - Result
   * - trial-23a
     - c6b240d
     - Routed with observation XOR trees inserted at the floorplan stage.
       Stopped in the hand-off views: Yosys would not read a netlist in
       which an observation cell and its net had the same name. Its clock
       report found ``u_fifo_ram2`` A_CLK at 245 ps at typical, 456 um from
       its leaf buffer, which led to the SRAM reach rule.
   * - trial-23b
     - 0fe75f4
     - Whole run, SIGNOFF FAIL on antenna (one net at a ratio of 219 against
       200) and clocks (port skew: ``write_word[89]``, the first flop of a
       chain and behind the FIFO packing gate, 1.32 ns after the link mean).
       Its own enable fault run caught 158 of 168: routing repair had put a
       buffer between the fork and the enable pin of five gates. Gatesim
       passed 24 of 24 with the new bench, and the clock pins were within
       90 ps.
   * - signoff-24
     - 90f3340
     - Stopped in routing (ODB-0373): antenna repair tried to put a diode
       on a tap net marked dont-touch.
   * - signoff-25
     - c0f8e3f
     - Whole run. Every check passed but crossings: a chain now ended on an
       observation flop at the top level, which the scan-out entry did not
       name.
   * - signoff-26
     - bf52e3b
     - Whole run from a clean clone: SIGNOFF OPEN, 28 passed, open only
       mutants (24 of 30, 18 of 20 control). Figures equal signoff-25's
       except the bench's simulation time. runs/signoff.csv written by
       ``--record``.
   * - release-9
     - bf52e3b
     - ``signoff run --release`` on signoff-26's build: SIGNOFF FAIL, 29
       passed, failed mutants only (a release allows no open item, and
       counts the main bench alone: 24 of 30). Record 18 of 18.

Observation of the clock gate enables
-------------------------------------

The first design put an XOR tree of four enables into each observation flop
at the floorplan stage. It cost few cells, but the tree pulled each enable
net to a point between four gates. Routing repair then buffered the long
enable nets, and for five gates (the converter's scaled and clamp stages,
the resampler's stage 5, the DPLL offset and the FIFO front word) it put
the enable pin on a buffered branch of its own. The fault run forces the
net on the gate's enable pin, so those ten faults reached no observation
flop (trial-23b)::

    u_core.u_color_converter.u_scaled_gate.u_cell stuck-at-0: not caught (no observation flop), and not listed
    enable_faults: 158 of 168 stuck enables caught by 57 patterns, 156 of them at their observation flop

The observation cells now go in after global placement. Each gate gets a
tap buffer beside it that drives its enable pin and its observation cell,
on a net marked dont-touch until antenna repair, and the groups of four
follow a nearest-neighbour path through the gates of one clock net. On the
placed netlist the fault run then caught all 168 at their observation
flops.

The groups and the place of each observation flop on its chain (place 0 is
the first flop after the scan-in pin), made from ``reports/scan_observe.txt``
and the hand-off chain definitions of signoff-26:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Flop
     - Clock net
     - Chain, place
     - Gates (``u_core.``, ``.u_cell`` left out)
   * - ``scan_observe_1``
     - link
     - 0, 165 of 536
     - u_link_rx.u_ts_shift_gate, u_link_rx.u_ts_count_gate, u_dpll.u_pd_gate, u_dpll.u_phase_gate
   * - ``scan_observe_2``
     - link
     - 0, 186 of 536
     - u_dpll.u_offset_gate, u_dpll.u_error_gate, u_dpll.u_decide_gate, u_dpll.u_sum_gate
   * - ``scan_observe_3``
     - link
     - 0, 477 of 536
     - u_dpll.u_delta_gate, u_dpll.u_limit_gate, u_dpll.u_integrator_gate, u_dpll.u_word_gate
   * - ``scan_observe_4``
     - link
     - 0, 466 of 536
     - u_regfile.g_setting[32].u_clock_gate, u_regfile.g_setting[33].u_clock_gate, u_regfile.g_setting[31].u_clock_gate, u_regfile.g_setting[34].u_clock_gate
   * - ``scan_observe_5``
     - link
     - 1, 220 of 536
     - u_regfile.g_setting[30].u_clock_gate, u_regfile.g_setting[35].u_clock_gate, u_regfile.g_setting[36].u_clock_gate, u_regfile.g_setting[6].u_clock_gate
   * - ``scan_observe_6``
     - link
     - 1, 235 of 536
     - u_regfile.g_setting[4].u_clock_gate, u_regfile.g_setting[5].u_clock_gate, u_regfile.g_setting[17].u_clock_gate, u_regfile.g_setting[10].u_clock_gate
   * - ``scan_observe_7``
     - link
     - 2, 252 of 536
     - u_regfile.g_setting[13].u_clock_gate, u_regfile.g_setting[11].u_clock_gate, u_regfile.g_setting[28].u_clock_gate, u_regfile.g_setting[27].u_clock_gate
   * - ``scan_observe_8``
     - link
     - 2, 244 of 536
     - u_regfile.g_setting[26].u_clock_gate, u_regfile.g_setting[23].u_clock_gate, u_regfile.g_setting[22].u_clock_gate, u_regfile.g_setting[19].u_clock_gate
   * - ``scan_observe_9``
     - link
     - 2, 226 of 536
     - u_regfile.g_setting[20].u_clock_gate, u_regfile.g_setting[25].u_clock_gate, u_regfile.g_setting[24].u_clock_gate, u_regfile.g_setting[18].u_clock_gate
   * - ``scan_observe_10``
     - link
     - 2, 270 of 536
     - u_regfile.g_setting[21].u_clock_gate, u_regfile.g_setting[29].u_clock_gate, u_regfile.g_setting[2].u_clock_gate, u_regfile.g_setting[0].u_clock_gate
   * - ``scan_observe_11``
     - link
     - 2, 338 of 536
     - u_regfile.g_setting[8].u_clock_gate, u_regfile.g_setting[3].u_clock_gate, u_regfile.g_setting[9].u_clock_gate, u_regfile.g_setting[1].u_clock_gate
   * - ``scan_observe_12``
     - link
     - 1, 131 of 536
     - u_regfile.g_setting[7].u_clock_gate, u_regfile.g_setting[16].u_clock_gate, u_regfile.g_setting[14].u_clock_gate, u_regfile.g_setting[15].u_clock_gate
   * - ``scan_observe_13``
     - link
     - 3, 373 of 536
     - u_regfile.g_setting[12].u_clock_gate, u_chroma_resampler.u_chroma_pack_gate, u_chroma_resampler.u_stage1_gate, u_chroma_resampler.u_line_gate
   * - ``scan_observe_14``
     - link
     - 4, 103 of 536
     - u_chroma_resampler.u_drain_gate, u_chroma_resampler.u_pixel_gate, u_chroma_resampler.u_address_gate, u_lb_chroma2.u_read_data_gate
   * - ``scan_observe_15``
     - link
     - 5, 448 of 536
     - u_lb_chroma0.u_read_data_gate, u_lb_chroma1.u_read_data_gate, u_chroma_resampler.u_hold_gate, u_chroma_resampler.u_stage6_gate
   * - ``scan_observe_16``
     - link
     - 5, 440 of 536
     - u_chroma_resampler.u_stage5_gate, u_chroma_resampler.u_stage4_gate, u_lb_luma.u_read_data_gate, u_horizontal_filter.u_tap_gate
   * - ``scan_observe_17``
     - link
     - 5, 263 of 536
     - u_horizontal_filter.u_product_gate, u_horizontal_filter.u_sum_gate, u_horizontal_filter.u_output_gate, u_color_converter.u_centered_gate
   * - ``scan_observe_18``
     - link
     - 5, 289 of 536
     - u_color_converter.u_product_gate, u_color_converter.u_scaled_gate, u_color_converter.u_matrix_gate, u_color_converter.u_clamp_gate
   * - ``scan_observe_19``
     - link
     - 4, 188 of 536
     - u_horizontal_filter.u_window_gate, u_chroma_resampler.u_output_gate, u_chroma_resampler.u_stage3_gate, u_chroma_resampler.u_write_data_gate
   * - ``scan_observe_20``
     - link
     - 7, 536 of 537
     - u_chroma_resampler.u_stage2_gate, u_elastic_fifo.u_write_side.u_packing_gate, u_mbist.u_bist_gate
   * - ``scan_observe_21``
     - pixel
     - 6, 287 of 536
     - u_elastic_fifo.u_read_side.u_back_gate, u_elastic_fifo.u_read_side.u_front_gate
   * - ``scan_observe_22``
     - FIFO read
     - 6, 382 of 536
     - u_fifo_ram0.u_read_data_gate, u_fifo_ram1.u_read_data_gate, u_fifo_ram2.u_read_data_gate

The flops add 22 scan flops, 62 XOR gates, 106 buffers (84 taps) and 22 tie
cells, 3,226 um2 or 0.7% of the cell area. The chains are 536 or 537 flops
long (533 or 534 in release 2.0), with 19 lockup latches (27) and a longest
hop of 238.7 um (240.1).

Enable faults
-------------

``make enable-faults`` on the final netlist of signoff-26 built 41 targeted
patterns and 16 random ones, each of 537 shift cycles and one capture. Of
the targets, all but two were found by exhaustive or random search over
their cone; the converter's matrix gate stuck at 1 and the timestamp count
gate stuck at 0 needed Yosys's SAT solver. 477 strobe bits follow the SRAM
contents and were masked. The first four patterns gave the same 2,152
strobes in Icarus as in Verilator.

.. code-block:: text

    enable_faults: 168 of 168 stuck enables caught by 57 patterns, 168 of them at their observation flop
    ENABLE FAULTS PASS

``make enable-faults-bad`` tied the resampler pack gate's enable low at its
driver in a copy of the netlist, and the capture differed from the good
netlist's at the unloads of its observation flop:

.. code-block:: text

    enable_faults: u_core.u_chroma_resampler.u_chroma_pack_gate.u_cell tied to 0 at its driver: 3 strobe bits differ from the good netlist, 3 of them unloads of scan_observe_13

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (signoff-22)
     - Release 2.1 (signoff-26)
   * - Stuck enables caught by capture
     - none (gates open in capture, no observation)
     - 168 of 168, all at their observation flop
   * - Faults listed as not caught
     - all 168, as untested
     - none
   * - Capture patterns in the fault run
     - 8 random (``make scan-gate``)
     - 57 (41 targeted, 16 random)

Chain starts
------------

The first flop of each chain is a port register of its scan-in pin, so its
clock must arrive within 0.5 ns of the link mean. In trial-23b the scan order
began chain 3 on ``write_word[89]``, behind the FIFO packing gate, whose
branch the tree had built with a long wire from the gate to its subtree and
whose CLK pin had the new nearer buffer copy::

    fail port_skew/func/slow_1p08V_125C/clk_link: 1.3188 ns (at most 0.5),
      u_core.u_elastic_fifo.u_write_side.write_word[89]$_DFFE_PN0P_/CLK at 3.524, mean 2.205

``flow/scan_order.py`` now turns a chain's first run of one domain round
where the chain starts behind a clock gate, up to the nearest flop on a free
clock, if the hops and balance stay within their limits. Only 1,141 of the
4,289 scan flops are on free clocks. In the final order chains 3 and 5 were
turned round (12 and 28 flops), and chain 7 still starts on
``u_color_converter.scaled[40]``, behind a gate, since no free flop lies
within its first run.

Port skew of the link registers came to 0.277 ns in func at slow (0.352
in release 2.0) and 0.797 ns in shift and capture (0.352), against 0.5 and
1.2 ns. The worst in shift is ``u_elastic_fifo.u_write_side.last_pixel[3]``,
the last flop of chain 6, behind the FIFO write side's gate.

Clock pins
----------

The clock report at typical (``reports/clock_func_typ.rpt``, OpenROAD's
extraction) now lists the worst pin of each kind, and ``make
clock-pin-check`` holds them to 150 ps. The release 2.0 figures for gates
and SRAMs were read once with OpenSTA on signoff-22's typical parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock pins at typical
     - Release 2.0 (signoff-22)
     - Release 2.1 (signoff-26)
     - Worst pin in release 2.1
   * - Registers (sign-off's own check)
     - 101.2 ps
     - 68.7 ps
     - ``u_chroma_resampler.stage5[26]``
   * - Registers (clock report)
     - not in the report
     - 69.6 ps, 4,469 pins
     - the same
   * - SRAM clock pins
     - 148.6 ps
     - 130.9 ps, 20 pins
     - ``u_fifo_ram1`` A_CLK
   * - Clock gates
     - 157.4 ps (``u_chroma_pack_gate``)
     - 59.1 ps, 84 pins
     - ``u_lb_chroma1.u_read_data_gate``
   * - FIFO read clock mux inputs
     - not measured
     - 105.3 ps, 2 pins
     - ``u_fifo_rclk_mux`` A0

The tree stage gave 96 clock pins a nearer buffer copy (the log counts 259
sinks under 96 copies), where release 2.0's gave 214 under 65.

Power
-----

Sign-off measured 17.99 mW of core power on the workload, 0.59 mW more
than release 2.0's 17.39 mW and under the goal of 25.5 mW. The rise is
almost all clock tree: the clock kind went from 8.90 to 9.43 mW and the
tree from 1,627 to 1,694 cells, since the gates and SRAM clock pins now get
nearer buffer copies like the registers. The 22 observation flops with
their XOR, tap and tie cells draw 0.10 mW, mostly in their clock pins,
because they are clocked in every cycle. ``make power-units`` (with
``flow/power_units.tcl`` now counting ``scan_observe_*`` as a unit of its
own) gives, in mW:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - 2.0 clock
     - 2.1 clock
     - 2.0 total
     - 2.1 total
   * - horizontal_filter
     - 0.939
     - 1.025
     - 2.595
     - 2.680
   * - chroma_resampler
     - 1.148
     - 1.274
     - 2.140
     - 2.291
   * - color_converter
     - 0.606
     - 0.787
     - 1.806
     - 1.988
   * - fifo_write_side
     - 0.841
     - 0.961
     - 1.480
     - 1.592
   * - dpll
     - 0.665
     - 0.775
     - 1.170
     - 1.294
   * - regfile
     - 0.682
     - 0.744
     - 1.061
     - 1.153
   * - clock trunk
     - 1.200
     - 1.079
     - 1.200
     - 1.079
   * - link_rx
     - 0.622
     - 0.478
     - 1.113
     - 0.967
   * - scan_observe
     - none
     - 0.023
     - none
     - 0.102
   * - other units
     - 2.194
     - 2.288
     - 4.828
     - 4.840
   * - core
     - 8.897
     - 9.434
     - 17.393
     - 17.986

By kind the core went from 8.90 to 9.43 mW in the clock tree, 6.27 to 6.33
mW in the registers, 1.85 to 1.85 mW in logic and 0.38 to 0.38 mW in the
macros. The pads stay at 33.48 mW.

Timing
------

Every path meets in every mode and at every corner. Worst slack by kind,
mode and corner from sign-off (ns):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Corner
     - Release 2.0 (signoff-22)
     - Release 2.1 (signoff-26)
   * - setup, func
     - slow
     - +0.337
     - +0.301
   * - setup, mbist
     - slow
     - +0.226
     - +0.301
   * - setup, shift and capture
     - slow
     - +5.472
     - +4.883
   * - hold, func and mbist
     - fast
     - +0.091
     - +0.035
   * - hold, func and mbist
     - typical
     - +0.179
     - +0.102
   * - hold, func and mbist
     - slow
     - +0.300
     - +0.210
   * - hold, shift and capture
     - fast
     - +0.050
     - +0.035
   * - recovery, func
     - slow
     - +5.080
     - +5.485
   * - removal, func
     - fast
     - +0.150
     - +0.183

Port figures from sign-off's per-endpoint tables (``make port-figures``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - signoff-22
     - signoff-26
     - Change
   * - PHY capture setup, slow
     - +0.377
     - +0.431
     - +54 ps
   * - PHY capture hold, fast
     - +0.404
     - +0.385
     - -18 ps
   * - Chain 7 scan-in setup, slow
     - +0.668
     - +0.661
     - -7 ps
   * - Chain 7 scan-in hold, shift, fast
     - +0.324
     - +0.346
     - +22 ps
   * - Scan-in setup, every chain, slow
     - +0.337
     - +0.301
     - -37 ps
   * - Back-channel setup, slow
     - +0.474
     - +0.581
     - +107 ps
   * - Back-channel hold, fast
     - +0.239
     - +0.225
     - -15 ps
   * - Pixel bus setup, slow
     - +3.082
     - +2.696
     - -386 ps
   * - Pixel bus hold, fast
     - +0.169
     - +0.140
     - -30 ps
   * - SPI and synthesizer outputs setup, slow
     - +0.709
     - +0.660
     - -49 ps
   * - Synthesizer outputs setup, slow
     - +0.818
     - +0.676
     - -142 ps
   * - SPI and synthesizer outputs hold, fast
     - +1.058
     - +1.104
     - +46 ps
   * - SPI inputs setup, slow
     - +1.382
     - +1.313
     - -69 ps

The PHY capture (+0.431 ns) and the scan-in of chain 7 (+0.661 ns) keep
more than the +0.2 ns that the release asks for. Each figure that fell by
more than 20 ps, read from the paths with OpenSTA on sign-off's parasitics:

- Worst hold in func and mbist at fast, +0.091 to +0.035 ns:
  ``u_chroma_resampler.stage3[15]`` to ``stage4[15]``, a flop straight into
  the next, where the capture clock arrives 103 ps after the launch clock
  (1.162 against 1.060 ns). The two registers hang on different gated
  subtrees, and stage 4's register sits under a nearer leaf copy of the
  tree stage. In release 2.0 the worst was a write enable into the chroma
  line buffer at +0.091. The same path is the worst in shift and capture
  (+0.050 to +0.035).
- Scan-in setup of every chain, +0.337 to +0.301 ns: chain 5 now starts on
  ``u_lb_chroma1.read_done``, the free-clock flop that the new chain-start
  rule turned to the front of the chain (its first 28 flops turned round).
- Pixel bus setup, +3.082 to +2.696 ns: ``pix_rgb[1]`` to ``pix_data[1]``.
  ``pix_data[1]`` is also the scan-out of chain 1, and the shift-mode hold
  repair put a delay cell (``hold13345``, 0.63 ns at slow) on
  ``pix_rgb[1]``'s output ahead of both the scan-out mux and the next
  flop's scan input.
- Pixel bus hold, +0.169 to +0.140 ns: ``pix_rgb[23]`` to ``pix_data[23]``,
  whose clock arrives at 0.918 ns at fast, against 0.953 ns for release
  2.0's worst register ``pix_rgb[20]``.
- SPI and synthesizer outputs and SPI inputs: sign-off counts these budgets
  from a register at the link tree's mean arrival, which is now
  ``u_chroma_resampler.fetch1[4]`` at 12.37 ns (release 2.0:
  ``u_lb_chroma0.rdata[26]`` at 12.41 ns), 40 ps earlier. ``syn_sclk``'s
  register clocks 40 ps later (2.26 against 2.22 ns) and its output buffer
  and pad take 60 ps more, so its setup fell by 142 ps. ``spi_miso`` is now
  worst from ``spi_miso_enable`` (arrival at the pad 7.41 ns against 7.40),
  and ``spi_cs_n`` loses the 40 ps of the reference and 20 ps in its hold
  delay chain.

Mutants
-------

The bench work has its own record (``runs/2026-12-26-bench-mutants.rst``).
The main bench alone catches 24 of 30 mutants in the all group and 18 of 20
in control, against 23 and 18 in release-8. Three attempts aimed at the six
survivors caught none of them, and each survivor's reason is listed there
and in ``signoff/pending``. The mutant row stays open with that figure.

Stuck-at coverage
-----------------

Fault (``fault-dft`` 0.9.4) ran once on release 2.0's final netlist and
reported 80.71% of 213,610 uncollapsed pin faults after 30 random patterns,
in 69 minutes on four cores (``runs/2026-12-26-stuck-at-fault.rst``). This
is a random-pattern fault simulation figure, not an ATPG test coverage. It
was not repeated on release 2.1's netlist within the attempt's two hours of
machine time.

Not run or not checked
----------------------

- Stuck-at coverage of the logic beyond the enables: no ATPG tool, and
  Fault's random-pattern figure is of release 2.0's netlist.
- A fault inside a clock gate cell, and the observation cells' own faults
  beyond what the shift test and the captures reach.
- Gate-level MBIST with ``bist_mode`` dropped at offsets across a link
  period (review row T8).
- Resets swept over every cycle of every crossing (review row T10).
- The mutant bar: 24 of 30, the open row.
