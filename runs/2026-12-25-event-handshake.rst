Frame-start event sweep and the mutant survivors
================================================

Runs function-3 (``signoff run --only bench,coverage,mutants``) and
gatesim-1 (``signoff run --only gatesim`` on the netlists of signoff-10), both
with the bench of commit 3fdd563 and the RTL of signoff-10, which did not
change. The whole run that followed is signoff-11, below.

The survivor
------------

Since signoff-4 the ``all`` draw of the mutant check had left the same six
survivors. One of them is in the read side of the elastic FIFO::

    survivor 6 (all): rtl/fifo_read_side.sv:205: '!event_req_sync && event_ack'
    stuck at 1 as the condition of 'event_ack <= 1'b0;'

With the condition stuck at 1 the read side drops its acknowledge one pixel
cycle after raising it and captures the same event again while the request
still stands, so ``event_ack`` toggles until the request falls. The write
side drops its request on the first acknowledge it sees, and its event
channel counts as idle as soon as it then sees the acknowledge low. The
four-phase handshake therefore ends early. The records of the first mutant
draws said this could only show if an event were used within a few pixel
cycles of its arrival, and listed it among the survivors that change no
port under legal inputs. That was wrong: a stopped pixel clock is a legal
input, and it freezes the handshake where it stands.

The sweep
---------

The specification says: a new sof before the previous event has been
acknowledged is a line-count correction. ``framing_422`` now ends with
``test_event_clock_stop``. Each trial sends one 4:2:2 frame of four lines of
16 pixels and then the next frame's sof, and stops the pixel clock a given
time after the first sof's header word, so that the second sof arrives with
the clock stopped. ``EVENTS.line_corrected`` is then read over SPI, the
clock is started again, and the trial ends in a restart. ``START_FILL`` is
above the FIFO's size, so the raster never starts.

A handshake only moves forward, so over rising stop times the trials must
give one run of corrections and then only clean sofs. A stop before the sof
must give a correction and a stop long after it must not. A coarse sweep of
33 stops every 25 ns from 0 finds where the corrections end, and a fine sweep
of 101 stops every 2.5 ns covers the 150 ns before that point and the 100 ns
after it.

The first version let the pixel clock's phase against the link clock differ
from trial to trial. The correct design then still passed, but the point
where the corrections end moved by a few nanoseconds between trials, which
could put a correction after a clean stop with no fault at all. Every trial
now starts on the link cycle whose next falling edge lies 4.5 ns to 4.6 ns
into the pixel clock's period. A scan of this phase from 0 to 13 ns in
0.5 ns steps, on a Verilator build of the bench against the mutated RTL that
signoff-10's mutant check wrote (outside the repository), gave:

- with no mutant on, the sweep was in order at every phase but 8.0 ns,
  where it came out of order (``C-CC-C``): there a pixel
  and a link edge on the handshake's path fall within the 0.1 ns alignment
  window, and the handshake takes one cycle more in some trials;
- from 3.5 ns to 5.5 ns the corrections ended between 385.0 and 387.5 ns
  after the sof header, so 4.5 ns lies in the middle of that band;
- mutant 6 failed at every phase, with 5 to 14 late corrections.

At 4.5 ns, on the same build (the fine sweeps in full)::

    no mutant, coarse:  CCCCCCCCCCCCCCCC-----------------
    no mutant, fine from 250.0 ns:
      CCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCC----------------------------------------------
      corrections end between 385.0 and 387.5 ns after the sof header; BENCH PASS
    mutant 6, coarse:   CCCCCCCCCCCCCC-------------------
    mutant 6, fine from 200.0 ns:
      CCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCC-----CCCCCC-------------------------------
      ERROR at 1375415.0 ns: fine sweep: sof corrected with the pixel clock stopped 360.0 ns after the
      previous sof, though a stop at 347.5 ns had left that event acknowledged
      (and five more such lines); BENCH FAIL

The test thus fails on a design that breaks the handshake, and passes on
the design from all ones, all zeros and two random starts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - function-2 to signoff-10
     - function-3 and gatesim-1
   * - bench
     - 12 runs pass; ``framing_422`` ends at 0.39 ms of simulated time
     - 12 runs pass; ``framing_422`` ends at 1.7 ms, and all runs take 12.1 s
       of wall time together (the limit is 40 s)
   * - coverage
     - lines 97.1%, branches 95.0%
     - lines 97.1%, branches 95.0%
   * - mutants, all
     - 24 of 30 (80%)
     - 25 of 30 (83.3%, bar 85%), 3 others proved equivalent
   * - mutants, control
     - 19 of 20
     - 19 of 20
   * - gatesim (synthesized and final netlist, all ones and three random
       starts)
     - 24 of 24
     - 24 of 24; the corrections end between 385.0 and 387.5 ns in all
       eight ``framing_422`` runs, as on the RTL

The five survivors
------------------

The ``all`` bar needs 26 of 30, so one more catch is missing. Each of the
five left was read again in the RTL, looking for a legal input that brings
it to a port, in the light of the stopped-clock case above. None was found,
and the reasons are:

- ``g_pointer_sync[3].u_sync_write_pointer.stage_reg`` without reset: the
  pixel side leaves reset through a two-flop reset synchronizer, so the stage
  has sampled the write pointer by the time ``rst_pix_n`` rises. Only after a
  pixel soft reset, with the write pointer held, does the read side see bit 3
  of the pointer up to two cycles early. It is then in HOLD, where it uses the
  pointer only through the restart flush, which needs four equal samples in a
  row. When the held pointer is 15, the early bit decodes to the pointer
  itself, and the flush ends one pixel cycle sooner. The specification fixes
  no cycle for the end of a restart, so no port check can expect the one or
  the other.
- ``u_horizontal_filter.window_valid`` without reset: stale flags leave the
  window as pixels without a sof at the first six pushes after ``rst_dp_n``.
  The write side, reset by the same ``rst_dp_n``, is then in its restart
  handshake or discarding, and it drops every pixel that is not a sof.
- ``u_pixel_counter.count`` without reset: ``count_gray`` keeps its reset,
  and the count runs on from an older value. The DPLL uses the count only in
  differences against the source's timestamps; the first timestamp after
  every FIFO restart loads the phase offset, and the loop holds while the FIFO
  is not running, which a pixel reset causes. An offset in the count cancels.
- ``u_line_buffer_sequencer.check_expect`` without reset: it shifts together
  with ``check_valid``, which is reset and cleared while ``bist_mode`` is low,
  so an expected value is compared only when it came with its read.
- ``u_chroma_resampler.line_field`` stuck at 1: it sets the field flag only
  of 4:2:0 pixels that do not start a line and of the drained last line, and
  the write side reads the field only with a sof.

The draw and the design stay as they are, so ``signoff/pending`` keeps the
mutant row at 25 of 30.

signoff-11
----------

``make signoff NUM_CORES=8`` on a clean clone of commit 521d652 (the bench of
3fdd563 and the pending list and test plan above), with sign-off 1.6d::

    SIGNOFF OPEN hdbtrx (not signed off): 27 passed; open: mutants, routing;
    not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  gatesim      24 of 24 items passed
    PASS  bench        17 of 17 items passed

The flow built the same layout as signoff-10: ``--record`` wrote a
``runs/signoff.csv`` equal to signoff-10's byte for byte, the routed picture
at 600 pixels and 64 colours equals signoff-10's pixel for pixel, and every
timing figure of the target table and of the integration notes came out the
same (worst setup +0.042 ns at slow, hold +0.092 ns at fast, in every mode).
The project's own checks all passed in the same run: the four-state reset
check on the RTL and on the final netlist, the MBIST bench on the RTL (5 of 5)
and on the final netlist with SDF at slow and fast (2 of 2 each, done after
10,420 link cycles), ``check_top_layer`` (340 shapes above Metal5, all inside
pads, none outside), the scan shift simulation and the scan capture
simulations (0 of 4,805 strobes differ at slow and fast), and the floorplan
and scan check (chains of 532 to 533 flops, longest hop 260.8 um, 25 lockup
latches). ``make signoff`` ended without an error.

release-4
---------

``signoff run signoff/hdbtrx.toml --release`` on signoff-11's build::

    SIGNOFF FAIL hdbtrx (not signed off): 28 passed; failed: mutants, routing;
    not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed

A release allows no open item, so the two pending items fail there, as in
release-3. The record check compared the build with the ``runs/signoff.csv``
that signoff-11 wrote.
