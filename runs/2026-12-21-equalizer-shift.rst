Rounding of the equalizer's LMS updates
=======================================

Both LMS updates of the equalizer scale the slicer error with an
arithmetic shift, which rounds toward minus infinity. A negative error
therefore never scales to zero, and every negative error moves a tap by at
least one LSB whatever the step, while a positive error below the step
leaves it. We measured what this does to the taps, the slicer and the
triggers in the model of release 1.2 as folded into the sources
(``fbe85d0``), against the same model with the scaled error rounded toward
zero. The released function is unchanged.

Cause
-----

The specification (Equalizer) writes both updates with ``>>>``, which its
notation defines as rounding toward minus infinity. The RTL and the model
do the same. In ``rtl/bcr_eq.sv`` the scaled errors are::

   assign ffe_error = slicer_error >>> ffe_step;
   assign dfe_error = slicer_error >>> dfe_step;

with ``slicer_error`` declared ``logic signed [15:0]``, so the shift is
arithmetic. In ``model/bcr_model.py``, ``Equalizer.decide`` takes
``step = error >> cfg.ffe_step`` and ``step = error >> cfg.dfe_step`` on
Python integers, which floor as well. The defaults are ``FFE_STEP`` = 8
and ``DFE_STEP`` = 9.

When the slicer error is small against the step, the update becomes
one-sided. A tap moves by one LSB on every bit whose error is negative and
stays on every other bit, so the loop no longer holds the error's mean at
zero. Where the error spans several steps, the extra part of the update
is about half an LSB times the data's sign, and it nearly cancels over
8b/10b data. The runs below show both cases.

Runs
----

``model/equalizer_shift.py`` runs the model's receiver with the released
equalizer, which it only records, and with a copy of ``decide`` in which
the scaled error is rounded toward zero (``zero``), to the nearest with
ties away from zero (``nearest``), or not rounded at all, with fractional
taps (``exact``). The released model is not patched. The equalizer feeds
neither the timing loop nor the trigger reference, so every run of one
line and seed has the same interpolants, and a trigger can only differ in
whether its K28.1 is decoded.

The lines are built as the case generator builds its cases, each with one
long burst of frames and triggers at 0 ppm and the cases' far-end phase:

* workload: the cases' channel with the workload's echo and forward data,
* front-end line: far end, noise and offset behind the reference front
  end without forward data, as in the bench's front-end sweep,
* filtered: the workload behind the reference front end, as in
  ``workload_filtered``.

The burst starts 3,000 passes after the core reset (6,000 on the filtered
line, as in its case).

Taps and slicer are averaged over the burst from 3,000 bits after its
start (20,000 on the front-end line) to 100 bits before its end, for
seeds 1 to 8. The workload cases themselves are run as well. Commands and
times, four processes each::

   python3 model/equalizer_shift.py --cases --lines workload,filtered --rounding floor,zero,nearest,exact
   python3 model/equalizer_shift.py --lines front-end --codes 8000 --settle 20000 --rounding floor,zero,nearest,exact

The first took 20 s and the second 53 s. The first run's check of the
released cases::

   case workload: released taps equal to taps.hex, trigger counts [151]
   case workload_filtered: released taps equal to taps.hex, trigger counts [185]

Taps
----

Tap means in LSB over the eight seeds, for the released rounding, with the
released tap less the tap of the toward-zero and of the unrounded runs.
The share in parentheses is taken of the released tap's magnitude and left
out where that is below 10 LSB (FFE) or 5 LSB (DFE). A positive offset
means that the released tap is the larger.

.. list-table::
   :header-rows: 1

   * - tap
     - workload
     - less toward zero
     - less unrounded
     - front-end line
     - less toward zero
     - less unrounded
     - filtered
     - less toward zero
     - less unrounded
   * - ``f0``
     - 406
     - +304 (+75%)
     - +8 (+1.9%)
     - -3442
     - -2855 (-83%)
     - -320 (-9.3%)
     - -1207
     - -521 (-43%)
     - -56 (-4.6%)
   * - ``f1``
     - -503
     - -276 (-55%)
     - +14 (+2.8%)
     - 1233
     - +1815 (+147%)
     - +393 (+32%)
     - 392
     - +814 (+208%)
     - +56 (+14%)
   * - ``f2``
     - 15610
     - -549 (-3.5%)
     - -22 (-0.1%)
     - 19485
     - +2514 (+13%)
     - -26 (-0.1%)
     - 17872
     - +615 (+3.4%)
     - +20 (+0.1%)
   * - ``f3``
     - -393
     - -147 (-37%)
     - +20 (+5.0%)
     - 462
     - +1027 (+222%)
     - -217 (-47%)
     - 212
     - +901 (+426%)
     - +70 (+33%)
   * - ``f4``
     - -61
     - +170 (+277%)
     - +36 (+58%)
     - -194
     - +394 (+204%)
     - +129 (+67%)
     - -181
     - +691 (+382%)
     - +106 (+58%)
   * - ``f5``
     - -115
     - +60 (+52%)
     - +18 (+15%)
     - 359
     - +946 (+263%)
     - +137 (+38%)
     - -5
     - +515
     - +49
   * - ``f6``
     - -30
     - +91 (+308%)
     - +18 (+62%)
     - -70
     - +492 (+697%)
     - +42 (+60%)
     - -61
     - +123 (+202%)
     - +36 (+59%)
   * - ``f7``
     - 61
     - +112 (+184%)
     - +29 (+48%)
     - 79
     - +388 (+491%)
     - +148 (+187%)
     - -5
     - +246
     - +1
   * - ``b1``
     - 50.1
     - +50.0 (+100%)
     - +1.7 (+3.4%)
     - 163.8
     - +163.8 (+100%)
     - +2.4 (+1.5%)
     - 152.0
     - +152.0 (+100%)
     - +7.8 (+5.1%)
   * - ``b2``
     - 25.7
     - +25.6 (+100%)
     - +1.7 (+6.6%)
     - 63.0
     - +63.0 (+100%)
     - +6.6 (+10%)
     - 52.9
     - +52.9 (+100%)
     - +4.7 (+8.9%)
   * - ``b3``
     - 8.2
     - +8.1 (+99%)
     - +0.9 (+11%)
     - 23.4
     - +23.4 (+100%)
     - +4.0 (+17%)
     - 19.3
     - +19.3 (+100%)
     - +2.0 (+10%)
   * - ``b4`` to ``b12``
     - -8.4 to -3.2
     - -8.5 to -3.2
     - +0.2 to +1.0
     - 0.0 to +3.0
     - 0.0 to +3.0
     - -0.1 to +1.2
     - +0.1 to +6.1
     - +0.1 to +6.1
     - +0.6 to +1.9

The taps' own wander over the window (rms, released) is 7 to 204 LSB
(FFE) and about 6 LSB (DFE) on the workload line, 2 to 222 and about 2 on
the front-end line, and 7 to 448 and 5 to 6 on the filtered line.

Slicer and triggers
-------------------

Error in LSB of ``z`` (``REF`` = 512). "Wrong" counts decisions in the
window that differ from the bits sent, over all eight seeds. Every trigger
that was delivered came at the cycle of the released run.

.. list-table::
   :header-rows: 1

   * - line
     - rounding
     - error mean
     - error rms
     - errors negative
     - smallest ``|z|``
     - wrong
     - triggers delivered of sent
   * - workload
     - released
     - -5.5
     - 102.9
     - 52.2%
     - 67
     - 0
     - 56 of 56
   * - 
     - toward zero
     - -2.3
     - 126.0
     - 50.9%
     - 22
     - 0
     - 56 of 56
   * - 
     - nearest
     - -2.4
     - 101.9
     - 50.8%
     - 83
     - 0
     - 56 of 56
   * - 
     - unrounded
     - -2.4
     - 101.8
     - 51.1%
     - 89
     - 0
     - 56 of 56
   * - front-end line
     - released
     - -4.5
     - 10.7
     - 65.9%
     - 464
     - 0
     - 514 of 514
   * - 
     - toward zero
     - -0.5
     - 153.8
     - 50.0%
     - 247
     - 0
     - 514 of 514
   * - 
     - nearest
     - -0.5
     - 79.5
     - 50.0%
     - 363
     - 0
     - 514 of 514
   * - 
     - unrounded
     - -0.5
     - 8.7
     - 52.4%
     - 466
     - 0
     - 514 of 514
   * - filtered
     - released
     - -2.8
     - 101.6
     - 50.8%
     - 45
     - 0
     - 56 of 56
   * - 
     - toward zero
     - +0.3
     - 163.6
     - 49.8%
     - 3
     - 4
     - 57 of 56
   * - 
     - nearest
     - +0.3
     - 108.6
     - 49.8%
     - 15
     - 0
     - 56 of 56
   * - 
     - unrounded
     - +0.3
     - 101.6
     - 49.7%
     - 54
     - 0
     - 56 of 56

The -0.5 that the unrounded runs keep on the front-end line is the FFE
sum's own shift by 14. The extra trigger of the toward-zero run on the
filtered line comes from two wrong decisions at bits 9,068 and 9,069 of
seed 5, which formed a K28.1 that was not sent. The counts the case
generator takes from the ``clk_adc`` edge were 150 to 152 on the workload
line, 184 to 186 on the filtered one and 185 on the front-end line, the
same for every rounding.

On the two workload cases themselves the other roundings keep every frame
and every trigger cycle. Rounded toward zero, the DFE taps end at zero and
``f2`` at 16278 in ``workload`` (15809 released), and ``workload`` gains
one code error with its frames unchanged.

Conclusions
-----------

* With the slicer error near 100 rms (both echo lines) the released taps
  lie within 36 LSB (FFE) and 1.7 LSB (DFE) of the unrounded ones on the
  workload line, and within 106 and 7.8 LSB on the filtered line. The
  slicer error rms is the same within 1.1%, and its mean sits 3 LSB
  lower.
* Behind the front end without echo the error is 10.7 rms, far below the
  steps of 256 and 512, and the update is one-sided. Two errors in three
  are negative, the slicer input sits 4 LSB low against the unrounded
  runs, and the FFE taps lie up to 393 LSB (``f1``) from the unrounded
  ones, more than their own wander for seven of the eight. The main tap is
  within 0.1%. The error rms is 10.7 against 8.7, and the smallest ``|z|``
  464 against 466, so the eye stays as open.
* The taps do not drift negative as a group. Against unrounded LMS the
  offsets take both signs, and the DFE taps come out slightly larger.
* Rounding toward zero is not a remedy at the default steps. It makes a
  dead zone one step wide. The DFE then moves only when ``|z|`` reaches
  twice ``REF`` or ``z`` is exactly zero, so it stays at zero, and the
  FFE stops hundreds of LSB from the unrounded taps. The slicer error
  rises to 126, 154 and 164 rms, and on the filtered line it gave wrong
  decisions and a false trigger. Rounding to the nearest halves the dead
  zone and still gives 79.5 rms on the front-end line.
* The released rounding gave no wrong decision in any window, and no
  trigger count moved in any run. The unrounded runs bound what more
  fraction bits in the tap registers could gain. No particular width was
  tried.

Canceller on other forward data
-------------------------------

The lines take their forward data from the seed. With seed 5 the
canceller's residual echo grows without any burst, from 27 to 1,036 rms
(in the units of ``a(p)``) between passes 6,000 and 34,000, and with seed
6 it grows too. Seeds 1 and 11 settle near 14 rms after one burst, but
over a train of 16 bursts 3,000 passes apart seed 1 also grew, from -13 to
+9 dB of residual echo before a burst. Rounding the canceller's own update
the four ways above left that growth the same within 0.3 dB. These were
probes in the scratch folder, not kept. The cause is traced in run record
``2026-12-21-canceller-divergence``, which also found that seed 6 grows
without a burst. Because of it the echo lines carry one burst of
1,000 code groups, in which every seed decided every bit of the window
with the released rounding. Longer bursts and trains of bursts lost
alignment on seeds 5 and 6 with every rounding tried.

Not run
-------

* No RTL simulation. The RTL was read, not changed, and no testbench run
  was made.
* One far-end phase per line, the cases', and 0 ppm only. The acquisition
  after a core reset is outside the windows, so the late start point next
  to the detector's null (run record 2026-12-20-acquisition) was not
  repeated with other roundings.
* Default steps only. A wider tap register was not tried.
* The canceller's growth on seeds 5 and 6 was seen, not investigated.
