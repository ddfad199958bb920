First routed chip
=================

The back end took the scan-inserted placement through clock tree synthesis,
timing repair at both corners, global and detailed routing on Metal1 to
Metal5, antenna repair, fillers, seal ring and fill (``make gds`` from an empty
output folder, four threads). Timing below is from ``flow/clock_report.tcl``
with OpenRCX parasitics at nominal RC and one corner per session. Sign-off
extracts with 12% more RC at the slow corner, so its setup figures will be a
little worse.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow setup / hold (ns)
     - Fast setup / hold (ns)
   * - clk_link
     - +0.031 / +0.293
     - +1.957 / +0.090
   * - clk_pix
     - +3.802 / +0.343
     - +5.486 / +0.118
   * - tck
     - +14.59 / +0.329
     - +18.79 / +0.109
   * - clk_bc_fwd (back-channel port)
     - +0.488 / +1.105
     - +2.046 / +0.208
   * - clk_pix_fwd (pixel bus)
     - +2.825 / +0.938
     - +5.246 / +0.205

Global routing had no overflow (8.8% of the tracks used). The detailed router
went from 7063 violations to 0 in five iterations, and antenna repair left 0
violations with 119 diodes. Utilization on the final layout is 53%.

The back-channel port missed by 1.76 ns at placement. The tree builder had
hung the ``phy_bc_clk`` pad on the early macro branch, about 1.4 ns ahead of
the register leaves, while the launch flops sat at the end of a 3.3 ns tree.
``flow/cts.tcl`` now drives that pad from a copy of the buffer two levels above
the back-channel flops' leaf, and each data bit passes three delay gates,
because the pad falls about 0.65 ns faster than it rises at the fast corner::

    1.00 ^ phy_bc_data[0] flop CLK   1.12 v Q   1.68 v after the three gates
    3.12 v u_pad_phy_bc_data_0/pad (pad fall 1.43)
    1.09 ^ clk_bc_forward/X           3.03 ^ u_pad_phy_bc_clk/pad (pad rise 1.94)
    CRPR -0.14  ->  slack 0.18

.. list-table:: Back-channel port
   :header-rows: 1

   * - Version
     - Slow setup
     - Fast hold
   * - ideal clocks at placement
     - -1.756
     - not timed
   * - pad on the tree leaf, one delay gate
     - +2.061
     - -0.381
   * - routed, three gates, tap two levels up
     - +0.488
     - +0.208

In MBIST the FIFO read clock mux takes the link clock. The script measures the
delay below the mux (1.23 ns at the slow corner) and hangs the mux's link input
on the tree net that lands the FIFO read-data flops on the link mean, so they
arrive 0.13 to 0.23 ns after it at the slow corner and hold into the read ports
is +0.658 ns (slow) and +0.244 ns (fast).

Other fixes in the same runs: ``bist_mode`` ran unbuffered from its pad to all
seven SRAMs (7.5 ns slew), because repair skips nets under case analysis; the
tck root drove 16 sinks; and repair now works to 1 ns of slew rather than the
library's 2.5 ns, which kept small gates off long nets that extraction found
slower than estimated.

Open after this run: the kit's density deck on an earlier GDS found Activ at
34.06% against 35% and GatPoly at 14.18% against 15%, and Metal1 to Metal4
windows over the SRAM blocks under 25%. Post-route repair on extracted
parasitics is not in the flow (one OpenROAD version crashed in repair, and an
incremental detailed route stopped on DRT-1010). The PHY receive window is
tight: on the pre-scan placement two bits missed setup by 0.10 ns after hold
repair gave them seven delay gates. The core ring reaches the five VDD pads
only through the pad ring's abutted rails. The sign-off command's own run is
recorded separately.
