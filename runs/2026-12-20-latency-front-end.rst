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

``model/latency_study.py``, in which the model holds both the release 1.0
loop (``--interpolator cubic``) and the release 1.1 design
(``--interpolator design --smoothing 5``, bit-exact to the RTL). A run is
16 far-end phases over one sample, with the cases' pulse, noise (2 codes
rms, held per sample ahead of the front end) and offset, and no echo.
``--traffic frames`` is one burst of frames after the first preamble, with
the first 2,000 bits left out. ``--traffic patterns`` is a first burst
(preamble, frames, 100 idle K28.5, frames) and, 300 passes later, a burst
with the short preamble, every bit counted from the 60th code group of the
first burst and the 32nd of the second. It prints where the trigger
reference lies after the bit middle as sent, segment by segment::

   python3 model/latency_study.py --front-end bessel:6:1.0 --smoothing 5 \
       --traffic patterns --seeds 4,5,6
   ...
   all             33.500 to   34.309, span 0.808 cycles, centre 33.904

One count needs the whole range of the reference, over phases, patterns and
seeds, to fit inside one ``clk_core`` cycle. The margin is what is left of
the cycle on each side when the nominal lock point is placed half a cycle
after an edge.

First choice: a 4th-order Bessel
--------------------------------

A Gaussian low-pass is not realizable, so the front end was taken as a
Bessel low-pass, at first of 4th order at 1.0 MHz (19.5 dB down at
2.5 MHz, 23 ns of group-delay variation up to 1.25 MHz). On frame traffic
the design held one count with 0.11 cycle to spare (three seeds), where the
4-point interpolator left two counts and the 6-point one without the
reference left none to spare. The design review of the change then worked
triggers right after a preamble and after a run of idle K28.5, which the
burst format allows. There the lock point lay 0.35 to 0.45 cycle earlier
than among frames, and the range over every pattern was 1.2 cycles, so
two counts. The shift comes from the line's postcursors and the front
end's group delay together. Without the postcursors it was 0.05 cycle, and
neither the offset removal nor the noise changes it. A detector that
updates only on transitions after a run of two equal bits, or between two
such runs, moved it as much.

Choice: a 6th-order Bessel
--------------------------

A 6th-order Bessel keeps its group delay flat to 2.9 ns over the upstream
band, and the lock point then moves by 0.3 cycle between patterns.
Reference front end, 0 ppm, every traffic pattern:

.. list-table::
   :header-rows: 1

   * - front end
     - interpolant, reference
     - range of the reference after ``t_b``
     - span
   * - 6th order, 1.0 MHz
     - 4-point cubic (release 1.0), none, frames only
     - 33.53 to 35.50 cycles
     - 1.98 cycles
   * - 6th order, 1.0 MHz
     - 6-point (design), none
     - 33.36 to 34.38 cycles
     - 1.02 cycles
   * - 6th order, 1.0 MHz
     - 6-point, ``2^-5`` (design), seeds 1 to 3
     - 33.47 to 34.30 cycles
     - 0.83 cycle
   * - 6th order, 1.0 MHz
     - 6-point, ``2^-5`` (design), seeds 4 to 6
     - 33.50 to 34.31 cycles
     - 0.81 cycle
   * - 6th order, 0.95 MHz
     - design, seeds 1 to 3 and 4 to 6
     - 
     - 0.85 and 0.84 cycle
   * - 6th order, 1.05 MHz
     - design, seeds 1 to 3 and 4 to 6
     - 
     - 0.89 and 0.89 cycle
   * - 6th order, 0.9 MHz
     - design
     - 
     - 1.40 and 1.39 cycles
   * - 6th order, 1.1 MHz
     - design
     - 
     - 0.95 and 0.97 cycle
   * - 5th order, 1.0 MHz (9 ns)
     - design
     - 
     - 1.03 cycles
   * - 4th order, 1.0 MHz (23 ns)
     - design
     - 25.24 to 26.44 cycles after the preamble
     - 1.2 cycles

Over six seeds the design's range behind the reference front end is 33.47
to 34.31 cycles, 0.84 cycle, so the nominal lock point is its centre,
33.89 cycles, and one count (178) holds with 0.08 cycle to spare. That is
the front end's group delay of 34.42 cycles less 0.53 cycle by which the
loop locks early. Neither change alone does it: the 4-point interpolator's
error still moves the phase with ``mu`` by 2 cycles, and without the
reference the loop's noise spreads it over more than a cycle. Between 0.95
and 1.05 MHz the margin stays at 0.05 cycle or more, and at 0.9 and
1.1 MHz it is gone, so the specification asks for 0.95 to 1.05 MHz,
20.5 dB at 2.5 MHz (the figure at 1.05 MHz) and 3 ns of group-delay
variation.

Far end off by 200 ppm, every pattern, seeds 1 to 3, against ``L`` =
33.89 cycles:

.. list-table::
   :header-rows: 1

   * - offset
     - range of ``e``
   * - -200 ppm
     - -1.77 to +0.01 cycle
   * - +200 ppm
     - +0.44 to +1.33 cycles

The lock point moves with the offset while the integrator settles (its
time constant is 8,192 bits), most in the first preamble. Reference gains
of ``2^-6`` and ``2^-7`` made this worse on the 4th-order line (-1.68 to
-0.48 and -2.21 to -0.72 cycle at -200 ppm against -1.58 to -0.32),
because the reference's lag grows while the integrator is off. The
specification's bounds at these offsets are therefore wider than a cycle.

A detector step clamped on its own before the integrator's value is added
was tried on the floating-point 6-point fit at +-200 ppm. It moved the lock
point less with the offset (-0.29 against -0.5 cycle at -200 ppm after
30,000 bits) but did not bring the bound under a cycle, and it is not
needed for one count at 0 ppm, so it was not taken.

The cases' line, which is not band-limited, with the design: 141 to 145
over 16 phases at 0 ppm, and ``|eps|`` at most 0.23, 0.26 and 0.21 of a
sample at 0, -200 and +200 ppm over three seeds.

The third attempt's run record gave its Gaussian filters as 38 dB and
17 dB down at 2.5 MHz. Those figures are wrong by a factor of two in
decibels: a Gaussian with its -3 dB point at 1.0 MHz is 18.8 dB down at
2.5 MHz, and one at 1.5 MHz 8.4 dB. That record now says so.

Choice
------

* Front end: a 6th-order Bessel at 1.0 MHz as the reference, with the
  condition above.
* Interpolator: 6-point Farrow, cubic in ``mu``, weights fitted by least
  squares up to 0.35 of the sample rate with three exact conditions and
  rounded to 1/256 (specification, Timing recovery).
* Trigger reference: the recovered instant predicted by the integrator's
  period and moved ``2^-5`` toward each new instant.

Not run
-------

* The acquisition sweep over far-end phases that set the preamble of 160
  was not repeated with the 6-point interpolator.
* The study's line has no echo. The canceller behind the front end is
  shown by the workload case ``workload_filtered``.
* Margins of 0.05 to 0.08 cycle rest on six data seeds at most. Other
  channels than the model's, with other postcursors, were not tried.
