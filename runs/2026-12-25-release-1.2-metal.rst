Release 1.2 by metal-only change on release 1.1
===============================================

Release 1.2 fixes the SPI target for a frame that is under way when
``rst_n`` rises, and sets the revision to 2. The specification
(``doc/interface.rst``, requests that meet) says such a frame is not decoded
and must be repeated after ``spi_cs_n`` has been high. Releases 1.0 and 1.1
decode it, because the chip-select synchronizer resets to deselected and the
frame was that synchronizer's output alone. The change is made with the
spare cells and revision ties of release 1.1 and touches no base layer. The
runs of this record:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Run
     - Commit
     - What it showed
   * - metal-1
     - work tree before bcbafea
     - first fix, a two-bit state that waits for the reset synchronizer to
       fill and then for ``spi_cs_n`` high, on two spare flops: frozen, equiv,
       rtl, structure, crossings and antenna passed on its layout
   * - function-4
     - work tree before bcbafea
     - the same fix on RTL: FAIL. The ``resets`` run failed, because a frame
       that begins in the first cycle after the release (allowed by
       ``doc/plan.rst``, Resets) was no longer decoded, and ``design`` failed
       on 15 bench runs against the limit of 12
   * - metal-2
     - bcbafea, local build
     - the layout as released; DEF equal to signoff-15's and signoff-17's
       (digest c99ccef1...)
   * - function-5
     - bcbafea, RTL of release 1.2
     - bench 17 of 17, coverage 3 of 3, mutants 26 of 30 (86.7%) and 19 of
       20 control: PASS
   * - function-6, function-7
     - bcbafea, RTL of releases 1.1 and 1.0
     - ``spi_reset`` fails on both, and stands open under its pending row;
       every other run passes
   * - timing-1, checks-1
     - bcbafea, metal-2's build
     - ``--only timing`` passed; ``make metal-checks`` passed
   * - signoff-15
     - bcbafea, clean clone
     - rebuilt releases 1.0 and 1.1 equal to their digests and release 1.2
       equal to metal-2; stopped in sign-off once ``equiv`` had failed (575
       registers differ, see below)
   * - logic-2
     - 1f04888, metal-2's build
     - equiv, rtl, frozen, structure and crossings passed
   * - function-8
     - 1f04888, RTL of release 1.2
     - bench and coverage passed; mutants 25 of 30 with the five survivors of
       release 1.1, since the proof of the ``check_expect`` mutant stopped
       undecided on this RTL
   * - signoff-16
     - 1f04888, clean clone
     - stopped in the release 1.1 ECO stage once function-8 had shown that
       release 1.2 needs the mutant row of the earlier releases
   * - signoff-17
     - bd19295, clean clone
     - SIGNOFF OPEN, 28 passed, open mutants and routing (the rows of
       release 1.0); every own check passed
   * - release-7
     - bd19295, signoff-17's build
     - SIGNOFF FAIL, 29 passed; failed mutants and routing, the two open
       items, since a release allows none; record 17 of 17 passed

The fix
-------

The first fix (metal-1, function-4) kept the synchronizer's reset and
waited two cycles for it to fill before it looked at the pin. The reset
synchronizer of the link domain already holds the SPI target in reset for
two link cycles after ``rst_n`` rises, so that fix needed ``spi_cs_n`` high
about four cycles after ``rst_n`` rose, and the ``resets`` run, which starts a
read in the first cycle after the release, failed::

    ERROR at 329700.0 ns: spi_miso released during the data phase of a read of 0x00

In signoff-15 ``equiv`` then failed on 575 registers, starting with the
register file's control bits. Without its reset the synthesized
synchronizer stored ``spi_cs_n``, while the layout's two flops, unchanged
since release 1.0, store its inverse, so every register behind an SPI write
differed::

    fail registers: 575 of 4323 registers' next states differ from the synthesised netlist: u_core.u_regfile.control[1], ...

Commit 1f04888 synchronizes ``!spi_cs_n`` into ``cs_sync`` instead, which is
what the flops hold; the layout stayed the same, and logic-2 passed.

The released fix takes the reset off the chip-select synchronizer, which
then samples the pin through reset, and adds one flop, ``cs_seen_high``,
cleared by the SPI target's reset and set when the synchronizer shows
``spi_cs_n`` high. A frame needs both (``frame_active = cs_sync &
cs_seen_high``). In the first cycle after the release the synchronizer holds
the pin's level at the first link clock edge after ``rst_n`` rose, so a frame
whose chip select was high there is decoded as before, with no added
latency, and one that was already under way is not.

``eco/release_1.2.tcl`` maps this onto the layout of release 1.1 with
``eco/metal_change.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cell
     - Use
   * - ``spare_r1c3_flop0``
     - ``cs_seen_high``, clock on ``clknet_leaf_472_core_phy_bc_clk_regs``
       (six sinks before, FIFO write-side registers), reset on ``net8964``
       (six loads before, SPI target)
   * - ``spare_r1c3_inv``, ``spare_r1c3_or``
     - next state, ``cs_seen_high | !cs_sync``
   * - ``spare_r1c3_and``
     - ``frame_active``, which takes over the two functional loads of
       ``cs_sync`` (``fanout11476``, ``_53586_``)
   * - ``u_regfile.u_revision.g_bit[2].u_high``
     - tie-high for the two synchronizer flops' ``RESET_B``
   * - revision ties of TAP and ID bits 0 and 1
     - version 2 in IDCODE and ID

Cluster ``spare_r1c3`` lies 40 to 70 um from the chip-select synchronizer
(its cells at 1122 to 1148 um in x and 941 to 979 um in y, the synchronizer
at 1095, 975). The scan input of ``spi_miso_enable`` moved from the
synchronizer's buffered net onto ``cs_sync`` itself, so that the chain does
not pass the new AND gate. ``eco/metal_change.tcl`` found every one of the
180,461 cells with its master, place and orientation unchanged.

Start equal to release 1.1
--------------------------

``make metal`` builds release 1.0 and its ECO from the checkout and compares
the ECO's DEF with the digest of release 1.1 (signoff-13 and signoff-14,
``eco/release-1.1.sha256``). signoff-17 printed::

    build/hdbtrx/final.def: OK
    build/eco/final.def: OK

Routing
-------

The metal-only stage destroys the wires of the nets whose pins changed and
routes them again incrementally. Detailed routing ended with 0 violations
and the antenna check found none. ``build/metal/reports/rerouted_nets.txt``
(``eco/rerouted_nets.py``, against release 1.1's DEF)::

    nets in start 37426, in final 37431
    changed 15, removed 0, added 5
    changed nets that reach u_pad_phy_rx|u_pad_phy_bc|rx_data_reg|rx_dv_reg|window_c1\\\[58\\\]: 0
    changed _25248_: 74.5 um to 74.5 um
    changed clknet_3_2_0_core_phy_bc_clk_regs: 234.3 um to 235.3 um
    changed clknet_leaf_466_core_phy_bc_clk_regs: 100.1 um to 100.1 um
    changed clknet_leaf_472_core_phy_bc_clk_regs: 67.3 um to 154.3 um
    changed net11475: 163.0 um to 165.3 um
    changed net8963: 155.5 um to 145.0 um
    changed net8964: 100.3 um to 137.7 um
    changed spare_r1c3_tie0_net: 88.6 um to 77.9 um
    changed spare_r1c3_tie1_net: 90.0 um to 59.7 um
    changed spare_r1c3_tie2_net: 91.1 um to 77.9 um
    changed u_core.u_jtag_tap.version\[0\]: 20.8 um to 19.3 um
    changed u_core.u_jtag_tap.version\[1\]: 9.3 um to 8.8 um
    changed u_core.u_regfile.revision\[0\]: 19.6 um to 12.5 um
    changed u_core.u_regfile.revision\[1\]: 8.3 um to 8.5 um
    changed u_core.u_spi_target.cs_sync: 93.5 um to 75.6 um
    added u_core.u_spi_target.cs_deselected: 14.8 um
    added u_core.u_spi_target.cs_seen_high: 36.4 um
    added u_core.u_spi_target.cs_seen_high_next: 9.2 um
    added u_core.u_spi_target.cs_sync_reset_n: 187.1 um
    added u_core.u_spi_target.frame_active: 129.3 um
    wire added: 413.0 um

Three of the changed nets had no pin moved, and the router moved them to
make room: ``_25248_`` (the same neighbour as in the metal trial, same
length), the link clock leaf ``clknet_leaf_466`` (SPI and register-file
flops, same length) and the link clock trunk net ``clknet_3_2_0``, where
4.6 um of Metal2 went up to Metal4 to cross the new tie-high net near the
tie cell. No PHY input, capture register or scan-in net of chain 7 was
rerouted.

Clock leaf and port skew
------------------------

``build/metal/reports/clock_leaf.rpt`` gives the arrival at each sink of the
leaf that now clocks ``spare_r1c3_flop0``, on the extracted parasitics of
each release:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sink
     - Release 1.1
     - Release 1.2
     - Added
   * - existing five flops and ``clkload111``, slow
     - 2.4416 to 2.4421 ns
     - 2.4489 to 2.4502 ns
     - +7.3 to +8.2 ps
   * - the same, fast
     - 1.1013 to 1.1019 ns
     - 1.1059 to 1.1073 ns
     - +4.6 to +5.5 ps
   * - ``spare_r1c3_flop0/CLK``, slow and fast
     - tied
     - 2.4511 ns, 1.1082 ns
     -

The clock reports (``build/metal/reports/clock_*.rpt``) show the port
registers of the link clock within 1 ps of release 1.1, except the SPI and
synthesizer registers, which sit below ``clknet_3_2_0`` and arrive 3 ps
later against an unchanged mean (``spi_miso`` from 0.107 to 0.111 ns,
``syn_sdata`` from 0.089 to 0.092 ns from the mean, func slow). Sign-off's
port skew of the link registers stays 0.450 ns (mbist, slow).

Timing
------

Sign-off's own figures, release 1.1 from signoff-14 and release 1.2 from
signoff-17 (each the worst endpoint of its group in the per-endpoint tables
of ``timing/<mode>/<corner>/sta.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (signoff-14)
     - Release 1.2 (signoff-17)
   * - Setup, func and mbist: slow, typ, fast
     - +0.0436, +1.252, +1.939 ns
     - +0.0436, +1.252, +1.939 ns
   * - Hold, func and mbist: slow, typ, fast
     - +0.233, +0.166, +0.0919 ns
     - +0.233, +0.166, +0.0919 ns
   * - Setup, shift and capture: slow, typ, fast
     - +5.593, +7.320, +8.309 ns
     - +5.593, +7.320, +8.309 ns
   * - Hold, shift: slow, typ, fast
     - +0.233, +0.166, +0.0919 ns
     - +0.233, +0.166, +0.0919 ns
   * - PHY capture, setup at slow and hold at fast
     - +0.0436, +0.428 ns
     - +0.0436, +0.428 ns
   * - Scan-in of chain 7, setup at slow and hold in shift at fast
     - +0.0686, +0.541 ns
     - +0.0686, +0.541 ns
   * - Back-channel outputs, setup and hold
     - +0.353, +0.214 ns
     - +0.353, +0.214 ns
   * - Pixel bus, setup and hold
     - +2.723, +0.269 ns
     - +2.723, +0.269 ns
   * - SPI inputs against their bound
     - +0.705 ns
     - +0.707 ns
   * - ``spi_miso``, setup and hold
     - +0.515, +1.208 ns
     - +0.509, +1.211 ns
   * - Synthesizer port, setup and hold
     - +0.630, +1.601 ns
     - +0.625, +1.603 ns
   * - New SPI path: ``cs_sync`` through ``frame_active`` into
       ``transmit_shift[9]``, setup at slow
     - +6.475 ns (then from ``bit_count[3]``)
     - +6.276 ns
   * - ``cs_seen_high`` (``spare_r1c3_flop0/D``), setup at slow and hold at
       fast
     - 
     - +8.772, +0.150 ns
   * - Scan input of ``spi_miso_enable``, hold in shift at fast
     - +0.299 ns through ``fanout11476``
     - +0.182 ns from ``cs_sync``

Three figures fell, each by a path that the change moved. The setup of
``spi_miso`` and the synthesizer outputs lost 6.5 and 5.5 ps, because their
registers' clock arrives 3 ps later under the rerouted trunk net
``clknet_3_2_0`` while the outputs' budget counts from the mean arrival. The
SPI frame paths lost up to 0.2 ns of their 6 ns or more, because
``frame_active`` now passes the AND gate in cluster ``spare_r1c3``. The hold
of the scan input of ``spi_miso_enable`` lost 117 ps, because it now takes
``cs_sync`` straight from the synchronizer instead of through the buffer
``fanout11476``. Every other figure stayed or rose by at most 3 ps, and the
PHY capture, the scan-in of chain 7, the back-channel and the pixel bus are
unchanged to 0.1 ps.

Sign-off
--------

``signoff run signoff/hdbtrx_metal.toml --record`` in signoff-17, on the
configuration whose ``[frozen]`` start is release 1.1's database and which
keeps ports, pins, pin order, outline, placement, clock tree and base
layers::

    PASS  frozen       8 of 8 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  rtl          6 of 6 items passed, 1414 s
    PASS  gatesim      24 of 24 items passed, 1360 s
    PASS  slack        84 of 84 items passed, 473 s
    PASS  lvs          27 of 27 items passed, 1075 s
    PASS  drc          3 of 3 items passed, 2095 s
    PASS  ir           2 of 2 items passed, 1415 s
    OPEN  mutants      1 of 2 items passed, 1663 s
    OPEN  routing      5 of 6 items passed, 944 s
    SIGNOFF OPEN hdbtrx-metal (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt, levels, faults, record

Every other check passed too: lock, design, size, structure, crossings,
bench, coverage, placement, macros, grid, antenna, power, corners,
parasitics, electrical, clocks, sdc, constrained, exceptions and goals.
``frozen`` gave 0 changes in every item, with ``except`` matching exactly
the one change it lists, the new clock sink ``spare_r1c3_flop0``. Its
figures were cells_added 5, cells_removed 4, cells_resized 0, cells_moved 0
and nets_rerouted 20: the command counts a tie cell that gains its only
connection as added and one that loses it as removed (as in the metal
trial), which is the four revision ties that changed sides and the tie-high
of ID bit 2. ``gatesim`` ran ``spi_reset`` and the new cases on the
synthesized and the final netlist from three random starts and from all
ones. The routing item is the ``tool:`` row of release 1.0, which flags the
same 68 pad connections on TopMetal2; ``flow/check_top_layer.tcl`` passed.
Other figures: IR drop 0.467% (5.04 mV) on VDD and 0.424% on VSS, 63.56 mW
on the workload, DRC 0, utilization 53.3%, port skew of the link registers
0.451 ns (mbist, slow), clock pin slew 113.7 ps.

The project's own checks (``make metal-checks``) in signoff-17:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - Four-state reset check, RTL and final netlist
     - XCHECK PASS, 200 samples, both
   * - Scan shift through every chain (``make scan-sim``)
     - 2,060 scan-out samples and 4,260 flop states, 0 errors
   * - Scan shift and capture with SDF at slow and fast
     - 4,805 strobes each, 0 differ from the zero-delay run
   * - MBIST on the RTL, and on the final netlist with SDF at slow and fast
     - 5 of 5; 2 of 2 at each corner, 10,420 link cycles
   * - Top layer check
     - check_top_layer: PASS
   * - Floorplan and scan check, with the off-chain flop listed
     - all passed; 4,260 scan flops on chains, longest hop 260.8 um
   * - Revision read at the pins of the final netlist
     - PASS, IDCODE 0x2DB80001, ID 0xDB02
   * - The same expecting release 1.1's codes (must fail)
     - FAIL IDCODE after trst_n differs in bits 29 28 (version)
   * - Floorplan and scan check without the list (must fail)
     - FAIL full scan, 1 plain flop off tck, ``spare_r1c3_flop0``

``signoff run signoff/hdbtrx_metal.toml --release`` on signoff-17's build
(release-7), started once signoff-17 had written its rows of
``runs/signoff.csv``::

    FAIL  mutants      1 of 2 items passed, 1663 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL hdbtrx-metal (not signed off): 29 passed; failed: mutants, routing; not applicable: rebuilt, levels, faults

A release allows no open item, so release 1.2 goes out not signed off, with
the same two open items as releases 1.0 and 1.1.

Test cost
---------

``spare_r1c3_flop0`` has no scan input, so ``cs_seen_high`` is off the
chains. The chain definitions (``build/metal/views/scan_chains.json``) list
it under ``off_chain`` with the cone it feeds, and the floorplan and scan
check counts it apart::

    PASS full scan                    4260 scan flops, 0 plain flops off tck , 109 with a tied clock
    PASS off-chain flop               spare_r1c3_flop0: cs_seen_high of the SPI target, on a spare flop

Without the list the check fails on it (``make metal-off-chain-bad``)::

    FAIL full scan                    4260 scan flops, 1 plain flops off tck spare_r1c3_flop0, 109 with a tied clock

In capture the flop holds 1 from the first shift cycles after a reset, so
the AND gate passes ``cs_sync`` and the SPI target's bit counter, transmit
register and ``spi_miso_enable`` capture as in release 1.1. The stuck-at
faults of the flop, its inverter and its OR gate are not tested by scan. No
ATPG tool is installed, so this rests on that reasoning and not on a fault
count. The scan shift simulation (``make scan-sim``) and the shift and
capture simulation with SDF (``make scan-gate``, 4,805 strobes at slow and
fast, none differing from the zero-delay run) passed on the final netlist.

Bench
-----

The bench may hold twelve runs. ``spi_reset`` holds both cases of the
defect: a write of CTRL = 0x0000 clocked three link cycles after a release
with ``spi_cs_n`` low, read back in a proper frame, and 30 ``spi_sck``
periods with MOSI held 0 and then 1, each after its own reset. The sync
polarity case went into ``registers`` and the MBIST abort case into
``mbist``, and ``i1080_rgb_f2`` became the second case of ``i1080_rgb``.
On the RTL of release 1.1 (function-6) ``spi_reset`` fails with::

    ERROR at 3995.0 ns: spi_miso driven in 48 of 48 half periods of a CTRL write under way when rst_n rose, first in sck period 1
    ERROR at 6545.0 ns: register 0x01 (CTRL after a write frame under way when rst_n rose) reads 0x0000, expected 0x0006
    ERROR at 9095.0 ns: register 0x02 (STATUS with both soft resets still set) reads 0x0000, expected 0x0014
    ERROR at 26445.0 ns: spi_miso driven in 60 of 60 half periods of 30 sck periods with spi_mosi held 0 when rst_n rose, first in sck period 1
    ERROR at 55315.0 ns: spi_miso driven in 60 of 60 half periods of 30 sck periods with spi_mosi held 1 when rst_n rose, first in sck period 1

and function-7 gave the same lines on release 1.0. Both stand in
``signoff/pending`` for ``hdbtrx`` and ``hdbtrx-eco``, with their gate-level
runs. With MOSI held constant the stray frame writes 0 to the read-only ID
register or reads address 0x7F, so only the MISO check sees it there. The
checks of the two other new cases were each seen failing on an edited copy
of the RTL: swapped SYNC_POL bits, syncs held at 0 while the raster waits,
a reset value taken from SYNC_POL, sequencers that ignore ``bist_mode``, and
a start that does not clear done.

Mutants on the released RTL of release 1.2 (function-8): 25 of 30 caught
(83.3%, bar 85%) and 19 of 20 in the control group, with the five
survivors of releases 1.0 and 1.1 (a pointer synchronizer stage, the pixel
count and the filter's window flag without reset, the MBIST sequencer's
``check_expect`` without reset, the resampler's field flag stuck at 1) and
the same control survivor (the write side's ``serving`` condition). They are
the ones read in ``runs/2026-12-25-event-handshake.rst``, and the row
``hdbtrx*:mutants:all`` stays open for all three releases. On bcbafea's RTL
(function-5) the command's equivalence proof of the ``check_expect`` mutant
ended with "Networks are equivalent" (3.1 s) and the score was 26 of 30.
On 1f04888's RTL, which differs only in the polarity that the
synchronizer stores, the same proof stopped undecided, as on release 1.1.
No test caught that mutant in either run.

Not checked
-----------

The ``fifo_running`` wording in ``doc/interface.rst`` is text only; no run
checks the bit after the pixel clock stops. The rule that ``spi_cs_n`` high
at any link clock edge after ``rst_n`` rose is enough has no run at the
exact edge. Sign-off's gate-level runs on releases 1.0 and 1.1 with the new
bench were not run; their pending rows rest on the RTL runs.
