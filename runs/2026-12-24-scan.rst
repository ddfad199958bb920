Scan insertion and the long hop
===============================

The flow now swaps every link, pixel and FIFO read flop (4,260) for
``sg13g2_sdfrbpq_1`` before the power grid, and stitches eight chains in
placement order after global placement, with a lockup latch (``sg13g2_dllrq_1``)
wherever a chain changes clock domain. The 62 TAP flops stay out. The first
stitched run met every scan target but one::

    FAIL scan chain hops              longest 325.1 um, at most 300.0

The hop was ``phy_bc_data[0]`` to ``rx_data_reg[0]``. The four back-channel
launch flops are fixed in the first rows by their pads, but the placer had
pulled their window counters (32 flops) north to the middle of the link logic,
so no flop was left within 300 um of them. Moving the west supply pads closed
this gap but opened a 450 um hop elsewhere, so we fixed the cause instead: the
counters take their events from the receiver to the north and drive only the
launch flops to the south, so ``flow/place.tcl`` now places their flops in the
west band between the back-channel and receive pads before global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - No scan
     - First stitch
     - Counters placed
   * - Longest hop (um)
     - n/a
     - 325.1
     - 251.0
   * - Chain lengths
     - n/a
     - 532 to 533
     - 532 to 533
   * - Lockup latches
     - n/a
     - 8
     - 11
   * - clk_link WNS at placement (ns)
     - +0.362
     - +0.382
     - +0.395
   * - clk_pix WNS at placement (ns)
     - +2.392
     - +2.546
     - +2.230
   * - Utilization at placement
     - 48.8%
     - 50.0%
     - 50.3%

The shift simulation (``make scan-sim``, Icarus with cell models from the
kit's Liberty) shifts a pattern through all eight chains of the placed netlist
and checks every chain output and every flop state::

    scan_sim: 2060 scan-out samples and 4260 flop states checked, 0 errors
    SCAN SHIFT PASS

With one chain cut (a copy with the SCD pin of chain 3's 200th flop tied low)
it reported 294 errors and failed.

Not checked here: capture simulation, ATPG, and the lockup hops' timing after
the clock tree. The FIFO read group is still entered whole by the ordering, so
its internal hops (about 249 um) leave only 50 um of margin.
