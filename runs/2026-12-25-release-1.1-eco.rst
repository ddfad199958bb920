Release 1.1 by ECO on release 1.0
=================================

Release 1.1 adds revision ties, spare clusters and decap cells to the final
layout of release 1.0 (signoff-10 and signoff-11, commit 521d652) with
``make eco``. The runs of this record:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Run
     - Commit
     - What it showed
   * - base-rebuild-1
     - 521d652 (``git archive``)
     - ``make final NUM_CORES=8`` gave a DEF equal to signoff-11's, digest
       0bb1d644...
   * - eco-1
     - work tree before 6a1bec5
     - the TAP's revision muxes loaded in the wrong state: ``equiv`` failed
       on ``data_shift[31:28]``
   * - eco-2
     - 6a1bec5
     - logic, frozen, timing, DRC, LVS and gatesim passed; ``parasitics``
       failed on two spare tie nets
   * - signoff-12
     - 6a1bec5, clean clone
     - rebuilt release 1.0 equal to the digest (``build/hdbtrx/final.def:
       OK``); stopped in the ECO stage once eco-2 had shown the fault
   * - signoff-13
     - e7f0f14, clean clone
     - SIGNOFF OPEN, 28 passed, open mutants and routing; stopped in the own
       checks, whose floorplan check on a local copy of the same layout had
       stopped for want of a report and then failed on the spare flops
   * - signoff-14
     - abfa62b, clean clone
     - SIGNOFF OPEN, 28 passed, open mutants and routing (the rows of
       release 1.0); every own check passed and ``make signoff`` ended
       without a make error
   * - release-5
     - abfa62b, signoff-14's build
     - SIGNOFF FAIL, 28 passed; failed mutants, routing and record. It
       started while signoff-14 still ran and read ``runs/signoff.csv``
       before that run's ``--record`` wrote the rows of ``hdbtrx-eco``
   * - release-6
     - abfa62b, signoff-14's build
     - SIGNOFF FAIL, 29 passed; failed mutants and routing, the two open
       items, since a release allows none; record 17 of 17 passed

Start equal to release 1.0
--------------------------

``make eco`` first builds release 1.0 from this checkout with the unchanged
flow and RTL, and ``sha256sum -c eco/release-1.0.sha256`` compares its DEF,
which holds every cell, place and wire, with the DEF of signoff-10 and
signoff-11. The two whole runs had written the same file. A rebuild from
``git archive 521d652`` gave the same digest, and the clean clones of
6a1bec5, e7f0f14 and abfa62b all printed::

    build/hdbtrx/final.def: OK

The ECO itself repeats too: the release 1.1 DEF of signoff-13, of
signoff-14 and of a local run of e7f0f14 had the same digest (117cd664...).

Revision load condition
-----------------------

In eco-1 ``equiv`` against the patched RTL failed::

    fail registers: 4 of 4322 registers' next states differ from the synthesised netlist: u_core.u_jtag_tap.data_shift[28], ...

The mux in front of each version bit selected the tie net when
``state[7]`` (Capture-DR) was set and the stored instruction was 0001. But
``instruction[0]`` resets to 1, and synthesis built it from a reset flop with
inverted D and Q, so the stored bits of IDCODE are all 0. The cone of
``data_shift[28]`` in the patched synthesis shows the same decode
(``state[7]`` and a NOR of all four stored instruction bits). With that
decode in ``eco/settings.tcl``, ``equiv`` and ``rtl`` passed in eco-2.

The revision read test (``tests/revision``) passed on eco-1 too, because
with the tie values equal to the folded constants a wrong load condition
changes no read. Only ``equiv`` and the metal-only trial can see it.

Spare tie nets
--------------

In eco-2 sign-off's parasitics check failed at every corner::

    fail slow_1p08V_125C: 2 of 37426 loaded nets have no or partial parasitics (unrouted or open?): spare_r3c7_tie1_net, spare_r0c7_tie1_net

LVS and the routing check passed. The router had joined the A and B pins of
the spare OR gate by one Metal2 wire and met it with a branch in its middle,
and the extraction leaves such a branch unconnected (the SPEF's resistor
network of ``spare_r0c7_tie1_net`` had the OR gate's two pins on an island).
Rerouting the two nets alone gave the same wires. In e7f0f14 each input of a
spare cell goes to a different tie cell, and the rebuilt ECO had no partially
annotated driver in OpenSTA (2 in eco-2).

Own checks on the ECO's layout
------------------------------

The first pass of the own checks on the release 1.1 layout (a local run of
e7f0f14) stopped in the floorplan check::

    Error: check_floorplan.tcl, 45 couldn't open "build/eco/reports/synth_area.txt": no such file or directory

and with that report copied in, its full-scan item failed::

    FAIL full scan                    4260 scan flops, 110 plain flops off tck spare_extra54_flop1 ...

abfa62b copies release 1.0's synthesis area report into the ECO's folder,
since the core was sized from it, and counts flops whose clock pin is on a
tie cell apart::

    PASS full scan                    4260 scan flops, 0 plain flops off tck , 110 with a tied clock

What the ECO added
------------------

From ``build/eco/reports/eco.txt`` and ``decap.txt`` of signoff-14::

    spare clusters: 55, spare cells: 605, spare tie cells: 165
    logic cells: 28403, farthest from a spare cluster: 151.1 um, beyond 150 um: 1
    logic cells in keep-outs: 8934, farthest from a spare cluster: 450.4 um, beyond 150 um: 3390
    decap cells and fillers placed: sg13g2_decap_8 95418 sg13g2_decap_4 10731 sg13g2_fill_2 25583 sg13g2_fill_1 10136; decap cells left out beside routed Metal1: 0
    slow: 3.405 nF, leakage 19.88 uW (Liberty)
    slow: 278.2 pC drawn per 10 ns cycle at 30.05 mW and 1.08 V; the decap cells give 183.9 pC for a 5% droop (66.1% of a cycle's charge)

No decap cell came within 0.21 um of routed Metal1, since the signal
routing starts on Metal2 and its Via1 landings lie inside the cells' own
pins. The 8,934 logic cells in the macros' pin channels stay up to 450 um from
a spare cluster, because the channels are kept free of spares.

Sign-off's ``frozen`` check against the rebuilt release 1.0 database passed
ports, pins, pin order, outline, placement and clock tree, with the 110
spare flops as the only listed exception (the clock tree item counts them as
added flops)::

    figures: cells_added=792 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=351

The first ``[frozen]`` table listed every new cell, the removed and new
fillers and the revision cones under ``except``. Sign-off failed it in eco-1::

    fail listed: 7 frozen.except names that match no change: ECO_DECAP_*, FILLER_*, ECO_FILL_*, u_core.u_jtag_tap.u_revision.*, u_core.u_regfile.u_revision.* and 2 more

because its placement item judges only the cells of the start, counts no
filler, and no kept item changes for an added cell that is not a flop. So
``except`` now holds the spare flops alone, with that reason.

The 792 cells are the 770 spare and spare tie cells and 22 revision cells
(eight muxes, five decode gates, one buffer and the eight tie cells that
carry a bit; the eight unconnected ones are not counted). Decap and filler
cells are not counted. ``equiv`` and ``rtl`` passed against the patched RTL.

Nets that routing changed
-------------------------

The 351 nets are 187 new ones and 164 of release 1.0 whose wires changed
(``eco/rerouted_nets.py``, ``build/eco/reports/rerouted_nets.txt``). Besides
the 22 nets whose pins the ECO changed, the detailed router moved nets next
to the new wires while it cleared their violations. Among them are nine leaf
nets of the link clock tree and one of ``tck``, the PHY data and enable nets
of the ``spi_miso`` pad, one delayed pixel bit (``pix_data[18]``), one
back-channel net and the output net of ``rx_data_reg[4]``. No net between a
PHY input pad and its capture register or its scan-in flop changed, and
neither did any net of the scan-in path of chain 7.

Timing before and after
-----------------------

Worst slack in ns of every path of each mode, from sign-off's figures.

=========  ======  ==========  ======================  ======================  ===========
Mode       Check   Corner      Release 1.0 (sig-11)    Release 1.1 (sig-14)    Change
=========  ======  ==========  ======================  ======================  ===========
func       setup   slow        +0.0419                 +0.0436                 +1.70 ps
func       setup   typ         +1.2512                 +1.2522                 +0.96 ps
func       setup   fast        +1.9380                 +1.9385                 +0.54 ps
func       hold    slow/typ    +0.2333 / +0.1664       +0.2333 / +0.1664       +0.01 ps
func       hold    fast        +0.0919                 +0.0919                 0
mbist      setup   slow/typ    +0.0419 / +1.2512       +0.0436 / +1.2522       as func
mbist      hold    every       as func                 as func                 as func
shift      setup   slow        +5.5931                 +5.5931                 -0.001 ps
shift      hold    fast        +0.0919                 +0.0919                 0
capture    setup   slow        +5.5931                 +5.5931                 -0.001 ps
capture    hold    fast        +0.0919                 +0.0919                 0
=========  ======  ==========  ======================  ======================  ===========

Ports and named paths, worst endpoint of each group in sign-off's
per-endpoint tables (func at slow for setup, at fast for hold):

==========================================  ============  ============  ==============
Group                                       Release 1.0   Release 1.1   Change
==========================================  ============  ============  ==============
PHY inputs into the capture registers       +0.04188      +0.04358      +1.70 ps
PHY capture hold                            +0.42834      +0.42833      -0.01 ps
Scan-in of chain 7, setup                   +0.06851      +0.06857      +0.06 ps
Scan-in of chain 7, hold in shift           +0.54099      +0.54096      -0.03 ps
Back-channel outputs, setup                 +0.35337      +0.35337      -0.003 ps
Back-channel outputs, hold                  +0.21352      +0.21352      -0.001 ps
Pixel bus, setup                            +2.72297      +2.72288      -0.08 ps
Pixel bus, hold                             +0.26912      +0.26912      -0.008 ps
SPI and synthesizer outputs, setup          +0.51225      +0.51530      +3.06 ps
SPI and synthesizer outputs, hold           +1.20976      +1.20800      -1.76 ps
SPI inputs against their bound              +0.70468      +0.70512      +0.45 ps
Paths from ``rx_data_reg[4]``               +8.61293      +8.60817      -4.76 ps
Register read into ``reg_read_data[3:0]``   +3.10829      +2.79600      -312 ps
==========================================  ============  ============  ==============

The read path loses the delay of the revision mux in front of each bit,
with 2.8 ns left. The SPI output figures moved with the rerouted ``spi_miso``
pad nets, the paths from ``rx_data_reg[4]`` with its rerouted output net,
and the pixel and back-channel figures with their rerouted nets. The changes
of a picosecond or less in the capture path, chain 7 and the other modes
follow the rerouted link clock leaves and the coupling to new wires nearby;
we did not trace each one.

Layout figures
--------------

=================================  ==============  ==============
Figure                             Release 1.0     Release 1.1
=================================  ==============  ==============
Utilization (sign-off)             52.92%          53.29%
Utilization (own check)            52.9%           53.4%
Cell area                          0.6396 mm2      0.6517 mm2
Placed cells (sign-off)            37,413          38,213
Wire length                        1.962 m         1.973 m
Vias                               246,254         249,513
Power on the workload              63.53 mW        63.55 mW
Leakage                            58.1 uW         78.6 uW
Static IR drop VDD / VSS           0.506 / 0.468%  0.466 / 0.424%
DRC                                0               0
LVS                                clean           clean
=================================  ==============  ==============

Sign-off's utilization leaves decap and filler cells out, and the spare
cells add the rest. The IR drop fell, which we did not analyse; the decap
cells' supply shapes along the Metal1 rails are the likely cause. Density
from the kit's deck in the DRC check (limits: Activ 35 to 55%, GatPoly at
least 15%, Metal1 to Metal5 35 to 60%, TopMetal1 and TopMetal2 25 to 70%):

==========  ===========  ===========
Layer       Release 1.0  Release 1.1
==========  ===========  ===========
Activ       36.19%       38.63%
GatPoly     15.57%       16.27%
Metal1      39.67%       40.41%
Metal2      37.65%       37.61%
Metal3      54.42%       54.40%
Metal4      57.56%       57.55%
Metal5      59.61%       59.61%
TopMetal1   47.44%       47.44%
TopMetal2   40.89%       40.89%
==========  ===========  ===========

Our own Metal1 fill inside filler cells went from 162,035 tiles to none,
because the decap cells now take nearly every gap that held a run of
fillers, and their own Metal1 more than makes up for it.

Own checks of signoff-14
------------------------

Every own check passed on the release 1.1 layout inside ``make signoff``:

- four-state reset check on the patched RTL and on the final netlist
  (``XCHECK PASS: 200 samples, no unknown control output``),
- scan shift through every chain (``scan_sim: 8 chains, lengths [533, 533,
  533, 532, 533, 532, 532, 532]``, ``SCAN SHIFT PASS``),
- scan shift and capture with the layout's SDF at slow and fast (``4805
  strobes, 0 differ from the zero-delay run`` at both),
- MBIST on the patched RTL (5 of 5) and on the final netlist with SDF at slow
  and fast (2 of 2 each, done after 10,420 link cycles),
- the top layer check, the floorplan and scan check (``check_floorplan: all
  passed``, chains of 532 and 533 flops, longest hop 260.8 um, 25 lockup
  latches),
- the revision read (``PASS revision of build/eco/final.v, IDCODE 1DB80001
  and ID DB01``).

Not checked
-----------

The decap capacitance is the transistors' small-signal capacitance from the
kit's models, without wiring. The spares were not tried in a fix. The reason
for the lower IR drop was not analysed.
