Acquisition of the first burst, and the front end's tolerance, with the release 1.2 loop
========================================================================================

Release 1.2 updates the integrator with a shift of 0 for the first 1,536
on-time interpolants in a burst after the core reset. The first preamble
of 160 K28.5 was set by an acquisition sweep made with the 4-point
interpolator of release 1.0 on the cases' line, and the replay of the
testbench's failing row (run record 2026-12-20-failing-row) found a start
point next to the detector's null that never aligned. We repeated the
sweep behind the reference front end for both loops, and repeated the
front end's tolerance runs with the release 1.2 loop.

The runs below were made before release 1.2 gained its restart of the
acquisition after a burst end (run record 2026-12-20-latency-acquisition).
With that restart, which acts only after 512 of the acquisition's
interpolants, the sweep at 0, -200 and +200 ppm gave the same counts of
late and missed alignments and first triggers, and the ranges behind the
1.0 and 1.05 MHz front ends came out equal to the figures below. The
0.95 MHz runs were not repeated.

Acquisition sweep
-----------------

``model/acquisition_sweep.py`` (commit ``877f282``) runs the model from a
core reset on the reference front end's line (6th-order Bessel at 1.0 MHz, the cases'
pulse, noise and offset, no echo). The first burst starts 3,000 passes
after the reset with 160 K28.5, a K28.1 and frames up to 1,000 code groups.
A start point is where the middle of the burst's first bit lies after the
first ``clk_adc`` edge, modulo one bit, in the testbench's notation. There
are 64 of them, 0.5 cycle apart, and the testbench's 32 are among them.
Every row below is 64 start points and seeds 1 to 6 (384 runs)::

   python3 model/acquisition_sweep.py --ppm 0,-200,200 --acquire 0,1536 \
       --centre 0:33.971,-200:33.776,200:34.343 --by-start --jobs 4
   python3 model/acquisition_sweep.py --ppm=-1000,1000,-2000,2000 \
       --acquire 0,1536 --by-start --jobs 4

Bits are counted from the burst's first bit as sent. "Reference settled" is
the bit after which the trigger reference stays within 0.5 cycle of the
centre of the offset's range in the front-end runs below (33.971, 33.776
and 34.343 cycles). The end of the preamble is bit 1,600.

.. list-table::
   :header-rows: 1

   * - offset
     - loop
     - aligned, median / 99% / latest
     - not aligned by 1,600
     - reference settled, median / latest
     - not settled by 1,600
     - ``I`` at bit 1,600
   * - 0 ppm
     - release 1.1
     - 111 / 3,067 / 4,430
     - 8
     - 428 / 1,652
     - 16
     - -44.9 to +62.4 ppm
   * - 0 ppm
     - release 1.2
     - 111 / 1,104 / 4,430
     - 4
     - 898 / 1,490
     - 0
     - -45.4 to +23.3 ppm
   * - -200 ppm
     - release 1.1
     - 121 / 2,934 / 4,430
     - 6
     - 8,837 / 9,972
     - 384
     - -73.6 to +38.9 ppm
   * - -200 ppm
     - release 1.2
     - 121 / 2,928 / 4,430
     - 6
     - 1,131 / 1,800
     - 29
     - -253.6 to -176.6 ppm
   * - +200 ppm
     - release 1.1
     - 111 / 870 / 870
     - 0
     - 4,211 / 9,183
     - 354
     - -14.9 to +91.3 ppm
   * - +200 ppm
     - release 1.2
     - 111 / 760 / 981
     - 0
     - 819 / 1,369
     - 0
     - +160.5 to +233.6 ppm

The burst detector asserts 13 to 16 bits into the burst in every run. No
run lost alignment once aligned. A run that is not aligned by bit 1,600
misses the trigger right after the preamble, and every other run
delivers it.

Offsets beyond the requirement, for information (the reference's settling
is not judged here because the loop slips or ``I`` still moves at the end
of the burst)::

   line bessel:6:1.0, -1000 ppm, integrator acquisition 1536, 64 start points, seeds 1,2,3,4,5,6, ...
     aligned: median 130, 99% 241, latest 351 bits; 0 not aligned by bit 1600, 0 never (249 losses)

.. list-table::
   :header-rows: 1

   * - offset
     - loop
     - not aligned by 1,600
     - alignment losses
     - first trigger delivered
     - ``I`` at bit 1,600
   * - -1,000 ppm
     - release 1.1
     - 0
     - 339
     - 0
     - -46.0 to +17.4 ppm
   * - -1,000 ppm
     - release 1.2
     - 0
     - 249
     - 95
     - -1,031.8 to +607.6 ppm
   * - +1,000 ppm
     - release 1.1
     - 6
     - 0
     - 378
     - +109.9 to +217.4 ppm
   * - +1,000 ppm
     - release 1.2
     - 6
     - 0
     - 378
     - +973.6 to +1,032.5 ppm
   * - -2,000 ppm
     - release 1.1
     - 0
     - 771
     - 17
     - +12.3 to +51.6 ppm
   * - -2,000 ppm
     - release 1.2
     - 0
     - 858
     - 35
     - +87.0 to +716.0 ppm
   * - +2,000 ppm
     - release 1.1
     - 0
     - 407
     - 0
     - +176.6 to +238.2 ppm
   * - +2,000 ppm
     - release 1.2
     - 0
     - 26
     - 382
     - +1,930.0 to +2,370.7 ppm

The +2,000 ppm rows come from a second run of ``--ppm=2000``, after the
tool was made to take only a trigger within 400 cycles of the K28.1's last
bit (slipped bits had given a false K28.1 far earlier). No other row had
such a trigger.

In most runs neither loop tracks a slow far end. The framer aligns early
and then loses alignment as bits slip. Release 1.2's integrator reaches
+1,000 and +2,000 ppm by the end of the preamble, where release 1.1's
holds +110 to +238 ppm, and at +2,000 ppm release 1.1 then misses every
first trigger. The late +1,000 ppm runs are all at the start point next to
the null at that offset (16.11 in release 1.1, 15.61 in release 1.2), which
there lies 12.5 to 14 cycles after the lock point. In each loop one of them
was never aligned in the burst.

Worst start points
------------------

In release 1.2 the late runs all sit at one start point, the last one
before the detector's null on the side that is pulled forward. Release 1.1
also has the first one behind the null at 0 ppm (11.61, two seeds). Lines
from the sweep::

   line bessel:6:1.0, +0 ppm, integrator acquisition 1536, 64 start points, seeds 1,2,3,4,5,6, ...
      start    phase from lock     moved  aligned  settled   late
      10.61   1.6631    -12.73    +12.73      330     1096      0
      11.11   1.6944    -13.25    +13.25     4430     1235      4
      11.61   1.7256    -13.78    -18.22      670     1591      0

``from lock`` is where the first on-time instant lies against the lock
point, and ``moved`` how far, and which way, the loop took it. The null
lies 13.3 to 13.8 cycles before the lock point at 0 ppm, 11.8 to 12.6 at
-200 ppm and 14.4 to 15.0 at +200 ppm (both loops). The late start points
are 11.11 at 0 ppm and 10.11 at -200 ppm, which the testbench would name
``phase 11.1/16 side 0`` and ``phase 10.1/16 side 0``. The testbench's
``10.6/16 side 0`` aligns here by bit 330 (0 ppm) and 671 (-200 ppm). The
testbench's line has a residual echo and its own noise, and a null half a
cycle from the model's would put that point on it. This was not checked.

Starting next to the null, the loop's instant moves only about 1 cycle in
the first 200 bits and needs about 800 bits to reach the lock point. Over
that time one decision in ten is wrong, and the DFE adapts to the wrong
decisions on the periodic K28.5 pattern. When the loop has locked, the DFE
holds a state in which one bit of every code group is decided wrong, so the
framer never sees K28.5 at a boundary. Only the frame data after the
preamble, which is not periodic, brings the DFE back (no errors after about
bit 2,100), and the framer then needs the K28.5 pairs between frames to
align, which puts the alignment at 2,390 to 4,430 bits. For start point
11.11, seed 6, 0 ppm, release 1.2 (a probe script in the build folder, not
kept):

.. list-table::
   :header-rows: 1

   * - change to the run
     - aligned at bit
   * - none
     - 4,430
   * - preamble of 640 K28.5
     - not aligned in the 1,000 code groups
   * - equalizer adaptation off
     - 440
   * - DFE taps held, FFE adapting
     - 440
   * - FFE taps held, DFE adapting
     - 4,430
   * - ``DFE_STEP`` 11 to 14, ``FFE_STEP`` 10 to 14
     - 4,430

A smaller DFE step does not help. ``err >>> DFE_STEP`` is -1 for every
negative error, and a tap therefore moves by at least one LSB at every bit
with a negative error, whatever the step. A longer preamble does not help
either, because the wrong state holds as long as the pattern stays
periodic.

The integrator's acquisition does not remove this case. It removes the
second late start point at 0 ppm (11.61, two seeds in release 1.1), and it
brings the reference to its centre by bit 1,600 in every run at 0 and
+200 ppm and in all but 29 at -200 ppm. Note that the range at -200 ppm
is itself 1.12 cycles wide, so 0.5 cycle about its centre is a stricter
test there. At 0 ppm the reference settles later than in release 1.1
(median 898 bits against 428), because with a shift of 0 the integrator
takes the pull-in as a frequency error (about -640 ppm at start points
10.61 and 11.11, seed 6) and rings back over about 1,000 bits.

Front end's tolerance
---------------------

``model/latency_study.py`` with the release 1.2 loop, 32 start points over
a whole bit and twelve seeds, range of the reference after ``t_b`` from the
first trigger after the core reset::

   python3 model/latency_study.py --front-end bessel:6:F --smoothing 5 --traffic patterns \
       --phases 32 --span 2 --seeds 1,2,3,4,5,6,7,8,9,10,11,12 --acquire 1536 \
       --lock 33.97 --ppm P --jobs 4

``e`` is against ``L`` = 33.97 cycles as the study prints it. The lock
point follows the front end's group delay, which is part of the count, so
the last column takes ``e`` against ``L`` moved by the change of group delay
from 1.0 MHz.

.. list-table::
   :header-rows: 1

   * - F (MHz)
     - group delay (cycles)
     - offset
     - range (cycles)
     - span
     - ``e`` against 33.97
     - ``e`` against moved ``L``
   * - 1.0
     - 34.42
     - 0
     - 33.493 to 34.449
     - 0.956
     - -0.477 to +0.479
     - 
   * - 1.0
     - 
     - -200
     - 33.215 to 34.337
     - 1.122
     - -0.755 to +0.367
     - 
   * - 1.0
     - 
     - +200
     - 33.946 to 34.740
     - 0.794
     - -0.024 to +0.770
     - 
   * - 0.95
     - 36.23
     - 0
     - 35.332 to 36.396
     - 1.064
     - +1.362 to +2.426
     - -0.45 to +0.62
   * - 0.95
     - 
     - -200
     - 31.351 to 37.124
     - 5.772
     - -2.619 to +3.154
     - -4.43 to +1.34
   * - 0.95
     - 
     - +200
     - 35.758 to 36.657
     - 0.899
     - +1.788 to +2.687
     - -0.02 to +0.88
   * - 1.05
     - 32.78
     - 0
     - 31.918 to 32.743
     - 0.825
     - -2.052 to -1.227
     - -0.41 to +0.41
   * - 1.05
     - 
     - -200
     - 31.445 to 32.751
     - 1.306
     - -2.525 to -1.219
     - -0.89 to +0.42
   * - 1.05
     - 
     - +200
     - 32.000 to 32.966
     - 0.966
     - -1.970 to -1.004
     - -0.33 to +0.64
   * - 0.9
     - 38.25
     - 0
     - 37.330 to 38.606
     - 1.276
     - +3.360 to +4.636
     - -0.46 to +0.81
   * - 0.9
     - 
     - -200
     - 36.274 to 38.272
     - 1.998
     - +2.304 to +4.302
     - -1.52 to +0.48
   * - 0.9
     - 
     - +200
     - 34.836 to 40.875
     - 6.040
     - +0.866 to +6.905
     - -2.96 to +3.08
   * - 1.1
     - 31.29
     - 0
     - 30.238 to 31.215
     - 0.976
     - -3.732 to -2.755
     - -0.60 to +0.37
   * - 1.1
     - 
     - -200
     - 29.766 to 31.072
     - 1.306
     - -4.204 to -2.898
     - -1.08 to +0.23
   * - 1.1
     - 
     - +200
     - 30.589 to 31.424
     - 0.835
     - -3.381 to -2.546
     - -0.25 to +0.58

At 1.0 MHz the figures are those of run record
2026-12-20-latency-acquisition. At 1.05 MHz one count holds at 0 ppm
(0.825 cycle) and the +-200 ppm spans are 0.17 and 0.18 cycle wider than at
1.0 MHz. At 0.95 MHz, the lower end of the input condition, the 0 ppm span
is 1.064 cycles, so one count no longer holds at every start point. Its
low end (35.33 to 35.44 cycles, four seeds) comes from one start point,
9.5 cycles in the testbench's notation (phase 1.5938 of the study), in the
frames right after the first trigger. Without it the range would be 35.45
to 36.40 cycles (0.95). At -200 ppm one start point carries the range to
5.8 cycles. That start point (7.5 cycles, phase 1.4688 of the study) lies
next to the null at this front end and offset. Ten of its twelve seeds lie
1 to 4 cycles from the others' lock point at the first trigger, and seed
11 is still up to 3 cycles early in the second burst. The acquisition
sweep at 0.95 MHz and -200 ppm shows the same start points late (7.61 and
8.11: 8 of 384 runs not aligned by bit 1,600, latest 4,430) and the
integrator up to 113 ppm off at bit 1,600 (-313 ppm), which ``KI`` then
keeps for milliseconds. We take that as the cause at seed 11 but did not
trace that run.

Conclusions
-----------

* 160 code groups do not suffice at every start point, with either loop.
  One start point in 64, next to the detector's null, is not aligned by
  the end of the preamble with 4 (release 1.2) or 6 (release 1.1) of six
  seeds at 0 ppm, and with all six at -200 ppm in both. In release 1.2
  every other start point aligns by bit 670 at 0 ppm, 671 at -200 ppm and
  981 at +200 ppm with every seed, so 160 code groups leave margin there.
* A longer preamble is not the fix. The case comes from the DFE adapting
  to wrong decisions on a periodic pattern while the loop hangs near the
  null. With the DFE held the run above aligned by bit 440, so holding the
  DFE's adaptation until the loop has locked is the candidate. It was not
  tried over the sweep.
* The front end's tolerance does not hold at 0.95 MHz with the release 1.2
  loop: 1.064 cycles at 0 ppm and 5.8 at -200 ppm, both set by start
  points next to the null. 1.05 MHz holds one count at 0 ppm (0.825
  cycle).

Not run
-------

* No testbench run. The figures are the model's, on its own line without
  echo. Where the testbench's line puts the null was not measured.
* Six seeds in the acquisition sweep and twelve in the front-end runs. The
  late start point's width was not resolved below 0.5 cycle.
* The acquisition sweep ran at 0.95 MHz for -200 ppm only, and not at
  1.05 MHz. The equalizer experiments ran on one run (start point 11.11,
  seed 6, 0 ppm) and are not part of the tool.
* The count of the first trigger is not judged here, because half of the
  start points place ``t_b + L`` near a cycle edge.
