Release 1.3
===========

Release 1.3 is release 1.2's function laid out anew for power, in release
1.2's die and pins. Release 1.2's patches are folded into the sources
(``fbe85d0``), the RTL adds clock gates (specification, sections Clock
gates and Changes), and the tree scripts feed the gates from a trunk of
their own (run record ``2026-12-21-power-layout``). It is the routed design
of ``2a0b1bb`` and is released while not signed off, with the open items
below.

Run
---

``make signoff`` on a clean clone of ``2a0b1bb``, with ``build/`` and
``HOME`` empty, took 57 min. It synthesized the RTL, ran the flow
and the timing ECO round to the GDS, ran the own checks and the whole
sign-off, wrote the hand-off views and checked them, and checked the pins.
With no patch in ``eco/`` the functional-ECO stage did nothing. The final
DEF is byte for byte the one of the working build whose sign-off was
recorded (sha256 ``e9e9d7a8...``), and ``doc/layout-routed.png`` is drawn
from it. The excerpt is in ``runs/signoff-excerpt.txt``::

   PASS  electrical   19 of 19 items passed, 126 s
   PASS  slack        45 of 45 items passed, 129 s
   OPEN  bench        15 of 16 items passed, 697 s
   PASS  lvs          10 of 10 items passed, 974 s
   PASS  power        4 of 4 items passed, 1027 s
   PASS  drc          3 of 3 items passed, 1299 s
   OPEN  gatesim      22 of 24 items passed, 2854 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=93.091 ... hold_slack_ns=0.092179 ... power_without_bank_estimate_mw=57.091
   SIGNOFF OPEN bcr (not signed off): 26 passed; open: bench, coverage,
   mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

The testbench passed every run but ``test=latency_sweep``, and gate
simulation passed the eleven others on the synthesized and the final
netlist from all four starts. Coverage and mutants are not judged while
that run fails.

Own checks
----------

Every own check passed: the four-state runs (no unknown control output),
the bank wrapper's and the register map's tests, the proof of the routed
netlist against the RTL (``EQUIVALENT``, certificate accepted), the flush
of all eight chains (5,306 flops, every one), the mutant proof, the
measurements, the hand-off check of every view and the pin check (188 pins
equal to release 1.2's).

Power
-----

Sign-off's figures on the workload, in mW:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - baseline
     - release 1.3
   * - ``power_mw``
     - 107.27
     - 107.62
     - 93.09
   * - internal
     - 51.95
     - 52.27
     - 39.86
   * - switching
     - 19.24
     - 19.26
     - 17.14
   * - leakage
     - 0.09
     - 0.09
     - 0.09
   * - clock
     - 12.11
     - 12.59
     - 9.76
   * - sequential
     - 20.43
     - 20.51
     - 12.45
   * - combinational
     - 10.88
     - 10.67
     - 11.06
   * - macro
     - 63.85
     - 63.85
     - 59.82
   * - without the banks' estimate
     - 71.27
     - 71.62
     - 57.09

By unit (``make power-table``), in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - baseline
     - release 1.3
     - change
   * - canceller lanes
     - 13.48
     - 12.70
     - -0.78
   * - canceller control
     - 6.29
     - 5.24
     - -1.05
   * - replica front end
     - 0.61
     - 0.60
     - -0.01
   * - ADC capture
     - 0.03
     - 0.03
     - 0.00
   * - timing recovery
     - 3.67
     - 2.46
     - -1.21
   * - equalizer
     - 2.59
     - 1.67
     - -0.92
   * - framer
     - 2.22
     - 0.17
     - -2.05
   * - register port
     - 2.09
     - 0.43
     - -1.66
   * - clocks and resets
     - 0.07
     - 0.08
     - +0.01
   * - clock tree
     - 12.56
     - 9.68
     - -2.88
   * - banks, Liberty
     - 27.85
     - 23.82
     - -4.03
   * - the rest
     - 0.16
     - 0.20
     - +0.04

By kind: registers 20.51 to 12.45 mW, clock buffers 12.56 to 9.68, logic
8.82 to 8.99, repair buffers 1.85 to 2.07, the 21 clock gates 0.08 and the
banks 27.85 to 23.82. The 14.5 mW saved against the baseline is 0.8 mW
more than the plan expected (13.7 mW). The banks gave 4.0 mW as planned,
the registers 8.1 mW and the clock tree 2.9 mW, while the logic and the
repair buffers grew by 0.4 mW. The goal of 96 mW is met and the aim of 90
mW is missed by 3.1 mW. The lanes' sign histories, the largest group left
(768 registers, 3.3 mW), were tried behind gates and taken back, because
their trees widened the skew to 0.81 ns (run record
``2026-12-21-power-layout``).

Release 1.2's figures against release 1.3's
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, func, ss: registers
     - +0.211 ns
     - +0.417 ns (``u_timing.delay_pending[1]``)
   * - setup, func, ss: scan paths beyond the lock-up latches
     - +0.397 ns
     - +0.093 ns (scan input of ``u_adc.accumulator[26]``)
   * - setup, shift, ss
     - +8.34 ns
     - +4.12 ns
   * - hold, func, ss / tt / ff
     - +0.527 / +0.262 / +0.126 ns
     - +0.450 / +0.211 / +0.092 ns
   * - hold, shift, ss / tt / ff
     - +0.554 / +0.253 / +0.126 ns
     - +0.450 / +0.214 / +0.094 ns
   * - ``clk_core`` skew, ss / tt / ff
     - 0.431 / 0.217 / 0.158 ns
     - 0.510 / 0.241 / 0.170 ns
   * - ``clk_core`` insertion, ss
     - 2.551 ns
     - 2.705 ns
   * - ``clk_adc`` insertion, ss / tt / ff
     - 3.638 / 1.978 / 1.313 ns
     - 3.717 / 2.033 / 1.356 ns
   * - hold buffers
     - 0.32% (222)
     - 0.63% (348)
   * - IR drop, own (VDD, VSS); sign-off
     - 0.41%, 0.40%; 0.32%
     - 0.44%, 0.42%; 0.31%
   * - utilization, own
     - 49.1%
     - 49.2%
   * - cell area, sign-off
     - 353,604 um2
     - 357,960 um2
   * - synthesized cells, registers
     - 27,854, 5,303
     - 27,891, 5,306
   * - flops in the chains
     - 5,292
     - 5,306
   * - DRC, LVS, antennas, router
     - clean
     - clean

Release 1.2's register setup was read again from its database with
sign-off's slack check (run record ``2026-12-21-baseline``).

What stays open
---------------

* ``test=latency_sweep`` (five counts, 141 to 145, on a line outside the
  input condition), and coverage, mutants and gate simulation while it
  fails. On a copy without that run sign-off's coverage gave 97.9% of
  lines and 95.5% of branches, and its mutants 30 of 30 and 18 of 20 in
  control logic; the two survivors are the framer's byte count, which the
  mutant proof shows equal, and the latch copy's condition stuck at 1,
  which the testbench misses and the register map's own test catches.
* Power: the aim of 90 mW (93.1 mW).
* Skew: the aim of 0.45 ns at ss (0.510 ns).
* Setup: the scan paths beyond the lock-up latches keep +0.093 ns in
  ``func``, under the +0.25 ns asked of register paths; every functional
  register path keeps +0.417 ns or more.
* Equivalence with release 1.2's RTL: no difference found, and compare
  points of the timing unit's coefficient registers not decided within the
  hour, one (``u_timing.early_c1[15]``) on six threads and 17 on four
  (verification plan, Release 1.3).
* The model's weaknesses: the canceller's divergence on repeating forward
  data and the equalizer's rounding (run records
  ``2026-12-21-canceller-divergence`` and ``2026-12-21-equalizer-shift``),
  and the trigger-latency margins of release 1.2.

What was not run
----------------

The hand-off views were checked against their own database, not timed in
a chip. The banks' power and timing rest on their typical view and the
estimate.
