Baseline: release 1.2 folded and laid out anew
==============================================

Release 1.2 was a functional ECO on release 1.1's layout. Its four
patches are now applied to the sources (``fbe85d0``): the RTL and the
model by the patches, the testbench and cases as the lock holds them. We
laid that RTL out with release 1.2's flow and settings, unchanged, as the
baseline for power. Every flop is in the eight chains, the eleven flops of
the acquisition count among them, which the ECO had left out.

Run
---

``make synth flow`` in a build folder that held release 1.1's database,
then ``signoff run signoff/bcr.toml -j 8`` and ``make measure`` and
``make scan-sim`` on the final database. The sign-off ended in::

   OPEN  bench        15 of 16 items passed, 414 s
   OPEN  coverage     1 of 2 items passed, 699 s
   OPEN  mutants      0 of 1 items passed, 844 s
   OPEN  gatesim      22 of 24 items passed, 1750 s
   FAIL  record       14 of 16 items passed, 0 s
           fail synth_cells: 27854, recorded as 28821 (within 576)
   SIGNOFF FAIL bcr (not signed off): 25 passed; failed: record; open:
   bench, coverage, mutants, gatesim

The record check compares with ``runs/signoff.csv``, which still held
release 1.1's rows, so it fails on the cell count and wire length. The
testbench, coverage, mutants and gate simulation are open for
``test=latency_sweep`` alone, as in release 1.2. Every layout, timing and
logic check passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - baseline
   * - synthesized cells, registers
     - 27,854, 5,303
     - 27,854, 5,303
   * - flops in the chains
     - 5,292 (11 outside)
     - 5,303, chains of 663 (seven) and 662
   * - setup, func, ss: latches, registers, beyond the lock-up latches
     - 0.000, +0.211 (``u_timing.integrator[17]``), +0.397 ns
     - 0.000, +0.244 (``u_timing.early_c2[25]``), +0.052 ns
       (``u_clocks.u_adc_reset.second_stage`` scan input)
   * - setup, shift, ss
     - +8.34 ns
     - +6.02 ns
   * - hold, func, ss / tt / ff
     - +0.527 / +0.262 / +0.126 ns
     - +0.523 / +0.252 / +0.132 ns
   * - ``clk_core`` skew, ss / tt / ff
     - 0.431 / 0.217 / 0.158 ns
     - 0.508 / 0.253 / 0.187 ns
   * - ``clk_core`` insertion, ss
     - 2.551 ns
     - 2.781 ns
   * - ``clk_adc`` insertion, ss / tt / ff
     - 3.638 / 1.978 / 1.313 ns
     - 3.796 / 2.071 / 1.378 ns
   * - hold buffers
     - 0.32%
     - 0.34%
   * - utilization
     - 49.1%
     - 49.0%
   * - IR drop, own (VDD, VSS) and sign-off
     - 0.41%, 0.40%; 0.32%
     - 0.41%, 0.40%; 0.32%
   * - power on the workload
     - 107.27 mW
     - 107.62 mW

Register setup is the sign-off's slack at ss in ``func``, read from its
timing table for register endpoints, without the lock-up latches'
borrowing paths (0.000 ns by construction) and with the paths that start
at a lock-up latch's output counted apart. Release 1.2's figures come from
``signoff run signoff/bcr_eco1.toml --only slack`` on its database, run
now: the ECO's integrator cone left +0.211 ns where release 1.1 had
+0.336 ns on ``u_timing.delay_pending[2]``. The power is broken down in run
record ``2026-12-21-power-breakdown``.

The baseline keeps release 1.2's function and pins but not all of its
margins. The tree from the same scripts lands 0.23 ns later at ss, with
0.08 ns more skew, on a placement that moved every cell. The worst
register path moved to the timing unit's coefficient adder, at +0.244 ns. The scan input of the ADC reset
synchronizer, behind the chain's lock-up latch, keeps only 0.052 ns in
``func``. These are margins of this one layout, and the release is laid
out again after the power changes.
