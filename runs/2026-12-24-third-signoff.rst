Third and fourth whole sign-off runs, and the release run
=========================================================

Run signoff-3 is ``make signoff NUM_CORES=8`` from a clean clone at commit
6b1ae16, with the fixes of ``runs/2026-12-24-closure-3.rst``. Its verdict
line was::

    SIGNOFF FAIL hdbtrx (not signed off): 26 passed; failed: slack; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

The slack item failed on the SPI inputs' functional bound, which had no
pending row. Run signoff-4 is the same command from a clean clone at commit
f9f2714, which adds that row, puts the netlist MBIST runs back into ``make
signoff`` and changes nothing in the flow. Its results are below.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - signoff-2
     - signoff-3
   * - bench, gatesim
     - pass (24 of 24)
     - pass (24 of 24)
   * - coverage
     - lines 97.1%, branches 95.0%
     - lines 97.1%, branches 95.0%
   * - mutants
     - 25 of 30 all (open), 19 of 20 control
     - the same five survivors (open)
   * - slack
     - shift and capture hold -1.801 ns (open)
     - shift and capture meet; func and mbist setup -0.971 and -0.985 ns at
       slow on the three SPI inputs
   * - electrical
     - 7 SRAM inputs over slew, 4 SRAM outputs over 64 fF (open)
     - pass
   * - clocks
     - 1 pin at 243.6 ps at typical (open)
     - pass, worst clock pin 112.6 ps at typical
   * - routing
     - 68 bond-pad connections (open, ``tool:`` row)
     - the same (open, ``tool:`` row)
   * - drc, lvs
     - clean; drc failed on its stale pending row
     - clean, 0 violations
   * - grid, ir
     - pass, 0.50%
     - pass, 0.50% on VDD (5.45 mV), 0.48% on VSS (5.14 mV) at 63.5 mW
   * - crossings, equiv, antenna, power, sdc, constrained
     - pass
     - pass

Timing by mode and corner
-------------------------

Worst slack in ns over every path of the mode in signoff-3, from sign-off's
own timing with extracted parasitics and 5% OCV.

=========  ======  =================  ================  =================
Mode       Check   slow_1p08V_125C    typ_1p20V_25C     fast_1p32V_m40C
=========  ======  =================  ================  =================
func       setup   -0.971 (SPI)       +1.287            +1.965
func       hold    +0.287             +0.179            +0.102
mbist      setup   -0.985 (SPI)       +1.287            +1.965
mbist      hold    +0.287             +0.179            +0.102
shift      setup   +5.505             +7.285            +8.294
shift      hold    +0.287             +0.179            +0.102
capture    setup   +5.505             +7.285            +8.294
capture    hold    +0.287             +0.179            +0.102
=========  ======  =================  ================  =================

Without the three SPI inputs, the margins in func at slow (setup) and fast
(hold) are:

=====================  ===================  ===================
Interface              setup at slow        hold at fast
=====================  ===================  ===================
PHY receive            +0.099               at least +0.103
PHY back-channel       +0.463               +0.218
pixel bus              +2.805               +0.208
SPI and synthesizer    +0.416 (outputs)     at least +0.207
register paths         +3.24 on clk_pix     +0.102
=====================  ===================  ===================

The hold figures marked "at least" are the worst of the whole path group,
which the report lists without the port paths themselves. On the link clock
the five worst setup paths are all PHY receive inputs.

The PHY receive inputs keep 99 ps of the 3.5 ns inside the die. The port
skew of the link registers is 0.383 ns against 0.5 ns.

Own checks
----------

In the ``make signoff`` of signoff-3::

    XCHECK PASS: 200 samples, no unknown control output
    mbist rtl: 5 passed, 0 failed
    check_top_layer: PASS
    SCAN SHIFT PASS
    scan_gate: 2119 shift cycles, 12700 scan-out bits checked, 0 errors
    gate_scan: build/gate_scan/slow/strobes.txt: 4805 strobes, 0 differ from the zero-delay run
    gate_scan: build/gate_scan/fast/strobes.txt: 4805 strobes, 0 differ from the zero-delay run
    SCAN CAPTURE MATCH

The four-state check on the final netlist passed as well. The floorplan and
scan check on the final layout stopped with an error in its own code
(``$wire getShapes`` does not exist in the Tcl interface of ``dbWire``), so
``make signoff`` ended with an error. Commit fef6325 reads the wires through
the wire decoder. Run by hand on the signoff-3 layout, it passed every item
(utilization 52.8%, 0 nets above Metal5), and it failed on a copy with one
TopMetal1 wire.

In the ``make signoff`` of signoff-4 the same checks passed, and the netlist
MBIST runs as well::

    PASS pass (none, macro -1): done after 10420 link cycles, status 0x007f, 127 s
    DELAY falling TCK to TDO 2.346 ns, BIST clock to read data 6.310 ns
    PASS chroma1_last (last, macro 1): done after 10420 link cycles, status 0x017f, 129 s
    mbist netlist: 2 passed, 0 failed

These are the slow corner's lines. At the fast corner both runs passed with
0.942 ns and 2.310 ns. signoff-4 ran at commit f9f2714, before the fix of
the floorplan check, so its ``make signoff`` stopped on the same error. The
fixed check, run by hand on the signoff-4 layout, passed every item
(utilization 52.8%, 8 chains of 532 and 533, longest hop 268.4 um, 36 lockup
latches, 0 nets above Metal5).

Mutant draw of signoff-4
------------------------

signoff-4 caught 24 of 30 in the ``all`` group. Besides the five survivors of
``runs/2026-12-24-mutants-2.rst`` it drew ``check_expect`` of
``rtl/march_sequencer.sv`` without its reset. That register is read only by
the comparators, and ``fail`` takes their result only while ``check_valid[1]``
is high. ``check_valid`` keeps its reset and is cleared outside
``bist_mode``, so it rises two cycles after the first ``mem_read``, and by
then both stages of ``check_expect`` hold values shifted in from
``mem_expect`` in those same two cycles. The reset value is never compared,
so no port can show the mutant. This was found by reading the RTL, not by a
proof.

Release run
-----------

Run release-1 is ``signoff run signoff/hdbtrx.toml --release --out
build/signoff-release -j 6`` on signoff-3's build (commit 6b1ae16), whose
layout equals signoff-4's. It took 26 minutes::

    SIGNOFF FAIL hdbtrx (not signed off): 27 passed; failed: mutants, routing, slack; not applicable: frozen, rebuilt, levels, faults

A release run allows no open item, so the three pending rows fail there. Its
record check compared the figures with ``runs/signoff.csv`` and passed. The
chip is released from this layout without sign-off.

Not run
-------

Stuck-at coverage, since no ATPG tool is installed, and timing checks in the
netlist simulations, which Icarus does not evaluate.
