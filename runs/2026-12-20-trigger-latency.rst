Trigger latency against the far end's phase
===========================================

The requirement is one trigger latency after every reset and re-alignment.
The first definition counted from the ``clk_adc`` edge of the sample nearest
the middle of the K28.1's last bit and gave 124 or 108 cycles depending on
where that middle fell. A core reset restarts ``clk_adc`` at any phase
against the far end, so the count could change from one reset to the next.
The bench's latency run held the far end at one phase and could not see it.

Failing run first
-----------------

We added ``test=latency_sweep``: the bench generates the far end in its own
time, puts the bit middle at ``(k + 0.5) / 16`` of a sample for ``k`` = 0 to
15 by the release of each core reset, and re-aligns in mid-traffic after
each reset. Latency is counted from the bit as sent. On the RTL of
``1cea201`` (three resets a phase at that time)::

   LATENCY phase  1.5/16 side 0 reset 0 reset   3   122.50..122.50   123       124
   LATENCY phase  8.5/16 side 0 reset 0 reset   3   115.50..115.50   116       108
   MISMATCH 54238387.3 ns: trigger latency takes 17 different counts: 108 (3 triggers)
   109 (18 triggers) ... 124 (15 triggers)

The last column, counted from the nearest ``clk_adc`` edge, is the old 124 or
108. Counted from the bit, the latency fell by one cycle a phase step, so
every count from 108 to 124 occurred.

Fix
---

The strobe of each interpolant left at a fixed phase of its slot, whatever
``mu``. It is now held back by ``mu[15:12]`` cycles (slot A) or
``mu[15:12] - 8`` (slot B), so that it comes 72 cycles after the last
``clk_core`` edge at or before the recovered instant, and ``trig_fsync`` 124
cycles after it (specification, sections Timing recovery and Triggers). The
unit's own loop and burst detector still run from the end of the slot. The
change costs five flops. The model follows bit for bit, and the cases were
regenerated.

Result
------

.. list-table::
   :header-rows: 1

   * - RTL
     - counts from the bit as sent, 16 phases
     - continuous latency from the bit (cycles)
   * - ``1cea201`` (before)
     - 17 counts, 108 to 124
     - 107.5 to 123.5
   * - ``df2e617`` (after)
     - 5 counts, 121 to 125
     - 120.5 to 124.5

The count from the recovered instant is now one value, but the count from
the bit as sent still takes five, so ``test=latency_sweep`` fails and stands
in the open items. The spread is the recovered phase error ``eps``, which
depends on where the bit middle lies between two samples: zero on a sample
or half-way, about 0.13 of a sample a quarter of a sample either side, for
the model's line pulse. In the model, a noise-free pulse shows the same
shape, and an 8-point Lagrange interpolator in place of the cubic one
narrowed the spread by only one cycle, so the cause is the sampling at two
samples a bit of a pulse whose edges reach above half the sample rate. The
loop's jitter (0.085 cycles at one phase on a quiet line, 0.32 with
residual echo) is far below the spread, so smoothing the phase was not
tried. Re-phasing the ADC divider after lock, so that the bit middles land
where the error is zero, would change the sample timing that the canceller
has adapted to, and was not attempted.

The integrator of the timing loop was also changed to integrate the step
that the output clamp let through. Before, it settled 300 to 800 ppm away
from the far end's offset because ``ted`` exceeded the clamp at a quarter to
two fifths of the on-time interpolants. ``test=tracking`` now holds the loop
after 30,000 bits and reads its frequency from the trigger drift:

.. list-table::
   :header-rows: 1

   * - far end
     - held loop
     - ``eps`` after the preamble (bound 0.3)
   * - -200 ppm
     - -189.6 +- 0.3 ppm
     - -0.240 to +0.147
   * - 0 ppm
     - +0.0 +- 5.1 ppm
     - +0.005 to +0.083
   * - +200 ppm
     - +186.5 +- 0.3 ppm
     - -0.215 to +0.170

The change had the same review as the plan, which found the remaining
spread, bounds on ``eps`` that the model's own line exceeded and a
pull-in range that is worse on the slow side (entries S2, S6 to S8 of the
design review). Synthesis, the flow and sign-off were rerun on the changed
RTL (record of the closing run).
