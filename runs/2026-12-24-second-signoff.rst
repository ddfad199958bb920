Second whole sign-off run
=========================

Run signoff-2 is ``make signoff NUM_CORES=6 ROUTE_CORES=8`` from a clean
clone at commit 3f3364e, with the fixes of ``runs/2026-12-24-closure.rst``.
The verdict line was::

    SIGNOFF FAIL hdbtrx (not signed off): 23 passed; failed: drc; open: mutants, routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - signoff-1
     - signoff-2
   * - bench, gatesim
     - pass (24 of 24)
     - pass (24 of 24), with the new scan-out check on the final netlist
   * - coverage
     - lines 96.9%, branches 94.7%
     - lines 97.1%, branches 95.0%
   * - mutants
     - 24 of 30 all, 19 of 20 control
     - 25 of 30 all (open), 19 of 20 control
   * - crossings
     - 4 scan-out paths unlisted
     - pass
   * - grid
     - 80 floating supply pins
     - pass
   * - ir
     - could not run
     - pass, 0.50% (5.4 mV) worst at 63.4 mW
   * - slack
     - shift setup -1.845, hold -1.101
     - shift and capture setup met, hold -1.801 (open)
   * - electrical
     - 54 SRAM pins over slew, tri-state pads at 10.35 pF
     - 7 SRAM pins over slew, 4 SRAM outputs over 64 fF (open); tri-state pads pass at 9 pF
   * - clocks
     - pass
     - 1 pin at 243.6 ps against 150 ps at typical (open)
   * - routing
     - 68 bond-pad connections
     - the same 68 (open, tool: row)
   * - lvs
     - macro-edge faults from the followpins
     - pass
   * - drc
     - M1.b 187,801, M1.e 32,960, density
     - 0 violations, Activ 36.17%, GatPoly 15.60%; failed only on its stale pending row
   * - record
     - not written
     - runs/signoff.csv written

Timing by mode and corner
-------------------------

Worst slack in ns over every path of the mode, from sign-off's own timing
with extracted parasitics and 5% OCV.

=========  ======  =================  =================
Mode       Check   slow_1p08V_125C    fast_1p32V_m40C
=========  ======  =================  =================
func       setup   +0.086             +1.962
func       hold    +0.285             +0.100
mbist      setup   +0.086             +1.962
mbist      hold    +0.285             +0.100
shift      setup   +5.630             +8.331
shift      hold    -1.801             -0.853
capture    setup   +5.630             +8.331
capture    hold    -1.801             -0.853
=========  ======  =================  =================

The typical corner gives +1.281 ns setup and +0.179 ns hold in func and
mbist.

The margin left on the ports, func mode (mbist is within 12 ps of it):

=====================  ===============  ===============
Interface              setup at slow    hold at fast
=====================  ===============  ===============
PHY receive            +0.086           +0.140
PHY back-channel       +0.464           +0.217
pixel bus              +2.335           +0.237
SPI and synthesizer    +0.450           +1.167
=====================  ===============  ===============

The PHY receive inputs are the tightest paths of the chip, with 86 ps left of
the 3.5 ns inside the die. Register paths on the link clock keep +1.572 ns at
slow (``u_chroma_resampler`` ``luma_wdata``), and the worst register hold is
+0.100 ns at fast (``u_horizontal_filter`` ``product``).

Scan-mode hold
--------------

Setup in shift and capture now meets (the scan-mode SPI bound). Hold fails at
53 endpoints in both modes:

- ``spi_mosi``, ``spi_sck`` and ``spi_cs_n`` into their synchronizers' first
  stages, -1.801 ns at slow and -0.853 ns at fast. The inputs have 0 ns of
  minimum delay against the scan clock, and the clock tree puts about 2 ns of
  insertion on the capturing flops. The route stage's shift hold pass does not
  repair these inputs.
- 50 first stages of the pixel-to-link synchronizers (pixel count, FIFO read
  pointer and the FIFO status toggles), -0.21 to -0.37 ns at slow. In the
  scan modes both functional clocks come from one tester source, so these
  crossings are timed as synchronous paths. In shift the flops take their
  scan input, and in capture only one of the two clocks pulses in a cycle, so
  no such hold path is exercised. A written exception needs the capture
  protocol's proof first, and the SPI inputs need delay cells.

Own checks
----------

All passed in the same ``make signoff``::

    XCHECK PASS: 200 samples, no unknown control output
    check_top_layer: PASS
    SCAN SHIFT PASS

The floorplan and scan check on the final layout passed every item
(utilization 52.6% against 52%, 8 chains of 532 to 533 flops, longest hop
268.6 um, 36 lockup latches). The MBIST bench of ``tests/mbist`` and the
four-state check on the final netlist were added after this run; both passed
when run by hand on this run's RTL and final netlist (``make mbist-rtl``,
``make xcheck-netlist``).

Not run
-------

The scan capture simulation and the MBIST runs on the final netlist with SDF
were not part of this run.
