Trigger latency, third attempt: a band-limited line
===================================================

The second attempt (run record ``2026-12-20-latency-interpolator``) showed
that the trigger count follows the far end's phase because the line's
energy above half the sample rate folds back at 5 MS/s. The third attempt
removes that energy ahead of the ADC and asks what the block then needs to
hold one count. The filter belongs to the analogue front end, outside the
block, so this is a model study of the condition the chip would have to
meet, not a change to the design.

Run
---

``model/latency_study.py`` (commit ``8171316``), as in the second attempt,
with the cases' pulse passed through a Gaussian low-pass ahead of the ADC.
Its -3 dB point is 1.0 MHz or 1.5 MHz. (This record first gave them as 38 dB and
17 dB down at 2.5 MHz. They are 18.8 dB and 8.4 dB, as the record of the front-end
study notes.)
The filter is taken without delay, so that the bit middle keeps its meaning::

   python3 model/latency_study.py --interpolator ls6 --bandwidth 1.0
   spread of mean eps 0.0199 sample (0.32 cycles); counts over all phases:
   123: 0.3%, 124: 99.7%

Results
-------

Bit middles half a cycle after a ``clk_core`` edge, 16 far-end phases, 0 ppm:

.. list-table::
   :header-rows: 1

   * - line ahead of the ADC
     - interpolant
     - spread of mean ``eps``
     - counts over all phases (share of bits)
   * - as in the cases
     - ``cubic`` (design)
     - 0.234 sample, 3.75 cycles
     - 121 to 126
   * - 1.5 MHz
     - ``cubic``
     - 0.123 sample, 1.97 cycles
     - 122: 0.4%, 123: 46.5%, 124: 31.7%, 125: 21.4%
   * - 1.5 MHz
     - ``ls6``
     - 0.056 sample, 0.90 cycles
     - 122: 0.6%, 123: 61.5%, 124: 37.9%
   * - 1.0 MHz
     - ``cubic``
     - 0.093 sample, 1.49 cycles
     - 123: 10.3%, 124: 54.3%, 125: 35.5%
   * - 1.0 MHz
     - ``ls6``
     - 0.020 sample, 0.32 cycles
     - 123: 0.3%, 124: 99.7%
   * - 1.0 MHz
     - ``sinc``
     - 0.019 sample, 0.31 cycles
     - 124: 100.0% (123 for under 0.05%)
   * - 1.0 MHz
     - ``waveform``
     - 0.011 sample, 0.18 cycles
     - 124: 100.0%

With the bit middle 0.75 cycle after an edge, the 1.0 MHz line with
``ls6`` gives 124 for 99.5% of the bits and 125 for the rest.

Diagnosis
---------

Once the fold-back is gone, the interpolator sets the spread. At two
samples a bit the upstream signal reaches 0.25 to 0.35 of the sample rate,
where the design's 4-point cubic interpolator is in error by up to 12% and
37% of the amplitude (the 6-point one by 2% and 7%), and that error again
depends on ``mu``: 1.5 cycles of spread and three counts. A 6-point cubic
Farrow fitted to that band brings it to 0.32 cycle, close to the sinc,
and one count for 99.7% of the bits (96.7% and 98.7% with data seeds 2
and 3). The bits that still differ lie at
phases where the recovered instant falls within the loop's jitter
(0.006 sample rms, 0.1 cycle) of a ``clk_core`` edge, at most 3.0% of the
bits at phase 0.91. A 1.5 MHz filter is not enough with either
interpolator.

So the block cannot hold one count on the cases' line, whatever it does
after the ADC. One count at every far-end phase would need all of these:

* a front end whose output is about 19 dB down at half the sample rate (first
  written as 38 dB, see the note under Run)
  (the 1.0 MHz Gaussian here), which is outside the block and not in the
  requirements
* a 6-point cubic interpolator in place of the 4-point one
* a trigger reference with less jitter than the loop's, for example the
  recovered phase averaged over some bits, since 0.1 cycle rms of jitter
  still moves bits across an edge

The second and third change the architecture after the freeze and would
need their own review. Without the first they leave five counts on the
cases' line, so none was made, and the miss stays listed with this cause.

Not tried
---------

Re-phasing the ``clk_adc`` divider after lock, so that the bit middles fall
where ``eps`` is zero, was considered and not tried. The requirements fix
``clk_adc`` as a divide-by-16 of ``clk_core`` and the throughput at 16
cycles a sample, the canceller's taps hold the echo at the old sample phase
and would have to converge again, and a far end off by any ppm drifts away
from the chosen phase within the burst, so the count would follow the time
since the re-phase instead of the reset.

The study ran at 0 ppm and no RTL, and the bench was not rerun. Data
seeds 2 and 3 gave spreads within 0.002 sample of seed 1 in every row that
was repeated (``cubic`` and ``ls6`` at 1.0 MHz).
