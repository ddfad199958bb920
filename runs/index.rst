Runs
====

One line per run that decided something. ``runs/signoff.csv`` holds the
figures of the last whole run, written by ``signoff run --record`` inside
``make signoff``. Timing is at the slow corner
(slow_1p08V_125C) with ideal clocks unless the record says otherwise. Cells are
synthesized logic cells without ABC's buffers, pads and macros.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 10 10 8 8 8 14

   * - Run
     - Stage reached
     - WNS link / pixel (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - taps-sweep
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 26,849 / 28,301 / 29,741
     - `taps <2026-12-24-taps.rst>`_
   * - place-taps6
     - detailed placement
     - +0.396 / +2.556
     - 0 (bc port -6.97)
     - not run
     - not run
     - not run
     - 28,301
     - `first placement <2026-12-24-first-placement.rst>`_
   * - place-taps8
     - detailed placement
     - +0.563 / +3.826
     - 0 (bc port -6.97)
     - not run
     - not run
     - not run
     - 29,802
     - `first placement <2026-12-24-first-placement.rst>`_
   * - function-1
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutation baseline <2026-12-24-mutation-baseline.rst>`_
   * - function-2
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutation baseline <2026-12-24-mutation-baseline.rst>`_
   * - scan-stitch
     - detailed placement, scan
     - +0.395 / +2.230
     - 0 (bc port -7.37)
     - not run
     - not run
     - not run
     - 29,802
     - `scan <2026-12-24-scan.rst>`_
   * - route-1
     - GDS (seal ring, fill)
     - +0.031 / +3.802 (nominal RC)
     - 0
     - +0.090 link, fast
     - 0
     - 0 router, density deck 2 global misses
     - 29,802
     - `first route <2026-12-24-first-route.rst>`_
   * - signoff-1
     - GDS and every sign-off check
     - func/mbist met; shift -1.845 setup, -1.101 hold
     - see record
     - -1.101 (shift)
     - 0
     - M1.b 187,801, M1.e 32,960, density 9 rules
     - 29,777
     - `first sign-off <2026-12-24-first-signoff.rst>`_
   * - closure-1
     - routed, with parts of sign-off
     - func setup +0.101, shift hold -1.828
     - 0 (func)
     - +0.103 (func, fast)
     - 0
     - not run
     - 29,777
     - `closure <2026-12-24-closure.rst>`_
   * - closure-2
     - routed, floorplan and placed-design checks
     - not signed off
     - not run
     - not run
     - 0
     - not run
     - 29,777
     - `closure <2026-12-24-closure.rst>`_
   * - signoff-2
     - GDS and every sign-off check
     - +0.086 (PHY receive) / met
     - 0 (func)
     - -1.801 (shift), +0.100 (func, fast)
     - 0
     - 0
     - 29,775
     - `second sign-off <2026-12-24-second-signoff.rst>`_
   * - gate-scan
     - scan shift and capture on signoff-1's netlist
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 29,777
     - `gate scan <2026-12-24-gate-scan.rst>`_
   * - gate-mbist
     - MBIST on signoff-2's netlist with SDF
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 29,775
     - `gate MBIST <2026-12-24-gate-mbist.rst>`_
   * - signoff-3
     - GDS and every sign-off check
     - -0.971 (SPI inputs), PHY receive +0.099 / met
     - -2.785 (func)
     - +0.102 (every mode, fast)
     - 0
     - 0
     - 29,775
     - `third sign-off <2026-12-24-third-signoff.rst>`_
   * - signoff-4
     - as signoff-3, same layout
     - -0.971 (SPI inputs, open) / met
     - -2.785 (func)
     - +0.102 (every mode, fast)
     - 0
     - 0
     - 29,775
     - `third sign-off <2026-12-24-third-signoff.rst>`_
   * - release-1
     - ``--release`` on signoff-3's build
     - as signoff-3
     - as signoff-3
     - as signoff-3
     - 0
     - 0
     - 29,775
     - `third sign-off <2026-12-24-third-signoff.rst>`_
   * - signoff-5
     - GDS; ``make views`` stopped on the SDC, then ``--only slack`` on its layout
     - +0.096 (every mode) / met
     - 0
     - +0.101 (every mode, fast)
     - 0
     - not run
     - 29,777
     - `fourth closure <2026-12-24-fourth-closure.rst>`_
   * - signoff-6
     - GDS and every sign-off check
     - +0.036 / met
     - 0
     - +0.105 (every mode, fast)
     - 0
     - 0
     - 29,880
     - `fourth closure <2026-12-24-fourth-closure.rst>`_
   * - signoff-7
     - GDS and every sign-off check
     - +0.089 (PHY receive) / met
     - 0
     - +0.029 (every mode, fast)
     - 0
     - 0
     - 29,880
     - `fourth closure <2026-12-24-fourth-closure.rst>`_
   * - signoff-8
     - GDS and every sign-off check
     - -0.030 (scan-in of chain 7, func and mbist) / met
     - -0.030
     - +0.094 (every mode, fast)
     - 0
     - 0
     - 29,880
     - `fourth closure <2026-12-24-fourth-closure.rst>`_
   * - release-2
     - ``--release`` on signoff-8's build
     - as signoff-8
     - as signoff-8
     - as signoff-8
     - 0
     - 0
     - 29,880
     - `fourth closure <2026-12-24-fourth-closure.rst>`_
   * - signoff-9
     - GDS and every sign-off check
     - +0.042 / met (scan-in of chain 7 +0.069)
     - 0
     - +0.092 (every mode, fast)
     - 0
     - 0
     - 29,880
     - `fifth closure <2026-12-25-fifth-closure.rst>`_
   * - signoff-10
     - GDS and every sign-off check; SIGNOFF OPEN (mutants, routing)
     - +0.042 / met
     - 0
     - +0.092 (every mode, fast)
     - 0
     - 0
     - 29,880
     - `fifth closure <2026-12-25-fifth-closure.rst>`_
   * - release-3
     - ``--release`` on signoff-10's build
     - as signoff-10
     - as signoff-10
     - as signoff-10
     - 0
     - 0
     - 29,880
     - `fifth closure <2026-12-25-fifth-closure.rst>`_
   * - function-3
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `event handshake <2026-12-25-event-handshake.rst>`_
   * - gatesim-1
     - gatesim on signoff-10's netlists with the new bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `event handshake <2026-12-25-event-handshake.rst>`_
   * - signoff-11
     - GDS and every sign-off check; SIGNOFF OPEN (mutants, routing)
     - +0.042 / met
     - 0
     - +0.092 (every mode, fast)
     - 0
     - 0
     - 29,880
     - `event handshake <2026-12-25-event-handshake.rst>`_
   * - release-4
     - ``--release`` on signoff-11's build
     - as signoff-11
     - as signoff-11
     - as signoff-11
     - 0
     - 0
     - 29,880
     - `event handshake <2026-12-25-event-handshake.rst>`_
   * - base-rebuild-1
     - release 1.0 rebuilt from ``git archive 521d652``, to the final DEF
     - as signoff-11
     - as signoff-11
     - as signoff-11
     - 0
     - not run
     - 29,880
     - `release 1.1 <2026-12-25-release-1.1-eco.rst>`_
   * - eco-1
     - ECO on release 1.0; logic checks only
     - not run
     - not run
     - not run
     - 0
     - not run
     - 29,880
     - `release 1.1 <2026-12-25-release-1.1-eco.rst>`_
   * - eco-2
     - ECO with the TAP decode fixed; every check but the function group
     - +0.042 / met
     - 0
     - +0.092 (every mode, fast)
     - 0
     - 0
     - 29,723
     - `release 1.1 <2026-12-25-release-1.1-eco.rst>`_
   * - metal-trial-1
     - metal-only trial on eco-2's database; ``frozen`` with base layers
     - not run
     - not run
     - not run
     - 0
     - not run
     - 29,723
     - `metal trial <2026-12-25-metal-trial.rst>`_
   * - signoff-12
     - clean clone of 6a1bec5; release 1.0 rebuilt equal to its digest, stopped in the ECO
     - not run
     - not run
     - not run
     - 0
     - not run
     - 29,880
     - `release 1.1 <2026-12-25-release-1.1-eco.rst>`_
   * - signoff-13
     - clean clone of e7f0f14; release 1.1 GDS and every sign-off check; SIGNOFF OPEN (mutants, routing); own checks stopped
     - +0.044 / met
     - 0
     - +0.092 (every mode, fast)
     - 0
     - 0
     - 29,723
     - `release 1.1 <2026-12-25-release-1.1-eco.rst>`_
   * - signoff-14
     - clean clone of abfa62b; as signoff-13, with the own checks
     - +0.044 / met
     - 0
     - +0.092 (every mode, fast)
     - 0
     - 0
     - 29,723
     - `release 1.1 <2026-12-25-release-1.1-eco.rst>`_
   * - release-5
     - ``--release`` on signoff-14's build, before its record was written
     - as signoff-14
     - as signoff-14
     - as signoff-14
     - 0
     - 0
     - 29,723
     - `release 1.1 <2026-12-25-release-1.1-eco.rst>`_
   * - metal-trial-2
     - metal-only trial on release 1.1's database; ``frozen`` with base layers
     - not run
     - not run
     - not run
     - 0
     - not run
     - 29,723
     - `metal trial <2026-12-25-metal-trial.rst>`_
   * - release-6
     - ``--release`` on signoff-14's build, with its record
     - as signoff-14
     - as signoff-14
     - as signoff-14
     - 0
     - 0
     - 29,723
     - `release 1.1 <2026-12-25-release-1.1-eco.rst>`_
   * - metal-1
     - first release 1.2 fix, layout; logic and frozen checks
     - not timed
     - not timed
     - not run
     - 0
     - not run
     - not counted
     - `release 1.2 <2026-12-25-release-1.2-metal.rst>`_
   * - function-4
     - first release 1.2 fix, RTL: ``resets`` failed, 15 bench runs
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not counted
     - `release 1.2 <2026-12-25-release-1.2-metal.rst>`_
   * - signoff-15
     - clean clone of bcbafea; stopped in sign-off on ``equiv``
     - not timed
     - not timed
     - not run
     - 0
     - not run
     - not counted
     - `release 1.2 <2026-12-25-release-1.2-metal.rst>`_
   * - function-8
     - RTL of 1f04888: mutants 25 of 30, as release 1.1
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not counted
     - `release 1.2 <2026-12-25-release-1.2-metal.rst>`_
   * - signoff-17
     - clean clone of bd19295; release 1.2 by metal-only change
     - +0.044 / met
     - 0
     - +0.092 (every mode, fast)
     - 0
     - 0
     - 29,771
     - `release 1.2 <2026-12-25-release-1.2-metal.rst>`_
   * - release-7
     - ``--release`` on signoff-17's build, with its record
     - as signoff-17
     - as signoff-17
     - as signoff-17
     - 0
     - 0
     - 29,771
     - `release 1.2 <2026-12-25-release-1.2-metal.rst>`_
   * - function-9 to function-12
     - bench, coverage, mutants on the 2.0 RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 2.0 <2026-12-26-release-2.0.rst>`_
   * - trial-1
     - GDS, timing, clocks and power checks, d8186e0
     - +0.255 / met
     - 0
     - +0.090
     - 0
     - not run
     - not counted
     - `release 2.0 <2026-12-26-release-2.0.rst>`_
   * - flowdev-1
     - detailed route with spares and decaps, 0b961bd
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - n/a
     - `release 2.0 <2026-12-26-release-2.0.rst>`_
   * - signoff-18
     - hand-off views, 8a4179f (stopped in views_tap)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 29,787
     - `release 2.0 <2026-12-26-release-2.0.rst>`_
   * - signoff-18b
     - sign-off on signoff-18's build, 782fe99
     - +0.191 / met
     - 0
     - +0.077
     - 0
     - 0
     - 29,787
     - `release 2.0 <2026-12-26-release-2.0.rst>`_
   * - signoff-20
     - sign-off, bb9a643 (clocks failed, stopped)
     - met
     - 0
     - met
     - 0
     - not run
     - 29,787
     - `release 2.0 <2026-12-26-release-2.0.rst>`_
   * - signoff-22
     - clean clone of 2943375; release 2.0
     - +0.226 / met
     - 0
     - +0.050 (shift, fast)
     - 0
     - 0
     - 29,787
     - `release 2.0 <2026-12-26-release-2.0.rst>`_
   * - release-8
     - ``--release`` on signoff-22's build, with its record
     - as signoff-22
     - as signoff-22
     - as signoff-22
     - 0
     - 0
     - 29,787
     - `release 2.0 <2026-12-26-release-2.0.rst>`_
   * - function-13, function-14
     - bench, coverage, mutants on the 2.1 RTL, locked bench and then the main bench alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench mutants <2026-12-26-bench-mutants.rst>`_
   * - trial-23a
     - c6b240d, observation XOR trees at the floorplan (stopped in the views)
     - not run
     - not run
     - not run
     - 0
     - not run
     - 29,787
     - `release 2.1 <2026-12-26-release-2.1.rst>`_
   * - trial-23b
     - 0fe75f4 (antenna and clocks failed, 158 of 168 enable faults)
     - met
     - 0
     - +0.029 (shift, fast)
     - 0
     - 0
     - 29,787
     - `release 2.1 <2026-12-26-release-2.1.rst>`_
   * - stuck-at-1
     - Fault on signoff-22's final netlist, 30 random patterns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,787
     - `stuck-at <2026-12-26-stuck-at-fault.rst>`_
   * - signoff-24
     - 90f3340 (stopped in routing, ODB-0373)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 29,787
     - `release 2.1 <2026-12-26-release-2.1.rst>`_
   * - signoff-25
     - c0f8e3f (crossings failed: a chain ends on an observation flop)
     - +0.301 / met
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 29,787
     - `release 2.1 <2026-12-26-release-2.1.rst>`_
   * - signoff-26
     - clean clone of bf52e3b; release 2.1
     - +0.301 / met
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 29,787
     - `release 2.1 <2026-12-26-release-2.1.rst>`_
   * - release-9
     - ``--release`` on signoff-26's build, with its record
     - as signoff-26
     - as signoff-26
     - as signoff-26
     - 0
     - 0
     - 29,787
     - `release 2.1 <2026-12-26-release-2.1.rst>`_
   * - trial-27a
     - b826dea, six threads; stopped in routing (ODB-0373)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 29,787
     - `release 2.2 <2026-12-26-release-2.2.rst>`_
   * - trial-27b
     - 1739668; stopped in the tree stage (RSZ-3006)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 29,855
     - `release 2.2 <2026-12-26-release-2.2.rst>`_
   * - trial-27c
     - 16f44f2; whole run, FAIL on antenna, crossings and the core power goal
     - +0.425 / met
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 29,855
     - `release 2.2 <2026-12-26-release-2.2.rst>`_
   * - signoff-27
     - clean clone of cb68225; OPEN (mutants, core power goal), a revision tie 20.8 um from its load in the own floorplan check
     - +0.425 / met
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 29,855
     - `release 2.2 <2026-12-26-release-2.2.rst>`_
   * - signoff-28
     - clean clone of 3b1db7d; release 2.2
     - +0.424 / met
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 29,855
     - `release 2.2 <2026-12-26-release-2.2.rst>`_
