Trigger latency behind the front end: model study and choice
============================================================

Release 1.0 missed the trigger-latency requirement with five counts over
16 far-end phases, and the run records on the interpolator and on the
band-limited line traced the spread to the line's energy above half the
sample rate. Release 1.1 makes the band limit part of the block's
interface. This study chose the front end that the specification states,
and the smallest change inside the block that then holds one count at all
16 phases at 0 ppm with margin.

Run
---

``model/latency_study.py`` at commit ``9c14a6c``, in which the model holds
both the release 1.0 loop (``--interpolator cubic``) and the release 1.1
design (``--interpolator design --smoothing 5``, bit-exact to the RTL).
Each run is 16 far-end phases over one sample, a burst of 600 code groups,
the cases' pulse, noise (2 codes rms, held per sample ahead of the front
end) and offset, no echo, and the first 2,000 bits left out. ``--lock``
places the phases so that the nominal lock point lies half a cycle after a
``clk_core`` edge and prints the reference's error from it::

   python3 model/latency_study.py --front-end bessel:4:1.0 --interpolator design \
       --smoothing 5 --lock 26.02 --seed 2

Front end
---------

A Gaussian low-pass is not realizable, so the front end is a Bessel
low-pass, whose group delay is flat. A 4th-order one at 1.0 MHz is 19.5 dB
down at 2.5 MHz, delays by 336 ns (26.9 cycles) and varies by 23 ns up to
1.25 MHz. At 0.9 MHz it is 22.7 dB down and varies by 44 ns, at 1.1 MHz
16.8 dB and 12 ns. The specification asks for a -3 dB point of 0.9 to
1.0 MHz, 19.5 dB or more at 2.5 MHz and 45 ns or less of group-delay
variation.

The third attempt's run record gave its Gaussian filters as 38 dB and
17 dB down at 2.5 MHz. Those figures are wrong by a factor of two in
decibels: a Gaussian with its -3 dB point at 1.0 MHz is 18.8 dB down at
2.5 MHz, and one at 1.5 MHz 8.4 dB. The record now says so.

Results
-------

Reference front end, 0 ppm. ``e`` is the trigger reference less
``t_b + 26.02`` cycles (or the loop's own instant where there is no
reference):

.. list-table::
   :header-rows: 1

   * - interpolant
     - trigger reference
     - spread of mean ``eps``
     - range of ``e``, all phases
     - counts
   * - 4-point cubic (release 1.0)
     - loop's instant
     - 1.20 cycles
     - -0.55 to +1.38 cycles
     - 170: 54.7%, 171: 45.3%
   * - 4-point cubic
     - smoothed, ``2^-5``
     - 1.20 cycles
     - -0.48 to +1.20 cycles
     - 170: 56.1%, 171: 43.9%
   * - 6-point (design)
     - loop's instant
     - 0.30 cycles
     - -0.49 to +0.47 cycles
     - 170 (no margin)
   * - 6-point (design)
     - smoothed, ``2^-5`` (design)
     - 0.30 to 0.32 cycles
     - -0.38 to +0.39 cycles, seeds 1 to 3
     - 170 at every phase, 0.11 cycle to spare

Neither change alone gives one count with margin. With the 4-point
interpolator the mean phase error still moves by 1.2 cycles with the far
end's phase, which no averaging removes, so the count takes two values.
With the 6-point interpolator alone the mean moves by 0.3 cycle, but the
loop's bit-to-bit noise spreads the instant to within 0.02 cycle of both
edges. The reference removes most of that noise (0.96 to 0.77 cycle peak to
peak), and together they hold 170 at all 16 phases for three data seeds.
The nominal lock point, 26.02 cycles after the bit middle as sent, is the
mean of the three seeds (26.035, 26.012, 26.021).

Far end off by 200 ppm, after 2,000 bits, seeds 1 to 3:

.. list-table::
   :header-rows: 1

   * - offset
     - range of ``e``
     - counts
   * - -200 ppm
     - -1.58 to -0.32 cycles
     - 168 to 170
   * - +200 ppm
     - +0.30 to +1.19 cycles
     - 170 to 172

After 8,000 bits (seed 1) the ranges were -1.34 to -0.18 and +0.15 to
+0.85 cycles. The lock point moves with the offset while the integrator
settles, and at -200 ppm the loop's instant is twice as noisy as at 0 ppm
(0.012 against 0.006 of a sample rms). Reference gains of ``2^-6`` and
``2^-7`` made both worse (-1.68 to -0.48 and -2.21 to -0.72 at -200 ppm),
because the reference's lag grows while the integrator is off. The
specification's bounds at these offsets are therefore wider than a cycle.

Tolerance of the front end, seed 1: at 0.9 MHz the reference spread over
0.78 cycle around its own lock point of 28.81 cycles, one count; at
1.1 MHz over 0.93 cycle around 23.69, which leaves no margin.

The cases' line, which is not band-limited, with the design: 141 to 145
over 16 phases at 0 ppm, and ``|eps|`` at most 0.23, 0.26 and 0.21 of a
sample at 0, -200 and +200 ppm over three seeds.

Choice
------

* Front end: a 4th-order Bessel at 1.0 MHz as the reference, with the
  condition above.
* Interpolator: 6-point Farrow, cubic in ``mu``, weights fitted by least
  squares up to 0.35 of the sample rate with three exact conditions and
  rounded to 1/256 (specification, Timing recovery).
* Trigger reference: the recovered instant predicted by the integrator's
  period and moved ``2^-5`` toward each new instant.

A detector step clamped on its own before the integrator's value is added
was tried on the floating-point 6-point fit at +-200 ppm. It moved the lock
point less with the offset (-0.29 against -0.5 cycle at -200 ppm after
30,000 bits) but did not make the bound narrower than a cycle, and it is not
needed for one count at 0 ppm, so it was not taken.

Not run
-------

* The acquisition sweep over far-end phases that set the preamble of 160
  was not repeated with the 6-point interpolator.
* The study's line has no echo. The canceller behind the front end is
  shown by the workload case ``workload_filtered``.
* The offsets of 0.9 and 1.1 MHz and the bursts of 8,000 bits ran with one
  data seed.
