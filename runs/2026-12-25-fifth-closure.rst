Scan-in hold repair within the functional budget
================================================

Two whole runs, each ``make signoff NUM_CORES=8`` from a clean clone:
signoff-9 at commit 9d33a8c and signoff-10 at 7b07a27. Between signoff-8
and signoff-9 only the hold pass of the scan shift mode changed; between
signoff-9 and signoff-10 only ``signoff/pending``, so both runs built the
same layout.

Cause
-----

signoff-8 failed func and mbist setup at slow on one path::

    fail setup/func/slow_1p08V_125C: -0.029727 ns (at least 0), phy_rx_data[7] to u_core.u_horizontal_filter.window_c1[58]$_DFFE_PN0P_/SCD; 1 of 9326 endpoints miss, by 0.02973 ns in all

The PHY inputs are also the scan-ins. Each reaches the first flop of its
chain through the SCD pin, and the Liberty checks setup on SCD in every
mode, so OpenSTA times these paths against the PHY's 6.5 ns in func and
mbist. Hold needs delay on them: the clock reaches the flops 1.18 ns after
the port at fast, and the input delay is 0. A delay gate takes 0.23 ns at
fast and 0.63 ns at slow, 2.7 times as long, while the clock tree takes
1.9 times as long, so the hold delay eats the setup budget at slow.

The flow repairs hold three times at the clock tree stage and three times
at the routing stage: with the flow constraints, which are functional and
leave ``scan_en`` free, in mbist, and in shift. Hold repair keeps setup,
but only in the mode that is loaded. A session on signoff-8's placement
that reported the paths through ``u_pad_phy_rx_data_7/p2c`` before and after
each pass of the clock tree stage (a probe copy of ``flow/cts.tcl``, not
committed) showed that the pass with the flow constraints had already met
hold on the path and used up its setup::

    before the flow pass   SCD hold at fast -1.19 ns, setup at slow +4.06 ns
    after the flow pass    SCD hold at fast +0.28 ns, setup at slow +0.02 ns

and the flow report of signoff-8's clock tree stage, after the shift pass,
read::

    flow   slow  clk_link     setup WNS   -0.605 ns

The shift pass, at a 40 ns period, had added delay on the SCD path against
the same hold check with a margin, and the routing stage's setup repair won
only part of it back.

Fix
---

``read_shift_constraints`` in ``flow/setup.tcl`` now bounds every pair of
PHY input and endpoint for the shift pass. It measures the pair's setup
slack at the slow corner under the flow constraints, reads the shift
constraints, puts a ``set_max_delay`` of 10 ns on the pair, measures again,
moves the bound by the difference and measures a third time. It fails if a
pair is missing in shift or is more than 5 ps off, and
``read_flow_constraints`` takes the bounds off again. Hold in shift stays as
``constraints/shift.sdc`` sets it. On signoff-8's clock tree database::

    read_shift_constraints: 25 PHY input paths bounded as in the function, within 0.0000 ns

The flow slacks of all 25 pairs were the same to the picosecond after
``read_flow_constraints``. A 10 ps error put into the third measurement
stopped the pass::

    Error: t.tcl, 19 read_shift_constraints: a PHY input's setup slack is 0.010 ns off the flow constraints' in shift

The clock tree stage of signoff-9 then reported, after every pass::

    shift  fast  clk_link     hold  WNS   -0.003 ns     (the same as in signoff-8)
    flow   slow  clk_link     setup WNS    0.035 ns     (-0.605 in signoff-8)

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - signoff-8 (88da7b6)
     - signoff-9 (9d33a8c)
     - signoff-10 (7b07a27)
   * - verdict
     - FAIL: slack; open: mutants, routing (26 passed)
     - FAIL: slack, whose only failed item asks for the pending row to
       go; open: mutants, routing (26 passed)
     - OPEN: mutants, routing (27 passed)
   * - scan-in of chain 7 (func setup at slow, shift hold at fast)
     - -0.030 ns, +0.570 ns
     - +0.069 ns, +0.541 ns
     - +0.069 ns, +0.541 ns
   * - worst setup at slow in func and mbist
     - -0.030 ns (scan-in of chain 7)
     - +0.042 ns (``phy_rx_data[4]`` into its receive register)
     - +0.042 ns, the same path
   * - worst hold, every mode
     - +0.094 ns at fast
     - +0.092 ns at fast
     - +0.092 ns at fast
   * - routing top_layer
     - 68 pad connections (``tool:``)
     - the same with signoff 1.6d
     - the same
   * - mutants, all
     - 24 of 30
     - 24 of 30, the same six survivors
     - 24 of 30, the same six survivors

signoff-9 passed 84 of 85 slack items, and the 85th was the pending row::

    fail pending/*: nothing fails under the pending row hdbtrx:slack: remove the row

so the row went in 7b07a27, and signoff-10 ran at that commit.

Timing by mode and corner
-------------------------

Worst slack in ns over every path of the mode in signoff-10, from
sign-off's own timing with extracted parasitics and 5% OCV. Setup in shift
and capture is a recovery check from ``rst_n``.

=========  ======  =================  ================  =================
Mode       Check   slow_1p08V_125C    typ_1p20V_25C     fast_1p32V_m40C
=========  ======  =================  ================  =================
func       setup   +0.042             +1.251            +1.938
func       hold    +0.233             +0.166            +0.092
mbist      setup   +0.042             +1.251            +1.938
mbist      hold    +0.233             +0.166            +0.092
shift      setup   +5.593             +7.320            +8.309
shift      hold    +0.233             +0.166            +0.092
capture    setup   +5.593             +7.320            +8.309
capture    hold    +0.233             +0.166            +0.092
=========  ======  =================  ================  =================

The worst setup path in func and mbist at every corner is ``phy_rx_data[4]``
into ``u_link_rx.rx_data_reg[4]``; the worst hold path at fast is
``u_chroma_resampler.stage_older[3]`` into the scan-in pin of
``stage_older[2]``, the next flop of its chain.

Margins on the ports, from sign-off's timing reports of the same run, which
list every endpoint:

==========================================  ==========  ==========
Group (func)                                Slow setup  Fast hold
==========================================  ==========  ==========
PHY inputs into the capture registers       +0.042 ns   +0.428 ns
Scan-in of chain 7 (hold in shift)          +0.069 ns   +0.541 ns
Back-channel outputs                        +0.353 ns   +0.214 ns
Pixel bus                                   +2.723 ns   +0.269 ns
SPI and synthesizer outputs                 +0.512 ns   +1.210 ns
SPI inputs against their bound              +0.705 ns   none
==========================================  ==========  ==========

The PHY receive capture keeps 42 ps of the 3.5 ns inside the die at slow.
The port skew of the link registers is at most 0.450 ns (mbist, slow)
against 0.5 ns; the link clock reaches its port registers at 2.42 ns mean at
slow. IR drop is 0.51% (5.46 mV) on VDD and 0.47% (5.06 mV) on VSS at
63.5 mW, clock pin slew at most 113.7 ps at typical, utilization 52.9%,
29,880 logic cells and 37,413 placed. DRC: 863 KLayout rules and density
with no marker; LVS compared 171,340 instances and 37,729 nets clean.

Own checks and release
----------------------

In the ``make signoff`` of signoff-10 every check of the project's own
passed, as in signoff-9::

    XCHECK PASS: 200 samples, no unknown control output
    gate_scan: build/gate_scan/slow/strobes.txt: 4805 strobes, 0 differ from the zero-delay run
    gate_scan: build/gate_scan/fast/strobes.txt: 4805 strobes, 0 differ from the zero-delay run
    mbist rtl: 5 passed, 0 failed
    mbist netlist: 2 passed, 0 failed          (slow, then fast)
    XCHECK PASS: 200 samples, no unknown control output   (final netlist)
    check_top_layer: PASS
    SCAN SHIFT PASS
    check_floorplan: all passed

The floorplan check read 52.9% utilization, eight chains of 532 and 533
flops, a longest hop of 260.8 um and 25 lockup latches. The netlist MBIST
runs took 10,420 link cycles to done with status 0x007F and, with the stuck
bit in ``u_lb_chroma1``, 0x017F. Since the verdict was OPEN, which exits 0,
and every own check passed, ``make signoff`` exited 0.

Run release-3 is ``signoff run signoff/hdbtrx.toml --release --out
build/signoff-release -j 6`` on signoff-10's build::

    SIGNOFF FAIL hdbtrx (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the two pending items fail there. Its
record check passed all 17 items against the ``runs/signoff.csv`` that
signoff-10 wrote. The chip is released from this layout without sign-off.

Not run
-------

Stuck-at coverage, since no ATPG tool is installed, and timing checks in the
netlist simulations, which Icarus does not evaluate. The probe of the hold
passes ran on signoff-8's placement only.
