========================
hdbtrx integration notes
========================

hdbtrx is the video sink of an HDBaseT extender, a flat chip in IHP SG13G2
with 86 pads and seven SRAMs. It takes the PHY's 16-bit stream on the 100 MHz
link clock, rebuilds RGB video and drives an HDMI transmitter on a 24-bit pixel
bus at 74.25 MHz, while a DPLL steers the board's pixel-clock synthesizer.
Production test has eight scan chains, March C- MBIST and an IEEE 1149.1 TAP.
Ports and registers are specified in ``interface.rst`` and the design in
``plan.rst``.

Supplies
========

The core runs on VDD and VSS at 1.2 V and the pad ring on IOVDD and IOVSS at
3.3 V. Timing is checked with the core at 1.08, 1.2 and 1.32 V and the pads at
3.0, 3.3 and 3.6 V, the kit Liberty views named in ``signoff/hdbtrx.toml``.
Ten core supply pads in five pairs feed the core (``flow/settings.tcl``):

=====  ====================================  ====================================
Side   VDD                                   VSS
=====  ====================================  ====================================
West   ``u_pad_vdd_w``                       ``u_pad_vss_w``
East   ``u_pad_vdd_e``                       ``u_pad_vss_e``
North  ``u_pad_vdd_n0``, ``u_pad_vdd_n1``    ``u_pad_vss_n0``, ``u_pad_vss_n1``
South  ``u_pad_vdd_s``                       ``u_pad_vss_s``
=====  ====================================  ====================================

The pad ring has four IOVDD and four IOVSS pads, two pairs on the east
(``u_pad_iovdd_e0``, ``u_pad_iovss_e0``, ``u_pad_iovdd_e1``,
``u_pad_iovss_e1``) and one pair each on the north (``u_pad_iovdd_n``,
``u_pad_iovss_n``) and the south (``u_pad_iovdd_s``, ``u_pad_iovss_s``). Note
that the west side has none. Its 23 signal pads, five of them 16 mA outputs,
draw IOVDD and IOVSS through the abutted pad-ring rails.

The core ring runs on TopMetal1 and TopMetal2 (5 um wide, 2 um apart, 4.5 um
outside the core) and connects to the core supply pads. TopMetal1 and
TopMetal2 straps of 2.2 um at a 75.6 um pitch cross the core, Metal1
followpins carry the rows, and every SRAM gets Metal5 straps (2.0 um at a
20 um pitch) across its Metal4 supply pins, joined to TopMetal1
(``flow/pdn.tcl``). Route-1 found that the ring reaches the five VDD pads only
through the pad ring's abutted rails. Sign-off feeds the grid for IR drop on
TopMetal2 next to each of the ten core pads (``signoff/hdbtrx.toml``).

Power and IR drop
-----------------

The IR limit is 2% per rail at 1.25 times the power of sustained 1080p30
4:2:0. Static drop scales with current, so the limits file checks 1.6% per
rail at that power itself, taken at the slow corner
(``signoff/hdbtrx.limits.toml``). Sign-off takes the activity from the
testbench's ``workload`` run over one field period of steady video, in which
the datapath has a pixel in 62.2% of the link cycles and the FIFO is read in
20.9% of the pixel cycles, as in sustained 1080p30 4:2:0 (``plan.rst``,
Workload activity).

=====================================  =======  ============
Figure                                 Limit    Release 2.2
=====================================  =======  ============
Power, pads included                            76.49 mW
Core power, pads aside                 25.5 mW  27.14 mW
1.25 times the power                            95.61 mW
Static IR drop, VDD                    1.6%     0.43%
Static IR drop, VSS                    1.6%     0.46%
=====================================  =======  ============

The figures are from signoff-28. The core power limit is the project's own
goal, set in release 2.0 on a workload of about half this activity, and the
core misses it (``signoff/pending``). Board supply budgets should take these
figures, since the power figures of releases 2.1 and earlier rest on that
lighter workload. The pads draw 49.35 mW of the total, mostly the pixel
bus, which toggles in every active cycle. In signoff-28 the worst drop is
4.68 mV on VDD at a clock buffer of the resampler near (1271, 1757) um and 4.92 mV on VSS at another near (1015, 1754) um, with
the ten core supply pads as the only sources. The pads' own current is left
out of the analysis.

Clocks
======

===============  =====================  ==================  ======================
SDC clock        Pin                    Source              Period
===============  =====================  ==================  ======================
``clk_link``     ``phy_rx_clk``         PHY                 10 ns (100 MHz)
``clk_pix``      ``pix_clk_in``         board synthesizer   13.468 ns (74.25 MHz)
``tck``          ``tck``                JTAG master         100 ns (10 MHz)
``clk_bc_fwd``   ``phy_bc_clk`` (out)   ``clk_link``        as ``clk_link``
``clk_pix_fwd``  ``pix_clk_out`` (out)  ``clk_pix``         as ``clk_pix``
===============  =====================  ==================  ======================

The link clock runs everything from the receiver to the FIFO write side, and
also SPI, the registers, the DPLL, the synthesizer port, the back-channel and
MBIST. The pixel clock runs the FIFO read side, the raster and the pixel bus.
The three input clocks are asynchronous to one another in function and MBIST.
Every crossing goes through a synchronizer or a handshake, and
``constraints/hdbtrx.sdc`` bounds it to one period of the receiving clock with
no hold check. Setup uncertainty is 3% of the period (0.3, 0.404 and 3.0 ns),
hold uncertainty 50 ps, and cells and nets are derated by 5%.

The forwarded clocks leave through the same 16 mA pad type as their data. The
clock tree drives ``phy_bc_clk`` from a copy of the buffer two levels above the
back-channel flops and puts three delay gates in each ``phy_bc_data`` bit,
because the pad falls about 0.65 ns faster than it rises at the fast corner
(route-1). Each pixel output passes one delay gate (``flow/settings.tcl``).
``pix_clk_out`` stops whenever ``pix_clk_in`` does.

In shift and capture, ``phy_rx_clk`` and ``pix_clk_in`` are 40 ns (25 MHz)
scan clocks from one tester clock. The SDC times them as a synchronous pair
with 1.2 ns of setup uncertainty, and only ``tck`` stays asynchronous. Paths
between the two domains, the synchronizer inputs among them, have their hold
checked and repaired in both scan modes.

Resets
======

``rst_n`` and ``trst_n`` are asynchronous pins. ``rst_n`` is synchronized into
each domain and released on the second edge of that domain's clock. The soft
resets are the CTRL bits link_reset and pix_reset, which reset to 1. The
minimum lengths are derived in ``plan.rst`` (Resets).

==================  ==============  =============================================
Reset               Minimum         Clears
==================  ==============  =============================================
``rst_n``           200 ns low      every domain but the TAP, and loads the
                                    register reset values
CTRL.link_reset     one SPI write   receiver, datapath, FIFO write side, DPLL
                    between set     acquisition (registers, counters, frequency
                    and clear       word and integrator are kept)
CTRL.pix_reset      as link_reset   FIFO read side, raster, pixel counter, pixel
                                    outputs, FIFO read-data flops outside MBIST
``trst_n``          100 ns low      TAP and the ``done_all`` synchronizer
==================  ==============  =============================================

A pulse of 200 ns spans at least three edges of every functional clock, and a
soft reset made by two SPI writes always lasts more than 2.5 us. While
``bist_mode`` is high the FIFO read-data flops follow ``rst_n`` alone, because
MBIST reads the FIFO through them (``rtl/hdbtrx_core.sv``). At power-up the
board should:

#. Start ``phy_rx_clk`` and hold ``rst_n`` low for at least 200 ns. Hold
   ``trst_n`` low as well, or clock ``tck`` five times with ``tms`` high. A
   board without a JTAG master can keep ``trst_n`` low, which holds the TAP in
   Test-Logic-Reset with ``tdo`` released.
#. Release ``rst_n``. The synthesizer has no word until now, so there is no
   pixel clock yet. The reset value of FREQ_NOMINAL goes out in the first
   link cycle after release, and the synthesizer latches it about 2 us later
   (``plan.rst``, DPLL).
#. Program CTRL.format and, while pix_reset is still 1, CTRL.interlaced, the
   timing registers, SYNC_POL and START_FILL (in its range, ``interface.rst``,
   Registers). Changing any of them later needs pix_reset set again. The
   first SPI frame must begin with ``spi_cs_n`` falling after ``rst_n`` has
   risen.
#. Clear link_reset and pix_reset. The receiver takes its first header after
   16 idle link cycles, and the raster starts at the next frame start.

Mode pins
=========

The mode pins are static, and each mode's SDC (``constraints/func.sdc`` and
the others) holds them by case analysis.

=======  =========  =======  =========  ==============  ==============  =======
Mode     scan_mode  scan_en  bist_mode  phy_rx_clk      pix_clk_in      tck
=======  =========  =======  =========  ==============  ==============  =======
func     0          0        0          100 MHz         74.25 MHz       10 MHz
mbist    0          0        1          100 MHz         not needed      10 MHz
shift    1          1        0          25 MHz          25 MHz          stopped
capture  1          0        0          pulsed alone    pulsed alone    stopped
=======  =========  =======  =========  ==============  ==============  =======

In MBIST mode ``u_fifo_rclk_mux`` moves the FIFO read ports onto the link
clock, so MBIST uses no pixel-clock flop. While ``scan_mode`` is 1 every clock
gate is open, the reset synchronizers pass the pin reset straight to the flops
and the soft resets are masked.

Board loads and port timing
===========================

Every input is assumed to be driven by an ``sg13g2_buf_4``. ``spi_miso`` and
``tdo`` are loaded with 9 pF and every other output with 10 pF, because the
kit's tri-state pads are characterized to 10 pF including their own 0.35 pF
pin. The port budgets in function and MBIST come from
``constraints/hdbtrx.sdc``:

============  ==============================  =========================  =============
Interface     Ports                           Reference                  Max delay
============  ==============================  =========================  =============
PHY receive   ``phy_rx_data``, ``phy_rx_dv``  ``phy_rx_clk`` pin         in 6.5 ns
Back-channel  ``phy_bc_data``                 ``phy_bc_clk`` pin         out 6.5 ns
Pixel bus     ``pix_data``, ``pix_de``,       ``pix_clk_out`` pin        out 6.0 ns
              ``pix_hsync``, ``pix_vsync``
SPI           ``spi_*``                       mean ``clk_link`` arrival  in, out 4 ns
Synthesizer   ``syn_*``                       mean ``clk_link`` arrival  out 4 ns
JTAG          ``tms``, ``tdi``, ``tdo``       ``tck``, every mode        in, out 25 ns
============  ==============================  =========================  =============

Every minimum delay is 0. The PHY data sheet leaves 3.5 ns of the 10 ns link
cycle inside the die for the pad and the capture or launch flop. The SPI
inputs are oversampled and have no hold check in function. Their bound into
the synchronizers ends one link period after the mean clock arrival that
their 4 ns input delay counts from (12.41 ns at slow in signoff-11), so the
pad, the wire and the delay cells that give them hold in the scan modes
share the remaining 6 ns. ``rst_n`` is bounded to 10 ns and ``trst_n`` to
25 ns, neither with a hold check. In shift and capture every port except JTAG has 10 ns of
input and output delay on the 40 ns scan clocks.

Timing margins
--------------

The figures are sign-off's own, with extracted parasitics and 5% OCV, in the
func mode.

============================================  ==========  ================  ===========
Path group                                    Slow setup  Fast hold         Run
============================================  ==========  ================  ===========
PHY receive inputs                            +0.424 ns   +0.392 ns         signoff-28
Scan-in of chain 7 from ``phy_rx_data[7]``    +0.872 ns   +0.292 (shift)    signoff-28
Back-channel outputs against ``phy_bc_clk``   +0.577 ns   +0.226 ns         signoff-28
Pixel bus against ``pix_clk_out``             +3.098 ns   +0.203 ns         signoff-28
SPI and synthesizer outputs                   +0.694 ns   +1.096 ns         signoff-28
SPI inputs against their bound                +1.305 ns   no hold check     signoff-28
Register paths, func and mbist                met         +0.085 ns         signoff-28
Register paths, shift and capture             met         +0.048 ns         signoff-28
============================================  ==========  ================  ===========

Each figure is the worst endpoint of its group in sign-off's per-endpoint
timing tables (``sta.tsv`` of each mode and corner) of signoff-28, for
release 2.2 (``make port-figures``). The scan flops have no condition on
their scan-in setup and hold checks, so the paths from the PHY inputs into
the scan-in pins of the chains' first flops are timed in func and mbist as
well, where ``scan_en`` is 0. The flow's hold pass in shift keeps each of
them within its functional setup budget (``runs/2026-12-25-fifth-closure.rst``).

Against release 2.1, release 2.2 has 402 ps more setup on the pixel bus, whose worst path is now ``pix_de`` instead of release 2.1's ``pix_rgb[1]`` with its shift hold delay cell, and 50 ps more hold in func and mbist. Its worst setup at slow is the PHY capture (+0.424 ns), 7 ps less than in release 2.1. The record
(``runs/2026-12-26-release-2.2.rst``) gives both runs' figures. The port
skew of the link registers is 0.291 ns against 0.5 ns (mbist, slow).

Release 2.0 keeps every setup margin of release 1.2 or better. The PHY
receive window has 377 ps of setup at slow, where release 1.2 had 44 ps.
Three hold figures fell by more than 10 ps and stay positive: the PHY
inputs by 25 ps, the pixel bus by 100 ps and the SPI and synthesizer
outputs by 153 ps, because the rebuilt trees clock the pixel and SPI
registers earlier. The record of signoff-22 gives each path. The port skew
of the link registers is 0.398 ns against 0.5 ns (mbist, slow).

Utilization
-----------

The target is 52% on the final layout, counting cells and macros over the core
(``plan.rst``, Die and core size).

=============================  ===========  ============
Stage                          Utilization  Run
=============================  ===========  ============
Global placement, before scan  48.8%        place-taps8
After scan stitching           50.3%        scan-stitch
Final layout                   53%          route-1
Final layout                   52.5%        signoff-1
Final layout                   52.6%        signoff-2
Final layout                   52.7%        signoff-4
Final layout                   52.9%        signoff-10
Final layout                   52.9%        signoff-11
Release 1.1                    53.3%        signoff-14
Release 1.2                    53.3%        signoff-17
Release 2.0                    53.3%        signoff-22
Release 2.1                    53.5%        signoff-26
Release 2.2                    53.6%        signoff-28
=============================  ===========  ============

Scan on the tester
==================

Chain n runs from ``phy_rx_data[n]`` to ``pix_data[n]`` for n from 0 to 7. The
last flop of each chain reaches its pad through ``u_scan_out_mux``, which
``scan_mode`` selects (``flow/scan_stitch.tcl``). The 62 TAP flops are not on
the chains. In release 1.2 neither was the SPI target's ``cs_seen_high``
(``spare_r1c3_flop0``), a spare flop without scan input. In release 2.0 it is
an ordinary scan flop, and only the spare flops (``spare_*``, clock tied) are
off the chains. Release 2.1 adds 22 observation flops (``scan_observe_1`` to
``_22``) to the chains, each loading the XOR of up to four clock gate
enables of one clock net at every capture edge of that clock
(``doc/plan.rst``, Release 2.1), and release 2.2 the six byte mask flops of
the resampler. A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain
changes clock domain and adds no shift cycle.

=========================  ============  ============  ============
Figure                     Release 2.2   Release 2.1   Run (2.2)
=========================  ============  ============  ============
Scan flops                 4,295         4,289         signoff-28
Observation flops          22            22            signoff-28
Chain length               536 to 537    536 to 537    signoff-28
Lockup latches             12            19            signoff-28
Longest hop                241.5 um      238.7 um      signoff-28
Spare flops, off chains    95            99            signoff-28
=========================  ============  ============  ============

To run scan:

#. Hold ``scan_mode`` at 1, ``bist_mode`` at 0, ``trst_n`` low and ``tck``
   stopped. Keep ``rst_n`` high, because in scan it reaches every flop's reset
   directly.
#. Shift with ``scan_en`` at 1, driving ``phy_rx_clk`` and ``pix_clk_in``
   together from one 25 MHz tester clock. A load of the longest chain takes
   537 cycles in releases 2.1 and 2.2 (21.5 us). Scan-out is strobed against
   ``pix_clk_out``.
#. Capture with ``scan_en`` at 0. Every capture cycle pulses exactly one of
   ``phy_rx_clk`` and ``pix_clk_in``, and a pattern that needs both uses two
   capture cycles. Pulsing both in one cycle is outside the specification,
   because the result would then depend on the skew between the two trees.

Timing in shift and capture meets at every corner (signoff-14). Two
simulations of the final netlist run in ``make signoff``. ``make scan-sim``
flushes all eight chains without delays. ``make scan-gate`` shifts a flush and
a walking one through every chain with the layout's SDF at slow and fast, and
runs eight random capture patterns, one functional clock per capture cycle,
whose strobes must equal a zero-delay run of the same netlist
(``runs/2026-12-24-gate-scan.rst``).

``make enable-faults`` writes the capture patterns of release 2.2 for the
clock gate enables into ``build/enable_faults/patterns.hex``: 57 patterns
of 537 shift cycles and one capture each, 41 of them aimed at setting every
enable to 0 and to 1 and 16 random. Each row holds the eight scan-in bits
of one shift cycle, and each pattern's last row the capture cycle's
functional inputs and which clock it pulses. The 932 strobe bits that
follow the SRAM contents must be masked on a tester, and the run lists
them by comparing three SRAM fills. In signoff-28 these patterns caught all
168 enable stuck-at faults at the observation flops. This is not a production
pattern set. No ATPG tool is installed, and Fault's random-pattern figure
for release 2.0's netlist (80.71% of uncollapsed pin faults after 30
patterns, ``runs/2026-12-26-stuck-at-fault.rst``) is not a test coverage.

MBIST through the TAP
=====================

The TAP has a 4-bit instruction register that captures 0101 and no boundary
register (``rtl/jtag_tap.sv``). Registers shift on the rising edge of ``tck``,
least significant bit first, and ``tdo`` changes on the falling edge.

=======================  ================  =====================================
Code                     Instruction       Data register
=======================  ================  =====================================
0001                     IDCODE            32 bits, 0x5DB80001, after reset
1000                     MBIST_RUN         BYPASS, run starts at Update-IR
1001                     MBIST_STATUS      16 bits, {2'b00, fail, done}
0000, 0010               EXTEST, SAMPLE/   BYPASS, no boundary register
                         PRELOAD
1111 and every other     BYPASS            1 bit
=======================  ================  =====================================

=========================================  =========  =========
Macro                                      Done bit   Fail bit
=========================================  =========  =========
``u_lb_chroma0..2``                        0, 1, 2    7, 8, 9
``u_lb_luma``                              3          10
``u_fifo_ram0..2``                         4, 5, 6    11, 12, 13
=========================================  =========  =========

A run goes as follows:

#. Raise ``bist_mode`` with ``scan_mode`` and ``scan_en`` low and
   ``phy_rx_clk`` at 100 MHz, and release ``rst_n``. No register needs to be
   written, because CTRL's reset value keeps the datapath and pixel side in
   reset.
#. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high.
#. Load MBIST_RUN (1000). The run starts at Update-IR.
#. Wait. The limit is 20,000 link cycles (``signoff/hdbtrx.limits.toml``),
   which is 200 us or 2,000 ``tck`` cycles. The bench measured 10,435 link
   cycles from Update-IR to the status capture that shows done (signoff-1).
#. Load MBIST_STATUS (1001), pass Capture-DR and shift out 16 bits. The
   register reads 0x0000 until all seven macros are done. A pass reads
   0x007F, and a fault in ``u_fifo_ram1``, for example, reads 0x107F.

``bist_mode`` must stay high for the whole run, since dropping it aborts the
run with done at 0 and MBIST_STATUS at 0x0000, even after an earlier
completed run. A ``trst_n`` pulse starts no run and leaves a run in
progress going. After ``rst_n`` the status reads 0 until the next MBIST_RUN
has completed. ``make mbist-rtl`` forces stuck bits
on one line buffer and one FIFO macro, including faults that only the last
read of the final element sees, and checks that only that macro's fail bit is
set. ``make mbist-netlist-slow`` and ``mbist-netlist-fast`` run the fault-free
case and one last-read fault on the final netlist with the layout's SDF
(``runs/2026-12-24-gate-mbist.rst``). Icarus evaluates no timing checks, so
setup and hold in MBIST rest on sign-off's timing of the mbist mode.

Revision, spare cells and decoupling
====================================

The revision shows in two places. The IDCODE version field (bits 31:28) and
ID[3:0] read 0x1 in releases 1.0 and 1.1, so a board tells release 1.1 from
1.0 by nothing it can read. Release 1.2 reads 0x2 in both (IDCODE
0x2DB80001, ID 0xDB02), release 2.0 reads 0x3 (IDCODE 0x3DB80001, ID
0xDB03), release 2.1 reads 0x4 (IDCODE 0x4DB80001, ID 0xDB04) and
release 2.2 reads 0x5 (IDCODE 0x5DB80001, ID 0xDB05), so either read tells
each of them from the others. A tester must tell the releases apart before
it loads scan patterns, since 2.1's chains are three flops longer than
2.0's and hold the observation flops, and 2.2's hold the byte mask flops in
an order of their own. From release 1.1 both fields sit on tie cells
(``u_core.u_jtag_tap.u_revision`` and ``u_core.u_regfile.u_revision``), and a
metal-only revision changes them by moving each bit's net to the bit's other
tie cell. ``make revision-check`` reads both fields at the pins of the final
netlist.

Release 1.1 adds 55 spare clusters (``spare_*``) for metal-only fixes, each
with nine gates, two flops with reset and three tie cells, and 106,149 decap
cells (``ECO_DECAP_*``) in the free sites, 3.40 nF at the slow corner.
``eco/metal_change.tcl`` (in commit bd19295) is the procedure for a later
metal-only change. It moves pins of existing cells between nets, routes only
those nets again and checks that no cell or place has changed. Release 1.2
is its first use. It takes the two flops and five gates of cluster
``spare_r1c3`` and moves the revision ties.

Release 2.0 makes the same additions in its own flow. Its 56 spare clusters
include small ones in the macros' pin channels, so every logic cell lies
within 200 um of a cluster, and its decap cells (``DECAP_*``) go in before
detailed routing (``doc/plan.rst``, Release 2.0). A metal-only change of
release 2.0 would follow the procedure of release 1.2 on its final
database.

SPI port from release 1.2
=========================

Releases 1.2, 2.0 and 2.1 ignore an SPI frame whose ``spi_cs_n`` is already low
when ``rst_n`` rises, and decode frames only once ``spi_cs_n`` has been high at a
``phy_rx_clk`` edge after ``rst_n`` rose. Releases 1.0 and 1.1 decode such a frame two link cycles
after the release, so 24 rising ``spi_sck`` edges then write whatever MOSI
holds to the address it spells. On those releases a host whose chip select
sits low while it boots must raise ``spi_cs_n`` for at least 100 ns before its
first frame and must not toggle ``spi_sck`` with the chip select low before
that. Frames that start after the release behave the same on all three
releases, with no added latency.

Hand-off views
==============

``make views`` writes the views of the final database into
``build/hdbtrx/views/`` and reads each one back into the tool that uses it,
with the reports in ``build/hdbtrx/reports/`` (``flow/views.mk``). The corners
are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the modes func,
mbist, shift and capture.

============================================  ==================================
File                                          Contents
============================================  ==================================
``hdbtrx_chip.gds``, ``hdbtrx_chip.lef``      layout with seal ring and fill,
                                              abstract
``hdbtrx_chip.v``, ``hdbtrx_chip_power.v``    scan-inserted netlist, without and
                                              with supply pins
``hdbtrx_chip_pinout.csv``                    pinout
``hdbtrx_chip_<corner>.spef``, ``.lib``       parasitics, function-mode timing
``hdbtrx_chip_<mode>.sdc``                    constraints
``scan_chains.json``, ``.txt``, ``.csv``      chains traced on the layout
``tap_instructions.txt``                      TAP instructions and registers
============================================  ==================================

The views of release 1.1 (signoff-14) were written into ``build/eco/views``
and those of release 1.2 (signoff-17) into ``build/metal/views``, by the
same rules. Release 2.0 writes them into ``build/hdbtrx/views`` again, and
its ``scan_chains.json`` counts the spare flops that are off the chains
under ``spare_flops``.

Known misses
============

The design is not signed off. The item below stands in ``signoff/pending``
with its figure from the run named.

===========  =================================================  ===========
Item         Figure                                             Run
===========  =================================================  ===========
mutants      24 of 30 caught (80%, bar 85%) by the main bench   signoff-26
             alone, after three attempts; the six left are
             read in ``runs/2026-12-26-bench-mutants.rst``
===========  =================================================  ===========

The routing item of releases 1.0 to 2.0 is gone with the lock's top layer
limit. A fault inside a clock gate cell, the enable logic beyond the
enable nets and the rest of the logic have no stuck-at figure.
