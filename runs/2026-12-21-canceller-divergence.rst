Canceller divergence on repeating forward data
==============================================

The echo canceller adapts its 192 taps by sign-data LMS: every tap moves by
``sgn(x(p - 2 - k)) * (e(p - 2) >>> MU)`` each pass. During the equalizer
rounding study the model's residual echo grew on some forward-data seeds
instead of converging (run record 2026-12-21-equalizer-shift, section
Canceller on other forward data). We reproduced the growth and traced it
in the model of release 1.2 as folded into the sources. The model has not
changed since ``fbe85d0``, and the runs were made on ``089200a``. No file of
the model was changed, and the released function is unchanged.

Cause
-----

The growth comes from the sign-data update on a reference that repeats
with a short period. The step, the rounding of the update, the saturation
of taps or error, the offset removal, the noise and the far-end bursts do
not cause it.

Averaged over the forward stream, the update moves a tap error ``v`` by
``-E[sgn(x) x^T] v / (4096 * 2^MU)`` a pass. For full LMS the matrix is
``E[x x^T]``, which has no negative eigenvalue, so no tap error grows on
average.
The sign-data matrix is not symmetric, and whether its eigenvalues all have
positive real parts depends on the reference's statistics. The model's
forward data (and every case's ``fwd.hex``) is a period of 4,096 words that
repeats every 256 passes, so the matrix is fixed by one period. With that
period the matrix has 8 to 22 eigenvalues with a negative real part on
every one of the 11 seeds tried, the slowest between -0.59 and -5.24. A tap
error along such a mode grows by ``|Re| / (4096 * 2^MU)`` a pass whatever
else is on the line, until taps reach the 16-bit rails at about +18 dB.
The growth fitted from the residual agrees with that prediction (seed 5:
13.7 dB per 10,000 passes measured, 13.1 predicted).

Over one period, ``sgn(x)`` and ``x`` are out of phase at 10 to 22 of the
129 spectral lines, which carry 0.6% to 3.5% of the reference's power.
Longer periods have about the same share of such lines, but each of the
192-tap matrix's eigenvectors then spans many lines and averages them. With
256 lines there are about as many lines as the taps can tell apart. From
65,536 words on, the slowest eigenvalue lies within 0.08 of zero, and the
canceller converges to -31 to -36 dB. The grown residual lies on a few
lines of the period, between 0.035 and 0.5 cycles a pass over the seeds
(seed 5 at 0.277), and only seed 2 has a large share of it (46%) below
0.05 cycles a pass. The reference's low-frequency content therefore does
not explain the 4,096-word case. It matters for periods of 8,192 and
16,384 words, where the slow growth that is left lies below 0.05 cycles a
pass.

A larger ``MU`` divides the growth rate by two a step, as it does the
convergence, so it delays the growth without stopping it (seed 5 still
grew at ``MU`` = 8). Clearing
``CTRL.EC_ADAPT`` once the canceller has converged holds the residual.

Runs
----

``model/canceller_study.py`` builds the workload's line (echo, channel,
noise, offset and far-end phase of ``make_cases.workload``) with the forward
data and bursts of a seed, and runs the model's canceller, or the whole
receiver with ``--receiver``. A variant can change the step, the offset
removal, the noise and offset, the forward period, the update's regressor
(``data`` is full LMS with ``e * x >>> (MU + 5)``, ``sign2`` counts a zero
sample as +1), the update's rounding, the tap width, and the pass at which
adaptation stops. Variants of the update run on a copy of
``echo_canceller``, which the script first checks against the released
function, and put it in the receiver's place when ``--receiver`` is set.

The residual echo is the cancelled sample less what it would be with the
echo removed exactly, that is the echo less the canceller's estimate, as
the case generator measures it. It is given in LSB of ``a(p)`` (a quarter
of an ADC code) and in dB against the echo, over the 1,000 passes before a
checkpoint or 500 passes before a burst. Outside a burst the cancelled
sample has 8 LSB rms of noise on top of it. The slowest mode and the
predicted growth come from the matrix averaged over whole periods of the
reference. Commands, four processes each::

   python3 model/canceller_study.py --seeds 1,2,3,4,5,6,7,8,11,13,16 --passes 150000 \
       --checkpoints 3000,7000,20000,35000,80000,150000 --fit-from 20000 --eigen
   python3 model/canceller_study.py --seeds 1,5,6,11 --variants mu=2,released,mu=4,mu=5,mu=6,mu=7,mu=8 \
       --passes 300000 --checkpoints 3000,10000,40000,150000,300000 --fit-from 20000 --eigen
   python3 model/canceller_study.py --seeds 1,5,6,11 --variants released,noise=0+offset=0+offset_enable=0,offset_enable=0,leak=6,leak=14,rounding=exact,tap_bits=0,regressor=sign2,regressor=data,regressor=data+rounding=exact \
       --passes 150000 --checkpoints 3000,10000,40000,80000,150000 --fit-from 20000 --eigen
   python3 model/canceller_study.py --seeds 1,5,6,11 --variants period=1024,period=2048,released,period=8192,period=16384,period=65536,period=262144 \
       --passes 150000 --checkpoints 3000,10000,40000,80000,150000 --fit-from 20000 --eigen
   python3 model/canceller_study.py --seeds 1,5,6,11 --variants released,mu=4,mu=5,freeze=2900,period=262144 \
       --bursts 16 --codes 300 --gap 3000 --passes 150000 --checkpoints 3000,40000,80000,150000 --fit-from 20000 --receiver

They are called the seed, step, update, period and train runs below, and
took 9, 25, 23, 24 and 37 s. The seed run repeats the figures that started
the study, for seed 5 without any burst::

   variant                            seed bursts      p3k      p7k     p20k     p35k     p80k    p150k   dB/10k  0 dB at   peak f
   released                              5      0    -10.8    -16.1     -5.0     15.5     18.0     18.0     13.7    24000    0.277
                                                  LSB:     49.9     27.2     98.1   1035.7   1370.8   1365.8

Seeds
-----

Seed run, released settings, no burst. "Echo level at" is the end of the
first window of 1,000 passes in which the residual exceeds the echo (a
pass is 200 ns). The growth is fitted from pass 20,000 to the end or to +10 dB,
so a slow seed's figure still contains some of its convergence.

.. list-table::
   :header-rows: 1

   * - seed
     - pass 7,000
     - pass 35,000
     - pass 150,000
     - echo level at
     - growth, dB per 10,000 passes
     - predicted
     - slowest eigenvalue, real part
   * - 1
     - -13.5
     - -23.9
     - -2.4
     - 160,000 (step run)
     - 1.8
     - 2.8
     - -1.07
   * - 2
     - -18.7
     - -14.2
     - +7.1
     - 81,000
     - 2.1
     - 3.4
     - -1.27
   * - 3
     - -15.3
     - -13.5
     - +11.7
     - 79,000
     - 3.1
     - 3.3
     - -1.26
   * - 4
     - -17.7
     - -24.7
     - -4.7
     - not reached
     - 1.6
     - 1.9
     - -0.72
   * - 5
     - -16.1
     - +15.5
     - +18.0
     - 24,000
     - 13.7
     - 13.1
     - -4.95
   * - 6
     - -14.8
     - +1.0
     - +17.8
     - 34,000
     - 6.7
     - 5.4
     - -2.05
   * - 7
     - -17.5
     - -5.8
     - +11.7
     - 42,000
     - 8.2
     - 8.4
     - -3.18
   * - 8
     - -16.1
     - +17.3
     - +17.1
     - 21,000
     - 16.1
     - 13.9
     - -5.24
   * - 11
     - -20.4
     - -26.5
     - -12.8
     - 239,000 (step run)
     - 1.2
     - 1.6
     - -0.59
   * - 13
     - -19.3
     - -23.5
     - +11.5
     - 91,000
     - 4.1
     - 4.4
     - -1.67
   * - 16
     - -14.0
     - -0.4
     - +13.9
     - 36,000
     - 6.5
     - 8.1
     - -3.04

The cases' own seeds grow as well, but later than the cases end. The
longest echo case, ``workload_filtered``, is 17,221 passes, and the
collision case's forward stream stops after 2,000 passes.

Candidate causes
----------------

Update run, residual in dB at pass 150,000 unless a pass is given.

.. list-table::
   :header-rows: 1

   * - variant
     - seed 5, echo level at
     - seed 5, growth, dB per 10,000 passes
     - seed 6, echo level at
     - seed 1
     - seed 11
   * - released
     - 24,000
     - 13.7
     - 34,000
     - -2.4
     - -12.8
   * - no noise, no offset, offset removal off
     - 24,000
     - 13.8
     - 34,000
     - -2.7
     - -13.8
   * - offset removal off (12 codes of offset left)
     - 24,000
     - 13.8
     - 34,000
     - -5.8
     - -11.3
   * - ``LEAK`` = 6
     - 24,000
     - 13.8
     - 34,000
     - -1.9
     - -13.3
   * - ``LEAK`` = 14
     - 24,000
     - 13.8
     - 34,000
     - -6.3
     - -13.6
   * - unrounded update, fractional taps
     - 24,000
     - 13.7
     - 34,000
     - -2.9
     - -13.1
   * - taps without saturation
     - 24,000 (+45.0 dB at 150,000)
     - 13.7
     - 34,000 (+43.6 dB)
     - -2.4
     - -12.8
   * - zero sample counted as +1
     - 18,000
     - 18.9
     - 17,000
     - +21.8
     - +14.6
   * - full LMS, ``e * x`` floored
     - not reached (-6.2)
     - 0.8
     - not reached (-6.8)
     - -6.3
     - -8.0
   * - full LMS, unrounded
     - not reached (-35.8)
     - -0.8
     - not reached (-34.5)
     - -36.8
     - -34.1

The line's noise, offset and offset removal, the rounding of the update
and the tap width leave the pass at which seeds 5 and 6 reach the echo
level unchanged. Without saturation the taps reach 18 million and the
error saturates, so the rails only end the growth. Counting a zero sample
as +1 makes the growth faster. Full LMS has no negative eigenvalue and
converges on every seed when its step is not rounded. With ``e * x``
floored, its taps drift by about half an LSB a pass along the reference's
null at DC (seed 5 ends with a mean tap of -31,893 against +59 unrounded)
until 12 to 25 of them sit on the rails. A full-data update would need a
rounding without that bias.

Step
----

Step run, no burst, 300,000 passes.

.. list-table::
   :header-rows: 1

   * - ``MU``
     - seed 5 at pass 3,000
     - seed 11 at pass 3,000
     - echo level at, seed 5
     - seed 6
     - seed 1
     - seed 11
     - predicted growth, seed 5, dB per 10,000 passes
   * - 2
     - -14.7
     - -19.1
     - 12,000
     - 15,000
     - 85,000
     - 122,000
     - 26.3
   * - 3 (default)
     - -10.8
     - -14.2
     - 24,000
     - 34,000
     - 160,000
     - 239,000
     - 13.1
   * - 4
     - -7.5
     - -9.7
     - 49,000
     - 73,000
     - not reached
     - not reached
     - 6.6
   * - 5
     - -4.9
     - -6.2
     - 99,000
     - 149,000
     - not reached
     - not reached
     - 3.3
   * - 6
     - -2.9
     - -3.6
     - 187,000
     - not reached (-0.5)
     - not reached
     - not reached
     - 1.6
   * - 7
     - -1.6
     - -2.0
     - 294,000
     - not reached (-10.3)
     - not reached
     - not reached
     - 0.8
   * - 8
     - -0.8
     - -1.1
     - not reached (-3.1, rising)
     - not reached (-11.5)
     - not reached
     - not reached
     - 0.4

Each step of ``MU`` doubles the time to the echo level and slows the
convergence before the first burst by the same factor. From ``MU`` = 4 on,
the case generator's rule of 12 dB below the echo at the first burst fails
for seed 11, the workload case's own seed (-10.4 dB before the first burst
in the train run).

Forward period
--------------

Period run, no burst, 150,000 passes. ``released`` is the 4,096-word
period of the model and the cases.

.. list-table::
   :header-rows: 1

   * - period, words (passes)
     - slowest eigenvalue, seeds 1, 5, 6, 11
     - echo level at
     - at pass 150,000
   * - 1,024 (64)
     - -7.54, -10.10, -11.48, -3.77
     - 14,000, 10,000, 9,000, 35,000
     - +18.7, +21.6, +14.6, +10.5
   * - 2,048 (128)
     - -2.24, -4.17, -7.50, -7.23
     - 56,000, 22,000, 12,000, 21,000
     - +10.3, +16.3, +17.1, +13.6
   * - 4,096 (256)
     - -1.07, -4.95, -2.05, -0.59
     - not reached, 24,000, 34,000, not reached
     - -2.4, +18.0, +17.8, -12.8
   * - 8,192 (512)
     - -0.35, -0.56, -0.60, -0.78
     - not reached
     - -22.7, -16.0, -7.2, -13.1
   * - 16,384 (1,024)
     - -0.32, -0.25, -0.45, -0.07
     - not reached
     - -25.5, -20.1, -17.7, -34.0
   * - 65,536 (4,096)
     - +0.01, -0.08, -0.00, -0.00
     - not reached
     - -35.2, -33.9, -32.1, -30.7
   * - 262,144 (16,384)
     - 0.00, -0.01, +0.01, -0.00
     - not reached
     - -33.6, -35.2, -35.6, -34.1

At 8,192 and 16,384 words the residual passes its minimum (-24 to -29 dB
at pass 40,000 on most seeds) and then rises again.

Bursts and register settings
----------------------------

Train run, 16 bursts of 300 code groups (about 6,500 passes each with the
preamble), the first at pass 3,000 and 3,000 passes apart, with the
receiver. Residual in dB in
the 500 passes before the first and the last burst, and what the receiver
delivered.

.. list-table::
   :header-rows: 1

   * - setting
     - seed 1
     - seed 5
     - seed 6
     - seed 11
   * - released
     - -10.1 to +9.1, frames 149 of 175, triggers 38 of 40
     - -11.4 to +17.9, frames 24 of 172, triggers 6 of 36
     - -12.0 to +17.7, frames 41 of 175, triggers 11 of 40
     - -14.9 to +2.9, frames 162 of 168, triggers 33 of 33
   * - ``MU`` = 4
     - -7.7 to -5.0, all
     - -7.9 to +17.8, frames 60, triggers 12
     - -9.2 to +15.6, frames 118, triggers 27
     - -10.4 to -11.9, all
   * - ``MU`` = 5
     - -5.5 to -13.1, all
     - -5.2 to +13.2, frames 149, triggers 31
     - -6.5 to 0.0, all
     - -6.7 to -16.4, all
   * - ``EC_ADAPT`` cleared at pass 2,900
     - -10.1 to -11.0, all
     - -11.4 to -12.5, all
     - -12.1 to -13.0, all
     - -14.9 to -16.0, all
   * - forward period of 262,144 words
     - -16.4 to -12.0, all
     - -16.5 to -12.7, all
     - -15.5 to -11.4, all
     - -15.7 to -13.4, all

With the released settings the receiver also counted 17 to 44 code errors
and up to 5 alignment losses a seed. With adaptation stopped, or with the
long period, it counted 1 to 6 code errors and no alignment loss.

The bursts add the tap noise that the model's README describes (Register
defaults), which lifts the residual to about -6 dB inside a burst at
``MU`` = 3, but they do not start the growth. Seed 6 grows from the same pass with or without them
(34,000 in the seed run, 36,000 in the train run).

Clearing ``CTRL.EC_ADAPT`` after convergence is the only register setting
that held every seed. It holds only while the echo stays as it was at that
pass, and it leaves the residual where the canceller had reached, -11 to
-16 dB here. Adapting for a while and then freezing repeatedly was not
tried.

Not run
-------

* No RTL simulation. The RTL is bit-exact with the model on the canceller,
  so the block should grow in the same way on the same forward words, but
  no testbench run checked that.
* Only the workload's line at 0 ppm, without the reference front end.
  ``workload_filtered`` and the ppm cases were not repeated.
* Seeds 1 to 8, 11, 13 and 16 in the seed run and four of them elsewhere.
* Forward data of random 8b/10b code groups with a K28.5 every 64 only.
  Whether the serializer's own traffic repeats within about 16,000 words
  (idle fill, blanking or a still picture) was not studied.
* No change of the design was tried beyond the model's full-data update,
  and its cost in the lanes was not estimated. Leakage, a dithered sign and
  a longer adaptation before freezing were not tried.
* A changing echo with frozen taps was not modelled.
