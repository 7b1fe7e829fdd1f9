Release 1.2
===========

Release 1.2 is release 1.1 with the timing loop's integrator acquisition
(run record ``2026-12-20-latency-acquisition``), made as a functional ECO
on release 1.1's routed database (run record ``2026-12-20-eco1``). It is
the routed design of ``96f2908`` and is released while not signed off,
with the open items below.

Run
---

``make signoff`` on a clean clone of ``96f2908``, with ``build/`` and
``HOME`` empty, took 79 min. It rebuilt release 1.1 from the frozen
sources (synthesis, flow, timing ECO round, GDS), ran its own checks and
its whole sign-off, then applied the patches of ``eco/`` to a copy of the
sources, synthesized and proved the copy, made the functional ECO on the
release 1.1 database, ran the ECO's own checks, wrote the hand-off views of
the ECO's database and checked them, and ran the ECO's whole sign-off.
Release 1.1's rebuilt database gave the same own figures as its release
run, and the ECO's final DEF is byte for byte the one of the working build
(sha256 ``21adce92febaf66f...``), from which ``doc/layout-routed.png`` is
drawn. The excerpts are in ``runs/signoff-excerpt.txt``.

Release 1.1's configuration::

   PASS  slack        45 of 45 items passed, 182 s
   PASS  drc          3 of 3 items passed, 1343 s
   PASS  lvs          10 of 10 items passed, 808 s
   OPEN  bench        14 of 16 items passed, 238 s
   OPEN  gatesim      20 of 24 items passed, 2015 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN bcr (not signed off): 26 passed; open: bench, coverage,
   mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

The ECO's configuration::

   PASS  frozen       7 of 7 items passed, 198 s
           note: placement: frozen.except allows 441 changes
           note: clock_tree: frozen.except allows 11 changes
   PASS  slack        45 of 45 items passed, 125 s
   PASS  drc          3 of 3 items passed, 1308 s
   PASS  lvs          10 of 10 items passed, 829 s
   OPEN  bench        15 of 16 items passed, 470 s
   OPEN  gatesim      22 of 24 items passed, 1937 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN bcr_eco1 (not signed off): 27 passed; open: bench, coverage,
   mutants, gatesim; not applicable: rebuilt, levels, faults

In the ECO's configuration the testbench passed every run but
``test=latency_sweep``, and gate simulation passed the eleven others on
the synthesized and the final netlist from all four starts.

Own checks
----------

Both databases passed the project's own checks: the four-state runs, the
proof of the routed netlist against its RTL (release 1.1's and the patched
one), the flush of all eight scan chains (5,292 flops), the mutant proof,
and the measurements. The hand-off check passed every view of the ECO's
database, the Liberty views within 2.3 ps of the routed block
(``liberty func ss_100C_1v60: 44 figures at 11 ports within 2.3 ps``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - ``clk_core`` skew, ss / tt / ff
     - 0.386 / 0.217 / 0.158 ns
     - 0.431 / 0.217 / 0.158 ns
   * - ``clk_core`` insertion, ss
     - 2.506 ns
     - 2.551 ns
   * - ``clk_adc`` insertion, ss / tt / ff
     - 3.638 / 1.978 / 1.313 ns
     - 3.638 / 1.978 / 1.313 ns
   * - hold, func and shift, ss / tt / ff
     - +0.527 / +0.262 / +0.126 ns, +0.554 / +0.253 / +0.126 ns
     - +0.527 / +0.262 / +0.126 ns, +0.554 / +0.253 / +0.126 ns
   * - setup, shift, ss
     - +8.34 ns
     - +8.34 ns
   * - hold buffers
     - 0.31% (210)
     - 0.32% (222)
   * - utilization
     - 49.0%
     - 49.1%
   * - own IR drop, VDD / VSS
     - 0.41% / 0.39%
     - 0.41% / 0.40%
   * - ECO, cells added / removed / moved, nets rerouted
     -
     - 582 / 441 / 0, 1,197

What stays open
---------------

* ``test=latency_sweep`` in both configurations: five counts, 141 to 145,
  on the cases' line outside the input condition.
* Release 1.1 only: ``test=front_end`` with 177 for three triggers at
  0 ppm.
* Coverage, mutants and gate simulation are not judged while a run fails.
  On a copy of the ECO's testbench without its two long failing runs
  sign-off's draw caught 28 of 30 and 18 of 20 (verification plan).
* The margin at 0 ppm behind the reference front end is 0.02 cycle in the
  model, against the 0.15 cycle aimed at, and the -200 ppm range is
  1.12 cycles wide. Start points next to the detector's null are left out
  of the bounds, and one start point in 64 does not align within the
  first preamble, in both releases. A front end at 0.95 MHz no longer
  holds one count in the model.
* The ECO's 11 new flops are not in the scan chains.
* The testbench's runs take 55 to 75 s, over sign-off's guideline of 40 s.
