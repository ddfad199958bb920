First placement of the full chip
================================

The first run took the full RTL with the pad ring through synthesis,
floorplan, macro placement, power grid, global and detailed placement
(``make flow``, four threads, about three minutes). The die is 2680 um square,
set by the 25 pads of the west side, and the core is 1820 um square, sized from
the synthesized area with every flop as a scan flop plus 20% for the clock tree
and repair (the derivation is in ``flow/settings.tcl``).

.. list-table:: Slow corner after global placement, ideal clocks
   :header-rows: 1

   * - Clock or port group
     - TAPS = 6
     - TAPS = 8
   * - clk_link
     - +0.396
     - +0.563
   * - clk_pix
     - +2.556
     - +3.826
   * - tck
     - +16.2
     - +16.2
   * - clk_pix_fwd (pixel bus)
     - +0.644
     - +0.859
   * - clk_bc_fwd (back-channel)
     - -1.756
     - -1.756
   * - Utilization at placement
     - 48.6%
     - 48.8%

Both internal clocks are within 5% of their period at placement (link no
worse than -0.5 ns, pixel no worse than -0.67 ns), the margin that we allow
before the tree and routing, so no RTL path was changed for timing. The
worst register paths on the link clock end in the chroma resampler's write
data (``luma_wdata``, +1.24 ns at 8 taps, about 40 gate levels from the line
index). The worst link ports are the 4 ns synthesizer and SPI outputs, after
the 30 mA pads take about 4.9 ns into 10 pF::

    syn_sdata (output)                      5.70    5.14    0.56 (MET)
    spi_miso (output)                       5.70    5.14    0.56 (MET)

The back-channel outputs miss::

    phy_bc_data[3]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)          0.28    0.28
    u_pad_phy_bc_data_3/pad (sg13g2_IOPadOut16mA)  4.51    4.96
    -6.50    3.20   output external delay
    -1.76   slack (VIOLATED)

With ideal clocks the forwarded clock ``phy_bc_clk`` reaches its pin at time
zero, without its own pad delay, so this figure is pessimistic. A trial clock
tree outside the flow gave -2.27 ns the other way round: the back-channel
flops sat 3.3 ns down the link tree while the forwarded clock left the die
after 1.9 ns. The fix belongs to the clock tree stage, which must delay the
forwarded clock by about the tree's insertion, and stays open until then.

The same trial showed that the PHY inputs, with a minimum input delay of 0 ns
and 2 to 3 ns of tree latency, will need hold repair at the fast corner. The
flow-only constraint file also reports ``scan_mode`` to ``pix_data`` paths at
-3.6 ns, because it leaves ``scan_mode`` free and bounds it to one link period
including the 6 ns output delay. Every sign-off mode holds ``scan_mode`` by
case analysis, so these paths do not exist there.

Not run: clock tree, routing, hold, DRC and IR drop. Global routing is not part
of this run.
