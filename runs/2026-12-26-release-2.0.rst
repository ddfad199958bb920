Release 2.0: clock gating in a new build
========================================

Release 2.0 keeps the function of release 1.2 and cuts the core's power on
the workload run by clock gating. Release 1.2 spent 16.16 of its 30.08 mW of
core power in the clock tree and 11.66 mW in the registers' own clock pins,
while the datapath has a pixel in only 30.6% of the workload's link cycles
(``doc/plan.rst``, Power). The gates need new cells and new subtrees, so 2.0
is a new build from the RTL with the floorplan, pads, pin order, macro
placement and power grid of release 1.x. The flow now makes the spare
clusters, decap cells and revision ties that release 1.1 added by ECO. The
runs of this record:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Run
     - Commit
     - What it showed
   * - power-1
     - signoff-17's folder, ``flow/power_units.tcl``
     - release 1.2's power by unit and kind, equal to report.json to
       0.001 mW (tables below)
   * - activity-1
     - da55976, ``tests/power/run.sh``
     - the workload run has a pixel in 30.6% of link cycles, a line buffer
       read in 7.7%, a timestamp in 0.02%, and ``bist_mode`` in none
   * - function-9
     - 23f6e97, gates of the resampler, FIFO, MBIST and timestamp
     - bench 17 of 17, coverage 3 of 3
   * - function-10
     - fa92ed3, every gate
     - bench and coverage passed; mutants stopped: with no mutant on, the
       ``mbist`` run failed on the RTL as Yosys reads it (MBIST_STATUS
       0x387f after ``bist_mode`` rose again with no MBIST_RUN, expected 0)
   * - function-11
     - d8186e0, MBIST gate fixed
     - bench 17 of 17, coverage 97.1% and 95.1%, mutants 23 of 30 (76.7%)
       and 18 of 20 control
   * - function-12
     - b03e732 with the extra bench
     - mutants 24 of 30 (80%), 18 of 20 control; the extra bench fails on
       the mutant it was written for
   * - trial-1
     - d8186e0, flow without spares and decaps
     - to GDS; sign-off's timing, clocks, power and IR checks passed, core
       power 17.34 mW; the scan order broke the hop limit (356.6 um)
   * - flowdev-1
     - 0b961bd RTL with the spare, decap and tie stages
     - 55 spare clusters, every logic cell within 176 um of one; 1.297 mm2
       of decap cells; 0 DRC after detailed routing; the floorplan stage had
       deleted all 16 revision tie cells
   * - signoff-18
     - 8a4179f, clean clone
     - built to GDS, then stopped in the hand-off views:
       ``flow/views_tap.tcl`` did not know the IDCODE capture with its
       version on the revision ties
   * - signoff-18b
     - 782fe99, ``make signoff`` again on signoff-18's build
     - SIGNOFF FAIL, 26 passed, failed clocks: 12 clock pins over 150 ps at
       typical, worst 194.97 ps; core power 17.16 mW, setup +0.191 ns, hold
       +0.077 ns, DRC and LVS clean, gatesim 24 of 24
   * - signoff-19
     - 782fe99, clean clone
     - stopped by hand in sign-off once signoff-18b had shown the slew
       failure, since it builds the same layout
   * - signoff-20
     - bb9a643, clean clone, far clock sinks copied at 300 um
     - 119 clock pins given a nearer leaf copy; slack 84 of 84, gatesim,
       rtl, power and IR passed; clocks failed again, 4 pins over 150 ps,
       worst 160.31 ps; stopped by hand
   * - signoff-21
     - 33b4d19, clean clone, the revision-check-bad message fixed
     - stopped by hand after signoff-20's clocks result, since it builds the
       same layout
   * - signoff-22
     - 2943375, clean clone, far clock sinks copied at 180 um
     - SIGNOFF OPEN, 27 passed, open mutants and routing only; core power
       17.39 mW; every own check passed; ``make signoff`` exited 0
   * - release-8
     - ``--release`` on signoff-22's build
     - SIGNOFF FAIL, 28 passed, failed mutants and routing only; record 18
       of 18

Clock gates
-----------

The plan was reviewed before its RTL by a reader with only the
requirements, the plan and the interface specification, and the eleven
rows of ``doc/design_review.rst`` (Power review) came from it and from the
RTL work. The two serious ones would have broken function: one gate for the
whole resampler stops the tail of a line in the pipeline, and converter
stages gated on ``valid`` alone hold a bare end of line. Each pipeline stage
therefore has its own gate, opened when the stage or the one before it holds
any event.

Release 2.0 has 84 clock gates, 37 of them new, over 3,161 registers. The
new gates cover 2,441 registers. ``make gate-report`` on trial-1's clock
tree, with the shares of ``make gate-shares`` (the enable's share of the
workload's cycles in an RTL run), expected a saving of 11.3 mW and a core of
19.1 mW.

function-10 found one fault the bench had not. The MBIST gate's enable was
``bist_mode`` or its copy one cycle late, so that the abort reaches the
sequencers. In the run on the RTL as Yosys reads it, the sequencers saw
``bist_mode`` still high at the edge where it fell, and the gate closed
before they saw it low, so the aborted run resumed once ``bist_mode`` rose
again. The enable now also holds while either sequencer is busy, which does
not depend on how the pin lines up with the clock.

Mutants
-------

function-11 drew a new set, since the draw follows the RTL's text. Of its
seven survivors, three are those of releases 1.x (a pointer synchronizer
stage and the pixel count without reset, and the MBIST sequencer's
``check_expect`` without reset). The four new ones:

- ``matrix_next`` bit 8 of CSC_M02 inverted in the compare that opens the
  converter's copy gate. A write that changes only that bit is never taken.
  The locked bench never changes one coefficient bit in traffic, so
  ``tests/csc_update`` does, for every bit of every coefficient and offset,
  and checks the pixels against the converter's arithmetic. It catches the
  mutant (function-12).
- The filter's output stage enable stuck at 1, and the MBIST enable stuck
  at 1. Both only clock registers whose next value equals their present one
  or is never read, so they change power and no output. The command's proof
  stopped undecided on both.
- The pixel clock input of the FIFO read clock mux inverted. The read side
  then runs on the falling edge of the pixel clock, half a cycle ahead of
  the raster, which a zero-delay simulation shows as the same pixels.

The score stays below the bar, 24 of 30 with the extra bench, and the
pending row lists the survivors.

Scan order
----------

In trial-1 the PHY capture flops of ``phy_rx_data[15:8]`` sat at the north
end of the west pad row, with the nearest other flop (a read-data flop of
``u_lb_chroma0``) 357 um away. One path through all flops must then visit
that pocket and leave it again, and none of the eight curve variants kept
every hop under 300 um::

    scan_order: longest hop 441.1 um
    scan_order: longest hop 356.6 um
    ...
    scan_order: lengths [533, 533, 534, 534, 534, 533, 533, 533], longest hop 356.6 um

``flow/scan_order.py`` now falls back to one chain per region of a recursive
halving of the core, each ordered with both ends free, so that a pocket can
hold a chain's end. On trial-1's flops three of eight regional variants
fit (240 to 255 um). In signoff-18 and signoff-22, which share their
placement, the grouped order and the eight single paths failed again (337 um
at best), and the regional order gave 242.4 um.

Spares, decaps and revision ties
--------------------------------

flowdev-1 showed that ``repair_tie_fanout`` in the floorplan stage replaces
the driven tie of each revision bit and deletes the other, so none of the 16
revision tie cells reached the layout. The floorplan stage now holds them
dont_touch across it, the placement stage puts both ties of each bit beside
its load, and the floorplan and scan check fails unless all 16 are there.

Clock slew
----------

signoff-18b failed one check, clock pin slew at typical::

    FAIL  clocks       40 of 44 items passed, 2114 s
            fail slew/func/typ_1p20V_25C: 194.97 ps (at most 150),
            u_core.u_elastic_fifo.u_write_side.last_pixel[17]$_DFFE_PN0P_/CLK; 12 of 4356 pins over

The net is a leaf of the FIFO packing gate's subtree. Its ``buf_16`` sat at
(1850, 890) um in the channel between ``u_fifo_ram1`` and ``u_fifo_ram2``,
while its four ``last_pixel`` registers stood above ``u_fifo_ram2``, 464 to
495 um away by wire, and the antenna repair had hung twelve diodes on the
net. The tree stage already gives a register over 300 um from its buffer a
nearer copy of it, but only where the placement estimate reads over
0.15 ns at slow, and this one read less. From bb9a643 every register over
300 um from its buffer gets the copy, whatever the estimate: 119 clock pins
by 38 copies in signoff-20, against 18 by 7 in signoff-18. signoff-20 then
failed on another leaf::

    fail slew/func/typ_1p20V_25C: 160.31 ps (at most 150),
    u_core.u_chroma_resampler.oldest[7]$_DFF_PN0_/CLK; 4 of 4356 pins over

Its buffer stood in the pin channel below ``u_lb_luma`` and the register
303 um away in the channel above it, so the wire went round the macro. A line
buffer row is 192 um high, so from 2943375 the reach is 180 um.
In signoff-22 the stage gave 214 clock pins a nearer copy, by 65 copies,
and the worst register clock pin read 101.2 ps at typical.

signoff-22
----------

``make signoff NUM_CORES=8`` on a clean clone of 2943375 built release 2.0
to GDS and the hand-off views and gave::

    SIGNOFF OPEN hdbtrx (not signed off): 27 passed; open: mutants, routing;
    not applicable: frozen, rebuilt, levels, faults, record

The open items are the mutant row (24 of 30, 80%, and 18 of 20 control)
and the ``tool:`` row of the top routing layer (the same 68 bond-pad
connections). Goals passed, among them ``core_power_mw`` 17.393 against at
most 25.5. ``make signoff`` exited 0, and every
own check passed: the four-state reset check on the RTL and the final
netlist, the MBIST bench on the RTL (5 of 5) and on the final netlist with
SDF at slow and fast (2 of 2 each, done after 10,420 link cycles), the scan
shift simulation (2,061 scan-out samples and 4,267 flop states, 0 errors),
scan shift and capture with SDF at slow and fast (0 of 4,814 strobes differ
from the zero-delay run), the revision read (IDCODE 0x3DB80001, ID 0xDB03,
and the read fails on release 1.2's codes as it must), the top layer check,
and the floorplan and scan check on the final layout (utilization 53.0% with
spare cells 0.3% more, 56 spare clusters with the farthest logic cell
175.6 um away, 8 of 8 revision bits, chains of 533 and 534 flops, longest hop
240.1 um, 27 lockup latches).

.. list-table:: Power on the workload run at the slow corner (mW)
   :header-rows: 1
   :widths: 46 27 27

   * - Kind
     - Release 1.2 (signoff-17)
     - Release 2.0 (signoff-22)
   * - Total
     - 63.56
     - 50.87
   * - Pads
     - 33.48
     - 33.48
   * - Core (total less pads), goal at most 25.5
     - 30.08
     - 17.39
   * - Clock tree
     - 16.16
     - 8.90
   * - of it, leaf buffers and their nets
     - 9.10
     - 4.75
   * - of it, trunk
     - 6.41
     - 3.73
   * - of it, dummy loads and forwarded clocks
     - 0.65
     - 0.41
   * - Registers' own
     - 11.66
     - 6.27
   * - Logic
     - 1.85
     - 1.85
   * - Macros
     - 0.41
     - 0.38
   * - Clock cells (buffers and gates)
     - 1,511 (47 gates)
     - 1,627 (84 gates)

.. list-table:: Core power by unit (mW, clock tree share in brackets)
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Release 1.2 (signoff-17)
     - Release 2.0 (signoff-22)
   * - ``horizontal_filter``
     - 5.31 (2.34)
     - 2.60 (0.94)
   * - ``chroma_resampler``
     - 4.95 (2.53)
     - 2.14 (1.15)
   * - ``color_converter``
     - 4.50 (2.16)
     - 1.81 (0.61)
   * - clock trunk
     - 2.07
     - 1.20
   * - FIFO write side
     - 1.89 (1.04)
     - 1.48 (0.84)
   * - FIFO read side
     - 1.64 (0.90)
     - 0.70 (0.33)
   * - ``regfile``
     - 1.33 (0.95)
     - 1.06 (0.68)
   * - ``link_rx``
     - 1.31 (0.64)
     - 1.11 (0.62)
   * - ``dpll``
     - 1.28 (0.77)
     - 1.17 (0.67)
   * - FIFO slices and read-data flops
     - 1.21 (0.73)
     - 0.49 (0.18)
   * - line buffers and read-data flops
     - 1.00 (0.41)
     - 0.37 (0.12)
   * - ``raster_gen``
     - 0.84 (0.37)
     - 0.92 (0.44)
   * - ``mbist``
     - 0.50 (0.21)
     - 0.02 (0.02)
   * - the other units
     - 2.25
     - 2.32
   * - Core
     - 30.08
     - 17.39

The FIFO write side saved least among the gated units, because its packing
gate opens with every pixel and its counters stay on the free clock. The
raster generator drew 0.08 mW more with a rebuilt pixel tree.

.. list-table:: Worst slack by mode and corner (ns), release 1.2 (signoff-17) and 2.0 (signoff-22)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - +0.044 / +0.337
     - +1.252 / +1.425
     - +1.939 / +2.042
     - +0.233 / +0.300
     - +0.166 / +0.179
     - +0.092 / +0.091
   * - mbist
     - +0.044 / +0.226
     - +1.252 / +1.404
     - +1.939 / +2.042
     - +0.233 / +0.300
     - +0.166 / +0.179
     - +0.092 / +0.091
   * - shift
     - +5.593 / +5.472
     - +7.320 / +7.215
     - +8.309 / +8.217
     - +0.233 / +0.085
     - +0.166 / +0.072
     - +0.092 / +0.050
   * - capture
     - +5.593 / +5.472
     - +7.320 / +7.215
     - +8.309 / +8.217
     - +0.233 / +0.085
     - +0.166 / +0.072
     - +0.092 / +0.050

Every setup figure at slow improved or moved by less than 0.13 ns, and the
func and mbist hold at fast stayed at +0.091 ns (+0.092 ns before). The
shift and capture hold at fast fell from +0.092 to +0.050 ns. That path is
``u_pixel_counter.count_gray[1]`` into the first stage of its link-clock
synchronizer in the DPLL, which only the scan modes time, since both
functional clocks come from one tester clock there. The pixel tree's mean
arrival at fast fell by 123 ps (0.943 to 0.820 ns) and the link tree's by
74 ps (1.043 to 0.969 ns), so the pixel register launches earlier against
the link register that captures.

.. list-table:: Port figures, worst endpoint of each group (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.2
     - Release 2.0
     - Change
   * - PHY capture, setup at slow
     - +0.044
     - +0.377
     - +333 ps
   * - PHY capture, hold at fast
     - +0.428
     - +0.404
     - -25 ps
   * - Scan-in of chain 7, setup at slow
     - +0.069
     - +0.668
     - +599 ps
   * - Scan-in of chain 7, hold at fast in shift
     - +0.541
     - +0.324
     - -217 ps
   * - Back-channel, setup at slow
     - +0.353
     - +0.474
     - +121 ps
   * - Back-channel, hold at fast
     - +0.214
     - +0.239
     - +26 ps
   * - Pixel bus, setup at slow
     - +2.723
     - +3.082
     - +359 ps
   * - Pixel bus, hold at fast
     - +0.269
     - +0.169
     - -100 ps
   * - SPI and synthesizer outputs, setup at slow
     - +0.509
     - +0.709
     - +200 ps
   * - SPI and synthesizer outputs, hold at fast
     - +1.211
     - +1.058
     - -153 ps
   * - SPI inputs against their bound
     - +0.707
     - +1.382
     - +675 ps
   * - Synthesizer port, setup at slow
     - +0.625
     - +0.818
     - +193 ps

The four figures that fell by more than 10 ps, by their paths:

- PHY capture hold, ``phy_rx_data[0]`` into ``rx_data_reg[0]``: setup at
  slow gained 333 ps and hold at fast lost 25 ps, the pattern of a capture
  clock that arrives later against the pad's data than in release 1.2.
- Scan-in of chain 7 in shift: the chain's first flop is now
  ``u_color_converter.product[162]`` in place of
  ``u_horizontal_filter.window_c1[58]``, since the scan order is new, and
  its path from the pad is shorter.
- Pixel bus hold, ``pix_rgb[20]`` to ``pix_data[20]``: the pixel registers'
  clock arrives 123 ps earlier at fast (mean 0.820 against 0.943 ns), which
  moves their data earlier against the forwarded clock. Setup gained 359 ps
  for the same reason.
- SPI and synthesizer outputs hold, ``spi_miso_enable`` to ``spi_miso``: the
  link tree's mean arrival fell by 74 ps at fast, and the SPI output
  registers now sit 86 ps ahead of it, where release 1.2 had them 60 ps
  behind. Setup gained 200 ps.

.. list-table:: Scan, MBIST, clocks and IR
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (signoff-17)
     - Release 2.0 (signoff-22)
   * - Chain length, flops
     - 532 to 533
     - 533 to 534
   * - Longest hop
     - 260.8 um
     - 240.1 um (242.4 um at placement)
   * - Lockup latches
     - 25
     - 27
   * - Flops off the chains
     - 1 (``cs_seen_high``)
     - none, besides 97 unused spare flops
   * - MBIST cycles (RTL bench)
     - 10,435
     - 10,435
   * - Clock pin slew, worst at typical
     - 113.7 ps
     - 101.2 ps
   * - Link register port skew (mbist, slow)
     - 0.451 ns
     - 0.398 ns
   * - IR drop, VDD and VSS
     - 0.47%, 0.42%
     - 0.38% (4.08 mV), 0.26%
   * - Utilization
     - 53.3%
     - 53.3%
   * - Logic cells, placed cells
     - 29,771, 38,213
     - 29,787, 37,843

The clock gates' own clock pins are not among the 4,356 register clock pins
that sign-off's slew check reads. Read on signoff-22's layout and its typical
parasitics with OpenSTA, the gate ``u_chroma_resampler.u_chroma_pack_gate``
has 157 ps of slew on its CLK pin, over the 150 ps the plan holds the gates
to, and every other gate is under 106 ps. No make target checks these pins.

release-8
---------

``signoff run signoff/hdbtrx.toml --release --out build/signoff-release``
on signoff-22's build gave::

    SIGNOFF FAIL hdbtrx (not signed off): 28 passed; failed: mutants, routing;
    not applicable: frozen, rebuilt, levels, faults

A release allows no open item, and it counts the locked bench alone, which
catches 23 of 30 mutants (76.7%). The record check passed all 18 items
against ``runs/signoff.csv``. Release 2.0 therefore goes out not signed off,
with the two open items of releases 1.x.
