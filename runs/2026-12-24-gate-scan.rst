Scan shift and capture on the final netlist with SDF
====================================================

We ran ``make scan-gate`` on the routed, scan-inserted layout of the earlier
whole run (final.odb, final.v and the chains traced on it: eight chains of 532
to 533 flops with 11 lockup latches). The layout is still to be rebuilt, so
these figures hold for that database only. The command was::

    make scan-gate FINAL_DB=.../final.odb FINAL_NETLIST=.../final.v \
        SCAN_CHAINS=.../scan_chains.json SDF_DIR=build/gate_scan/ref1 \
        GATE_SCAN_DIR=build/gate_scan/run1

``flow/sdf.tcl`` writes ``final_slow.sdf`` and ``final_fast.sdf``, one corner
per OpenROAD session, from an OpenRCX extraction scaled by 1.12 and 0.88 as
for the view SPEFs. Icarus 13 then runs the bench ``tests/scan/scan_gate_tb.sv``
three times on the kit's cell, pad and SRAM models: with the slow SDF (maximum
delays), with the fast SDF (minimum delays), and with zero delay. The
zero-delay run takes its standard cells from the Liberty through Yosys, whose
flops cannot lose a bit behind a deep clock branch, and serves as the golden
for capture.

Patterns
--------

The tester cycle is 40 ns. Both clocks rise at 0 and fall at 20 ns, inputs
change at 10 ns (the shift constraints' input delay) and outputs are strobed
at 30 ns (10 ns before the next edge). ``rst_n`` is pulsed and then held high,
``trst_n`` is held low and ``tck`` stays at 0.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Test
     - Stimulus
     - Checked
   * - Shift
     - 0011 for 541 cycles, then zeros until the chains are empty, then a
       single one into chain k 64 k cycles later, 2,119 cycles with both
       clocks pulsed
     - every scan-out against the bit that entered its chain one chain
       length earlier, each cycle once the chain is full (12,700 bits)
   * - Capture
     - 8 random loads. Each capture cycle drops ``scan_en``, drives random
       values on the PHY and SPI inputs and pulses only ``phy_rx_clk``
       (even patterns) or only ``pix_clk_in`` (odd). The SRAM arrays are
       filled from the seed so that no read returns an unknown word
     - all 35 output bits at each of the 4,805 strobes, against the
       zero-delay run

Every flop is loaded and unloaded nine times with random data, and every scan
flop captures its functional D input four times with its own clock pulsed
alone. This shows that the chains shift at both corners and that capture with
SDF gives the zero-delay result. No ATPG tool is installed, so stuck-at and
transition coverage are not measured. The TAP (held in reset and off the
chains), ``bist_mode`` at 1, resets during capture and patterns that pulse both
clocks in one cycle (outside the specification) are not exercised.

Results
-------

::

    scan_gate: 2119 shift cycles, 12700 scan-out bits checked, 0 errors
    scan_gate: clock to scan-out 7.090 to 8.550 ns
    gate_scan: build/gate_scan/run1/slow/strobes.txt: 4805 strobes, 0 differ from the zero-delay run
    gate_scan: build/gate_scan/run1/fast/strobes.txt: 4805 strobes, 0 differ from the zero-delay run
    gate_scan: 0 unknown bits in the zero-delay strobes
    SCAN CAPTURE MATCH

.. list-table::
   :header-rows: 1

   * - Run
     - Shift errors
     - Clock to scan-out (ns)
     - Capture strobes that differ
     - Wall time (min)
   * - Zero delay
     - 0 of 12,700
     - 0
     - golden
     - 3.3
   * - Slow, SDF maximum
     - 0 of 12,700
     - 7.09 to 8.55
     - 0 of 4,805
     - 15.4
   * - Fast, SDF minimum
     - 0 of 12,700
     - 2.75 to 3.52
     - 0 of 4,805
     - 15.2

The three runs share three threads, so ``make scan-gate`` took 14.2 and 15.4
minutes in two runs, plus about a minute for the two SDF files. Each SDF run spends 4.5 minutes
building and reading the SDF, shifts at 26 cycles a second and captures at 8.6
cycles a second. Random loads toggle far more of the logic than the flush does.
Sixteen capture patterns would have taken about 25 minutes, so we kept eight.

The kit's models run without delays (an SDF with no cells) fail the shift test
with 1,362 of 12,700 bits wrong, from the first cycle in which chains 3 and 4
are full. With the SDF the same models shift cleanly at both corners.

What had to change
------------------

Icarus splits an SDF path at every dot, escaped or not, so the first run gave
94,952 annotation errors for names such as ``u_core\.u_dpll\...``. The
simulations now run on a copy of the netlist and SDF in which the 5,475
escaped instance names are made plain, and the 134,480 fillers, corners and
supply pads without connections are left out.

The next run passed the shift test although its SDF parser had stopped at the
first SRAM cell (line 547,765 of 625,337), on an IOPATH to one bit of the read
bus, so no cell after it got any delay. Its clock to scan-out read 1.93 to
3.23 ns, against 7.09 to 8.55 ns once every pad was annotated. The copy now
merges the SRAM read paths into one path per bus, and a run fails on any
message from the annotation and on a clock to scan-out delay under 1 ns. For
the same reason the 136 wires between ports, bond pads and pad pins (0.2 to
0.3 ns, which Icarus cannot place on an inout pin) and the tri-state pads'
enable paths are dropped explicitly.

With all 85,000 wire delays, building and reading one SDF took Icarus about
12 minutes (3.5 without the wires), and the first 8-pattern slow run hit the
1,500 s time-out. The bench now runs at the kit models' own 10 ps precision,
where the 75,000 wires under 5 ps are zero, and those are left out of the copy.
That brought the time down to 4.5 minutes.

With that, the fast corner matched the zero-delay run, but the slow corner
differed in 52 strobes, all in the read-data flops of three line buffers after
link-clock captures. The kit's SRAM models drive the read data 1 ns after
``A_BIST_CLK`` as well as after ``A_CLK``. The Liberty times only ``A_CLK``,
so the SDF has no entry for the BIST clock and the 1 ns placeholder stays. The
netlist ties both pins to one clock net. At the slow corner a probe on
``u_lb_chroma2`` saw its read data change 1.00 ns after the SRAM clock and the
clock reach ``rdata[0]`` 1.08 ns after it, so that flop captured the read of the
capture edge itself. Static timing of the shift mode at the slow corner gives
6.75 ns for the real read path and 0.44 ns of hold slack at the SRAM inputs, so
this came from the model. The copy now gives the BIST clock path the
functional read delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Annotation messages
     - 94,952 (escaped names)
     - 0
   * - SDF lines read by Icarus
     - 547,765 of 625,337
     - all
   * - Time to build and read one SDF (min)
     - about 12
     - 4.5
   * - Slow capture strobes that differ
     - 52
     - 0

Failure checks
--------------

``make scan-gate-bad`` must fail each check once. A chain definition one flop
too long gave 272 shift errors in chain 3. A zero-delay run held to the 1 ns
clock to scan-out limit failed with "the SDF did not take effect". The kit's
models with an empty SDF gave 1,362 shift errors, and a capture log with one
flipped bit gave one differing strobe. The time-out was seen to fail a run
before the wire delays were cut.

Not checked
-----------

Icarus 13 evaluates no timing check ("Timing checks are not supported"), so
the SDF copy leaves the TIMINGCHECK blocks out. The simulations catch data
that overtakes a clock edge with the annotated delays, but not a setup or hold
window that is missed by less than the library's check. Setup and hold in
shift and capture rest on the sign-off timing of those modes at both corners.
The wires at the pads and the tri-state enable delays are not simulated, and
the SRAM read data takes one delay per bus. MBIST mode is not run here, and
the SDF for it is only written.
