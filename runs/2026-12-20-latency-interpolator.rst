Trigger latency, second attempt: the interpolator
=================================================

After the first attempt (run record ``2026-12-20-trigger-latency``) the
trigger comes 124 cycles after the recovered instant of the K28.1's last
bit, and ``test=latency_sweep`` still sees five counts, 121 to 125, from
the bit as the far end sent it. The spread is the recovered phase error
``eps``, which follows where the bit middle falls between two samples. An
8-point Lagrange interpolator in the model had narrowed it by one cycle.
Before touching the RTL again we checked whether any interpolator can
remove it.

Run
---

``model/latency_study.py`` (commit ``8171316``) runs the reference model's
canceller, timing loop and equalizer, which are bit-exact to the RTL, over
16 far-end phases ``(k + 0.5) / 16`` of a sample at 0 ppm, 6,000 bits a
phase, and skips the first 2,000 on-time interpolants. Only the interpolant
is replaced:

* ``cubic``: the design's 4-point cubic Farrow
* ``ls6``: a 6-point Farrow, cubic in ``mu``, fitted by least squares from
  0 to 0.35 of the sample rate
* ``sinc``: 32 points of a Hann-windowed sinc
* ``waveform``: the line itself at the recovered instant, with the noise
  of the nearest sample, which is what a receiver would see if sampling
  lost nothing

The two longer interpolators look further ahead than the hardware's
pipeline allows. That would add a fixed delay and does not change ``eps``.
Each on-time interpolant is counted as the trigger of a K28.1 ending on its
bit would be: the pulse follows the next interpolant's strobe, and the count
is the number of ``clk_core`` edges after the bit middle up to the pulse,
as the testbench counts it. All bit middles lie half a cycle after an edge,
as in the bench run::

   python3 model/latency_study.py --interpolator cubic
   spread of mean eps 0.2343 sample (3.75 cycles); counts over all phases:
   121: 1.4%, 122: 30.1%, 123: 19.4%, 124: 17.6%, 125: 24.3%, 126: 7.2%

Results
-------

.. list-table::
   :header-rows: 1

   * - interpolant
     - mean ``eps`` at phase 0.22 / 0.78 (sample)
     - spread of mean ``eps`` over 16 phases
     - counts over all phases (share of bits)
   * - ``cubic``
     - +0.097 / -0.137
     - 0.234 sample, 3.75 cycles
     - 121 to 126 (1.4, 30.1, 19.4, 17.6, 24.3, 7.2%)
   * - ``ls6``
     - +0.048 / -0.136
     - 0.184 sample, 2.94 cycles
     - 121 to 125 (2.4, 29.6, 23.5, 27.7, 16.8%)
   * - ``sinc``
     - +0.053 / -0.123
     - 0.176 sample, 2.82 cycles
     - 121 to 125 (0.5, 26.2, 26.9, 26.3, 20.1%)
   * - ``waveform``
     - -0.026 / -0.025
     - 0.003 sample, 0.04 cycles
     - 123: 24.7%, 124: 75.3%

The bench's five counts over 96 triggers agree with the first row.

Diagnosis
---------

A 32-point sinc still leaves 2.8 cycles of spread, while the line's own
waveform leaves 0.04. The far end's phase is lost in the samples, not in
the interpolator. The pulse of the cases has raised-sine edges 0.7 bit
wide, so the line carries energy up to about twice the bit rate, and at
5 MS/s all of it above 2.5 MHz folds back. The interpolant of the folded
signal differs from the line by an amount that depends on the sample phase,
and the Gardner detector's zero moves with it. A better interpolator is
therefore not taken into the RTL: on the cases' line it narrows the spread
by less than one cycle and leaves five counts.

The ``waveform`` row also shows the two parts of the count that remain
without any sampling loss. The cases' uneven postcursors put the lock point
0.026 of a sample (0.42 cycle) ahead of the bit middle, so at the bench's
phases the recovered instant lies only 0.08 cycle after an edge, and the
loop's jitter (0.0084 sample rms, 0.13 cycle) carries a quarter of the bits
across it. With the bit middle 0.75 cycle after an edge the same row gives
124 for 99.0% of the bits. Even a receiver that loses nothing gives one
count only where the recovered instant lies clear of a ``clk_core`` edge.

Not run
-------

The study ran at 0 ppm and no RTL, and the bench was not rerun, since the
RTL did not change. Data seeds 2 and 3 gave spreads of 3.86 and 3.75 cycles
(``cubic``), 2.90 and 2.81 (``sinc``) and 0.05 and 0.04 (``waveform``).
