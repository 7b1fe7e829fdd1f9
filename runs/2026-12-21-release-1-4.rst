Release 1.4
===========

Release 1.4 adds the register-file derivative ``bcr_rf`` beside ``bcr``.
``bcr`` stays release 1.3's design with its nine banks and is the product
of record. ``bcr_rf`` has the same function, clocks, modes, ports, corners
and budgets, with the canceller's taps and history in standard-cell
register files, in an outline of its own (specification, section
Register-file derivative). Both levels are the routed designs of
``9660f5e`` and are released while not signed off, with the open items
below.

Run
---

``make signoff`` on a clean clone of ``9660f5e``, with ``build/`` and
``HOME`` empty, ten sign-off threads, took 147 min, with the gate-fault run, the copies
below and a CI run beside it on the same machine. For each level,
``bcr`` first, it synthesized the RTL, ran the flow and the timing ECO
round to the GDS, ran the own checks and the whole sign-off, wrote the
hand-off views and checked them, and checked the pins. With no patch in
``eco/`` the functional-ECO stage did nothing. The clone had no lock beside
it, so sign-off's lock check was not applicable in that run; it was run
apart on the same commit for both levels and passed (``PASS  lock  3 of 3
items passed``, each level).

Checksums (sha256) of the release's files:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.4
     - release 1.3
   * - ``bcr`` synthesized netlist
     - ``f732bbe4...3da9``
     - ``f732bbe4...3da9``
   * - ``bcr`` final DEF
     - ``e9e9d7a8...1d3f``
     - ``e9e9d7a8...1d3f``
   * - ``bcr_rf`` synthesized netlist
     - ``9f520154...3d48``
     - none
   * - ``bcr_rf`` final DEF
     - ``b4a9ff1d...6385``
     - none

``bcr``'s netlist and DEF are byte for byte release 1.3's, so its layout
and every figure drawn from it are release 1.3's. ``bcr_rf``'s DEF is
the one of the working build whose sign-off was recorded (run record
``2026-12-21-derivative-layout``, third trial), and both pictures,
``doc/layout-routed.png`` and ``doc/layout-routed-rf.png``, drawn again
from the release's DEFs, are byte for byte the committed ones.

The excerpts of both levels are in ``runs/signoff-excerpt.txt``::

   signoff 1.6d: bcr (block, sky130hd); logs in build/signoff/bcr
   PASS  slack        45 of 45 items passed, 76 s
   PASS  routing      6 of 6 items passed, 392 s
   PASS  lvs          10 of 10 items passed, 912 s
   PASS  drc          3 of 3 items passed, 1244 s
   PASS  power        4 of 4 items passed, 1377 s
   PASS  ir           2 of 2 items passed, 1520 s
   OPEN  bench        15 of 16 items passed, 240 s
   OPEN  gatesim      22 of 24 items passed, 2638 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=27891 die_area_um2=4.3087e+06 ... power_mw=93.091 ... hold_slack_ns=0.092179 ...
   SIGNOFF OPEN bcr (not signed off): 25 passed; open: bench, coverage,
   mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults

::

   signoff 1.6d: bcr_rf (block, sky130hd); logs in build/signoff/bcr_rf
   PASS  slack        39 of 39 items passed, 113 s
   N/A   macros       the layout holds no macro
   PASS  lvs          8 of 8 items passed, 737 s
   PASS  power        4 of 4 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1128 s
   PASS  routing      6 of 6 items passed, 1216 s
   PASS  ir           2 of 2 items passed, 1379 s
   OPEN  bench        15 of 16 items passed, 492 s
   OPEN  gatesim      20 of 24 items passed, 4947 s
     fail final/test=tracking: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
     fail final/test=front_end: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... synth_cells=35579 die_area_um2=1.0548e+06 ... power_mw=31.911 ... hold_slack_ns=0.11309 ...
   SIGNOFF OPEN bcr_rf (not signed off): 24 passed; open: bench, coverage,
   mutants, gatesim; not applicable: lock, frozen, macros, rebuilt, levels,
   faults

At both levels the testbench passed every run but ``test=latency_sweep``.
On ``bcr`` gate simulation passed the eleven others on the synthesized
and the final netlist from all four starts. On ``bcr_rf`` it passed them
on the synthesized netlist, and on the final netlist ``test=tracking``,
``test=front_end`` and ``test=latency_sweep`` found no verdict within the
time-out (section Gate simulation of ``bcr_rf``). Coverage and mutants
are not judged while ``test=latency_sweep`` fails.

Own checks
----------

Every own check passed at both levels:

.. list-table::
   :header-rows: 1

   * - check
     - ``bcr``
     - ``bcr_rf``
   * - four-state runs (``make xcheck``)
     - no unknown control output in ``test=reset_core`` and
       ``test=reset_reg``
     - the same
   * - bank wrapper, register map, register file
     - ``BANK PASS: 463 reads``, ``REGS PASS: 12 latch copies``,
       ``REGFILE PASS 37432 reads compared``
     - the same (the three tests do not depend on the level)
   * - routed netlist against the RTL
     - ``EQUIVALENT``, certificate accepted
     - ``EQUIVALENT``, certificate accepted
   * - scan flush of the final database
     - ``SCAN PASS: 8 chains, 5306 flops, 856 shift clocks``
     - ``SCAN PASS: 8 chains, 9947 flops, 1436 shift clocks``
   * - mutant proof (framer's byte count)
     - ``Networks are equivalent``
     - the same
   * - measurements (utilization, hold buffers, skew, insertion, IR)
     - every one passed
     - every one passed
   * - hand-off check
     - every view matches its source; ``clk_core`` minimum period 12.210
       ns at ss in ``func``
     - every view matches its source; ``clk_core`` minimum period 11.480
       ns at ss in ``func``
   * - pin check
     - 188 pins equal to release 1.2's
     - 188 pins equal to its own table and at the scaled positions

``make gate-faults`` on ``9660f5e``, beside the release run on four
threads, gave ``PASS  faults  24 of 24 items passed, 1389 s``, the
register file's three faults among them (verification plan, Release 1.4).
``make check`` (``.ci/run``) passed on clean clones of ``9660f5e`` in 12 min
and of ``b419c9e`` in 13 min.

Coverage and mutants on a copy
------------------------------

On a copy of ``9660f5e`` whose ``bcr_rf`` run list leaves out
``test=latency_sweep``, sign-off's bench, coverage and mutants passed
(``signoff run signoff/bcr_rf.toml --only design,bench,coverage,mutants
-j 3``): lines 97.9% (1,198 of 1,224), branches 95.5% (515 of 539),
mutants 30 of 30 and 18 of 20 in control logic, with ``bcr``'s two
survivors.

Gate simulation of ``bcr_rf``
-----------------------------

``bcr_rf``'s final netlist holds 4,608 storage flops behind 144 word
gates more than ``bcr``'s, and its gate-level runs take about three times
as long: ``test=workload`` 245 s against 82 s. ``test=tracking`` took 52
min on it (3,100 s of CPU), ``test=front_end`` 45 min and
``test=latency_sweep`` 44 min, beside other runs. The release's
configuration had ``patience = 2``, which let a run go on for about 40
min, so those three ended without a verdict in the release run. A first
run on the copy with the same setting timed out on ``test=tracking`` too.
``signoff/bcr_rf.toml`` now sets ``patience = 4`` (commit ``b419c9e``,
after the release). With it, on the release's netlists (sha256 as
above):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - copy without ``test=latency_sweep``, ``--only design,gatesim -j 7``
     - ``PASS  gatesim  22 of 22 items passed, 7323 s``: all eleven runs
       on both netlists from all four starts
   * - the release's configuration, ``--only design,gatesim -j 7``
     - ``OPEN  gatesim  22 of 24 items passed, 7604 s``: as on ``bcr``,
       only ``test=latency_sweep`` fails, on both netlists from all four
       starts, with the testbench's own verdict at RTL (``1 of 772 checks
       failed``)

``bcr`` against ``bcr_rf``
--------------------------

Sign-off's figures and the own measurements of the release run. Timing
is at ss unless named; register setup is from ``make register-slack`` on
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bcr``
     - ``bcr_rf``
   * - die
     - 2,618.3 x 1,645.6 um, 4.309e6 um2
     - 1,292.6 x 816.0 um, 1.055e6 um2 (goal 1.055e6)
   * - core
     - 4.219e6 um2
     - 1.011e6 um2
   * - standard-cell area (sign-off)
     - 357,960 um2, and nine banks of 0.19 mm2
     - 516,010 um2
   * - utilization, routed (own)
     - 49.2%, banks counted
     - 51.1%
   * - cells synthesized, registers
     - 27,891, 5,306
     - 35,579, 9,947 (4,608 storage flops)
   * - cells in sign-off's count (buffers and ties aside)
     - 27,880 of 76,000 planned
     - 35,569 of 72,000 planned
   * - wire length
     - 1.903e6 um
     - 1.608e6 um
   * - power on the workload
     - 93.09 mW (57.09 mW without the banks' estimate of 36 mW); goal 96
     - 31.91 mW; goal 50, aim 42
   * - internal, switching, leakage
     - 39.86, 17.14, 0.09 mW
     - 17.90, 14.01, 0.00 mW
   * - clock, sequential, combinational, macro
     - 9.76, 12.45, 11.06, 59.82 mW
     - 9.36, 14.04, 8.51, 0 mW
   * - setup, func, ss: registers
     - +0.416 ns (``u_timing.delay_pending[1]``); +0.417 ns in release
       1.3's record
     - +0.910 ns (``u_ec.level2[1][28]``)
   * - setup, func, ss: scan paths beyond the lock-up latches
     - +0.096 ns (scan input of ``u_adc.accumulator[26]``); +0.093 ns in
       release 1.3's record
     - +0.250 ns (scan input of ``u_adc.accumulator[15]``)
   * - setup, shift, ss
     - +4.12 ns
     - +12.48 ns
   * - hold, func, ss / tt / ff
     - +0.450 / +0.211 / +0.092 ns
     - +0.547 / +0.247 / +0.113 ns
   * - hold, shift, ss / tt / ff
     - +0.450 / +0.214 / +0.094 ns
     - +0.547 / +0.247 / +0.113 ns
   * - ``clk_core`` skew, ss / tt / ff
     - 0.510 / 0.241 / 0.170 ns
     - 0.420 / 0.241 / 0.164 ns, storage flops counted
   * - ``clk_reg`` skew, ss / tt / ff
     - 0.018 / 0.017 / 0.014 ns
     - 0.008 / 0.006 / 0.004 ns
   * - ``clk_core`` insertion, ss / tt / ff
     - 2.705 / 1.468 / 0.999 ns
     - 2.462 / 1.358 / 0.915 ns
   * - ``clk_adc`` insertion, ss / tt / ff
     - 3.717 / 2.033 / 1.356 ns
     - 3.679 / 2.005 / 1.337 ns
   * - hold buffers
     - 0.63% (348)
     - 0.80% (798)
   * - IR drop, own (VDD, VSS); sign-off (VDD, VSS)
     - 0.44%, 0.42%; 0.31%, 0.28%
     - 0.22%, 0.21%; 0.10%, 0.10%
   * - scan
     - 8 chains of 663 and 664, 5,306 flops, 9 lock-up latches
     - 8 chains of 1,243 and 1,244, 9,947 flops, 7 lock-up latches
   * - ``clk_core`` minimum period in the views, ss, func
     - 12.210 ns
     - 11.480 ns
   * - DRC, LVS, antennas, router
     - clean
     - clean

Power by unit (``make power-table`` on each level's sign-off run), in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - ``bcr``
     - ``bcr_rf``
   * - canceller lanes
     - 12.70
     - 12.37
   * - canceller control
     - 5.24
     - 1.48
   * - replica front end
     - 0.60
     - 0.59
   * - ADC capture
     - 0.03
     - 0.03
   * - timing recovery
     - 2.46
     - 2.37
   * - equalizer
     - 1.67
     - 1.62
   * - framer
     - 0.17
     - 0.16
   * - register port
     - 0.43
     - 0.34
   * - clocks and resets
     - 0.08
     - 0.07
   * - clock tree
     - 9.68
     - 8.87
   * - scan
     - 0.02
     - 0.01
   * - port buffers
     - 0.03
     - 0.03
   * - register files
     - none
     - 3.98
   * - banks, Liberty
     - 23.82
     - none
   * - banks, estimate
     - 36.00
     - none
   * - unassigned
     - 0.15
     - 0.00
   * - total
     - 93.09
     - 31.91

By kind, in mW:

.. list-table::
   :header-rows: 1

   * - kind
     - ``bcr``
     - ``bcr_rf``
   * - registers
     - 12.45 (5,315)
     - 14.04 (9,954)
   * - clock gates
     - 0.08 (21)
     - 0.50 (162)
   * - clock buffers
     - 9.68 (632)
     - 8.87 (1,073)
   * - logic
     - 8.99 (23,982)
     - 7.52 (25,983)
   * - buffers
     - 2.07 (1,993)
     - 0.98 (2,193)
   * - banks
     - 23.82 and the 36.00 estimate (9)
     - none

D1 to D5
--------

.. list-table::
   :header-rows: 1

   * - finding
     - run that covers it
     - result in this release
   * - D1, word gate as the only write enable
     - ``make regfile-check`` with word 3's gate stuck open and stuck
       closed; ``make gate-faults``; sign-off's mutant of a word gate's
       enable stuck at 1 (copy)
     - each fault fails the register file's test; ``faults 24 of 24``;
       the mutant is caught by ``test=impulse``
   * - D2, read address registered at the read edge
     - ``make regfile-check`` with the read multiplexer on the
       unregistered address; the testbench on ``bcr_rf``
     - the fault fails the test; the testbench passes every run but
       ``test=latency_sweep``, as on ``bcr``
   * - D3, new short paths into and out of the storage
     - sign-off's hold at ss, tt and ff in both modes; hold buffers
     - met at every corner in both modes, and the storage flops end the
       worst hold path at every corner: at ff a history word's read data
       into lane 4's sample register, +0.113 ns; at tt and ss scan paths
       into storage flops' scan inputs, +0.247 and +0.547 ns; 798 hold
       buffers, 0.80% of cell area
   * - D4, one tap per file on a branch of its own from the root
     - ``make measure`` at every corner with the storage flops counted;
       ``make measure-taps``
     - ``clk_core`` skew 0.420 / 0.241 / 0.164 ns, insertion 2.462 ns at
       ss
   * - D5, build folder and flow design name of each level
     - ``make signoff`` of both levels from one clean checkout
     - this run: ``build/bcr/`` and ``build/bcr_rf/``, flow designs
       ``bcr`` and ``bcr_rf``, both sets of views

What stays open
---------------

* ``test=latency_sweep`` at both levels (five counts, 141 to 145, on a
  line outside the input condition), and coverage, mutants and gate
  simulation while it fails; on copies without that run both levels pass
  coverage and mutants, with the two survivors above, and ``bcr_rf``
  passes gate simulation.
* ``bcr_rf``'s gate simulation in the release run itself, where three
  final-netlist runs found no verdict within the time-out of the release's
  configuration (section Gate simulation of ``bcr_rf``).
* ``bcr``: power 93.1 mW against the aim of 90 mW; ``clk_core`` skew
  0.510 ns at ss against the aim of 0.45 ns; the scan paths beyond the
  lock-up latches at +0.093 ns in ``func`` (+0.096 ns by ``make
  register-slack``) under the +0.25 ns asked of
  register paths (release 1.3's layout).
* ``bcr_rf``: the scan paths beyond the lock-up latches keep +0.250 ns
  in ``func``, at the +0.25 ns asked of register paths with no margin.
* Equivalence of release 1.3 with release 1.2's RTL: no difference found,
  with compare points of the timing unit's coefficient registers not
  decided within the hour (verification plan, Release 1.3).
* The hand-off views' extraction puts about 15% more capacitance on a
  typical net than sign-off's, so their arcs are pessimistic against
  sign-off's timing (run record ``2026-12-21-minimum-period``).
* The model's weaknesses of release 1.3 hold for both levels.

What was not run
----------------

The hand-off views were checked against their own databases, not timed
in a chip. ``bcr``'s bank timing and power rest on the banks' typical view
and the estimate; ``bcr_rf`` has no banks. The register file was not
compared with the kit macro's own timing, only with its behavioural model.
