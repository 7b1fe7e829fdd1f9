Samarskite-BCR verification plan
=================================

The block is verified by one self-checking top-level testbench (``tb/``),
written from the specification and the interface document, against a
bit-exact reference model (``model/``) in Python. The model generates the
stimulus and the expected results of each case into ``tests/cases/``, and the
generated files are committed with the generator. The testbench runs in
Verilator and in the simulator, with a watchdog. It has twelve runs, the
most that sign-off's design check takes, and their times are given under
Run times. Each run but the listed misses ends ``BENCH PASS``.

Time reference
--------------

The testbench sees no internal signal, so it takes the pass timing from the
``clk_adc`` port. The first rising edge of ``clk_adc`` after the core reset
is the edge that starts phase 8 of pass 0. A global cycle number
``g = 16 p + phase`` follows from it.

* Forward word ``n`` of a case is sampled in global cycle ``g = 8 + n``, so
  the testbench drives it in that cycle and holds it until the edge that
  ends it. Before word 0, and after the case's last word, ``fwd_valid`` and
  ``fwd_word`` are 0.
* ADC sample ``m`` is sampled at the ``clk_adc`` rising edge of pass ``m``.
  The testbench changes ``adc_data`` four core cycles (50 ns at 80 MHz,
  40 ns at 100 MHz) after each rising edge of the ``clk_adc`` port, so the
  value for sample ``m`` is driven from four cycles after the edge of pass
  ``m - 1``. After the case's last sample, ``adc_data`` is
  0x200 (mid-scale).
* After a core reset in mid-traffic, the streams pause with ``clk_adc`` and
  go on from where they stopped, so the far end keeps its phase against
  ``clk_adc``. The time reference restarts at the next first edge.
* The line runs below are the exception. Their far end keeps its own time
  through every core reset, so each reset moves ``clk_adc`` against it.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of ``$readmemh`` files.

.. list-table::
   :header-rows: 1

   * - file
     - line format
     - content
   * - ``params.hex``
     - 8 hex digits
     - 0: number of forward words, 1: lines in ``fwd.hex`` (the stream
       repeats with that period), 2: number of ADC samples, 3: number of
       expected frame words, 4: number of expected triggers, 5: expected
       trigger latency in ``clk_core`` cycles, 6: number of the pass after
       which all canceller taps are frozen, 7: flags (bit 0: compare the
       canceller taps, bit 1: compare the equalizer taps)
   * - ``fwd.hex``
     - 11 hex digits
     - ``{fwd_valid, fwd_word[39:0]}`` for word ``n mod period``
   * - ``adc.hex``
     - 3 hex digits
     - ``adc_data`` for sample ``m``
   * - ``frames.hex``
     - 9 hex digits
     - expected ``{frm_error, frm_last, frm_data[31:0]}`` in order
   * - ``triggers.hex``
     - 8 hex digits
     - for each expected trigger, the ADC sample ``m`` that holds the middle
       of the last bit of its K28.1
   * - ``taps.hex``
     - 4 hex digits
     - canceller taps 0 to 191, then FFE taps 0 to 7, then DFE taps
       ``b_1`` to ``b_12``, as read after the freeze
   * - ``instants.hex``
     - 8 hex digits
     - for each line of ``triggers.hex``, the middle of the K28.1's last
       bit after the ``clk_adc`` edge of that sample, in 1/256 of a
       ``clk_core`` cycle, two's complement. In a case behind the front
       end (``workload_filtered``), the nominal reference instant
       ``t_b + L`` instead

A case freezes the canceller by ending its forward stream: with every
reference sample zero, ``sgn(x)`` is zero and no tap changes two passes
after the last non-zero sample has left the 192-tap window. The equalizer
freezes at the end of the last burst, since it adapts only in a burst. The
testbench reads the taps back through ``TAP_CTRL`` and ``TAP_DATA`` after
both have frozen and compares them bit for bit.

Each trigger of a case is checked twice. Its count from the ``clk_adc``
edge of sample ``m`` must equal word 5 of ``params.hex``, which is the
model's figure. Its latency from the middle of the last bit::

   d = (cycle of the trig_fsync edge) - (cycle of the clk_adc edge of sample m) - offset / 256

with the offset from ``instants.hex``, must also lie within the bounds of
the specification (Trigger latency) for the case's far-end offset. On the
cases' line the pulse comes ``K`` = 144 cycles after the last ``clk_core``
edge at or before the reference instant ``t_s``, which lies within
4.8 cycles of the bit (0.3 of a sample), so ``d`` must be more than 138.075
and at most 148.925 cycles. The bound on the phase error is 0.3 of a sample
at 0 and at +-200 ppm, so the ``ppm_fast`` and ``ppm_slow`` cases take the
same figures as the others. The second check runs in every run that reads a case with triggers. In a case behind the front end the count
from the ``clk_adc`` edge must instead lie in the accepted set of the
reference-instant rule (below), taken at the instant that ``instants.hex``
gives.

Far end in the bench
--------------------

Four runs (``latency_sweep``, ``tracking``, ``frame_port`` and the second
part of ``front_end``) build the far end inside the testbench instead of
reading a case. It sends NRZ bits of 32 core periods (2.5 Mb/s at 80 MHz,
3.125 Mb/s at 100 MHz) on its own bit clock, in continuous time, with an
optional offset in ppm. Bit ``n`` has its middle at a fixed time plus ``n`` bit
periods, whatever the block does. The line uses the facts of the model's
channel: a bit-long pulse with raised-sine edges 0.7 bit wide, a precursor
of 0.04 and postcursors of 0.20, 0.08 and 0.03, an amplitude of 128 ADC
codes, an offset of 12 and 2 codes rms of noise from the bench's own
generator. The ADC is taken as ideal, so the code captured at a ``clk_adc``
edge is the line at the time of that edge. There is no forward data, so
the canceller stays out.

While a burst lasts the far end sends K28.5 between the code groups that a
run queues (K28.1, frames, invalid groups and stray bits that move the word
boundary). The bench records the middle of the last bit of every K28.1 as
it queues it, and expects the frame words of every frame it sends unless
the run drops that frame on purpose.

Trigger latency
~~~~~~~~~~~~~~~

Each ``trig_fsync`` pulse is matched to the oldest K28.1 still open. Its
latency is taken from the middle of the K28.1's last bit as sent
(``t_bit``) to the ``clk_core`` rising edge that raised ``trig_fsync``
(``t_trig``):

* the continuous value ``(t_trig - t_bit) / T``, with ``T`` the
  ``clk_core`` period, and
* the count, which is the number of ``clk_core`` rising edges after
  ``t_bit`` up to and including the edge of the pulse.

A pulse more than 640 cycles after its K28.1, or one with no K28.1 before
it, fails. For comparison the table also gives the count from the
``clk_adc`` edge nearest ``t_bit``, which is how the cases count.

In ``latency_sweep`` every bit middle falls halfway between two
``clk_core`` edges, so the recovered phase may be off by up to half a
cycle either way before the count changes. Each core reset is released at
the ``clk_core`` edge that puts the first ``clk_adc`` edge ``k + 0.5``
cycles before a bit middle, for ``k`` = 0 to 15. The bit middle then lies
``(k + 0.5) / 16`` of a sample after a ``clk_adc`` edge. Each phase gets
two resets, on alternating samples of the bit. After each reset the run
waits for 164 K28.5 (the 160 of the first burst after a reset, and the
passes before the ready flag), sends three K28.1 and a frame, then four
invalid code groups and 1 to 9 stray bits, and after 36 K28.5 at the new
boundary three more K28.1 and a frame. The run fails when the counts of
all 192 triggers are not one value. Every trigger must also lie within the
specification's bounds at 0 ppm, and the ``LATENCY`` line ``all rows``
prints the lowest and highest continuous latency beside them.

Tracking
~~~~~~~~

For each far-end offset (-200, 0 and +200 ppm) the run resets the core while
the far end keeps sending and keeps the burst going for 30,000 bits from
the release. After the preamble a K28.1 goes out every 10 code groups for
300 groups, then every 20 groups. Each of these triggers must lie within
the specification's latency bounds for its offset, which is how the bench
checks the phase error ``eps``. One trigger places ``16 * eps`` only within
one cycle, so the printed range of ``eps`` is widened by that cycle.

The run then clears ``CTRL.TR_ENABLE``, so the loop runs at
``v = I >>> 8``, and sends a K28.1 every 4 code groups for 625 groups
(2.5 ms). A pulse comes 144 cycles after the last ``clk_core`` edge at or
before the trigger reference ``t_s``, so its latency ``L`` puts the
reference ``u`` within ``[L - 144, L - 143)`` cycles of the bit as sent. In
the hold ``v`` equals ``I >>> 8``, so the reference follows the recovered
instant without lag. While the loop holds, ``u`` moves linearly with a slope ``s`` per cycle, and two
triggers ``i`` and ``j``, ``dt`` cycles apart, give::

   (L_j - L_i - 1) / dt  <  s  <  (L_j - L_i + 1) / dt

Taken over every pair, these are exactly the slopes for which one line
passes every trigger. A far end at ``f`` then puts the loop at
``(1 + f) / (1 + s) - 1``, and half the width of that range is the
measurement error. It is at most one cycle over the hold, 5 ppm for
2.5 ms, and falls below 1 ppm once the drift crosses a few edges. A loop
20 ppm off moves 4 cycles in the hold, inside the 6 cycles of drift that
end a hold early so that the decisions stay right.

The check passes when the range meets ``f`` +- 20 ppm, so its tolerance is
the specification's bound plus the measurement error. It also fails when
the range is wider than 20 ppm, which a hold cut short gives.

Front end
~~~~~~~~~

The interface document (ADC input) requires a band-limited ADC input, and
the reference front end is a 6th-order Bessel low-pass at 1.0 MHz on the
far end, the echo and the noise alike. The second part of
``test=front_end`` passes the bench's line through it, and the other line
runs keep the line above.
The order is one parameter of the testbench, and the filter's coefficients
and the -3 dB point of the normalized filter are worked out from it.

We integrate the filter's state equations with a fourth-order Runge-Kutta
step. At the start of the run the testbench computes the response to one
bit's pulse at 512 points a bit, from 2 bits before its centre to 10
after, and computes it again whenever the far end's bit rate changes. The
line at a ``clk_adc`` edge is the sum of the responses of the bits around
it, read from that table with linear interpolation. Each noise value is
held from half a sample before its sample to half a sample after (during a
core reset, until the next value starts) and passes the same filter.
Offset, amplitude, quantization and clipping are those of the line above.
The 2 codes rms of noise leave the filter at 1.24 codes rms.

The run first checks the filter as the testbench integrates it, and prints
the figures. The group delay comes from the transfer function itself.

.. list-table::
   :header-rows: 1

   * - figure
     - accepted
     - seen
   * - step response, final value (DC gain)
     - 1 +- 0.001
     - 1.0000
   * - step response, 50% point
     - within 10 ns of the group delay at DC
     - 427.5 ns
   * - gain of a 1.0 MHz sine
     - -3.0 +- 0.1 dB
     - -3.01 dB
   * - attenuation of a 2.5 MHz sine
     - the transfer function's +- 0.1 dB, and 20.5 dB or more
     - 22.54 dB
   * - group delay at DC
     - 430.25 +- 1 ns (34.42 cycles)
     - 430.26 ns
   * - change of group delay from DC to 1.25 MHz
     - 3 ns or less
     - 2.89 ns
   * - area of the filtered pulse against the line's
     - 1 +- 0.001
     - 1.3500 against 1.3500 bits
   * - centroid of the filtered pulse after the line's
     - the group delay at DC +- 0.5 ns
     - 430.3 ns

The filtered pulse is 0.085902 at the bit centre and 0.831127 one bit
later, as in the reference model's front end to six places.

Trigger latency on the front-end line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Behind the front end the specification (Trigger latency) places each
trigger ``K`` cycles after the last ``clk_core`` edge at or before a
reference instant ``t_s = t_b + L + e``, with the nominal lock point ``L``
and an error ``e`` bounded for each far-end offset. A count is accepted when
the rule gives it for some ``e`` within the bounds. The count grows with
``e``, so the accepted set runs from the count at the lower bound to the
count at the upper one, and the testbench works it out for each trigger
from where ``t_b`` lies between ``clk_core`` edges. ``K``, ``L`` and the
bounds are kept together in the testbench (section REFERENCE INSTANT ON
THE FRONT-END LINE).

``test=front_end`` first runs the ``workload_filtered`` case exactly as
``test=workload`` runs its own, ``FIGURE cycles_per_sample`` included, with
each trigger held to the reference-instant rule at the instant that
``instants.hex`` gives. It then asserts both resets again, as at power-up,
and repeats the sweep on the front-end line:

* The far end's bits are placed so that ``t_b + L`` lies half a cycle
  after a ``clk_core`` edge, so at 0 ppm the accepted set is one count.
  Each core reset is released so that the bit middle lies
  ``k + 0.5 - L`` cycles after the first ``clk_adc`` edge, modulo one
  bit, for ``k`` = 0 to 15, which steps it through a whole sample one
  cycle at a time. A precondition checks the placement to 0.01 cycle.
* Each phase gets two resets, on alternate samples of the bit. After each
  reset the run waits for 164 K28.5, sends three K28.1, four invalid code
  groups and 1 to 9 stray bits, and after 20 K28.5 at the new boundary
  three more K28.1. Every second reset adds a frame.
* Then the far end moves to -200 and to +200 ppm, each time during a core
  reset. After the same preamble a K28.1 goes out every 4 code groups, 16
  of them, then a slide, and 8 more. The first counted trigger comes
  1,790 bits (-200 ppm) and 1,781 bits (+200 ppm) after the core reset is
  released, later than the 60th code group from which the specification's
  bounds hold. Over the two rows ``t_b`` drifts 8.3 cycles against the
  ``clk_core`` edges, and a precondition asks for 4.
* The run fails on a count outside the accepted set, on a K28.1 without a
  pulse within 640 cycles and a pulse without a K28.1, on a total that
  differs from the triggers sent, and on a second count over the 0 ppm
  rows.

The ``LATENCY`` table gives each row's triggers, their continuous latency
from ``t_b``, the counts seen, the accepted counts, the count from the
nearest ``clk_adc`` edge, and the range of ``e`` that the counts allow,
since each count places ``t_s`` within one cycle. Its last lines give the
whole run and the number of triggers at each count. A ``TRACKING`` line
for each offset gives that range over both of its rows against the bounds,
which is the tracking check on the front-end line.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
     - review finding
   * - ``test=workload``
     - forward word every cycle, echo, noise and upstream bursts of 8b/10b
       frames with triggers. Frames and trigger latency against the model,
       taps bit for bit, ``FIGURE cycles_per_sample`` from two latches far
       apart. Gives the activity for power.
     - R7, R8
   * - ``test=impulse``
     - reference impulses and an echo with taps on every lane boundary
       (15/16, 63/64, 191), taps bit for bit against the model
     - R1
   * - ``test=reset_core``
     - core reset in mid-read and in mid-traffic, an access in the first
       cycle after it ends, recovery of frames, and ``clk_adc`` following
       ``clk_core`` in test mode. In every run, the first ``clk_adc`` edge
       must come exactly 10 ``clk_core`` edges after each core reset ends.
     - R4, R6
   * - ``test=reset_reg``
     - register reset in mid-request and mid-write, an access in the first
       cycle after it ends, the core keeps running with its settings
     - R4
   * - ``test=latency``
     - trigger latency across core resets and forced re-alignments, the same
       count every time, and every trigger within the bounds from the bit
       instant
     - requirement 6
   * - ``test=ppm``
     - far end at +200 ppm (case ``ppm_fast``), then from both resets at
       -200 ppm (case ``ppm_slow``), bursts longer than 1 ms, every frame,
       the trigger latency and the taps checked in each
     - R3, S8
   * - ``test=idle``
     - silence and noise with no frame and no trigger, then alignment loss
       and recovery within a burst. A line built by the testbench itself
       then covers the D.x.7 alternate codes, disparity errors, the
       ``ALIGN_N`` and ``LOSS_N`` counts at several values, and frames cut
       by errors.
     - R5
   * - ``test=collisions``
     - tap access while adapting, latch while counting, back-pressure with a
       full FIFO, saturation of each filter. A canceller tap write and a tap
       read raised right after a core reset, with ``TAP_CTRL`` polled
       across pass 4.
     - interface collisions, S5
   * - ``test=latency_sweep``
     - trigger latency from the bit as sent, over 16 far-end phases, 48 core
       resets and 48 slides to a new word boundary, one count and every
       trigger within the bounds at 0 ppm, printed as a table (``LATENCY``
       lines)
     - requirement 6, S2
   * - ``test=tracking``
     - far end at -200, 0 and +200 ppm, 30,000 bits a burst. Every trigger
       after the preamble within the latency bounds, then the loop held
       and its frequency within 20 ppm of the offset (``TRACKING`` lines)
     - R3
   * - ``test=frame_port``
     - ``frm_ready`` low while the burst ends and while alignment is lost
       with a frame open, a full FIFO with frames whose SOF finds 8, 7 and
       no free entries, a trigger while the FIFO is full, and a core reset in
       the middle of a frame followed by a frame in the next burst
     - S3, S4
   * - ``test=front_end``
     - the workload behind the front end (case ``workload_filtered``), run
       as ``test=workload`` runs its case, ``FIGURE cycles_per_sample``
       included, with each trigger held to the reference-instant rule. Then,
       from both resets, trigger latency on the front-end line over 16
       far-end phases, 32 core resets and 32 slides, and -200 and +200 ppm
       rows that drift across ``clk_core`` edges. Every count within the
       accepted set of the rule, one count at 0 ppm, every trigger seen
       (``LATENCY`` and ``TRACKING`` lines)
     - requirement 6, R3, R7, R8

A short four-state run in the simulator shows that no control output is
unknown after reset (R6).

Run times
---------

Sign-off's testbench check asks for all runs together within 40 s, because
gate simulation and mutants repeat them. We measured every run twice in
Verilator with ``tb/run_bench.sh`` on the shared machine, whose load moves
a run's time by up to half.

.. list-table::
   :header-rows: 1

   * - run
     - first (s)
     - second (s)
   * - ``test=workload``
     - 1.6
     - 1.0
   * - ``test=impulse``
     - 0.4
     - 0.2
   * - ``test=reset_core``
     - 2.2
     - 2.2
   * - ``test=reset_reg``
     - 1.4
     - 1.3
   * - ``test=latency``
     - 1.3
     - 1.1
   * - ``test=ppm``
     - 2.1
     - 1.9
   * - ``test=idle``
     - 1.7
     - 1.5
   * - ``test=collisions``
     - 0.8
     - 0.9
   * - ``test=latency_sweep``
     - 17.2
     - 15.3
   * - ``test=tracking``
     - 18.7
     - 19.2
   * - ``test=frame_port``
     - 1.1
     - 1.4
   * - ``test=front_end``
     - 15.6
     - 13.1
   * - all twelve
     - 64.2
     - 59.0

The twelve runs take 59 to 64 s together, 19 to 24 s over the 40 s that
sign-off allows. Merging four runs into two changed no simulated time, so
the total is that of the fourteen runs before. Three runs take four fifths
of it: ``test=tracking`` with its bursts of 30,000 bits at three offsets,
and ``test=latency_sweep`` and ``test=front_end``, whose 32 and 34 core
resets each wait for 164 K28.5. Sign-off's bench check gave 31.1 s of
simulation for the ten passing runs, which agrees with the sum above.

Checks in the new runs
----------------------

* S2: ``test=latency_sweep`` counts every trigger as above and fails on a
  second count, and on a trigger outside the latency bounds at 0 ppm.
* S3: in every run, a frame word offered while ``frm_ready`` is low must
  stay on ``frm_data`` with ``frm_valid`` high until it is taken. In
  ``test=frame_port`` a precondition makes sure that a word was waiting when
  ``STATUS.BURST`` and ``STATUS.ALIGNED`` fell.
* S4: ``test=frame_port`` compares the delivered words exactly with the
  frames that were not dropped, and reads ``FRAMES_DROPPED`` as 3.
* S5: ``test=collisions`` requires ``TAP_CTRL.BUSY`` on every poll that the
  core answers before pass 5 and none from pass 5 on. The written tap must
  read back after the zeroing passes, and the read must return zero, not
  the value the bank held before the reset. ``TAP_CTRL`` must read back
  every field of the waiting read, ``READ`` included, while it waits and
  after a write while ``BUSY``.
* Bit instant: every run that reads a case with ``instants.hex`` holds
  each trigger to the latency bounds for the case's offset, more than
  138.075 and at most 148.925 cycles after its bit. ``test=ppm`` holds both
  of its cases to them.
* Tracking: every trigger after the preamble within the latency bounds,
  and the held loop within 20 ppm of the far end's offset after
  30,000 bits, with its measurement error of at most 10 ppm.
* Front end: the eight figures of the filter as integrated (Front end).
* Reference instant: both parts of ``test=front_end`` hold every count to
  the accepted set of the rule. The sweep also fails on a missing or extra
  trigger and on a second count at 0 ppm, with preconditions on the
  placement of ``t_b + L`` and on the drift at +-200 ppm.

Each of these checks was seen to fail once: with the trigger window cut
to 100 cycles, with an expected drop count of 2 or an expected
``ALIGN_LOSSES`` of 2, and on copies of the RTL in which ``frm_valid``
followed the alignment, canceller tap requests did not wait for the ready
flag, the drop threshold was 7 entries, or the frame state kept its value
over a core reset. The held loop failed with a bound of 5 ppm, and its
error limit with a limit of 1 ppm. With ``K`` = 144 the latency bounds of
``test=tracking`` failed on a copy of the testbench whose bound on ``eps``
at +-200 ppm was cut from 0.3 to 0.15 of a sample, on five triggers at
-200 ppm, the lowest 140.260 cycles after its bit against
(140.475, 146.525].

The bit-instant bounds at ``K`` = 144 failed on copies of the cases with
the first line of an ``instants.hex`` changed, and passed with that line
one or two steps of 1/256 cycle nearer, so each edge of the bound holds to
1/128 cycle:

.. list-table::
   :header-rows: 1

   * - run
     - line
     - trigger after its bit
     - result
   * - ``test=latency``
     - ``latency`` line 0 at ``FFFFFF12``
     - 148.930 cycles
     - fails, outside (138.075, 148.925]
   * - ``test=latency``
     - ``latency`` line 0 at ``FFFFFF14``
     - 148.922 cycles
     - passes
   * - ``test=ppm``
     - ``ppm_slow`` line 0 at ``000008ED``
     - 138.074 cycles
     - fails in its second case
   * - ``test=ppm``
     - ``ppm_slow`` line 0 at ``000008EC``
     - 138.078 cycles
     - passes

The rule on the case behind the front end failed in ``test=front_end`` with
the first line of ``workload_filtered/instants.hex`` at ``00002A78``, a
nominal instant 42.47 cycles after its edge, for which the rule accepts
only 186 against the 185 seen.

The front end's checks failed on four copies of the testbench. A 4th-order
filter failed the attenuation (19.52 dB), the group delay (336.4 ns) and its
change (23.26 ns). A w0 5% low failed the gain at 1.0 MHz (-3.34 dB), the
group delay (451.8 ns) and its change (4.80 ns). A Runge-Kutta step 5% long
failed the 50% point (407.1 ns), the gain at 1.0 MHz (-2.72 dB), the match
at 2.5 MHz (20.52 dB against 22.54) and the centroid (409.8 ns). The output
scaled by 0.99 and the pulse integrated at half its time step failed the
final value (0.9900), the pulse area (1.3365 bits) and the centroid
(860.5 ns). The placement precondition failed with the far end's first bit
middle at 0 ns, which put ``t_b + L`` at 0.39 of a cycle, and the drift
precondition with a least drift of 20 cycles against the 8.28 seen. The
count rule and the single count at 0 ppm fail on the RTL as it stands
(Misses). The missing-trigger check failed on the copy with the pulse at half
its time step, whose distorted line kept the framer from aligning.

Coverage and mutants
--------------------

Sign-off judges coverage and mutants only when every run passes. We ran
its bench, coverage and mutant checks on a copy of the tree whose run list
leaves out the two failing runs, ``test=latency_sweep`` and
``test=front_end``, on the RTL of release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - ten passing runs
   * - lines
     - 90%
     - 97.5% (1,152 of 1,181)
   * - branches
     - 90%
     - 97.1% (505 of 520)
   * - mutants, all modules
     - 26 of 30
     - 30 of 30 caught
   * - mutants, control logic
     - 14 of 20
     - 19 of 20 caught, one more proved equivalent and replaced

One mutant of this draw lies in the logic that release 1.1 added: the
framer's trigger count stuck at 1 in bit 3, which ``test=impulse`` catches
on a pulse where none is expected. None falls in the sample line, the
partial sums, the trigger reference or its delay. The only survivor is
``u_framer.byte_count is never reset`` (Misses).

A second draw (``--seed 2``) on the same runs passes both bars, with 26 of
30 and 17 of 20 caught and two more proved equivalent, but leaves seven
survivors:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
   * - all
     - ``bcr_eq``: bit 5 of ``dfe_wide`` inverted in the lower saturation
       test of a DFE tap
   * - all
     - ``bcr_regs``: ``tap_read_field`` not loaded by a tap command
   * - all
     - ``bcr_framer``: ``evaluate`` stuck at 1 in the update of
       ``word_bytes``
   * - all
     - ``bcr_frame_fifo``: the entries never reset
   * - control
     - ``bcr_framer``: bit 1 of ``frame_state`` inverted
   * - control
     - ``bcr_framer``: the cut of a frame at its 35th D byte never taken
   * - control
     - ``bcr_timing``: ``trigger_delay`` loaded at every strobe, not only
       at on-time ones

The ``TAP_CTRL`` read-back of ``test=collisions`` now compares ``READ``
with the request as well as ``INDEX`` and ``FILTER``. It failed on a copy of
the RTL with the second survivor built in (``TAP_CTRL 00010005 while a read
of tap 5 waits, expected fields 00002005``), so that one is killed.

The last of these lies in the new logic, and no test can kill it.
``delay_pending`` changes only at the end of an on-time slot, and every
strobe is released before the next slot ends (Timing recovery), so at each
mid strobe ``trigger_delay`` already holds the value that the mutant would
load. Sign-off's prover gave no answer within its minute. We put the
invariant into a copy of ``bcr_timing`` as an assertion (``trigger_delay``
equals ``delay_pending`` at every mid strobe) and ran all twelve runs on it
without a single report. The same assertion fired on a copy whose
``delay_pending`` also loads at mid slots (``mid strobe with
trigger_delay 4, delay_pending 3`` in ``test=latency``). The other five lie
in logic that release 1.1 did not touch. The release 1.2 testbench kills
two of them, and the other three change no output in the functional mode
(Release 1.2 testbench).

Two branches of the new logic are never reached. They are the clamp of the
reference offset ``R`` to -2^22 .. 2^22 - 1 (``bcr_timing``, the two arms
of ``offset_next``). Each on-time interpolant sets ``R`` to
``(31/32)(S - 2 (I >>> 8) + R)``, so ``R`` settles at 31 times the
difference between the two steps applied and the two predicted. It passes
2^22 (four cycles) only when that difference exceeds 135,300 NCO units a
bit, 0.13 cycle. The loop output ``v`` is clamped to 2^16, so even a loop
held at its clamp against an integrator at zero gives 131,070 and an ``R``
of 3.87 cycles. Only an integrator and a loop output near opposite clamps,
more than 4,000 ppm apart, reach the clamp, which no far end within
+-200 ppm gives. The clamp stays as a guard, and no test covers it.

The other uncovered branches are older. They are saturations in the ADC
offset removal, the canceller error, the FFE output, the slicer, the
equalizer error and the integrator, the framer's ``ALIGN_N`` of 1 and a
code error in CHECK, and a tap request or read with an index outside every
filter.

Misses
------

* ``test=front_end`` fails in one row of its sweep. The workload case
  behind the front end passes, with its six triggers 185 cycles after their
  ``clk_adc`` edges as the model and the rule give, and all 240 triggers of
  the sweep arrive. In the row ``phase 14.6/16 side 1 reset 1 slide`` the
  three triggers come 176.39 cycles after their bits, count 177, where the
  rule accepts only 178. The count places ``e`` within -1.50 to -0.50
  cycle, so the reference lies at least 0.05 cycle below the
  specification's bound of -0.45 at 0 ppm. The other three rows at that
  phase, the reset just before it included, give 178:

  .. list-table::
     :header-rows: 1

     * - rows
       - triggers
       - counts seen
       - accepted
     * - 0 ppm, 32 core resets and their slides
       - 192
       - 177 (3), 178 (189)
       - 178
     * - -200 ppm
       - 24
       - 176 to 177
       - 176 to 178
     * - +200 ppm
       - 24
       - 178 to 179
       - 178 to 180

  The run fails on those three counts and on the second count over the
  0 ppm rows (``trigger latency at 0 ppm takes 2 counts: 177 (3 triggers)
  178 (189 triggers)``). The sweep gave the same rows, trigger for
  trigger, as a run of its own before the merge.
* The held loop is not measured on the front-end line. It needs bursts of
  30,000 bits as in ``test=tracking``, 12 ms of simulated time for each
  offset, which would nearly double ``test=front_end``.
* ``test=latency_sweep`` fails on the cases' line, which lies outside the
  input condition. The trigger comes 144 cycles after the last edge at or
  before the reference, as the specification states, and every trigger
  lies within its bounds, from 140.50 to 144.50 cycles after its bit
  against (138.075, 148.925]. The count from the bit as sent follows the
  folded-back phase error and takes five values, 141 (18 triggers),
  142 (58), 143 (42), 144 (67) and 145 (7). The phases from 0.5/16 to
  7.5/16 give 143 to 145 and those from 8.5/16 to 15.5/16 give 141 to 143,
  which is the spread of 141 to 145 that the specification gives for this
  line.
* The mutant ``u_framer.byte_count is never reset`` survives sign-off's
  mutant check, and no test can kill it: the byte count is read only in
  RECEIVE, and the SOF that enters RECEIVE clears it. ``test=frame_port``
  resets the core in the middle of a frame and checks the first frame of
  the next burst, which kills the mutant in which the frame state is not
  reset. ``make mutant-proof`` shows the survivor equal to the design. It
  writes the mutated copy of ``bcr_framer`` from the RTL and puts it beside
  the original in a miter. Both start from reset with the mutant's byte
  count free, every input is free at every step, and all 43 output bits
  are compared. The proof is by induction, with the extra fact, itself
  proved, that inside a frame the two byte counts are equal. The same
  check fails on a copy with the frame state never reset. The equivalence
  checker of the team's tools gave no answer on this proof (tools/), so an
  open model checker stands in.
* Five survivors of the second mutant draw, all in logic older than
  release 1.1, pass the release 1.1 testbench. Only the release 1.2
  testbench answers them (Release 1.2 testbench).
* At 0 ppm the held loop hardly drifts, so no trigger crosses an edge and
  the loop frequency is known only to 5 ppm, against a fraction of a ppm at
  +-200 ppm.

Release 1.2 testbench
---------------------

Release 1.2 changed the testbench as well as the RTL. Both changes were
kept as patches that make applied to a copy of the tree, so that the
frozen testbench still rebuilt release 1.1, until release 1.3 folded them
into the tree. The testbench reads its cases from the folder that the
define ``CASE_DIR`` names (``tests/cases`` unless it is given). Everything
that this section does not name is as above, and ``test=latency_sweep`` is
unchanged.

New checks
~~~~~~~~~~

* Frame port in reset. Every register takes its reset value in a core reset
  (specification, Resets), so in every run ``frm_data``, ``frm_last`` and
  ``frm_error`` must show the same word in each core reset as in the first.
* Replay after a core reset. For the same reason, equal inputs after two
  core resets must give equal outputs. ``test=idle`` plays its directed line
  twice, each time from a core reset, and the second play must repeat the
  frame port and ``trig_fsync`` of the first in every cycle from the first
  ``clk_adc`` edge, valid or not (81,288 cycles). Its 16 frame words fill the
  FIFO once, so while the port waits for the next frame it shows entries
  that have not been written since the reset.
* Over-long frame. ``test=frame_port`` holds ``frm_ready`` low and sends a
  frame of eight words, then one of 40 payload bytes with a correct CRC. The
  second frame's SOF finds exactly 8 free entries, so it is taken, and it
  cannot be delivered whole in them. We read it as a frame that ends without
  an EOF: its first seven words, then a zero word with ``frm_last`` and
  ``frm_error``. The eight waiting words must stay in place until taken, and
  a two-word frame that follows must be received.
* Burst end inside a frame. ``test=frame_port`` ends four bursts inside a
  frame of nine payload bytes, with 0 to 3 stray bits before the silence.
  Each frame must end in a zero word with ``frm_last`` and ``frm_error``. The
  stray bits move the bit at which the burst ends, so the cut falls both an
  odd and an even number of bits after the SOF.
* Reference instant from the first trigger. The bounds on ``e`` now hold
  from the first trigger that can come after a core reset (specification,
  Trigger latency). In the offset rows of ``test=front_end`` the far end
  sends exactly 160 K28.5 after each core reset, the shortest first preamble
  of the burst format, counted from the first code group that starts after
  the ready flag of pass 4, and then the first K28.1. That trigger comes
  about 1,620 bits after the release, where the first one came 1,781 to
  1,790 bits after it before. ``L`` and the bounds are those of release 1.2,
  kept as named constants (section REFERENCE INSTANT ON THE FRONT-END LINE).

.. list-table::
   :header-rows: 1

   * - far-end offset
     - bound on ``e`` (cycles)
   * - 0 ppm
     - -0.49 to +0.49
   * - -200 ppm
     - -0.80 to +0.40
   * - +200 ppm
     - -0.05 to +0.80

``L`` is 33.97 cycles. The 0 ppm rows keep their preamble of 164 groups
from the first ``clk_adc`` edge, and their single count. With their first
trigger after exactly 160 groups as well, the release 1.1 RTL gave 178 for
all 192 triggers at 0 ppm, and the row that misses there passed. The count
in that row depends on the traffic before it, and moving the rows would
have hidden the miss rather than tested it.

* Acquisition cut by a burst end. After the offset rows ``test=front_end``
  returns the far end to 0 ppm during a core reset, with ``t_b + L`` half a
  cycle after a ``clk_core`` edge as in the sweep, and ends the burst 800
  bits after the release. The acquisition has then counted more than 512
  interpolants and fewer than 1,536, so the burst end must restart it
  (specification, Timing recovery). After 150 bits of silence a burst sends
  32 K28.5, a K28.1 at code group 32, and then three frames with two K28.1
  each. Every one of the seven triggers must take a count that the 0 ppm
  bound allows (row ``0 ppm restart``), and the frames must arrive.
  Without the restart the integrator carries the unfinished pull-in
  (+821 ppm in the model) over the silence, which gave a count of 176
  (run record 2026-12-20-latency-acquisition).
* Loop held after a restart. ``test=front_end`` then cuts a second
  acquisition in the same way, clears ``CTRL.TR_ENABLE`` during the silence
  and sends a burst with the short preamble and a K28.1 every 4 code groups
  for 625 groups. The restart clears ``I``, and with ``TR_ENABLE`` low the
  loop runs at ``v = I >>> 8``, so the loop frequency measured from the
  drift of the triggers (Tracking) must lie within 0 +- 20 ppm. This part
  was added because the first burst alone did not fail without the
  restart. At this start point the integrator's leftover moves the count by
  less than the 0 ppm bound within the second burst, where the fast
  integrator is still acquiring.

Survivors of the second mutant draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We repeated sign-off's mutant check with ``--seed 2`` on a copy of the tree
without the two failing runs, which named the five survivors exactly, and
built each by hand in a copy of the RTL. Two of sign-off's mutants differ
from the first reading of their names. Sign-off's lost reset of the FIFO
entries takes the reset from one 34-bit entry only (entry 12 in its
netlist). Its inverted bit of ``frame_state`` is inverted at the register's
output for every reader, including the hold path that the register's
enable becomes, so the register flips bit 1 at every gated edge but the
evaluate edge. We built both readings.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
     - first failing line
   * - ``bcr_frame_fifo``: entry 12 never reset (sign-off's form)
     - killed by ``test=idle``
     - ``replay cycle 48133: trig_fsync 0, frm_valid 0, frame port {error
       0, last 0, data 493e3328}, first play trig_fsync 0, frm_valid 0, frame
       port {error 1, last 1, data 5b76cd97}``
   * - ``bcr_frame_fifo``: all entries never reset
     - killed by ``test=frame_port`` and ``test=reset_core``
     - ``frame port shows {error 0, last 0, data 9089827b} in the core reset
       from cycle 215327, {error 0, last 0, data 00000000} in the first core
       reset``
   * - ``bcr_framer``: bit 1 of ``frame_state`` inverted, hold path
       included (sign-off's form)
     - changes no output in the functional mode
     - none, every run prints the same lines as on the RTL
   * - ``bcr_framer``: bit 1 of ``frame_state`` inverted for the readers,
       the register holding its own value
     - killed by ``test=frame_port``
     - ``frame word 56: expected {error 1, last 1, data 00000000}, seen
       {error 0, last 0, data 3f38312a}``
   * - ``bcr_framer``: the cut of a frame at its 35th D byte never taken
     - killed by ``test=frame_port``
     - ``frame word {error 0, last 0, data cbc4bdb6} not held while frm_ready
       was low, now valid 1 {error 0, last 0, data c8c1bab3}``
   * - ``bcr_eq``: bit 5 of ``dfe_wide`` inverted in the lower saturation
       test of a DFE tap
     - changes no output
     - none, every run prints the same lines as on the RTL
   * - ``bcr_framer``: ``evaluate`` stuck at 1 in the update of
       ``word_bytes``
     - changes no output
     - none, every run prints the same lines as on the RTL

Entry 12 is exposed only while the port waits with 12 words taken since the
reset, so that the FIFO's head is an entry not yet written. There the RTL
shows the entry's reset value and the mutant shows a word from before the
reset, which only the replay compares.

Without the cut at the 35th D byte, the over-long frame writes a ninth
entry into the full FIFO, which overwrites the word waiting at the port.

The three that change no output:

* ``frame_state`` in sign-off's form. A bit takes four edges of the
  framer's gated clock, so between two evaluate edges the register flips
  bit 1 three times. At every evaluate edge the state then reads as the RTL's,
  except that IDLE and DROP may swap, and the two act alike. Our hand-built
  copy of this form printed the same lines as the RTL in all twelve runs. A
  miter of the framer and the mutant, built as ``make mutant-proof`` builds
  its own, with ``scan_en`` low, ``bit_valid`` at least four cycles apart
  (the equalizer gives 16) and the helper fact that bit 0 of the two states
  agree after that correction, proved equal in 7 s. With ``scan_en`` high
  outside shift mode the gated clock runs every cycle and the mutant
  differs, but no mode of the specification has that.
* The saturation test compares the 17-bit sum with -2^15. That limit is a
  multiple of 64, so inverting bit 5 moves a value by 32 inside its block of
  64 and never across the limit. The test depends on bits 16 and 15 alone.
  We compared the test with and without the inversion for all 131,072
  values, and found no difference for any bit from 0 to 14 in either
  saturation test.
* ``word_bytes`` is loaded at every edge of the framer's gated clock instead
  of at the evaluate edge alone. At the three other edges of a bit the
  group's byte goes into the slot that the byte count names after the
  evaluate, which is still empty. The next D byte writes that slot at its own
  evaluate before the word is taken at the fourth byte, and an SOF clears the
  count. The same kind of miter, with the helper fact that inside a frame the
  bytes below the byte count agree, proved equal in 8 s, and failed at step
  163 on a copy that writes the second byte into slot 0.

The copies of the last two also printed the same lines as the RTL in all
twelve runs.

Sign-off's mutant check with ``--seed 2``, repeated with the patched
testbench on the ten passing runs of release 1.1, caught 28 of 30 over all
modules and 18 of 20 in control logic, where the release 1.1 testbench
caught 27 and 17. Entry 12 fell in ``test=idle`` and the cut at the 35th D
byte in ``test=frame_port``. The survivors are the three above and the
delay load of the timing unit (Coverage and mutants).

Mutants of the acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~

We built six mutants of the acquisition by hand, each in a copy of the
patched ``bcr_timing.sv`` outside the tree, and ran ``test=front_end`` on
each with the patched testbench. The copies were compiled without
optimization, so their run times are not comparable with the results
below.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
     - first failing line
   * - ``acquire_count`` never counts
     - killed by ``test=front_end``
     - ``FFE tap 0 reads fcde, model fcdd``
   * - ``acquiring`` stuck at 1, so the acquisition never ends
     - killed by ``test=front_end``
     - ``FFE tap 0 reads fcdf, model fcdd``
   * - ``integral_shift`` always ``ki``, so there is no acquisition
     - killed by ``test=front_end``
     - ``FFE tap 0 reads fce6, model fcdd``
   * - ``acquire_restart`` never taken
     - killed by ``test=front_end``
     - ``loop held after a restart at -68.7..-67.1 ppm from 74 triggers,
       outside 0 +- 20 ppm``
   * - ``acquire_restart`` taken at any count (``acquire_count != 0`` in
       place of ``acquire_count[10:9] != 0``)
     - survives
     - none
   * - ``acquire_count`` counts outside a burst too
     - killed by ``test=front_end``
     - ``FFE tap 1 reads 0144, model 0145``

Four of them fail in the workload case behind the front end, whose taps
come from the model of release 1.2 bit for bit. The missing restart fails
only in the held burst. Its first burst after the cut gave 178 for all
seven triggers, as the RTL does, and the held loop then drifted 8 cycles
in 74 triggers where the RTL's held loop stayed at 178 for 156 (-5.1 to
+5.1 ppm). The never-counting copy fails there as well, since it never
restarts.

The restart at any count survives ``test=front_end`` and the nine runs
that read a case (``test=tracking`` and ``test=latency_sweep`` were not run
on it). It differs from the RTL only when a
burst ends before 512 interpolants of an acquisition. Our cut ends the
burst 800 bits after the release, well past 512, and no case-based run
ends a burst that early after a core reset, so no run tells the two apart.
In the model the burst detector drops for a moment during some pull-ins,
and there the difference shows (run record
2026-12-20-latency-acquisition): in the review's case it put 6 triggers
at +200 ppm outside the bound where release 1.2 put none, it widened the
range at -200 ppm to 1.26 cycles over the start-point sweep, and it left
one start point at +200 ppm never aligned. A test that kills it needs a
far end whose pull-in trips the detector, and we have not written one.

Results
~~~~~~~

We ran the patched testbench in Verilator, one run at a time, on release
1.2 (release 1.1 with the RTL, model and case patches of the ECO) and on
release 1.1's RTL with release 1.2's cases. A last run of
``test=front_end`` on release 1.1 read release 1.1's cases
(``+cases=`` naming them), which is the run that matters there, because
release 1.1's RTL differs from the cases of release 1.2 in every run that
compares taps with the model.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2
     - time (s)
     - release 1.1
     - time (s)
   * - ``test=workload``
     - pass
     - 1.3
     - fails (taps against release 1.2's model)
     - 1.6
   * - ``test=impulse``
     - pass
     - 0.2
     - pass
     - 0.3
   * - ``test=reset_core``
     - pass
     - 2.0
     - pass
     - 2.3
   * - ``test=reset_reg``
     - pass
     - 1.2
     - pass
     - 1.7
   * - ``test=latency``
     - pass
     - 1.3
     - pass
     - 1.2
   * - ``test=ppm``
     - pass
     - 2.0
     - fails (taps)
     - 1.6
   * - ``test=idle``
     - pass
     - 2.4
     - fails (taps)
     - 1.4
   * - ``test=collisions``
     - pass
     - 1.2
     - pass
     - 0.8
   * - ``test=latency_sweep``
     - fails
     - 19.5
     - fails
     - 15.6
   * - ``test=tracking``
     - pass
     - 23.5
     - pass
     - 16.4
   * - ``test=frame_port``
     - pass
     - 2.7
     - pass
     - 2.1
   * - ``test=front_end``
     - pass
     - 17.3
     - fails (taps)
     - 18.4
   * - ``test=front_end`` on release 1.1's cases
     -
     -
     - fails
     - 18.7
   * - all twelve
     -
     - 74.5
     -
     - 63.4

The machine ran at a load of about 8 during these runs, and the same
release 1.2 runs took 55.3 s in all earlier in the day with the first
version of the new check. ``test=front_end`` now simulates 38.32 ms where
it simulated 34.54 ms, because the two cut acquisitions and the held burst
add about 3.8 ms. The other runs simulate the same time as before.

On release 1.2 ``test=front_end`` passes, with one count at 0 ppm over 199
triggers, the 7 triggers of the burst after the restart included, every
count at -200 and +200 ppm in the accepted set from the first trigger on,
and the loop held after a restart at 0 ppm to within 5.1 ppm. The ``e`` of
each row is the union of the one-cycle windows that its counts allow, so
it reaches beyond the bound even where every count is accepted.

.. code-block:: text

   LATENCY -200 ppm reset                       16        176.23..177.30   177..178  177..179  175..179   -1.74..0.33
   LATENCY -200 ppm slide                       8         176.28..177.30   177..178  177..179  182..183   -1.69..0.33
   LATENCY +200 ppm reset                       16        177.18..178.23   178..179  177..179  170..185   -0.79..1.26
   LATENCY +200 ppm slide                       8         177.41..178.18   178..179  177..179  181..183   -0.56..1.21
   LATENCY 0 ppm restart                        7         177.47..177.47   178       178       180        -0.50..0.50
   LATENCY 0 ppm restart held                   156       177.47..177.47   178       -         180        -
   LATENCY 0 ppm rows                                     counts 178 (199 triggers)
   TRACKING front-end line, far end -200 ppm: e = t_s - t_b - 33.97 within -1.744..+0.332 cycles over 24 triggers, bounds -0.800..+0.400, first trigger 1620 bits after the core reset, t_b drifted +8.277 cycles
   TRACKING front-end line, far end +200 ppm: e = t_s - t_b - 33.97 within -0.787..+1.260 cycles over 24 triggers, bounds -0.050..+0.800, first trigger 1621 bits after the core reset, t_b drifted -8.280 cycles
   TRACKING front-end line, far end 0 ppm: loop held after a restart at -5.1..+5.1 ppm, bound 0 +- 20 ppm

``test=tracking`` on release 1.2:

.. code-block:: text

   TRACKING far end -200 ppm: held loop -195.3 ppm +- 1.4 (I about -838736) from 156 triggers over 2480.5 us, bound -200 +- 20 ppm
   TRACKING far end +0 ppm: held loop -2.8 ppm +- 2.9 (I about -12178) from 156 triggers over 2480.0 us, bound +0 +- 20 ppm
   TRACKING far end +200 ppm: held loop +194.0 ppm +- 1.4 (I about 833428) from 156 triggers over 2479.5 us, bound +200 +- 20 ppm

``test=latency_sweep`` still fails on the cases' line, which lies outside
the input condition, with five counts over 192 triggers: 141 (19), 142
(56), 143 (43), 144 (63) and 145 (11).

On release 1.1 with its own cases ``test=front_end`` fails in 33 checks.
Its 0 ppm rows take 177 for 12 triggers (phases 14.5 and 15.5, side 1),
and at -200 ppm the counts lie below the accepted set. Release 1.1 has no
acquisition, and the burst after the cut gives 178 for its 7 triggers with
the held loop within the bound (-16.5 to -16.1 ppm), so release 1.1 passes
the new check at this start point:

.. code-block:: text

   MISMATCH 5290225.0 ns: trigger of row phase 14.5/16 side 1 reset 1 reset: count 177 (176.470 cycles) from the middle of its last bit, accepted 178..178 for e = t_s - t_b - 33.97 in [-0.49, 0.49] cycles at 0 ppm
   LATENCY -200 ppm reset                       16        175.23..176.55   176..177  177..179  175..178   -2.74..-0.42
   LATENCY +200 ppm reset                       16        177.67..178.51   178..179  177..179  170..186   -0.30..1.54
   LATENCY 0 ppm rows                                     counts 177 (12 triggers) 178 (187 triggers)
   TRACKING front-end line, far end -200 ppm: e = t_s - t_b - 33.97 within -2.744..-0.416 cycles over 24 triggers, bounds -0.800..+0.400, first trigger 1620 bits after the core reset, t_b drifted +8.277 cycles
   TRACKING front-end line, far end +200 ppm: e = t_s - t_b - 33.97 within -0.299..+1.725 cycles over 24 triggers, bounds -0.050..+0.800, first trigger 1621 bits after the core reset, t_b drifted -8.280 cycles
   TRACKING front-end line, far end 0 ppm: loop held after a restart at -16.5..-16.1 ppm, bound 0 +- 20 ppm

Sign-off's lock, design and bench checks on the ECO's configuration, after
``make eco1-src`` with this testbench, fail on ``test=latency_sweep``
alone:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   FAIL  bench        15 of 16 items passed, 139 s
           fail run/test=latency_sweep: BENCH FAIL: 1 of 772 checks failed in run latency_sweep
           note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow

Coverage, mutants and gate simulation were not run on release 1.2.

Release 1.3
-----------

Release 1.3 keeps release 1.2's function and its testbench, and adds the
clock gates of the specification's section Clock gates. The testbench and
the cases in the tree are those of release 1.2. Every run passes but
``test=latency_sweep``, which fails as it did in release 1.2. The gates
are checked as follows.

* Gates that never open. ``make gate-faults`` plants, in a copy of the
  project, each gate with its enable tied low, and the history banks'
  write gate without the edge after a write (``scripts/gate_faults.py``
  writes the patches into ``tests/faults``). Each must turn a passing item
  into a failing one. The testbench catches all 19 gates that never open.
  It does not catch the missing edge after a write, because the canceller
  never reads the word last written before its next write, so that fault
  changes no output of the block; the bank wrapper's own test
  (``make bank-check``) catches it.
* Gates that never close. A gate held open gives its registers the free
  clock, and every register keeps its own load condition, so the design
  is then release 1.2's. The equivalence run below shows this for all
  gates at once, with each gate read as an enable.
* Equivalence with release 1.2. eqcheck compares release 1.2's RTL
  (``fbe85d0``) with release 1.3's synthesized netlist, registers paired
  by their behaviour and clock gates read as their function. The history
  banks' write clocks differ by design, so a copy of the netlist with the
  three banks' ``clk0`` on ``clk_core`` is compared.
* Bank wrapper. ``make bank-check`` writes a bank through the gated write
  port as the history banks are written, resets it right after a write,
  and reads back every written word in four states. Before review finding
  S20 it failed on the reads after that reset.
* Scan. ``make scan-sim`` flushes all eight chains, every flop among them,
  through the gates, which ``scan_en`` opens.
* Side by side. The review of the gates ran release 1.2's RTL beside the
  gated RTL on the testbench's runs and on random traffic and resets, and
  found no difference after the first reset (design review, S20 to S23).

Results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make gate-faults`` at ``cba2acd``
     - ``PASS  faults  20 of 20 items passed, 1558 s``: each of the 19
       gates that never open was caught by a run, 18 first by
       ``test=workload`` and the settings gate by ``test=reset_core``, and
       the missing edge after a write failed ``make bank-check``
   * - the latch copy's condition stuck at 1, added after that run
     - ``make regs-check`` fails with ``REGS FAIL: 6 of 12 latch copies
       wrong``; not yet run through ``make gate-faults``
   * - eqcheck against release 1.2's RTL, 3,600 s on six threads (the
       job that ``make eqcheck-release`` writes)
     - ``INCONCLUSIVE``: no difference, and one compare point, the data of
       ``u_timing.early_c1[15]``, not decided. Its RTL is release 1.2's,
       behind a new gate, and the proof of the synthesized netlist against
       release 1.3's own RTL is ``EQUIVALENT``
   * - ``make eqcheck-release SYNTH_THREADS=4``, 3,600 s on four threads
       beside the release run
     - ``INCONCLUSIVE``: no difference, and 17 compare points of the same
       coefficient registers not decided (``u_timing.partial_c2[12]`` on)
   * - sign-off's coverage and mutants on a copy without
       ``test=latency_sweep``
     - lines 97.9%, branches 95.5%; mutants 30 of 30, and 18 of 20 in
       control logic

The two surviving control mutants are the framer's byte count never
reset, which ``make mutant-proof`` shows changes no output, and the latch
copy's condition stuck at 1. The testbench takes its ratio from two copies
far apart, which a copy taken at the command rather than at the end of
phase 15 still gives, so ``make regs-check`` gives the latch command at
many phases and requires every copy of the cycle count to leave one
remainder by 16.

Release 1.4: register-file derivative
-------------------------------------

``bcr_rf`` has ``bcr``'s function and the same testbench, cases and open
runs. Its register file is checked against the macro wrapper as follows.

* Register file against the macro. ``make regfile-check``
  (``tests/regfile/bcr_register_file_tb.sv``) runs the register file
  (``bcr_register_file``) and the macro wrapper with the kit macro's model
  side by side on the same inputs, for both write clocks. Traffic is
  directed and random: every address and every byte mask written and read,
  reads of the word written one and two edges before, reads before any
  write, long random runs, and resets in the middle of a write cycle (the
  clock high or low before the write's edge, and 2 ns after it), with
  ``write_enable`` and ``read_enable`` dropped with the reset as the
  canceller's own registers drop them. The read data of both are compared
  in four states 1 ns before every edge after a read. A read and a write
  of one address at one edge, which the macro's model reads as unknown and
  the design never makes, are left out. The words held between reads are
  compared too until that word is written again. A run that compares
  fewer than 4,000 reads of known data for either write clock, or misses
  any word, mask, read distance, read before a write or reset, fails.
* Faults of the storage. The word gates are the register file's only
  write enables (design review D1), and the registered read address sets
  its cycle behaviour (D2). ``scripts/gate_faults.py`` writes three faults
  into ``tests/faults``: the read multiplexer driven straight from the
  read address, and word 3's gate stuck open and stuck closed. Each is in
  the gate-fault configuration with ``make regfile-check`` as its test.
* Address range. The register file keeps bits 3:0 of each address, so two
  assertions in ``bcr_register_file`` require bits 7:4 to be zero at every
  edge where ``write_enable`` or ``read_enable`` is high. Synthesis drops
  them. They are checked in ``make regfile-check``, in ``make xcheck`` on
  ``bcr_rf`` and in every testbench run on ``bcr_rf``. A second pass
  of ``make regfile-check`` runs its test with ``+planted_address``, which
  drives an enabled write of word 18 and an enabled read of word 37 and
  compares nothing. That pass must end with exit 1 and both assertions'
  messages.
* Function. The testbench runs on ``bcr_rf`` as on ``bcr``, and sign-off's
  equivalence, coverage, mutants and gate simulation are judged on it as
  on ``bcr``. While ``test=latency_sweep`` fails, coverage, mutants and
  gate simulation are taken on a copy without that run.
* Scan. ``make scan-sim`` on ``bcr_rf``'s database flushes all eight
  chains, the 4,608 storage flops among them, through the word gates.

Results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make regfile-check``
     - ``REGFILE PASS 37432 reads compared, 19262 held words, 16 words,
       16 masks, both write clocks``; seeds 2, 3, 17 and 12345 pass with
       37,366 to 37,994 reads
   * - read multiplexer on the unregistered address
     - ``REGFILE FAIL 52268 mismatches of 56694``
   * - word 3's gate stuck open
     - ``REGFILE FAIL 3524 mismatches of 56694``
   * - word 3's gate stuck closed
     - ``REGFILE FAIL 3534 mismatches of 56694``
   * - planted addresses (``+planted_address``)
     - ``REGFILE ADDRESS write of word 18, above word 15`` and ``REGFILE
       ADDRESS read of word 37, above word 15``, exit 1
   * - the same on a copy without the assertions
     - ``regfile-check: FAIL, the planted addresses were not flagged
       (exit 0)``

With the assertions in place, the testbench's runs on ``bcr_rf`` give the
same logs as before, ``test=latency_sweep`` failing as listed, and ``make
xcheck LEVEL=bcr_rf`` passes both its runs.

The faults were first run by hand on copies of the project. ``make
gate-faults`` on the release commit ``9660f5e``, on four threads beside
the release run, then gave ``PASS  faults  24 of 24 items passed, 1389
s``: the 19 gates that never open, the write port's missing edge after a
write, the latch copy's condition stuck at 1 (``make regs-check``) and the
register file's three faults (``make regfile-check``) each turned a
passing item into a failing one.

Sign-off's coverage and mutants on ``bcr_rf``, on a copy of the tree at
``9660f5e`` whose run list leaves out ``test=latency_sweep``
(``signoff run signoff/bcr_rf.toml --only design,bench,coverage,mutants``,
three threads, 1,052 s):

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - ``bcr_rf``, eleven runs
     - ``bcr``, release 1.3
   * - lines
     - 90%
     - 97.9% (1,198 of 1,224)
     - 97.9%
   * - branches
     - 90%
     - 95.5% (515 of 539)
     - 95.5%
   * - mutants, all modules
     - 85%
     - 30 of 30 caught, one proved equivalent
     - 30 of 30
   * - mutants, control logic
     - 70%
     - 18 of 20 caught, one proved equivalent
     - 18 of 20

Two of the mutants fell in the register file and were caught by
``test=impulse``: a stored bit inverted at the read multiplexer, and a
word gate's enable stuck at 1 (D1's gate stuck open). The two survivors
are ``bcr``'s: the framer's byte count never reset, which ``make
mutant-proof`` shows changes no output, and the latch copy's condition
stuck at 1, which ``make regs-check`` catches.

Gate simulation of ``bcr_rf`` takes about three times as long as
``bcr``'s on the final netlist: ``test=tracking`` 52 min, ``test=front_end``
45 min. With the time-outs of ``patience = 2`` three final-netlist runs
found no verdict in the release run. With ``patience = 4`` on the
release's netlists sign-off gave ``OPEN  gatesim  22 of 24 items passed``,
only ``test=latency_sweep`` failing as at RTL, and on the copy without that
run ``PASS  gatesim  22 of 22 items passed`` (run record
``2026-12-21-release-1-4``).

100 MHz grade: the testbench's time base
----------------------------------------

The testbench takes the core period from ``+period_ns``, which sign-off
sets from the level's design file. Every time of the far end, the front
end and the core-side drive and reset instants is a product of that
period, exact at 12.5 ns:

.. list-table::
   :header-rows: 1

   * - constant
     - at 12.5 ns
     - from the period
   * - far end's bit
     - 400 ns
     - 32 periods
   * - front end's -3 dB corner
     - 1.0 MHz
     - 1 / (80 periods)
   * - front end's delay at DC
     - 430.25 ns
     - 1721/50 periods (34.42 cycles)
   * - front end's delay spread, checked up to
     - 3.0 ns, 1.25 MHz
     - 6/25 period, 1 / (64 periods)
   * - front end's stop band
     - 2.5 MHz
     - 1 / (32 periods)
   * - core-side drive after an edge
     - 2.0 ns
     - 4/25 period
   * - core reset instants and holds
     - 21.7 to 1,013.3 ns
     - N/125 periods

The register port's times stay in ns, because ``clk_reg`` is 25 MHz at
every level, and so do the watchdogs. The testbench's ``clk_reg`` runs at
40.126 ns, within sign-off's 1% of 40 ns, so that its edges walk across
``clk_core``'s phases: 0.126 ns a ``clk_reg`` cycle at 10 ns, and 0.63 ns
every five edges at 12.5 ns.

At 12.5 ns the derived constants left every log of the twelve runs at
``bcr`` and ``bcr_rf`` as it was, but for the source line number in the
simulator's message that closes ``test=latency_sweep``. With ``clk_reg`` off
the whole ratio every run keeps its verdict at both levels, with a few
latched counts moved by one sample (run record ``2026-12-21-grade-trial``).

On ``bcr_rf100``'s design file at 10 ns every run passes as at 80 MHz but
``test=latency_sweep``, which fails as at 80 MHz with the same five counts,
141 (19 triggers), 142 (55), 143 (44), 144 (59) and 145 (15).
``test=workload`` prints ``FIGURE cycles_per_sample 16``, and
``test=front_end`` gives 178 for every trigger of its ruled 0 ppm rows.

Tap requests after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=collisions`` polls ``TAP_CTRL`` across pass 4 for a canceller tap
read and a tap write raised right after a core reset. The read is raised
during the reset and held, so its first poll follows one transfer. The
write needs ``TAP_DATA`` written after the reset, then the ``TAP_CTRL``
write, then the poll. A transfer takes ten ``clk_reg`` cycles (400 ns), and
the first acknowledge after a core reset rises five ``clk_reg`` edges after
the core's own release, so the third request rises at least 81 core cycles
after the release at 10 ns. The precondition needs a poll raised by cycle
77, because pass 0 starts two cycles after the release and a poll counts
as early only when its request rises at least four cycles before pass 5.
No release instant helps. Over a whole ``clk_reg`` period of release
instants, in steps of 4 ns, the first poll rose 82 to 85 cycles after the
release.

The testbench therefore asserts the register reset for one ``clk_reg``
cycle, 8 core cycles after the core reset's release. The core has then
carried out the held ``TAP_DATA`` write (cycle 7), which the interface
then keeps whole, and its acknowledge has not risen (cycle 14 at the
earliest).
The ``TAP_CTRL`` write is the first transfer acknowledged after both
resets, and the request still waits for the ready flag of pass 4. The
read keeps its sequence, and every check of the run is as it was. Each
poll loop now notes its polls:

.. list-table::
   :header-rows: 1

   * - request
     - 12.5 ns, BUSY / clear
     - 10 ns, BUSY / clear
   * - write of canceller tap 77
     - pass 3 / pass 5
     - pass 3 / pass 6
   * - read of canceller tap 77
     - passes 2 and 4 / pass 6
     - pass 2 / pass 5

At 12.5 ns every run at ``bcr`` and ``bcr_rf`` keeps its verdict and its
check count (``test=collisions`` 398). Only the log of ``test=collisions``
changes, by the two notes and by times 200.6 ns earlier from the write on.
At 10 ns ``test=collisions`` passes with 397 checks, one poll fewer than at
12.5 ns in the read.

Differences between 10 ns and 12.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two figures that no check rules on differ between the grades:

.. list-table::
   :header-rows: 1

   * - figure
     - 12.5 ns
     - 10 ns
   * - ``CODE_ERRORS`` after the cut bursts of ``test=frame_port``
     - 0
     - 2
   * - count of the ``0 ppm restart held`` row of ``test=front_end``
     - 178
     - 177

Both follow register reads on the 25 MHz port, not writes, made just
before a core reset. Their time does not scale with the core clock, so
the reset is released at another point of the far end's bit, and the
ADC samples the line at another phase. We traced both in a copy of the
testbench with probes inside the design, which is not committed, and moved
the reset by hand so that ``clk_adc`` met the far end's bits as at the
other grade.

* ``test=frame_port``. One ``STATUS`` read of about 400 ns (32 core cycles
  at 12.5 ns, 40 at 10 ns) precedes the core reset in the middle of a long
  frame. The first ``clk_adc`` edge after it then lies 30.5 cycles before a
  bit middle at 12.5 ns and 21.5 cycles at 10 ns. The loop locks with the
  interpolator's fraction near 0.80 and 0.37 of a sample, and on this line,
  which is not band-limited, the burst detector's level in a burst is about
  465 and 530. Once the line falls silent the level needs about
  16 ln(LVL / 256) bits to drop below the threshold, and with the pipeline
  ``burst`` falls 11 to 12 bits after the last bit at 12.5 ns and 14 bits
  after it at 10 ns. At 10 ns the code group that holds the 1 or 2 stray
  bits of two cut bursts is decoded before ``burst`` falls, and each counts
  one code error while aligned. Moved by 112.5 ns, the reset gives 2 code
  errors at 12.5 ns. Moved by 230 ns at 10 ns it gives 1, and 0 with the
  line's noise turned off, as at 12.5 ns, so the noise decides that one
  group.
* ``test=front_end``. The six counter reads after the ``0 ppm restart`` row
  take 6.0 bits at 12.5 ns and 7.5 bits at 10 ns, so the second cut
  acquisition asserts its core reset half a bit (15 cycles) later against
  the far end at 10 ns. ``cut_acquisition`` sets the far end's phase within
  a core cycle, not within the bit. That acquisition is still running when
  its burst ends, and the loop stops with the NCO fraction at 0.372 of a
  sample at 12.5 ns and 0.218 at 10 ns. The held row then runs with
  ``CTRL.TR_ENABLE`` low at that instant and counts 178 and 177. The
  ``CTRL`` write that clears ``TR_ENABLE`` comes after ``burst`` has
  fallen, with the integrator at zero, and does not move the NCO. Delaying
  the second cut's reset by 17 cycles at 12.5 ns gives 177, and by 15
  cycles at 10 ns gives 178.

Neither is a fault of the design. At the same far-end phase and with the
same noise both grades give the same figures, so the difference comes from
the test's timing. The code errors are counted as the specification
defines ``CODE_ERRORS``, for groups decoded while aligned and before the
end of the burst, and the cut burst without stray bits gives none at
either phase. The held row
runs with the loop turned off, so its count follows where the loop
stopped and has no rule. Its ruled neighbour, the ``0 ppm restart`` row,
gives 178 at both grades.
