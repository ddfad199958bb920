Stuck-at coverage with Fault
============================

Release 2.0 of hdbtrx has full scan with 8 chains of 533 to 534 scan flops (4,267 in all,
``sg13g2_sdfrbpq_1`` and ``_2``) and 27 lockup latches. With no ATPG tool on
the machine, we ran Fault (PyPI package ``fault-dft`` 0.9.4, with pyverilog
1.3.0, Icarus Verilog 13.0 and Yosys 0.69) once on the final netlist. The
run covers the capture logic between the scan flops. The netlist is
the final netlist of release 2.0 from signoff-22 (commit 2943375, SHA-256
``591537d0...41d6a63``), with its chain definitions ``scan_chains.json``
(``543b85c9...60351469``). Release 2.1's netlist did not exist yet when the
attempt was made, and the two-hour budget was spent on this one, so it was
not repeated on release 2.1, which adds 22 observation flops, their XOR and
buffer cells and 84 taps to the same logic. Fault reported **80.71%
stuck-at coverage after 30 random patterns** on the whole chip.

How the view is built
---------------------

``tests/atpg/stuck_at.py`` turns the netlist into a full-scan capture view that Fault
can read:

- Decap, filler, antenna, corner and bond pad cells are dropped. Every pad
  cell is removed, and its core net takes the name of its port.
- ``fault cut`` turns every chain flop into a pseudo input (Q) and a pseudo
  output (D). The seven SRAMs are cut as black boxes, so their read data
  become inputs and their pins become outputs.
- The 159 off-chain flops (60 in the TAP, 2 in the MBIST done synchronizer
  and 97 spares) and the lockup latches stay as cells. The TAP is held in
  reset.
- The test pins are held as in capture: ``scan_mode`` 1, ``scan_en`` 0,
  ``bist_mode`` 0, ``trst_n`` 0 and ``rst_n`` 1. ``phy_rx_clk``,
  ``pix_clk_in`` and ``tck`` are held at 0.
- ``fault atpg`` draws random vectors over all inputs and pseudo inputs. For
  every vector, Icarus simulates each stuck-at-0 and stuck-at-1 fault on
  every cell pin and port against a good copy. Faults are not collapsed.

Results
-------

The small cut is the SPI target's 54 chain flops and the 214 cells that feed
their D pins. It shows that the flow works and gives the cost per cell.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Figure
     - SPI cut
     - SPI cut, to ceiling
     - Whole chip
   * - Cells in the view
     - 268
     - 268
     - 37,771 (33,497 after the cut)
   * - Fault sites
     - 853
     - 853
     - 106,805
   * - Faults
     - 1,706
     - 1,706
     - 213,610
   * - Detected
     - 1,369
     - 1,484
     - 172,397 (86,056 stuck-at-0, 86,341 stuck-at-1)
   * - Coverage reported
     - 80.25%
     - 86.99%
     - 80.71%
   * - Random patterns
     - 150
     - 1,000 (ceiling)
     - 30
   * - Patterns after compaction
     - 12
     - 13
     - 30
   * - Machine time, 4 cores
     - 13 s
     - 81 s
     - 69 min

These are the whole chip's lines from the Fault log:

.. code-block:: text

   Found 106805 fault sites in 33497 gates and 8732 ports.
   Time elapsed: 3555.04s.
   Simulations concluded: Coverage 80.70643%
   Initial TV Count: 30. Compacted TV Count: 30.

On the whole chip, reading the netlist and ``fault cut`` took 30 s.
Simulating the 30 vectors took 59 min, the search for essential vectors and
compaction 5 min, and writing the coverage file another 5 min. The
coverage rose with the vectors, in the order of the vector file: 36.1%
after 1, 70.4% after 6, 76.2% after 10, 79.2% after 20 and 80.7% after 30.

We traced the undetected pin faults structurally on the cut netlist
(a structural trace kept outside the repository, our own count and not Fault's).
19,472 of them (9.1% of all faults) sit on cells with no path to an
observed pin in this view. These are the placement buffers and hold cells on
the scan data nets, the clock tree and clock gates, logic that feeds only
clock gate enables or the TAP, the spare cells and the lockup latches. The
chain test covers the scan path, and the README already lists the gate
enables as unobservable. The other 19,604 undetected pin faults (9.2%) have
a path, but no vector found them. They may be blocked by the held test
pins, resist random patterns or be redundant. Port faults account for the
last 2,137.

What the figure means
---------------------

80.71% is a random-pattern fault simulation figure over uncollapsed pin
faults. It is not an ATPG test coverage, because Fault neither generates
deterministic patterns nor separates untestable or redundant faults. Its
boundaries lean both ways. The SRAM pins are counted as free inputs and
observed outputs, which is optimistic, and the pad enables of ``tdo`` and
``spi_miso`` are not observed. The scan path, clock tree and clock gate
faults count as undetected here, although the chain test finds most of them
on a tester.

Cost and limits
---------------

For each vector and polarity, Fault writes a testbench with both copies of
the netlist and one force and release for each fault site. It then compiles
that testbench again with Icarus. One whole-chip testbench took 178 s and
1.27 GB to compile and 17 s to simulate on one core, so compiling takes 91%
of the time. The run took 118.5 s per vector on 4 cores. Fault starts 15
compiles at once, one for each of the machine's cores, whatever the CPU
affinity, and the memory in use on the machine rose from 5 to 20 GB. All
our trials together, the failed ones included, used about 90 minutes of the
4 cores.

With Fault's defaults (first batch of 100 vectors, then 50 more at a time,
ceiling 1,000), the first batch alone would take 3.3 hours on 4 cores, and
the ceiling 33 hours. The small cut levelled off at 87% by 700 vectors. A
higher figure therefore needs deterministic patterns rather than more random
ones. Fault calls Atalanta or PODEM for that (``-g``), but neither ships
with the package, and both are licensed for non-commercial use only. A
sign-off coverage figure needs an ATPG tool with fault collapsing and
untestable fault classes, run on the same view.

Tool faults met
---------------

- ``-m 0`` (one batch only) simulates nothing and then stops with SIGILL in
  compaction (``Compaction.swift:83``). Our first whole-chip try, with 4
  vectors, ended this way after the cut. The script asks for a ceiling equal
  to the batch instead.
- ``--blackbox`` takes one module per option. A comma list is silently
  ignored, which left the SRAMs in the cut, and Icarus then failed on
  unknown modules.
- Fault toggles the clock pin only in the faulty copy. Because the
  forwarded clocks reach output pins, every fault would be flagged. The
  script gives Fault a dummy clock input (``atpg_clock``) and holds the real
  clocks at 0.
- A detected fault is reported by ``$display`` of its escaped name, and
  Icarus drops the backslash. The ratio still counts these faults, but the
  coverage file also lists them as undetected. On the whole chip, each
  ``Uncovered`` list has 26,317 names, of which 5,568 are such duplicates.
  The script now makes every name in the cut plain. On the SPI cut this
  left the figure unchanged (1,369 detected).
- Fault's output is block-buffered and is lost when it crashes, so the
  script runs it under ``stdbuf -oL``.

Rerunning
---------

The procedure is ``tests/atpg/stuck_at.py``. It needs a virtual
environment with Fault (``python3 -m venv DIR``, then ``DIR/bin/pip install
fault-dft``), named by ``--venv``, and installs nothing itself. No make
target runs it, since one run takes over an hour. The whole-chip run is::

    taskset -c 4-7 tests/atpg/stuck_at.py --venv DIR NETLIST scan_chains.json FOLDER \
        --vectors 30 --min-coverage 0 --timeout 5400

The SPI cut is the same call with ``--cut u_core.u_spi_target`` and Fault's
defaults. Every run writes ``summary.txt``, ``times.txt`` and the Fault logs
into its folder. A timeout after the coverage line still gives a summary.
The script fails if a chain's flop type is also used off the chains, because
the cut works by cell type.

Not checked: the whole-chip run used the script before its last two
changes, which are the plain names and the summary taken from the raw vector
file. Its script timeout of 65 minutes would have ended Fault during
compaction, so we ended the script's own process after the coverage line
and let Fault finish. That run therefore has no ``summary.txt``, and its
figures come from Fault's log, vector file and coverage file. Their front end (netlist, cut and renaming) was rerun on the whole
chip without a clash, and the full script was run on the SPI cut. The
patterns were not simulated on the netlist with the scan shift, and no
tester format was written.
