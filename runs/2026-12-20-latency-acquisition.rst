Trigger latency after a reset: integrator acquisition
=====================================================

Release 1.1 held one trigger count at 0 ppm behind the reference front end
for 189 of the 192 triggers of ``test=front_end``; the three of one row took
177. At +-200 ppm its bounds on ``e`` were wider than a cycle. This study
chose the change that release 1.2 carries as a functional ECO.

Cause
-----

The replay of the failing row (run record 2026-12-20-failing-row) put 0.28
of its 0.53 cycle on the integrator's leftover from pull-in, +50 ppm at a
far end of 0 ppm, which a time constant of 8,192 bits keeps through the
first preamble. At +-200 ppm the same slow integrator leaves most of the
offset to the proportional path after every reset, and the lock point then
sits up to 2 cycles away until ``I`` has settled. The loop's proportional
path is already at its largest gain (``KP`` = 0, ``TED_SHIFT`` = 0) and is
held back by the clamp of ``v``, so only the integrator can be made faster.

The study's first runs placed 16 far-end phases within one ADC sample, which
covers half of the start points in a bit. Every figure below covers 32
start points over the whole bit.

Runs
----

``model/latency_study.py --traffic patterns``, 6th-order Bessel at
1.0 MHz, reference gain ``2^-5``, seeds 1 to 12, 32 phases over two
samples, range of the reference after ``t_b`` from the first trigger after
the core reset (the end of the first preamble) and the 32nd code group of
the second burst::

   python3 model/latency_study.py --front-end bessel:6:1.0 --smoothing 5 \
       --traffic patterns --seeds 1,2,3,4,5,6,7,8,9,10,11,12 \
       --phases 32 --span 2 --ppm 0 --acquire 1536 --lock 33.89
   ...
   from trigger    33.493 to   34.449, span 0.956 cycles, centre 33.971; e from -0.397 to +0.559

.. list-table::
   :header-rows: 1

   * - loop
     - 0 ppm
     - +200 ppm
     - -200 ppm
   * - release 1.1 (``--acquire 0``)
     - 33.436 to 34.427 (0.99)
     - 34.261 to 35.354 (1.09)
     - 31.900 to 33.924 (2.02)
   * - shift 0 for 1,536 on-time interpolants (release 1.2)
     - 33.493 to 34.449 (0.96)
     - 33.946 to 34.740 (0.79)
     - 33.215 to 34.337 (1.12)
   * - the same, reference gain ``2^-6``
     - 33.406 to 34.435 (1.03)
     - 33.932 to 34.704 (0.77)
     - 33.220 to 34.427 (1.21)
   * - the same, reference gain ``2^-7``
     - 33.116 to 34.456 (1.34)
     - 33.902 to 34.696 (0.79)
     -

``I`` less the offset at the first trigger after a reset, 16 start points
and two seeds at each offset::

   acquire    0     +0 ppm: -42.2 to +58.1 ppm     acquire 1536     +0 ppm: -34.0 to +19.5 ppm
   acquire    0   +200 ppm: -213.8 to -114.6 ppm   acquire 1536   +200 ppm: -19.0 to +23.0 ppm
   acquire    0   -200 ppm: +130.7 to +231.7 ppm   acquire 1536   -200 ppm: -27.6 to +7.3 ppm

Candidates that were tried on the first 16 phases and three to twelve
seeds, and not taken:

* Acquisition shifts of 1 and 2, and 1,024 or 3,072 interpolants. A shift
  of 1 left -0.94 to +0.25 cycle at -200 ppm (three seeds), 1,024
  interpolants widened 0 ppm to 0.89 cycle (twelve seeds), and a second
  step at a shift of 2 or 3 changed nothing.
* The detector's step clamped on its own before ``I >>> 8`` is added. With
  the acquisition it moved the middle of the ranges by less than 0.15 cycle
  and widened 0 ppm to 0.86 cycle.
* A correction of the reference by 16 values indexed by ``D[23:20]``, the
  instant's place in its sample. The start point moves the lock point by
  0.17 cycle from peak to peak, and the correction narrowed 0 ppm from
  0.82 to 0.72 cycle but left -200 ppm at 1.04. It would tie the delay to
  one line and one front end, so it was not taken.
* Slower reference gains, above: the noise they remove is smaller than the
  lag they add while ``I`` still moves.

Restart after a burst end
-------------------------

The review of the change (design review, S14) showed a core reset in
mid-burst, followed by a burst with the short preamble, in which the fast
integrator took the rest of the interrupted burst's pull-in for frequency
(+821 ppm held over the gap) and gave 176 at 0 ppm. A burst that ends
while the loop is still acquiring should therefore clear the count and
the integrator. The reviewer's case (three seeds, 16 start points, 528
triggers of the second burst, 800 bits of the first left after the reset),
triggers outside the bounds:

.. list-table::
   :header-rows: 1

   * - loop
     - 0 ppm
     - +200 ppm
     - -200 ppm
   * - release 1.1
     - 2
     - 229
     - 449
   * - acquisition, no restart
     - 10
     - 6
     - 9
   * - restart at any burst end
     - 0
     - 6
     - 62
   * - restart after 512 interpolants (release 1.2)
     - 0
     - 0
     - 62

With 400 bits left after the reset the acquisition has counted fewer than
512 interpolants, so it does not restart, and 27 of the 528 triggers at
0 ppm fall outside the bounds.

A restart at any burst end also acts on normal traffic, because the burst
detector drops for a moment during some pull-ins. Over the 32 start points
and twelve seeds it narrowed 0 ppm to 0.86 cycle but widened -200 ppm to
1.26 cycles, left one start point at +200 ppm never aligned in the
acquisition sweep (run record 2026-12-20-acquisition), and widened the
1.05 MHz front end's ranges at -200 and +200 ppm to 2.52 and 1.61 cycles.
From 512 interpolants on no such drop was seen, and the ranges equal those
without a restart.

Choice
------

The integrator is updated with a shift of 0 in place of ``KI`` for the
first 1,536 on-time interpolants in a burst after the core reset, and a
burst that ends after 512 of them and before the last restarts the
acquisition (an 11-bit counter, a 4-bit multiplexer and a clear of the
integrator in ``bcr_timing``). The lock point ``L`` becomes 33.97 cycles
and the count stays at 178.

* 0 ppm: ``e`` from -0.48 to +0.48 cycle about ``L`` = 33.97, so one count
  with 0.02 cycle to spare in the model. The aim of 0.15 cycle on each side
  is not reached. What is left is the lock point's move with the traffic
  pattern (0.2 cycle between frames and runs of K28.5), with the start
  point (0.17 cycle) and the noise, none of which the acquisition touches.
* +200 ppm: -0.02 to +0.77 cycle (0.79 wide). -200 ppm: -0.76 to
  +0.37 cycle (1.12 wide, over the one cycle aimed at).
* Far ends whose first bits lie within about 0.05 sample of the
  detector's null are left out of the bounds (design review, S13).
* The release 1.1 testbench passes ``test=front_end`` on the changed RTL
  (before the restart, 178 for all 192 triggers at 0 ppm), and every run
  that compares with the cases passes on the cases regenerated by the
  changed model, with and without the restart, so the model stays
  bit-exact.

Not run
-------

* The front end's tolerances (0.95 and 1.05 MHz) and the acquisition sweep
  are repeated in run record 2026-12-20-acquisition.
* Other channels than the model's, and more than twelve seeds, were not
  tried.
