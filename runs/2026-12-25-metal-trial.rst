Metal-only trial: IDCODE version 1 to 2
=======================================

Two runs of ``make metal-trial``, each in a scratch folder
(``build/metal_trial``): metal-trial-1 on the ECO database of commit 6a1bec5
(eco-2), and metal-trial-2 on the release 1.1 database of commit abfa62b,
whose DEF equals that of signoff-12 (digest 117cd664...). metal-trial-2 ran
with ``ROUTE_CORES=4``. Both gave the same lines and figures below. The
trial is not a release. It shows that ``eco/metal_change.tcl``, the procedure
for a later metal-only change, can set a revision bit either way on the
release 1.1 layout without touching the base layers.

What ran
--------

``eco/trial_version_2.tcl`` asks for version 0x2 in the TAP's revision field.
The procedure moves the net of version bit 0 from its tie-high to its tie-low
cell and that of bit 1 the other way, removes the wires of the changed nets,
routes them again incrementally, and checks that every cell keeps its name,
master, place and orientation::

    reconnect: u_core.u_jtag_tap.u_revision.g_bit\[0\].u_high/L_HI to nothing
    reconnect: u_core.u_jtag_tap.u_revision.g_bit\[0\].u_low/L_LO to u_core.u_jtag_tap.version\[0\]
    reconnect: u_core.u_jtag_tap.u_revision.g_bit\[1\].u_low/L_LO to nothing
    reconnect: u_core.u_jtag_tap.u_revision.g_bit\[1\].u_high/L_HI to u_core.u_jtag_tap.version\[1\]
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.

The GDS was then streamed and filled by the release 1.0 rules of
``flow/backend.mk`` (``make OUT_DIR=build/metal_trial ECO_LAYOUT=1 gds``).

Results
-------

``signoff run signoff/hdbtrx_metal.toml --only frozen`` on its own folder,
with ``base_layers`` kept against the release 1.1 database::

    PASS  frozen       7 of 7 items passed, 50 s
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass base_layers: 0 changes
    figures: cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=3

The netlists that the check wrote (``start.v`` and ``final.v`` in its
folder) differ in exactly four lines, the connections of the four tie cells
of bits 0 and 1. The figures count the tie cell that lost its only
connection as removed and the one that gained it as added, while placement
and base layers show no change, and the procedure found every cell in its
place. The third rerouted net (``_25248_``) is a neighbour that the
detailed router moved, which ``eco/rerouted_nets.py`` also reports. None of
the three reaches a PHY pad.

The revision read of ``tests/revision`` on the trial's netlist:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Expected
     - Read
     - Result
   * - IDCODE 0x2DB80001, ID 0xDB01
     - 0x2DB80001 twice, 0xDB01
     - PASS
   * - IDCODE 0x1DB80001 (release 1.1), ID 0xDB01
     - 0x2DB80001 twice, xor 0x30000000
     - FAIL, "differs in bits 29 28 (version)", as it must

So the IDCODE read over the TAP changed in bits 29 and 28 only, and the ID
register did not change.

Not checked
-----------

DRC, LVS, timing and the rest of sign-off were not run on the trial. The
revision test runs at zero delay, so it shows function only. A real metal
revision would also raise ID[3:0], which the trial left alone.
