MBIST and four-state simulation on RTL and on the reference layout
==================================================================

The MBIST bench ``tests/mbist/mbist_tb.sv`` resets the chip with ``bist_mode``
high, loads MBIST_RUN and then polls MBIST_STATUS through the TAP until all
seven done bits are set. For a fault run it forces one read-data bit of one
macro to 1, either for the whole run or only while the last read of the final
March element (r0 at the top address) is on the macro's output. The last read
is found by counting reads at the macro's own BIST pins. On the RTL the force
sits on the kit macro's DOUT port, and on a netlist on the net that the flat
macro instance's DOUT pin drives.

The netlist runs used the routed, scan-inserted reference layout
(``build/ref1/final.v``). Its SDF was written for this run by OpenSTA from
``final.spef`` with the mbist constraints, once per corner, because the flow's
own SDF step did not exist yet. Both corners therefore share one extraction.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - Run
     - Database
     - Result
     - Figures
   * - ``mbist-rtl``, fault-free
     - RTL
     - pass
     - done seen 10,420 link cycles after Update-IR (limit 20,000), 2 s
   * - ``mbist-rtl``, stuck bit on ``u_lb_chroma1`` and ``u_fifo_ram0``
     - RTL
     - pass
     - first status with done shows only that macro's fail bit
   * - ``mbist-rtl``, last read only, ``u_lb_luma`` and ``u_fifo_ram2``
     - RTL
     - pass
     - 0x047F and 0x407F, the fail bit arrives with the first done
   * - ``xcheck-netlist``
     - ref1, zero delay
     - pass
     - 200 samples, no unknown control output, 7 s
   * - ``mbist-netlist-slow``, ``mbist-netlist-fast``
     - ref1 with SDF
     - not completed
     - see below

The 10,420 cycles include the poll interval of about 210 link cycles (one
16-bit status scan at 10 MHz), so the run itself is close to the 10,246 cycles
of the specification.

What failed or was not checked
------------------------------

Icarus does not evaluate timing checks. Every ``$setuphold``, ``$recrem`` and
``$width`` in the kit's cell and SRAM models is reported as "Timing checks are
not supported" and dropped, so a setup or hold violation on the MBIST paths
cannot be seen in a netlist run. GPL Cver from Debian does evaluate them, but
its amd64 build reads every real delay as 0 (``#0.5`` does not advance time),
so it cannot run the SDF. The netlist targets therefore fail by design until a
simulator that evaluates the checks is available or the checks are done another
way.

The SDF did not annotate at first. The Icarus SDF reader splits a path at every
dot, escaped or not, so it found none of the flat instances
(``Submodule u_core in port path not found``, 16,767 times). The runner now
writes a copy of the netlist and SDF with each dot in a flat name replaced by
two underscores. The top-level port to pad entries still fail
(``Could not find intermodpath``, 46 lines for the bond wires of the inout pad
pins). The one netlist run that was started (slow SDF, fault-free) had not
finished reading the SDF after 18 minutes and was stopped, so there is no
netlist run time or simulation rate yet.

The kit's SRAM Liberty times DOUT only from A_CLK and B_CLK, while MBIST reads
through A_BIST_CLK and B_BIST_CLK, whose model path keeps its 1 ns default.
The runner copies the 320 read arcs to the BIST clock pins, which share the
clock nets, so MBIST reads see the 6.4 ns and 7.4 ns of the slow corner.

The stdcell models use a 10 ps time precision, so SDF values below 5 ps round
to 0. The fault runs force bit 13 only, and the netlist four-state check runs
without delays.

How each check was seen to fail
-------------------------------

* ``mbist-rtl-bad`` compiles a copy of the sequencer whose comparators never
  set a fail bit. The stuck-bit run then ends with
  ``MBIST_STATUS 0x007f, expected fail bits 0000010`` and the target passes
  only because the bench failed.
* During bring-up the bench failed on its own with ``Capture-IR gave xxxx``
  while ``trst_n`` had no falling edge, and with a status that never showed
  done.
* ``xcheck-netlist-bad`` cuts the driver of ``u_pad_syn_le`` in a copy of the
  netlist, and the check reports ``FAIL 320000 ns: syn_le[0] is z``.
* The netlist runner fails on a missing netlist or SDF, on any SDF error line,
  on a time-out and on every run, since the timing checks are not evaluated.
