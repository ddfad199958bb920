SPI bound, MBIST start request and far clock sinks
===================================================

Four whole runs, each ``make signoff NUM_CORES=8`` from a clean clone:
signoff-5 at commit 2d8f5b2, signoff-6 at 1982e20, signoff-7 at a476407 and
signoff-8 at 88da7b6. Between them we corrected the bound on the SPI inputs,
changed how the TAP starts MBIST, gave far clock sinks a nearer buffer and
mended the scan order's long hops.

SPI inputs' bound
-----------------

signoff-4 failed func and mbist setup at slow on ``spi_sck``, ``spi_mosi``
and ``spi_cs_n`` by -0.97 ns. Their input delay counts from the mean clock
arrival (``at_mean_arrival clk_link``, as the port budget of the
specification asks), but the asynchronous bound is a ``set_max_delay
-ignore_clock_latency``, which drops the latency at the capture edge only.
A three-buffer test case in OpenSTA showed the launch keeping the reference
pin's latency under such a bound::

    0.25 ^ f/CLK                     (reference pin)
    4.25 v input external delay
   10.00   max_delay                 (capture edge, no latency)

So the bound took the mean insertion, about 2.5 ns at slow, off the 4 ns
input budget, and only 3.2 ns were left for the pad and the hold delay cells
that the scan modes need. The bound now ends one link period after the same
mean arrival (``10.0 + [mean_clock_arrival clk_link]``), which keeps exactly
the specification's 4 ns budget. A session with several corners takes the
slow one. The first version named that corner ``slow``, which the flow uses
but the hand-off SDC session does not, so signoff-5 stopped in ``make
views``. ``signoff run --only slack`` on the signoff-5 layout then passed 84
of 85 items, the 85th asking for the pending row to be removed:

.. list-table::
   :header-rows: 1

   * - SPI inputs, func at slow
     - signoff-4
     - signoff-5 layout
   * - bound
     - 10.000 ns
     - 12.335 ns
   * - ``spi_cs_n`` arrival
     - 10.61 ns
     - 10.711 ns
   * - slack
     - -0.971 ns
     - +1.214 ns
   * - worst setup, every mode and corner
     - -0.985 ns
     - +0.096 ns
   * - worst hold, every mode and corner
     - +0.102 ns
     - +0.101 ns

MBIST start request
-------------------

A ``trst_n`` pulse while the TAP's start toggle was high cleared it, and the
link side took that edge as one more MBIST_RUN. The ``mbist`` bench run was
first rewritten to expect that a TAP reset starts nothing, that a run goes
on through ``trst_n``, and that ``rst_n`` with MBIST_RUN still loaded starts
nothing either. On the toggle it failed::

    ERROR at 226281.0 ns: MBIST_STATUS 0x0000 just after trst_n, expected 0x007F with no new run
    ERROR at 661029.0 ns: MBIST_STATUS 0x007f 10835 link cycles after rst_n with MBIST_RUN loaded, expected 0 with no run

The TAP now raises ``mbist_run_request`` at Update-IR of MBIST_RUN in MBIST
mode and lowers it at every Capture-IR and on ``trst_n``. The link side
starts a run on its rising edge only, behind a synchronizer and an edge
register that both reset to 1. The bench, the RTL MBIST runs and the
four-state check pass on the new RTL, and the TAP view script reads the new
request. signoff-6 found the renamed flop missing from the crossing list, and
it now has its own synchronizer entry.

Far clock sinks
---------------

signoff-6 failed the clock pin slew at typical on four FIFO read data
registers::

    fail slew/func/typ_1p20V_25C: 228.43 ps (at most 150), u_core.u_fifo_ram2.read_data[14]$_DFF_PN0_/CLK; 4 of 4350 pins over

Their leaf net ``clknet_4_13__leaf_u_core.fifo_read_clk_regs`` runs from a
buffer at (1881, 890) um, which legalization had placed beside the FIFO
macros, to registers at y = 1321 to 1340 um, 535 to 660 um away, with
0.241 pF of wire. The placement estimate of their slew was 0.185 ns at slow,
below the 0.3 ns bound that gives a sink its own buffer. A register farther
than 300 um from its tree buffer is now held to 0.15 ns of estimated slew,
and the flagged pins of a net share one copy of the buffer per 100 um group.
On the signoff-6 placement the clock stage moved nine read data registers of
``u_fifo_ram2`` and the first stage of the FIFO read reset synchronizer onto
four copies, and nothing else beyond the ``pix_clk_out`` pad, which the slew
bound had moved before.

Scan order
----------

The final floorplan and scan check of signoff-6 and signoff-7 failed the
300 um hop limit, and CI failed on the same hop at placement::

    FAIL scan chain hops              longest 440.4 um, at most 300.0

The hop ran from the read side's ``front_word[95]`` at (2071, 877) um, in
the 98 um gap between ``u_fifo_ram1`` and ``u_fifo_ram2``, to
``u_fifo_ram2.read_data[27]`` at (2073, 1315) um, north of that macro. The
grouped order had broken the limits, and the order over all flops entered
the pocket of read data registers last, from across the macro. A search
over the placed flops showed that every flop has another within 290 um, so
an order within the limit exists. Moving the whole tail of the path over
such a hop cut it to 304.3 um, which left one back-channel flop between two
DPLL groups. The order is now also made from the eight mirrored and turned
variants of the initial Hilbert curve, and the first variant within the
limits is taken. On the signoff-7 placement:

=======  ==================
Variant  Longest hop (um)
=======  ==================
0        304.3
1        442.9
2        438.9
3        442.1
4        440.5
5        437.3
6        463.4
7        262.3
=======  ==================

Only one of the eight fits, so a later placement can still leave every
variant over the limit. The floorplan check at placement then fails in CI,
as it did here.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Check
     - signoff-4
     - signoff-6
     - signoff-7
     - signoff-8
   * - verdict
     - OPEN: mutants, routing, slack
     - FAIL: crossings, clocks; open: mutants, routing
     - OPEN: mutants, routing (27 passed)
     - FAIL: slack; open: mutants, routing (26 passed)
   * - slack
     - SPI inputs -0.971 ns (open)
     - pass, setup +0.036 ns, hold +0.105 ns
     - pass, setup +0.089 ns, hold +0.029 ns
     - scan-in of chain 7 -0.030 ns in func and mbist; hold +0.094 ns
   * - clocks
     - pass, 112.6 ps
     - 4 pins at up to 228.4 ps at typical
     - pass, 136.1 ps
     - pass, 113.7 ps, link port skew 0.436 ns
   * - crossings
     - pass
     - the renamed request unlisted
     - pass
     - pass
   * - mutants, all
     - 24 of 30
     - 24 of 30, the same six survivors
     - the same
     - the same
   * - drc, lvs, ir, electrical, grid
     - pass
     - pass
     - pass
     - pass, IR 0.51% VDD and 0.47% VSS at 63.5 mW
   * - floorplan and scan check
     - pass by hand
     - longest hop 440.4 um (fail)
     - longest hop 440.4 um (fail)
     - pass, longest hop 260.8 um

Scan-in path of chain 7
-----------------------

signoff-8 failed slack in func and mbist at slow::

    fail setup/func/slow_1p08V_125C: -0.029727 ns (at least 0), phy_rx_data[7] to u_core.u_horizontal_filter.window_c1[58]$_DFFE_PN0P_/SCD; 1 of 9326 endpoints miss, by 0.02973 ns in all

The new scan order starts chain 7 at ``window_c1[58]``, at (828, 1557) um,
far from its pad on the west. The path is the scan-in of chain 7, so it
carries data only in shift, where ``scan_en`` is 1 and it meets with its
10 ns input delay in a 40 ns period. The flop's Liberty sets its setup and
hold checks on SCD without a condition, so OpenSTA also times the path in
func and mbist against the PHY's 6.5 ns. Six delay gates and a buffer
(3.99 ns at slow), which hold repair in the flow added against 2.3 ns of
clock insertion and a 0 ns input delay, leave it 30 ps short. In signoff-7,
with the older order, every scan-in path met. The item is pending. Bounding
the scan-in paths' hold repair by their functional setup, or starting each
chain nearer its pad, would mend it, and neither has been tried.

Timing by mode and corner
-------------------------

Worst slack in ns over every path of the mode in signoff-8, from sign-off's
own timing with extracted parasitics and 5% OCV.

=========  ======  =================  ================  =================
Mode       Check   slow_1p08V_125C    typ_1p20V_25C     fast_1p32V_m40C
=========  ======  =================  ================  =================
func       setup   -0.030 (scan-in)   +1.210            +1.916
func       hold    +0.224             +0.162            +0.094
mbist      setup   -0.030 (scan-in)   +1.210            +1.916
mbist      hold    +0.224             +0.162            +0.094
shift      setup   +5.574             +7.310            +8.301
shift      hold    +0.224             +0.162            +0.094
capture    setup   +5.574             +7.310            +8.301
capture    hold    +0.224             +0.162            +0.094
=========  ======  =================  ================  =================

Into the PHY capture registers setup is +0.038 ns at slow and hold +0.433 ns
at fast, and the SPI and synthesizer outputs have +0.514 ns of setup and
+1.209 ns of hold. These come from an OpenSTA session on sign-off's layout,
SPEF and SDC, since sign-off's reports list only the worst path of each
group. The SPI inputs meet their bound of 12.41 ns by +0.747 ns at slow, the
back-channel has +0.353 ns and +0.213 ns and the pixel bus +2.711 ns and
+0.272 ns. The port skew of the link registers is 0.436 ns against 0.5 ns.
The PHY receive capture keeps 38 ps of the 3.5 ns inside the die.

In signoff-7 the worst hold path at fast, +0.029 ns in every mode, ran from
``phy_rx_data[3]`` into the scan-in pin of chain 3's first flop, and the
worst setup path at slow was ``phy_rx_data[3]`` into its receive register
at +0.089 ns.

Own checks and release
----------------------

In the ``make signoff`` of signoff-8 every check of the project's own
passed::

    XCHECK PASS: 200 samples, no unknown control output
    mbist rtl: 5 passed, 0 failed
    mbist netlist: 2 passed, 0 failed          (slow, then fast)
    XCHECK PASS: 200 samples, no unknown control output   (final netlist)
    check_top_layer: PASS
    SCAN SHIFT PASS
    gate_scan: build/gate_scan/slow/strobes.txt: 4805 strobes, 0 differ from the zero-delay run
    gate_scan: build/gate_scan/fast/strobes.txt: 4805 strobes, 0 differ from the zero-delay run
    check_floorplan: all passed

The floorplan check read 53.0% utilization, eight chains of 532 and 533
flops, a longest hop of 260.8 um and 25 lockup latches. The netlist MBIST
runs took 10,420 link cycles to done with status 0x007F and, with the stuck
bit in ``u_lb_chroma1``, 0x017F. ``make signoff`` exits with an error all the
same, because the sign-off verdict is FAIL.

Run release-2 is ``signoff run signoff/hdbtrx.toml --release --out
build/signoff-release -j 6`` on signoff-8's build::

    SIGNOFF FAIL hdbtrx (not signed off): 27 passed; failed: mutants, routing, slack; not applicable: frozen, rebuilt, levels, faults

Its record check passed against the ``runs/signoff.csv`` that signoff-8
wrote. The chip is released from this layout without sign-off.

Not run
-------

Stuck-at coverage, since no ATPG tool is installed, and timing checks in the
netlist simulations, which Icarus does not evaluate. The fix for the scan-in
path of chain 7 has not been tried.
