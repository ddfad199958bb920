Closure after the first sign-off run
====================================

Run closure-1 is the flow at the fixes below, before the scan order change,
taken to a routed and extracted layout and checked by ``signoff run --only
parasitics,slack,electrical,grid,ir,power,crossings,routing,placement,clocks``.
Run closure-2 is the same flow with the scan order change, taken to a routed
layout and through the floorplan and placed-design checks. The whole run with
every fix is signoff-2 (``runs/2026-12-24-second-signoff.rst``).

Rows across the SRAMs
---------------------

The first run left the rows, and so the Metal1 followpins, running under every
SRAM. LVS counted 107,340 and 239,982 macro-edge faults and DRC counted
M1.b 187,801 and M1.e 32,960. Cutting the rows 2 um around each macro had left
VSS islands::

    [WARNING PSM-0038] Unconnected shape on net VSS at (1426.560um, 725.540um) - (1462.080um, 725.980um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The islands were the row segments in the 40 um gaps between the line buffers
(x 998.9 to 1034.4 um) and between the FIFO macros (x 1426.6 to 1462.1 um).
Each is 35.5 um wide, less than the 75.6 um strap pitch, and met a TopMetal1
strap of one supply only. The VSS strap at x 1425.4 to 1427.6 um overlaps the
FIFO gap's rails by 1 um, which gave no via. The gaps lie under the macros'
halos, where no cell may be placed, so ``flow/macros.tcl`` now removes every
row segment shorter than one strap pitch plus one strap width (77.8 um, 208
segments). Any longer segment crosses a strap of each supply. ``flow/pdn.tcl``
runs ``check_power_grid`` on VDD and VSS and stops on an island, so CI's flow
shows one at the grid stage::

    removed 208 row segments shorter than 77.8 um
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

No Metal1 rail overlaps a macro afterwards (795 rail shapes checked against
the seven macro outlines).

SRAM input slew
---------------

In signoff-1, 54 SRAM input pins were over their 0.595 ns limit at slow. The
worst, ``u_lb_chroma0`` A_ADDR[3] at 0.949 ns, was driven by a ``buf_2`` that
the placement repair had put 300 um south, below the lower line buffer. The
upper line buffer's pins face the 100 um channel between the two line
buffers, so the wire ran around the lower macro. The FIFO read address and
enables are shared by ``u_fifo_ram1``, whose pins face the channel, and
``u_fifo_ram2``, whose pins face the logic above it, so those nets ran around
``u_fifo_ram2``. Metal5 straps cross the macros, so no vertical wire can pass
over them. The placement estimate saw none of these detours.

``flow/place.tcl`` now gives every SRAM input whose driver lies more than
100 um away a ``buf_4`` at the pin edge (256 buffers). One buffer serves all
pins of a macro on one net. The tree stage's own BIST enable buffer is no
longer needed where such a buffer exists.

=========================================  ===============  ===============
SRAM pins at slow                          signoff-1        closure-1
=========================================  ===============  ===============
input pins over 0.595 ns                   54               10
worst input slew                           0.949 ns         0.765 ns
read-data outputs over 64 fF               0                3 (73.6 fF)
=========================================  ===============  ===============

The remaining slews are on the line buffers' BIST pins (``u_lb_chroma1``
A_BIST_MEN 0.765 ns), whose buffer sits in the pin channel and whose source
lies beyond the lower line buffer. The read-data capacitance is new, because
the read-data flops moved away from the pin edge. Both stay open. Signoff-2
gave 7 input pins over (worst 0.810 ns) and 4 outputs over (worst 69.4 fF).

Scan order
----------

The SRAM buffers moved the FIFO read-side flops, and the grouped scan order
then left a 443.8 um hop from a pixel-clock run in the channel between
``u_fifo_ram1`` and ``u_fifo_ram2`` to the link-clock flops above
``u_fifo_ram2``, and chain lengths of 530 to 535. The grouped order inserts
each group of a minor clock domain whole, so a group in a pocket between
macros can only leave by a long hop. ``flow/scan_order.py`` now orders all
domains together whenever the grouped order breaks the 300 um hop or the
balance limit. A domain change then costs its lockup latch only.

======================  ================  ================
Scan chains             grouped order     all domains
======================  ================  ================
lengths                 530 to 535        532 to 533
longest hop             443.8 um          268.4 um
total length            64,090 um         61,828 um
lockup latches          14                36
======================  ================  ================

Density fill
------------

The first run's fill drew Activ and GatPoly only outside the cells, on a
5 x 7 um grid, and left Metal1 to Metal5 to the kit's script, whose 4 um
squares at 2 um spacing fit only the wide gaps. The low metal windows lay
over the logic in the die's centre and west, not over the SRAMs. ``flow/fill.py``
now draws Activ blocks of 4.6 x 3.8 um and GatPoly bars of 4.6 x 2.0 um on a
5.4 x 8 um grid, Metal1 bars between the rails of every run of filler cells,
and its own Metal2 to Metal5 squares (2 um, then 1 um twice on shifted grids)
0.42 um from any wire of the layer, Metal5 over the macros too. The kit's
script now adds only the TopMetal fill. The figures below come from the kit's
density deck on the first run's layout (``sealed.gds`` of signoff-1), filled
by each script.

=====================  ==================  ==================
Density rule           signoff-1 fill      new fill
=====================  ==================  ==================
AFil.g (min 35%)       34.28%              36.16%
GFil.g (min 15%)       13.98%              15.60%
M1Fil.h windows        3 under 25%         none
M2Fil.h windows        6 under 25%         none
M3Fil.h windows        5 under 25%         none
M4Fil.h windows        3 under 25%         none
M5Fil.h windows        1 under 25%         none
=====================  ==================  ==================

A first version of the script drew every tile as a flat shape from Python
and ran past its one-hour time-out; the tiles are now cells placed by
``fill_region``, and the script takes about three minutes. After the second
version one Metal2 window stayed at 24.0%, which the shifted third pass of
1 um squares closed.

Finishing stage
---------------

The flow at 905bb47 stopped in ``flow/finish.tcl``::

    [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance pixel_delay_pix_data_23_1

The stage now lifts ``dont_touch`` around ``global_connect`` and fails on any
supply pin left on no net. The grid check in closure-1 passed, where
signoff-1 had 80 floating supply pins.

Grid and IR drop
----------------

With every supply pin joined, IR drop ran at the workload's power with the
ten core supply pads as sources. Closure-1 measured 0.50% (5.4 mV) worst
against the 1.6% limit, at 63.4 mW.

Scan-mode timing
----------------

The scan-mode SPI bound fixed setup in shift and capture (-1.845 ns in
signoff-1, +5.644 ns at slow in closure-1). Hold in both modes still fails at
54 endpoints, worst -1.828 ns at slow and -0.865 ns at fast, from
``spi_mosi`` into its synchronizer. The flow's shift hold pass does not reach
these inputs. This stays open.

Clock slew
----------

Closure-1 showed two clock pins of the raster's output flops over the 150 ps
clock slew limit at the typical corner (227 ps at ``pix_rgb[18]``). This stays
open.

Crossings and top layer
-----------------------

The crossings check passed in closure-1 with the scan-out entry. The routing
check still counts the 68 signal pads' connections to their bond pads on
TopMetal2. ``flow/check_top_layer.tcl`` reads the final database and fails
on any signal or clock shape above Metal5 outside a bond pad or a pad cell.
On the signoff-1 layout it found 340 shapes above Metal5, all inside pads,
and none outside. On a copy with a TopMetal1 wire drawn in the core it failed
with three shapes (``make check-top-layer-bad``).

Not run here
------------

DRC, LVS, the density fill, the bench on netlists and the project's own
checks ran only in signoff-2.
