MBIST and four-state simulation on RTL and on the final layout
==============================================================

The MBIST bench ``tests/mbist/mbist_tb.sv`` resets the chip with ``bist_mode``
high, loads MBIST_RUN and then polls MBIST_STATUS through the TAP until all
seven done bits are set. For a fault run it forces one read-data bit of one
macro to 1, either for the whole run or only while the last read of the final
March element (r0 at the top address) is on the macro's output. The last read
is found by counting reads at the macro's own BIST pins. On the RTL the force
sits on the kit macro's DOUT port, and on a netlist on the net that the flat
macro instance's DOUT pin drives.

The netlist runs use the signoff-2 layout, that is ``final.v`` and
``final.odb`` of the whole run at commit 3f3364e. Its SDF files were written
by the flow's own rule, one OpenROAD session per corner (26 s for both).
The MBIST targets were then started side by side, each as its own make::

    make -j2 sdf FINAL_DB=.../final.odb SDF_DIR=build/gate_mbist/signoff2 \
        GATE_SCAN_DIR=build/gate_mbist/signoff2
    make mbist-netlist-slow FINAL_NETLIST=.../final.v \
        FINAL_SDF_SLOW=build/gate_mbist/signoff2/final_slow.sdf \
        FINAL_SDF_FAST=build/gate_mbist/signoff2/final_fast.sdf \
        GATE_MBIST_DIR=build/gate_mbist/signoff2

The netlist runner prepares the netlist and SDF exactly as the scan
simulation does (``tests/gate_netlist.py``, shared by both): plain instance
names, no fillers, one SRAM read path per bus, the BIST clock given the
functional read delay, wires under 5 ps and at the pads left out. The slow
corner takes the SDF maximum, the fast corner the minimum.

Results
-------

A netlist run passes when the annotation gives no message, MBIST reports
done within 20,000 link cycles, the first status with done and a second read
both show exactly the expected fail bits, the bench prints no FAIL line, and
two delays show that the SDF took effect. These are the fastest change of
TDO after a falling TCK (at least 0.5 ns) and of any macro's read data after
its BIST clock (at least 1.5 ns), and a run in which either was never seen
fails too. The kit's models without SDF give 0 and 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Result
     - Done after (link cycles)
     - Status read
     - Wall time (s)
   * - ``pass``, fault-free
     - slow, SDF maximum
     - pass
     - 10,420
     - 0x007F
     - 353
   * - ``chroma1_last``, bit 13 of ``u_lb_chroma1`` on the last read
     - slow, SDF maximum
     - pass
     - 10,420
     - 0x017F
     - 334
   * - ``pass``, fault-free
     - fast, SDF minimum
     - pass
     - 10,420
     - 0x007F
     - 307
   * - ``chroma1_last``
     - fast, SDF minimum
     - pass
     - 10,420
     - 0x017F
     - 305

With both targets running, four simulations shared the machine.
``make mbist-netlist-slow`` took 6.0 minutes and ``make mbist-netlist-fast``
5.3 minutes of wall time. The runner's lines were::

    PASS pass (none, macro -1): done after 10420 link cycles, status 0x007f, 353 s
    DELAY falling TCK to TDO 2.345 ns, BIST clock to read data 6.320 ns
    mbist: Icarus evaluated no timing check in pass (186 dropped at build), so setup and hold in MBIST mode rest on sign-off timing of mode mbist
    ...
    PASS chroma1_last (last, macro 1): done after 10420 link cycles, status 0x017f, 305 s
    DELAY falling TCK to TDO 0.949 ns, BIST clock to read data 2.310 ns

The 10,420 cycles count from Update-IR of MBIST_RUN to the Capture-DR that
first saw done, so they include one poll interval of about 210 link cycles
(one 16-bit status scan at 10 MHz). The RTL gives the same count, and the
March run itself is close to the 10,246 cycles of the specification.

``make mbist-rtl`` passes its five runs (fault-free, whole-run stuck bits on
``u_lb_chroma1`` and ``u_fifo_ram0``, last-read faults on ``u_lb_luma`` and
``u_fifo_ram2``) in about 3 s each, and ``xcheck-netlist`` passed on the
earlier reference layout with 200 samples and no unknown control output.

What failed on the way
----------------------

The first netlist attempt, on the earlier reference layout, used its own
netlist copy with dots in flat names turned into two underscores and its
own copy of the SRAM read arcs. Icarus stopped with 46 ``Could not find
intermodpath`` errors at the pads, and reading the full SDF had not finished
after 18 minutes. The runner now uses the scan simulation's preparation,
which also leaves out the 75,652 wires under 5 ps, and the separate read arc
script is gone.

The first fast run failed only on the delay floors, which were then 1.0 ns
for TDO and 2.0 ns for the read data:
``FAIL 109608000 ns: delays below 1.000 and 2.000 ns, so the SDF did not take
effect`` with TDO at 0.949 ns. We had set the floors before any netlist run.
They now sit about halfway between the kit's values without SDF and the fast
corner's figures. The zero-delay SDF below then showed a run in which no read
was ever timed (1e9 ns) pass the read floor, so the bench now also fails
when either delay was never seen. All four runs were repeated with the final
scripts, and those are the figures above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Annotation messages
     - 46 and more (run stopped)
     - 0
   * - Time to read the SDF and run MBIST
     - over 18 minutes for the SDF alone
     - 5.1 to 5.9 minutes a run, four at a time
   * - Netlist runs that pass
     - 0 of 4 (failed by design)
     - 4 of 4

How each check was seen to fail
-------------------------------

``make mbist-netlist-bad`` runs these on the signoff-2 netlist and passes only
when every one of them fails. It took 6.0 minutes with its two branches side
by side.

.. list-table::
   :header-rows: 1

   * - Bad input
     - How it failed
   * - Fault on ``u_lb_chroma1``, run told to expect ``u_lb_chroma2``
       (``chroma1_as_chroma2:last:1:2``, slow SDF)
     - ``FAIL 107508000 ns: MBIST_STATUS 0x017f, expected fail bits 0000100``
       from the bench, ``status 0x017f instead of 0x027f`` from the runner
   * - SDF missing
     - ``mbist: .../missing.sdf is missing or empty`` before any build
   * - SDF with no cells, as in ``scan-gate-bad``
     - ``SDF ERROR: ...: Invalid DELAYFILE format``, so 2 messages from the
       annotation. The delays read 0.000 and 1.000 ns and failed as well
   * - Slow SDF with every cell delay set to 0, wires kept
     - No annotation message. ``DELAY falling TCK to TDO 0.071 ns, BIST clock
       to read data 1000000000.000 ns`` failed both delay checks. The TAP
       had already failed (``Capture-IR gave zzzz``) and MBIST never ran, which
       we did not trace further since the delays are wrong on purpose
   * - Comparators cut in a copy of the sequencer (``mbist-rtl-bad``, RTL)
     - ``MBIST_STATUS 0x007f, expected fail bits 0000010``

A first try of the zero-delay SDF also zeroed the wires. The copy then left
out every wire, Icarus rejected the empty block at the top
(``Invalid/malformed delay type``), and the run failed on the annotation
rather than on the delays, so only the cell delays are zeroed now.

Not checked
-----------

Icarus 13 evaluates no timing check. The 186 ``$setuphold``, ``$recrem`` and
``$width`` statements of the kit's cell and SRAM models are dropped at build
("Timing checks are not supported"), and the runner says so for every run.
The simulations show that MBIST completes and reports correctly with the
annotated delays, but not that a setup or hold window is met. Setup and hold
in MBIST mode rest on sign-off static timing in mode mbist at both corners,
which in signoff-2 gave +0.086 ns setup and +0.285 ns hold at the slow corner
and +0.100 ns hold at the fast corner.

The wires at the pads and the tri-state enable delays are not simulated, and
the SRAM read data takes one delay per bus. The netlist fault run forces bit
13 of one line buffer on its last read only. Other macros, bits and
whole-run stuck faults are covered on the RTL alone.
