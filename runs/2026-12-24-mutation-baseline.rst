Mutation baseline and the part-select writes
============================================

The first ``signoff run --only coverage,mutants`` stopped before drawing a
single mutant, because the bench failed with no mutant switched on::

    error run: with no mutant on, run test=workload of hdbtrx_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL, after: ERROR at 340942.4 ns: pixel
    mismatch against expected field 0 at x 1 y 0: 0x000000, expected 0xffffff

Every video run failed the same way, in every format, at the second pixel of
the first field. The same bench passed on the RTL as Verilator reads it. We
replaced one module at a time with its Yosys reading and ran ``ycc444``: only
``fifo_write_side`` broke it. Its packing register was written with a variable
part-select (``write_word[pixel_count[1:0] * 24 +: 24]``), which Yosys turns
into a ``$bwmux`` that the netlist used for mutation does not simulate as
written. The chroma resampler's line packers used the same construct.

Both are now written as a case on the lane, which is the same logic. After the
change the baseline passed and the first draw gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - coverage
     - pass (lines and branches at least 90%)
   * - mutants, all
     - 24 of 30 caught (80%, bar 85%), 4 others proved equivalent
   * - mutants, control
     - pass

The survivors name the gaps: no run plays interlaced 4:2:0 (the resampler's
field flag stuck at 1 survives), no run overflows the FIFO (a wrong bit in the
write side's fill survives), no run waits for the back-channel windows to
close, and a few resets of synchronizer stages and window flags have no
visible effect at the ports within a run. The bench is being extended with
those cases.

Second draw, after the new runs
-------------------------------

The bench gained 1080i 4:2:0, a FIFO overflow with ``FILL`` read line by line,
OVERRUNS saturation, and the back-channel windows closing. The read-pointer,
saturation and window mutants are now caught, but the draw also picked new
places, so the share of the ``all`` group is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - function-1
     - function-2
   * - bench
     - 12 runs pass
     - 12 runs pass (11.7 s of simulation)
   * - coverage
     - pass
     - pass (lines 96.9%, branches 94.7%)
   * - mutants, all
     - 24 of 30
     - 24 of 30 (open)
   * - mutants, control
     - pass
     - 19 of 20

The six survivors of the ``all`` group, and why no port-level test reaches them
in a run:

- a pointer synchronizer stage and the horizontal filter's window flag without
  their reset: stale values are flushed or discarded before anything reaches a
  port;
- the read side's ``event_ack`` clear stuck at 1: the event is captured again a
  few pixel cycles later, which would only show if an event were used within
  three pixel cycles of arriving;
- the pixel counter without its reset: the DPLL takes only differences of the
  count, so its start value never shows;
- the resampler's output field flag stuck at 1: the field is taken only with
  the first pixel of a field, which carries the unpacker's own field;
- the scan-out mux select stuck at 0: every run holds ``scan_mode`` low. A run
  that raises it would expect the tied-low scan-out in RTL but the chain end in
  the netlist, so it cannot be one check for both.

They stay listed in ``signoff/pending`` as the miss of the ``all`` bar.
