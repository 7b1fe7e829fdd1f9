The failing row of test=front_end replayed in the model
=======================================================

On release 1.1 the front-end sweep of ``test=front_end`` gives 178 for 189
of its 192 triggers at 0 ppm. The three triggers of the row
``phase 14.6/16 side 1 reset 1 slide`` give 177, so their reference error
``e = t_s - t_b - 33.89`` lies below -0.5 cycle, against the
specification's bound of -0.45 (Burst framer, Trigger latency). The phase
study (run record ``2026-12-20-latency-front-end``) had found -0.42 to
+0.42 cycle over six seeds. We replayed the testbench's own ADC codes into
the model to find what puts this row past the bound.

Replay
------

``model/bench_replay.py`` (commit ``dde209d``) records the sweep from a
copy of the testbench and runs the model from each core reset on the
recorded ADC codes::

   python3 model/bench_replay.py capture --out build/replay
   python3 model/bench_replay.py replay build/replay/capture.txt

The simulation itself ends as before, with the same table::

   LATENCY phase 14.6/16 side 1 reset 1 slide   3   176.39..176.39   177   178   175   -1.50..-0.50
   LATENCY 0 ppm rows                                counts 177 (3 triggers) 178 (189 triggers)

The model equals the RTL at all 32 points. Every trigger cycle is the same,
and so are the interpolant, the reference offset ``R`` and the pending
delay at every on-time strobe (2,270 strobes at the failing point). It
also equals the RTL on the five variant captures below. The model's
reference places the failing row's triggers at e = -0.524, -0.524 and
-0.529 cycle, and the same point's three triggers after its core reset at
-0.416 to -0.438.

Cause
-----

The loop's integrator still holds what the pull-in left in it. At this
point the first on-time instant lies 15.5 cycles after the lock point, and
the loop pulls it in over about 400 bits, which leaves ``I`` at +57 ppm.
With a time constant of 8,192 bits it is still +50 ppm at the triggers
after the reset (1,700 bits) and +48 ppm after the slide (2,100 bits),
although the far end is at 0 ppm. Two things follow from that. The loop must hold a static phase error so
that the detector cancels ``I``, and the reference lags, because it
predicts each instant from the period that ``I`` gives (specification,
Timing recovery, about 0.05 cycle at 50 ppm). In the sweep ``I`` follows
the start point as a sawtooth over the bit, from -42 to +61 ppm at the
triggers. The detector's null lies about 13 cycles before the lock point,
not half a bit from it, so the points that start 13.5 to 15.5 cycles early
are pulled 16.5 to 18.5 cycles the long way round and leave the largest
``I`` (up to +68 ppm). Every trigger with ``e`` below -0.40 in any of the
captures has ``I`` between +44 and +61 ppm.

The parts of the failing row's lowest ``e``:

* pull-in leftover: -0.26 cycle without noise, -0.28 with the testbench's
  noise (integrator cleared at bit 800 of the same capture)
* noise realisation: -0.20 against the noiseless line. Over four noise
  seeds the point's lowest ``e`` is -0.53, -0.41, -0.48 and -0.45, so the
  testbench's own seed is the worst of the four. The noise moves ``e``
  down by about 0.1 on average, with or without the leftover.
* slide: -0.03 against the triggers after the reset, on the noiseless
  line. The slide's short preamble is not the cause. Triggers 80 code
  groups after the slip instead of 20 gave -0.37, but that capture also
  has another noise realisation.
* far-end phase against the interpolator and the pattern: -0.08 on the
  noiseless line with the integrator cleared. All points lie within -0.17
  to +0.23 there.

The reference gain does not help. With ``2^-6`` the row's lowest ``e`` is
-0.58 and with ``2^-7`` -0.68, because the lag from ``I`` grows with the
reference's time constant.

Why the study missed it
-----------------------

The study's 16 far-end phases lie within one sample, so its start points
cover half the bit, and the sweep's ``side 1`` points cover the other
half. On the study's line (seed 1) the leftover at 1,640 bits runs from -5
to +50 ppm over its phases, and from -42 to +62 ppm once the other half is
added. The study did reach the failing point's +50 ppm at its phase 0. Its
lowest reference over six seeds was e = -0.42, and the testbench's noise
at the same leftover gives -0.41 to -0.53 over four seeds. The 0.08 cycle
of margin was therefore smaller than the noise spread at the worst start
point, and the study never tried the start points behind the detector's
null, which leave +51 to +62 ppm and give e as low as -0.51 in the
testbench (``12.6/16 side 0 slide`` with seed ``1b873593``). Model and RTL do not disagree.
The study's seeds and phases did not reach the tail of this combination.

Results
-------

Every capture was replayed with the model equal to the RTL. Figures are
the lowest ``e`` of the failing point's reset and slide triggers, and the
range over all 0 ppm triggers with the number outside +-0.45.

.. list-table::
   :header-rows: 1

   * - capture (``capture`` options)
     - replay
     - reset / slide triggers
     - all triggers
   * - testbench as is
     - design
     - -0.438 / -0.529
     - -0.529 to +0.267, 5 outside
   * - testbench as is
     - ``--clear-at 800``
     - -0.153 / -0.252
     - -0.252 to +0.169, none
   * - testbench as is
     - ``--gain 6``
     - -0.484 / -0.577
     - -0.577 to +0.271, 23 outside
   * - testbench as is
     - ``--gain 7``
     - -0.591 / -0.677
     - -0.677 to +0.314, 34 outside
   * - ``--noise-scale 0``
     - design
     - -0.301 / -0.334
     - -0.446 to +0.315, none (186 triggers)
   * - ``--noise-scale 0``
     - ``--clear-at 800``
     - -0.070 / -0.078
     - -0.165 to +0.230, none (186 triggers)
   * - ``--noise-seed 1b873593``
     - design
     - -0.378 / -0.405
     - -0.505 to +0.233, 6 outside, one count of 177 at ``12.6/16 side 0 slide``
   * - ``--noise-seed 9e3779b9``
     - design
     - -0.480 / -0.443
     - -0.480 to +0.245, 5 outside (186 triggers)
   * - ``--noise-seed 7f4a7c15``
     - design
     - -0.445 / -0.418
     - -0.445 to +0.229, none (186 triggers)
   * - ``--slide-groups 80``
     - design
     - -0.411 / -0.377
     - -0.435 to +0.245, none, testbench passes

With the leftover removed, every capture stays within -0.26 to +0.23, a
span of 0.49 cycle, inside the bound of 0.45 with 0.2 cycle to spare.

Found on the way
----------------

Without noise, and with the noise seeds ``9e3779b9`` and ``7f4a7c15``, the
point ``phase 10.6/16 side 0`` never aligns. It starts 12.5 cycles before
the lock point, next to the detector's null, where it has little slope,
and the testbench ends with ``burst 1, aligned 0`` and no trigger in both
of its rows. The acquisition sweep behind the preamble of 160 was made
with the 4-point interpolator and has not been repeated with the 6-point
one, so this is an open acquisition case.

Not checked
-----------

* No change to the design was tried. The leftover points at the
  integrator after the pull-in, but clearing it in the RTL would cost the
  tracking at 200 ppm, which needs ``I``.
* The leftover at the study's phases was measured once on the study's own
  line (seed 1) with a copy of its line that is not kept.
* Four noise seeds at most, 0 ppm only. The 200 ppm rows and the workload
  case of ``test=front_end`` were not replayed.
