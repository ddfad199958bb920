Third mutant draw, scan-out and TAP reset
=========================================

The second draw left six survivors in the ``all`` group, one of them the
scan-out mux select, which no run could reach because every run held
``scan_mode`` low::

    note: survivor 18 (all): rtl/scan_out_mux.sv:44: u_core.u_regfile.g_setting[0].u_clock_gate.test_enable
    stuck at 0 at pin S of u_core.u_scan_out_mux.u_bit5

A check on ``pix_data[7:0]`` in scan mode has to hold on the RTL, where the
chain ends are tied low, and on the final netlist, where they are the last
flops of the chains. The ``dpll`` run now ends with such a check. It stops the
pixel clock inside an active line of the large frames, lets the source fill
the FIFO to at least 640 words and stops it in line blanking. Then it raises
``scan_en`` and ``scan_mode`` with ``trst_n`` held low, shifts zeros in on
``phy_rx_data[7:0]`` for 1,000 pixel cycles with both clocks running, and
expects ``pix_data[7:0]`` to be 0 for the next 600. In scan every setting
register loads the SPI receive register, so the run leaves that at 0xFFFF
first. The raster then stays in its active line and reads the FIFO at one
pixel a cycle, so the RTL shows video behind the mux for the whole check::

    scan: pix_data[7:0] checked for 600 pixel cycles, pix_de high in 600

A separate Icarus run of ``build/hdbtrx/final.v`` in shift, from an unknown
state, showed the chain ends at 0 from pixel cycle 518 on, which leaves 482
cycles of margin before the check starts.

The ``mbist`` run also covers ``trst_n`` in MBIST mode now. After three
MBIST_RUN updates the start toggle is high, and a ``trst_n`` pulse counts as
one more MBIST_RUN: the first MBIST_STATUS capture reads 0 and the new run
completes with 0x007F. A second pulse, with the toggle low, starts nothing and
the status stays 0x007F. Both pass on the RTL as it stands. The ``resets`` run
also reads every event and counter register, FREQ_WORD, PHASE_ERROR, FILL and
STATUS right after ``rst_n`` in mid-traffic.

.. list-table::
   :header-rows: 1

   * - Check
     - Second draw
     - Third draw
   * - bench
     - 12 runs pass (12.2 s of simulation)
     - 12 runs pass (11.8 s of simulation)
   * - coverage, lines and branches
     - pass
     - pass (97.1%, 95.0%)
   * - mutants, all
     - 24 of 30 (80%)
     - 25 of 30 (83%, bar 85%)
   * - mutants, control
     - 19 of 20
     - 19 of 20

Survivors
---------

The five left in the ``all`` group change nothing that a port shows under
legal inputs, but the proof does not finish on a design of this size:

- ``u_sync_write_pointer`` stage without its reset: the stage keeps loading
  during the pixel reset, and the read side stays in hold until a flush has
  seen four equal pointer samples, so a stale bit is never used;
- the read side's ``event_ack`` clear stuck at 1: the acknowledge pulses while
  the request is seen, and each pulse captures the same held event again. That
  matters only if an event were used within about four pixel cycles of
  arriving, but the first word of its field always reaches the read side later
  than that;
- ``u_pixel_counter.count`` without its reset: ``count_gray`` is still reset,
  the DPLL uses only differences of the count, and it reacquires after every
  pixel reset;
- ``window_valid`` of the horizontal filter without its reset: stale valid
  entries leave the window ahead of the first pixel after the reset, before any
  sof, and the write side shares that reset and drops every pixel until a sof;
- the resampler's ``line_field`` stuck at 1: the write side takes the field
  only with a sof pixel, and that pixel always starts a line, where
  ``field_now`` comes straight from the unpacker.

Not checked here: the bench's own gatesim on the synthesized and final
netlists. Only the scan flush was simulated on the final netlist, outside the
bench. The ``all`` bar stays missed by one mutant.
