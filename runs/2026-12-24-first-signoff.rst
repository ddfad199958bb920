First whole sign-off run and RTL freeze
=======================================

``make signoff`` ran once from a clean checkout (commit 49f64bd): synthesis to
GDS, then ``signoff run signoff/hdbtrx.toml`` with every check in every mode at
the slow, typical and fast corners, then the project's own checks. The verdict
was::

    SIGNOFF FAIL hdbtrx (not signed off): 20 passed; failed: crossings, grid,
    routing, ir, drc, lvs, slack, electrical, record; open: mutants

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, equiv, rtl, bench, gatesim, coverage
     - pass (gatesim 24 of 24: every run on the synthesized and final netlists)
   * - placement, macros, antenna, parasitics, corners, clocks, sdc, constrained, exceptions, power, goals
     - pass (power 63.2 mW on the workload, pixels_per_kcycle 1000, mbist_cycles 10,435)
   * - slack, func and mbist
     - pass at every corner
   * - slack, shift and capture
     - setup -1.845 ns (SPI inputs), hold -1.101 ns (51 scan-in endpoints)
   * - crossings
     - 4 scan-out paths in capture unlisted
   * - grid, ir
     - 80 supply pins of late delay cells on no net, so IR drop could not run
   * - electrical
     - 54 SRAM input pins over their 0.595 ns slew limit; two tri-state pads at 10.35 pF
   * - routing
     - 68 bond-pad connections on TopMetal2 above the Metal5 limit
   * - lvs, drc
     - Metal1 followpins across every SRAM (macro-edge faults, M1.b, M1.e);
       global Activ 34.06% and GatPoly 14.18%; metal windows over the SRAMs
   * - mutants
     - open, 24 of 30
   * - own checks
     - ``XCHECK PASS``, ``SCAN SHIFT PASS`` (8 chains, 532 to 533 flops),
       utilization on the final layout 52.5% against 52%

Since this run, the SDC bounds the SPI inputs only in function, the tree and
route stages repair hold in shift mode, the finish stage joins the late cells'
supply pins, and the scan-out paths have a crossing entry. Cutting the rows
2 um around every macro, so that no followpin crosses one, left islands on the
VSS grid (PSM-0069 in the placed-design check) and was reverted. None of these has
been through a whole run yet, so each item stays on ``signoff/pending``. The
row cut, density, slew, tri-state pad load and bond-pad layer items have no fix yet.

RTL freeze
----------

The RTL is frozen at this run. It synthesizes to 29,777 logic cells without
buffers (4,322 flops, ``HORIZONTAL_TAPS`` = 8), 0.458 mm2 of cells and
0.521 mm2 with every flop at its scan size. With 1.111 mm2 of macros and 20%
growth that sizes the core at 3.31 mm2 (1830 um square) for 52% at the end,
inside a die of 2680 um set by the west pads. The final layout of this run
measured 52.5%. From now on an RTL change needs a reason from a report, a
review or a failing test, written in its commit.
