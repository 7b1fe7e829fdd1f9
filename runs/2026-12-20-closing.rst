Closing run
===========

``make signoff`` on a clean checkout of ``831c823`` with an empty build
folder and an empty home, after the second and third attempts at the
trigger latency (run records ``2026-12-20-latency-interpolator`` and
``2026-12-20-latency-band-limit``). It rebuilt synthesis, the flow to GDS
with the ECO round, the own checks, the hand-off views and their check, and
the whole sign-off in 32 minutes. The RTL and the layout scripts are those
of the release run (``24d2d87``), and the final DEF came out byte for byte
the same as that build's (SHA-256 ``6f0c4999...``), so every figure of run
record ``2026-12-20-release`` stands. ``make routed-image`` drew the same
picture as ``doc/layout-routed.png``.

Sign-off
--------

::

   SIGNOFF OPEN bcr (not signed off): 26 passed; open: bench, coverage,
   mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
   OPEN  bench        15 of 16 items passed, 111 s
   OPEN  coverage     1 of 2 items passed, 226 s
   OPEN  mutants      0 of 1 items passed, 337 s
   OPEN  gatesim      22 of 24 items passed, 1394 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_sample=16 synth_cells=24603 ...
   power_mw=105.37 period_ns=12.5 setup_slack_ns=0 hold_slack_ns=0.13525

The 26 other checks passed as in the release run. The open ones all come
from ``test=latency_sweep``::

   NOTE 36141187.3 ns: trigger latency over 16 far-end phases, 32 core
   resets and 32 re-alignments: 121 (20 triggers) 122 (64 triggers)
   123 (34 triggers) 124 (14 triggers) 125 (60 triggers)
   LATENCY all rows  192  120.50..124.50  bounds (118.075, 128.925] cycles

Coverage, mutants and gate simulation need every run to pass and are not
judged. Gate simulation fails that run alone, on both netlists and from
every start.

Own checks
----------

Every own check passed with the release run's figures::

   xcheck test=reset_core: pass (XCHECK ... unknown 0)
   xcheck test=reset_reg: pass (XCHECK ... unknown 0)
   eqcheck Verdict: EQUIVALENT (final netlist against the RTL)
   SCAN PASS: 8 chains, 5010 flops, 819 shift clocks
   Networks are equivalent.  (mutant proof)
   pass  utilization 48.2% against the target of 48%
   pass  hold buffers 0.31% of standard-cell area, limit 8%
   pass  clk_core skew 0.569 ns at ss_100C_1v60, limit 0.6 ns
   pass  clk_adc insertion 3.679 ns at ss_100C_1v60, limit 4.0 ns
   pass  VDD static drop 9.3 mV, 0.51% of 1.80 V ... limit 3%
   result    handoff-check: every view matches its source  (42 items)

The skew, insertion and drop lines at tt and ff, and the hand-off items,
read as in the release record.
