Samarskite-BCR verification plan
=================================

The block is verified by one self-checking top-level testbench (``tb/``),
written from the specification and the interface document, against a
bit-exact reference model (``model/``) in Python. The model generates the
stimulus and the expected results of each case into ``tests/cases/``, and the
generated files are committed with the generator. The testbench runs in
Verilator and in the simulator, with a watchdog, at most twelve runs under
40 s together, each ending ``BENCH PASS``.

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
  The testbench changes ``adc_data`` 50 ns after each rising edge of the
  ``clk_adc`` port, so the value for sample ``m`` is driven from 50 ns after
  the edge of pass ``m - 1``. After the case's last sample, ``adc_data`` is
  0x200 (mid-scale).
* After a core reset in mid-traffic, the streams pause with ``clk_adc`` and
  go on from where they stopped, so the far end keeps its phase against
  ``clk_adc``. The time reference restarts at the next first edge.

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

A case freezes the canceller by ending its forward stream: with every
reference sample zero, ``sgn(x)`` is zero and no tap changes two passes
after the last non-zero sample has left the 192-tap window. The equalizer
freezes at the end of the last burst, since it adapts only in a burst. The
testbench reads the taps back through ``TAP_CTRL`` and ``TAP_DATA`` after
both have frozen and compares them bit for bit.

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
       count every time
     - requirement 6
   * - ``test=ppm_fast``, ``test=ppm_slow``
     - far end at +200 and -200 ppm, bursts longer than 1 ms, every frame
       and the trigger latency checked
     - R3
   * - ``test=idle``
     - silence and noise with no frame and no trigger, then alignment loss
       and recovery within a burst. A line built by the testbench itself
       then covers the D.x.7 alternate codes, disparity errors, the
       ``ALIGN_N`` and ``LOSS_N`` counts at several values, and frames cut
       by errors.
     - R5
   * - ``test=collisions``
     - tap access while adapting, latch while counting, back-pressure with a
       full FIFO, saturation of each filter
     - interface collisions

A short four-state run in the simulator shows that no control output is
unknown after reset (R6).
