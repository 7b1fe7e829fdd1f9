Release 1.1
===========

Release 1.1 is the routed design of ``2ad0ca8``: the 6-point interpolator
and the trigger reference behind the input condition on the ADC's front
end (run record ``2026-12-20-latency-front-end``), implemented in the die
of release 1.0 with the balanced clock tree (run records
``2026-12-20-skew-balance`` and ``2026-12-20-reimplementation``). It is
released while not signed off, with the open items below.

Run
---

``make signoff`` on a clean clone of ``2ad0ca8``, with ``build/`` and
``HOME`` empty, took 50 min 36 s. It rebuilt synthesis, the flow, the ECO
round and the GDS, ran the own checks, wrote and checked the hand-off
views, and ran the whole sign-off. The final DEF is byte for byte the one
of the working build that the last flow changes were judged on (sha256
``250db747...``), and ``doc/layout-routed.png`` is drawn from it. The
excerpt is in ``runs/signoff-excerpt.txt``::

   PASS  slack        45 of 45 items passed, 262 s
   PASS  electrical   19 of 19 items passed, 261 s
   PASS  drc          3 of 3 items passed, 1772 s
   PASS  lvs          10 of 10 items passed, 920 s
   OPEN  bench        14 of 16 items passed, 364 s
   OPEN  gatesim      20 of 24 items passed, 2458 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN bcr (not signed off): 26 passed; open: bench, coverage,
   mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

Sign-off
--------

Every layout, timing, logic and project check passed. The testbench
passed ten of its twelve runs. ``test=latency_sweep`` (the cases' line,
outside the input condition, 141 to 145) and ``test=front_end`` (three
triggers of one row at 177 against 178) fail as listed, and coverage,
mutants and gate simulation stay unjudged for them. Gate simulation passed
the other ten runs on the synthesized and the final netlist from all four
starts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func, ss
     - 0.000 ns at the lock-up latches, +0.72 ns on registers
     - 0.000 ns at the lock-up latches, +0.336 ns on registers
       (``u_timing.delay_pending[2]``), +0.399 ns into the ADC domain's
       scan path
   * - hold, ss / tt / ff
     - +0.485 / +0.224 / +0.135 ns
     - +0.527 / +0.262 / +0.126 ns
   * - setup, shift, ss
     - +6.64 ns
     - +8.34 ns
   * - power on the workload (tt)
     - 105.4 mW
     - 107.2 mW
   * - IR drop (sign-off), VDD / VSS
     - 0.32%
     - 0.32% / 0.31%
   * - cells after synthesis
     - 24,603
     - 28,821

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run
     - pass, ``unknown 0`` in ``test=reset_core`` and ``test=reset_reg``
   * - equivalence of the final netlist
     - EQUIVALENT
   * - scan flush
     - ``SCAN PASS: 8 chains, 5292 flops, 854 shift clocks``
   * - mutant proof
     - ``Networks are equivalent``
   * - utilization
     - 49.0% (target 48%, at least)
   * - hold buffers
     - 0.31% (210 buffers)
   * - ``clk_core`` skew, ss / tt / ff
     - 0.386 / 0.217 / 0.158 ns (0.569 / 0.307 / 0.188 in release 1.0)
   * - ``clk_core`` insertion, ss / tt / ff
     - 2.506 / 1.396 / 0.948 ns
   * - ``clk_adc`` insertion, ss / tt / ff
     - 3.638 / 1.978 / 1.313 ns
   * - static IR drop (own), VDD / VSS
     - 0.84% / 0.84%
   * - hand-off views
     - every view written; the check fails two items, see below

The hand-off check passed every item but one arc of the Liberty views at
ss in both modes::

   FAIL      liberty func ss_100C_1v60: 44 figures at 11 ports within 10.6 ps
             of the routed block; frm_valid late fall: view 5.1725, timer 5.1619 ns

The check allows 5 ps or 0.2% for the difference between the router's and
the open timer's delay calculation, and this arc differs by 0.205%. It
stands in ``signoff/pending``, so ``make signoff`` ends with an error for
it. The views are built and the other items hold: LEF and GDS against the
DEF, the netlists, SPEF per corner, the other Liberty figures within 10.6,
3.2 and 1.3 ps at ss, tt and ff, the flat SDC of both modes, the
``clk_adc`` pin delay, the hold-buffer report and the scan chains.

Not run or not judged
---------------------

* Coverage, mutants and gate simulation on all twelve runs (the ten
  passing runs' figures are in the verification plan).
* Metal density, which sign-off's DRC does not check. The block carries no
  fill.
* Timing through the banks rests on their typical-only view, and power and
  IR on the estimated bank power.
