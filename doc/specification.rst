Samarskite-BCR specification
============================

Samarskite-BCR is the back-channel receiver of the camera serializer. The
serializer drives 3.2 Gb/s forward data onto the coax, and the far end sends
bursts of 8b/10b code groups back at 2.5 Mb/s on the same wire. The block
cancels the echo of its own forward data from the ADC samples, recovers the
far end's symbol timing, equalizes, slices, aligns and decodes the bursts, and
delivers frames and frame-sync triggers to the chip. It is one flat block
(``bcr``) in sky130hd, clocked at 80 MHz, with nine SRAM banks. The
register-file derivative ``bcr_rf`` keeps that clock and holds the banks'
words in standard cells. The 100 MHz grade ``bcr_rf100`` is ``bcr_rf``'s RTL
on a 10 ns clock, for the serializer's 4.0 Gb/s grade, whose far end sends
at 3.125 Mb/s.

This document is the plan as specified for implementation. The ports and the
register map are in the interface document (doc/interface.rst). Where this
document and the customer's requirements differ in wording, the requirements
win and this document says how it reads them.

Data flow
---------

.. code-block:: text

   fwd_word --> replica --> x(p) --+
                                   v
   adc_data --> ADC capture --> a(p) --> echo canceller --> e(p)
                                                            |
                 timing recovery (Farrow, Gardner, PI, NCO) <+
                                   |
                      equalizer (FFE 8, DFE 12, slicer)
                                   |
                      burst framer --> frm_*, trig_fsync

All arithmetic is two's complement unless stated. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity), ``sat_n(v)`` clamps ``v`` to
the range of an ``n``-bit signed number, and ``sgn(v)`` is -1, 0 or +1.

Time base
---------

A 4-bit ``phase`` counter runs on ``clk_core``. It is cleared by the core
reset and counts 0 to 15 freely after it. Sixteen cycles with phases 0 to 15
form a pass. Pass 0 is the first pass after the core reset is released, and
``p`` numbers the passes from there.

"The value sampled in phase j" means the value on an input at the rising edge
that ends the cycle in which ``phase`` equals ``j``.

The echo canceller produces one cancelled sample ``e(p)`` per pass, so the
throughput is exactly 16 cycles per sample. The forward path accepts one word
in every cycle.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - relation
   * - ``clk_core``
     - port, serializer PLL at line rate / 40
     - 80 MHz (12.5 ns), 100 MHz (10.0 ns) in ``bcr_rf100``
     - master
   * - ``clk_adc``
     - divide-by-16 register and clock mux in ``bcr_clocks``
     - 5 MHz (200 ns), 6.25 MHz (160 ns) in ``bcr_rf100``
     - synchronous to ``clk_core``, timed both ways
   * - ``clk_adc_out``
     - the ``clk_adc`` output port
     - 5 MHz, 6.25 MHz in ``bcr_rf100``
     - forwarded copy of ``clk_adc`` for the ADC
   * - ``clk_reg``
     - port, control block
     - 25 MHz (40 ns)
     - asynchronous

The divider has its own 4-bit count, cleared with ``phase`` and stepping
with it. Its bit 3 is the divider register, so ``clk_adc`` rises at the
``clk_core`` edge that starts phase 8 of every pass and falls at the edge
that starts phase 0. A ``sky130_fd_sc_hd__mux2`` cell selects ``clk_core``
in place of the divided clock when ``test_mode`` is 1. The generated clock
``clk_adc`` is declared on the mux output, and ``clk_adc_out`` on the port.

ADC clock insertion
~~~~~~~~~~~~~~~~~~~

``clk_adc`` is timed from the ``clk_core`` port through the divider register,
so its insertion is the divider's own clock arrival plus the path from that
register through the mux to the ``clk_adc`` registers. The limit is 4.0 ns at
every corner. The slow corner binds, and we aim at 3.8 ns there so that a
change in routing does not undo it. The budget at ss, without derates:

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - what sets it
   * - ``clk_core`` port to the divider's clock pin
     - 2.1 ns
     - the early edge of the ``clk_core`` window, since the divider counts
       as a ``clk_core`` sink
   * - divider clock to output
     - 0.8 ns
     - ``sdfrtp_1`` with about 20 fF (mux input, count feedback, scan path)
   * - clock mux
     - 0.45 ns
     - ``mux2_8`` driving three leaf buffers and the port's buffer, about
       55 fF
   * - leaf buffer and its wire
     - 0.35 ns
     - one ``clkbuf_16`` for each third of the registers, about 70 fF
   * - total
     - 3.7 ns
     - 0.1 ns under the aim

The ``clk_core`` sinks span about 1.95 to 2.5 ns at ss, so the divider may
come no earlier than about 1.95 ns before it leaves the 0.6 ns skew window.
The other three rows are set by the kit's cells at ss. A larger flop does not
help, because ``sdfrtp_4`` switches more slowly than ``sdfrtp_1`` at this
load (0.88 against 0.80 ns at 16 fF), and a tree of several levels behind the
mux took 0.8 ns on its own. The layout therefore keeps the path short:

* the divider register and the mux stand side by side in the south channel
  above the ADC pins, and the divider's tap buffer stands among the divider
  registers, fed from the south channel tap,
* the 57 ``clk_adc`` registers are fixed in five rows right above them, in
  three groups of 19, each under one ``clkbuf_16`` that the mux drives,
* the ``clk_adc`` port has its own ``clkbuf_4`` on the mux output, shared
  with no register.

The ``clk_adc`` sinks then trail the mean of ``clk_core`` by about 1.4 ns at
ss and 0.45 ns at ff. Paths from the core into the ``clk_adc`` domain and the
chain hops between the two trees are hold-critical at ff for that reason.

Resets
~~~~~~

``rst_core_n`` resets the ``clk_core`` and ``clk_adc`` domains and
``rst_reg_n`` the ``clk_reg`` domain. Each is asserted asynchronously and
released through a two-flop synchronizer of its own domain. The ``clk_adc``
domain releases through its own two-flop synchronizer, fed by the core's
synchronized reset. With ``test_mode`` at 1 the synchronizers are bypassed
and the port reset drives each domain directly.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - event
     - ``clk_core`` and ``clk_adc`` domains
     - ``clk_reg`` domain and register port
   * - ``rst_core_n`` low
     - every register returns to its reset value, ``clk_adc`` stops low,
       settings return to their defaults, counters clear, the frame FIFO
       empties, ``frm_valid`` and ``trig_fsync`` go low at once
     - ``reg_ack`` falls at the next ``clk_reg`` edge that sees the core's
       reset through its two-flop synchronizer, and stays low until the
       core's release has been synchronized into ``clk_reg``. An open request
       is held and carried out after the core reset ends.
   * - ``rst_reg_n`` low
     - keeps running with its settings. The core's request synchronizer is
       cleared synchronously once the register reset has passed two
       ``clk_core`` flops. A request whose edge reached the core before that
       is carried out whole.
     - ``reg_ack`` low, ``reg_rdata`` zero, the handshake returns to idle

The crossing of each reset into the other domain is a synchronized level
(the domain's own stretched reset, through two flops of the other domain)
used as a synchronous clear. No reset clears a register of the other domain
asynchronously. The captured address and write data of the register port are
not reset, so a write that the core has already started always sees stable
data, and a write is carried out whole or not at all.

After the core reset ends, the echo canceller zeroes its banks for two passes
(see below), so no output is driven from unknown bank contents.

Modes
~~~~~

``func`` is the functional mode with ``test_mode`` and ``scan_en`` at 0.
``shift`` runs ``clk_core`` and ``clk_reg`` at 20 MHz from their ports, in
phase, with ``scan_en`` and ``test_mode`` at 1. Eight scan chains are
stitched after placement by location, balanced to within one flop. A
``sky130_fd_sc_hd__dlxtn`` lock-up latch sits at every hop between the
``clk_core``, ``clk_adc`` and ``clk_reg`` trees. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells with ``SCE`` on ``scan_en``. Each
``scan_out`` bit is the chain's last flop ANDed with ``scan_en``.

Clock gates
~~~~~~~~~~~

Registers that load on few cycles run on a clock gated by their own load
condition. Each gate is a ``bcr_clock_gate``, which latches its enable
while the clock is low and passes the next rising edge. The enable holds
the load conditions of the registers behind the gate, and for some gates
a little more, computed in the cycle before the edge at which they load.
Every register keeps its own load condition as well. A gate therefore
passes every edge at which one of its registers loads, and a gate that
stays open changes nothing. Registers with an asynchronous reset take it
whatever their gate does. The step gate is open throughout a core reset,
since ``phase_zero`` is set there, so the lanes' step registers, which have
no reset, load in reset as before. In ``shift``, ``scan_en`` opens every
gate.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_timing.u_clock_gate``
     - the rest of timing recovery
     - sample shift, partial sums, slots, strobe release, loop cycles
   * - ``u_timing.u_sample_clock_gate``
     - sample line ``r[-1..3]`` and coefficients ``c1..c3`` (164)
     - ``sample_take``
   * - ``u_timing.u_partial_clock_gate``
     - early and partial coefficients (168)
     - ``partial_load`` or ``partial_add``
   * - ``u_timing.u_loop_clock_gate``
     - detector output, loop output, integrator (73)
     - the loop's cycles 2 to 4
   * - ``u_eq.u_clock_gate``
     - the rest of the equalizer
     - an interpolant, a decision, an update or a tap access in flight
   * - ``u_eq.u_line_clock_gate``
     - interpolant line (128)
     - ``interp_valid``
   * - ``u_eq.u_ffe_clock_gate``, ``u_eq.u_dfe_clock_gate``
     - FFE taps (128), DFE taps (192)
     - an update or a register write of that filter's tap
   * - ``u_framer.u_clock_gate``
     - the framer but its FIFO
     - ``bit_valid`` and the three cycles after it
   * - ``u_framer.u_fifo.u_entry_clock_gate``
     - FIFO entries (544)
     - a push
   * - ``u_ec.u_step_clock_gate``
     - every lane's step and update enable (216)
     - cycle 0 of a pass
   * - ``u_ec.u_sum_clock_gate``, ``u_ec.u_tree_clock_gate``
     - first adder level (174), the other levels and the echo sum (173)
     - cycle 2, cycles 3 to 5
   * - ``u_ec.g_history[h].u_bank.g_gated.u_clock_gate``
     - history bank ``h``'s write port (``clk0``)
     - a write, and the cycle after it
   * - ``u_regs.u_read_clock_gate``, ``u_regs.u_settings_clock_gate``
     - read data (32), settings (90)
     - an access, a write access
   * - ``u_regs.u_tap_clock_gate``
     - tap access (48)
     - a tap command, a request waiting or served, a request strobe
   * - ``u_regs.u_counter_clock_gate``
     - event and sample counters and the last error (240)
     - a sample or an event
   * - ``u_regs.u_latch_clock_gate``
     - latch command and copies (65)
     - a latch command, or the copy at the end of phase 15

A bank's write port keeps the chip select of its last clock edge. Its
clock therefore passes the edge after each write, and every edge in a
reset, so that the port is deselected again. With the clock stopped
right after a write, or before the first write after power-up, the port
would still look selected, and the macro's model gives an unknown read
whenever port 1 reads that address. The canceller never reads the word
last written before its next write, but a reset can fall between them,
and the bank wrapper's own test reads it so. The cycle count, the lanes, the
replica, the ADC capture and the coefficient banks run on the free clock,
since they load on most cycles.

Replica front end (``bcr_replica``)
-----------------------------------

Each forward word ``fwd_word[39:0]`` is 40 line bits. A bit of 1 counts as
+1 and a bit of 0 as -1, so the word level is::

   s = 2 * popcount(fwd_word) - 40          (-40 .. 40)

A word sampled with ``fwd_valid`` at 0 has ``s = 0``.

A second-order CIC filter decimates the word levels by 16. Its two
integrators run once a word, and its two combs once a pass, all in 16-bit
wrapping arithmetic::

   I1 <= I1 + s
   I2 <= I2 + I1
   at the decimation point:  C1 = I2 - I2_prev,  C2 = C1 - C1_prev

The integrators and comb delays reset to zero. The decimated value for pass
``p`` covers exactly the 16 words sampled in phases 0 to 15 of pass ``p - 2``
(``I2`` is taken after the word of phase 15 has entered both integrators).
The reference sample is::

   x(p) = sat_8(4 * C2)

Scale. The filter's gain is 16 x 16 = 256 and its output is the sum over
16 consecutive windows of 16 word levels. An 8b/10b stream keeps its running
disparity at +1 or -1 at every code-group boundary, and a 40-bit word holds
four code groups, so any window of 16 words sums to -2, 0 or +2. C2 is then
within -32 and +32, and the factor 4 uses the 8-bit range fully. Only
C2 = +32 saturates (to 127). Forward data that is not 8b/10b coded can
saturate in either direction. Every word level is even, so ``x(p)`` is a
multiple of 8 unless it saturates at 127.

``x(0)`` and ``x(1)`` would cover words from before the reset release. The
zeroing passes write zero where they would go, so the history holds ``x(n)``
from ``n = 2`` on, and earlier samples count as zero.

Because x(p) uses words from pass ``p - 2``, the replica has a whole pass to
produce it. It must be in the canceller's new-sample register before phase 0
of pass ``p``.

ADC capture (``bcr_adc``)
-------------------------

``adc_data[9:0]`` is offset binary. It is sampled by ``clk_adc`` at its rising
edge, which falls at phase 8 of each pass (the data changes 10 to 90 ns after
the ADC pin's rising edge, so it is stable there). ADC sample ``m`` is the
value sampled at the ``clk_adc`` rising edge during pass ``m``.

Input condition. The chip's analogue front end must band-limit the whole
ADC input (echo, far end and noise) ahead of the ADC. At 5 MS/s and two
samples a bit, the line's energy above 2.5 MHz folds back and moves the
recovered phase with the far end's phase against the samples, and the
trigger count then depends on that phase. The front end's group delay must
also be flat over the upstream band, because the line's pulse has
postcursors, and a delay that varies with frequency moves the loop's lock
point with the data pattern (K28.5 runs against frame data). The reference
front end is a 6th-order Bessel low-pass with its -3 dB point at 1.0 MHz::

   H(s) = 10395 / (q^6 + 21 q^5 + 210 q^4 + 1260 q^3 + 4725 q^2 + 10395 q + 10395),
   q = s / w0,  w0 = 2 pi * 1.0 MHz / 2.7034

.. list-table::
   :header-rows: 1

   * - figure
     - required
     - reference front end
   * - -3 dB point
     - 0.95 to 1.05 MHz
     - 1.0 MHz
   * - attenuation at 2.5 MHz
     - 20.5 dB or more
     - 22.5 dB
   * - group-delay variation, DC to 1.25 MHz
     - 3 ns or less
     - 2.9 ns (430 ns at DC)

In the model a 4th-order Bessel at 1.0 MHz (23 ns of group-delay
variation) moved the lock point by 0.4 cycle between K28.5 runs and frame
data and left two counts, and a 5th-order one (9 ns) and 6th-order ones at
0.9 and 1.1 MHz left none or too little margin. The trigger figures below
hold behind the reference front end, and its group delay is part of the
count from the bit as sent. The replica's decimated echo reference already
presumes an echo band-limited to the sample rate.

These figures are those of the 80 MHz levels. In the 100 MHz grade every
frequency of the condition is 1.25 times higher and every time 1.25 times
shorter (100 MHz grade, ADC front end).

The offset removal works in the ``clk_adc`` domain, one step per ``clk_adc``
edge::

   v     = {~adc[9], adc[8:0]}                    signed, -512 .. 511
   y(m)  = sat_12(4*v(m) - (acc >>> K))           (offset enabled)
   acc  <= acc + y(m)                             28-bit wrapping, reset 0
   y(m)  = 4*v(m), acc held at 0                  (offset disabled)

``K`` is ``ADC_CFG.LEAK`` (0 to 15, default 10). The register for ``y`` is
loaded at the ``clk_adc`` edge that follows the capture edge, so ``y(m)`` is
valid from phase 8 of pass ``m + 1``.

The core copies ``y`` into its own register at the edge that starts phase 12
of every pass. The aligned ADC sample of pass ``p`` is that copy::

   a(p) = y(p - 1)

The ``clk_adc`` domain leaves reset at its edge of pass 1, after its own
two-flop synchronizer, so ADC samples 0 and 1 after every core reset are not
captured. The input register holds mid-scale (``v = 0``) until sample 2, so
``a(0)`` to ``a(2)`` are 0 and the accumulator starts with sample 2.

``ADC_CFG`` crosses from ``clk_core`` into ``clk_adc`` as a quasi-static
setting. The core copies it into a register at the edge that ends phase 0, so
a change never launches at the edge that starts phase 8, where ``clk_adc``
samples it. The ``clk_adc`` domain registers the setting again at its next
edge, so the only paths from ``clk_core`` are single wires, and a sample
sees a new setting from the following edge on.

Echo canceller (``bcr_ec``, ``bcr_ec_lane``)
--------------------------------------------

Arithmetic
~~~~~~~~~~

The canceller holds 192 taps ``w_k`` (16-bit signed) and the reference
history ``x(n)`` (8-bit signed). For pass ``p``::

   S(p)  = sum over k = 0..191 of  w_k(p) * x(p - k)       exact, 32-bit
   y(p)  = (S(p) + 2048) >>> 12                            echo estimate
   e(p)  = sat_16(a(p) - y(p))                             cancelled sample

The update in pass ``p``, once the canceller is ready and adaptation is
enabled (``CTRL.EC_ADAPT``)::

   d      = e(p - 2) >>> MU                    MU = EC_STEP.MU, 0..15, default 3
   w_k(p + 1) = sat_16(w_k(p) + sgn(x(p - 2 - k)) * d)

so a zero reference sample leaves its tap unchanged. With adaptation off,
``w_k(p + 1) = w_k(p)``.

Stability of the update. The sign-data update converges only while the
reference's matrix E[sgn(x) x^T] has no eigenvalue with a negative real
part, and that is not assured when the forward stream repeats. In the
model, a stream that repeats every 4,096 words, as every case's forward
data do, leaves such eigenvalues on every seed tried. The residual echo
then grows by abs(Re(lambda)) / (4096 * 2^MU) a pass until the taps
saturate, and passes the echo level between 21,000 and 239,000 passes
after the core reset, depending on the seed (run record
``2026-12-21-canceller-divergence``). Noise, the offset removal, bursts and
the rounding of the update do not change this, and a larger ``MU`` only
delays it. Streams that repeat no more often than every 65,536 words
converged. Clearing ``CTRL.EC_ADAPT`` once the canceller has converged
holds the taps, and so the residual echo, for as long as the echo does not
change.

Lanes and banks
~~~~~~~~~~~~~~~

``LANES`` = 12 lanes each own 16 taps. Lane ``L`` owns taps
``k = 16L + j`` and handles tap ``j`` at phase ``j``, using sample
``x(p - 16L - j)``.

Coefficient bank ``b = L / 2`` (six banks, ``C0`` to ``C5``) holds word ``j``
as {tap of lane 2b+1, tap of lane 2b}: bits 15:0 belong to the even lane.
History bank ``h = L / 4`` (three banks, ``H0`` to ``H2``) holds one sample
per lane per word, lane ``L`` in byte ``L mod 4``.

Bank schedule, for every coefficient bank:

* Word ``j`` is read on port 1 at the rising edge that starts phase ``j``
  (its address is driven during the cycle before). The data arrives after
  the falling edge and is loaded into the lanes' tap registers at the next
  rising edge. In cycle ``j + 1`` a lane holds ``w_{16L+j}(p)``.
* In that cycle the lane adds the scaled error and drives port 0's write
  pins, which the bank registers at the following edge: word ``j`` is written
  two edges after it was read, and reads and writes never meet on one
  address. The tap register, the add and the write pins form the one-cycle
  update loop.

History banks are circular buffers of 16 words. A base address ``B(p)``
steps down by one every pass (mod 16), and the word for phase ``j`` is at
address ``(B(p) + j) mod 16``. In pass ``p`` lane ``L`` holds
``x(p - 16L - j)`` at phase ``j``, so the word at phase 15 carries every
lane's oldest sample. That word is read at phase 15 and, in cycle 0 of the
next pass, written back to the same address shifted up by one byte: byte
``b`` takes byte ``b - 1`` of the word read, byte 0 takes byte 3 of the
previous bank's word, and lane 0's byte takes the new replica sample
``x(p + 1)``. The other words keep their addresses. The new word is the
phase-0 word of pass ``p + 1``. It is taken from the write register, never
read from the bank in the cycle in which it is written, so history port 1 is
not read at phase 0.

Sign delay. Each lane shifts the sign and a non-zero bit of each sample it
uses into a 32-stage shift register of two bits. At tap ``j`` of pass ``p``
the register's output is the sign of ``x(p - 2 - 16L - j)``, because passes
never pause.

Pipeline
~~~~~~~~

Cycle numbers count from cycle 0 of pass ``p`` (phase 0) and run past 15
into the next pass.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - j + 1
     - tap and sample of phase j registered; update and write pins
   * - j + 2
     - product ``w * x`` (24 bits) registered
   * - j + 3
     - lane accumulator (28 bits) loaded (j = 0) or added to
   * - 19
     - adder tree, first level (12 lane sums to 6)
   * - 20, 21, 22
     - adder tree (6 to 3, 3 to 2, 2 to 1), 32 bits
   * - 23
     - ``e(p)`` registered (rounding, subtraction, saturation)

So ``e(p)`` is registered at cycle 23 after the start of its own pass, which
is phase 7 of pass ``p + 1``, one cycle inside the requirement of 24. Its
update reaches every tap during pass ``p + 2``.

Zeroing and the ready flag
~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks power up at random. In passes 0 and 1 after the core reset, every
coefficient word and every history word is written with zero, two cycles
after each read, as the update does. The history write in cycle 0 of pass 2
is the first normal new word (it holds ``x(2)`` in lane 0's byte and zero
elsewhere). Pass 2 is thus the first pass that reads only zeroed or valid
words, and ``e(2)`` is the first known error.

The ready flag rises at the start of pass 4. From then on the update runs
(pass 4 uses ``e(2)``) and the cancelled-sample strobe to timing recovery is
enabled. The strobe is asserted in phase 7 of pass ``p + 1`` with ``e(p)``,
so the first sample delivered is ``e(3)``. The tap registers, products,
accumulators and adder tree carry unknown values in passes 0 and 1, but none
of them reaches a tap, a counter or an output.

Tap access
~~~~~~~~~~

Taps are read and written from the register port without a bank cycle of
their own. A tap read copies ``w_k(p)`` from the lane's tap register as tap
``k`` passes. A tap write replaces the update's write data for tap ``k`` in
the next pass in which it passes, so ``w_k(p + 1)`` is the written value,
whatever the update would have written. The request is taken at the next
phase 0 and completes within that pass. ``TAP_CTRL.BUSY`` is set from the
request until the pass that served it ends.

Fast adders
~~~~~~~~~~~

The tap-update add with its saturation and the lane accumulator each close in
one cycle. They are written as plain ``+`` in the RTL, and synthesis maps them
to parallel-prefix adders. The first synthesis reports both loops against the
11.6 ns left after uncertainty and derate. In the 100 MHz grade the same
loops have 9.3 ns (Budgets).

Timing recovery (``bcr_timing``)
--------------------------------

The cancelled samples ``e(p)`` arrive once a pass. The far end sends two
samples a bit nominally (2.5 Mb/s against 5 MS/s at 80 MHz, 3.125 Mb/s
against 6.25 MS/s at 100 MHz), with its crystal up to 200 ppm off in either
direction.

Sample line. At phase 8 of every pass in which a strobe arrived, the five
registers ``r[-1], r[0], r[1], r[2], r[3]`` shift, ``r[3]`` taking ``e(p)``,
and the phase register ``D`` loses 1.0. The sample shifted out of ``r[-1]``
is ``r[-2]`` of the interpolants of that pass.

NCO. ``D`` is an unsigned fixed-point number with 2 integer and 24 fraction
bits. Each interpolant is taken at ``mu = D[23:8]`` (16 fraction bits) between
``r[0]`` and ``r[1]``, and then ``D`` gains the step ``T`` (24 fraction
bits)::

   T = 2^24 - v                v: loop output, clamped to -65536 .. 65535

An interpolant is due while ``D`` is below 1.0. There are two slots for
interpolants after each sample, and each computes at most one:

* Slot A, phases 8 to 15 of the pass in which the sample was shifted in. It
  runs if ``D`` is below 1.0 at phase 8, after the subtraction.
* Slot B, phases 0 to 7 of the next pass. It runs if ``D`` is below 1.0 at
  phase 0.

``D`` gains ``T`` at the edge that ends the slot, with the loop output ``v``
as it stood before that interpolant. With ``|v|`` below 2^16 (about
3,900 ppm) no pass ever needs more than two interpolants. A 200 ppm far end
needs two once every 5,000 passes on average, but the loop's dither crosses
the wrap back and forth, so in the model slot B ran about once every 1,500
passes at +200 ppm and once every 2,000 to 3,500 at -200 ppm. Throughput
and power figures do not rely on its rarity. ``D`` resets to 1.0, and the sample
registers to zero.

Instant and strobe. An interpolant stands for the instant ``mu`` of a sample
after the ``clk_adc`` edge that took the ADC sample in ``r[0]``, that is
``16 * mu`` cycles after that edge. ``interp_valid`` is asserted exactly 88
cycles after the last ``clk_core`` edge at or before that instant. For
slot A this is phase ``mu[15:12]`` of the next pass. Slot B only runs when
slot A left ``D`` within ``|v|`` of 1.0, so its ``mu`` is above 15/16 and
its strobe comes in phase 15. The interpolant is held until the next slot
ends. The strobe can fall in the last cycle of that slot (phase 15), which
is safe because the register loads only at the edge that closes it. Inside the unit the burst detector
and the loop work from the end of the slot, as the order below states.

Interpolator. A 6-point Farrow interpolator, cubic in ``mu``, with exact
integer arithmetic in 28-bit registers and one time-shared multiplier. The
coefficients are formed from ``r[-2]`` to ``r[3]`` with the weights below,
in units of 1/256::

   c1 = 52*r[-2] - 207*r[-1] -  29*r[0] + 258*r[1] - 110*r[2] + 36*r[3]
   c2 = -67*r[-2] + 304*r[-1] - 452*r[0] + 223*r[1] +  13*r[2] - 21*r[3]
   c3 = 15*(r[-2] - r[3]) - 97*(r[-1] - r[2]) + 225*(r[0] - r[1])
   v2 = c2 + ((mu * c3) >>> 16)
   v1 = c1 + ((mu * v2) >>> 16)
   v0 = (mu * v1) >>> 16
   y  = sat_16(r[0] + ((v0 * 256 + 32768) >>> 16))

The weights are a least-squares fit of ``exp(j 2 pi f mu)`` over ``f`` from
0 to 0.35 of the sample rate and ``mu`` from 0 to 1, with three exact
conditions: ``y`` equals ``r[0]`` at ``mu`` = 0 and ``r[1]`` at ``mu`` = 1,
and a constant line gives a constant ``y``. They are rounded to 1/256 and
still meet all three. Up to 0.25 of the sample rate the rounded weights
are in error by at most 2.3% of the amplitude, and up to 0.35 by 7.8%,
where the 4-point cubic Lagrange interpolator of release 1.0 was in error
by 11.6% and 36.6%. The largest coefficient, ``c2``, needs 27 bits for any
16-bit line, so the datapath is 28 bits wide. The terms of the five older
samples are summed in the two cycles after each shift, and the shift adds
the new sample's term, so the coefficients are ready for slot A. Each
interpolant takes at most 8 cycles. The sample line's extra sample delays every strobe by one
pass against release 1.0.

Symbol phase. Interpolants alternate between mid and on-time. The first
after the core reset is a mid interpolant, and the parity is never changed
afterwards. That fixed rule puts the on-time interpolants on the middles of
the bits after every reset, whatever the phase of ``clk_adc``.

Gardner detector and loop, at each on-time interpolant ``y_on(k)``, with the
mid interpolant ``y_mid`` between it and the previous on-time ``y_on(k-1)``::

   ted  = sat_24((y_mid * (y_on(k) - y_on(k-1))) >>> TR_CFG.TED_SHIFT)
   v    = clamp((ted >>> TR_CFG.KP) + (I >>> 8))
   I   <= sat_32(I + ((v - (I >>> 8)) >>> KS))    (I before the update in both lines)
   KS   = 0 while acquiring, else TR_CFG.KI

With this sign, ``v`` is positive for a far end that runs fast, and ``T``
shortens. The opposite sign locks the on-time interpolants onto the bit
transitions. ``y_on(k-1)`` and ``y_mid`` start at zero.

Outside a burst ``ted`` is taken as zero, so the loop holds its frequency.
With ``CTRL.TR_ENABLE`` at 0, ``ted`` is also zero.

The integrator takes the proportional step that the clamp of ``v`` let
through, not ``ted``. At the default gains ``ted`` exceeds the clamp at a
quarter to two fifths of the on-time interpolants, and an integrator of
``ted`` then settles where the clamped output averages out, far from the
far end's offset. Integrating the applied step makes the mean of ``v`` equal
``I >>> 8`` in lock, so ``I`` settles at the offset. Below the clamp and at
``KP`` = 0 the integral gain is the same as for ``ted``. At a larger ``KP``
it is lower by ``2^KP``.

Integrator acquisition (release 1.2). The loop is acquiring for the first
1,536 on-time interpolants that come in a burst with ``CTRL.TR_ENABLE`` set
after the core reset. An 11-bit count of them is cleared by the core reset,
and also, together with ``I``, at the first on-time interpolant outside a
burst once 512 of them have been counted and before the last, so that a
burst that ends late in the acquisition is followed by a new one. That
interpolant's ``v`` is still formed from ``I`` before the clear. The
burst detector drops for a moment during some pull-ins, and a restart in
the first 512 would then cost more than it gains. Once the count is complete, a later burst, a
loss of alignment or a slide leaves the tracking gain in place. While
acquiring, the integrator follows ``v`` with a time constant of 256 bits,
and the loop takes the far end's offset before the end of the first
preamble, where the first trigger can come. During the pull-in, while ``v``
sits at its clamp, ``I`` swings by up to about 1,200 ppm and is no estimate
of the frequency. Without the restart a burst cut short by a core reset left
that swing in ``I`` for the next one. With ``KI`` alone
the integrator kept most of the offset for several milliseconds after a
reset, and so did the lock point (Trigger latency). Release 1.1 has no
acquisition and uses ``KI`` from the start.

Loop figures. ``I`` converts to ppm as ``I * 10^6 / 2^32``. After the
acquisition it settles with a time constant of ``2^(KI + 8)`` bits in a
burst (8,192 bits at the default ``KI``, 3.3 ms at 2.5 Mb/s and
8,192 x 320 ns = 2.6 ms at 3.125 Mb/s) and holds its value
between bursts. At the first trigger after a reset the model's ``I`` lies
within 40 ppm of the offset at 0 and +-200 ppm, where release 1.1 left up
to 230 ppm (run record 2026-12-20-latency-acquisition). The exception is a
far end whose first bits lie within about 0.05 sample of the detector's
null, where the pull-in can hang for over 1,000 bits and the acquisition
then ends with ``I`` up to 400 ppm off (design review, S13). The recovered phase
error ``eps`` is the recovered instant of an on-time interpolant less the
middle of its bit as it reaches the ADC. Part of it depends on where the
middle of the bit lies between two samples. On a line that is not
band-limited (the reference model's cases) the pulse's energy above half
the sample rate folds back, and that part reaches 0.13 of a sample a
quarter of a sample either side of a sample, with any interpolator. Behind
the reference front end it shrinks to the interpolator's own error,
0.007 of a sample (0.1 cycle) over 16 far-end phases. While ``I`` settles,
a far-end offset adds a lag. On the cases' line, over 16 far-end phases
and three data seeds in the model, ``|eps|`` reached 0.26 of a sample at
-200 ppm, 0.23 at 0 ppm and 0.21 at +200 ppm, and the bound below leaves
margin over all three. The bounds hold for the reference model's line, and
the testbench checks them:

.. list-table::
   :header-rows: 1

   * - far-end offset
     - ``I`` after 30,000 bits in a burst
     - ``|eps|`` after the preamble
   * - -200 ppm
     - -200 +- 20 ppm
     - 0.3 of a sample
   * - 0 ppm
     - 0 +- 20 ppm
     - 0.3 of a sample
   * - +200 ppm
     - +200 +- 20 ppm
     - 0.3 of a sample

The pull-in range is not symmetric. At the default gains a far end
1,000 ppm slow loses alignment now and then in a long burst (9 times over
8 start points in 30,000 bits in the model, release 1.2), and one
2,000 ppm slow is not acquired, while one 2,000 ppm fast is, and in release
1.2 keeps alignment. Both lie outside the 200 ppm that the requirements
give.

Each on-time interpolant is handled in this order, all before the next
interpolant: the burst detector's update, then the detector and loop with the
updated ``burst``, then the equalizer with the same ``burst``.

A ``TR_CFG`` or ``EQ_CFG`` written during a burst takes effect within one
on-time interpolant. Every loop update, and every decision with its tap
update, that starts after the write uses the new value. One that is under
way at the write can use the old or the new value of each field at each of
its steps, and which it uses is free.

Burst detector, at each on-time interpolant::

   LVL <= LVL + ((|y_on| - LVL) >>> 4)                 16-bit, reset 0
   burst = LVL >= BURST_CFG.THRESHOLD

Trigger reference. Triggers are placed from a smoothed copy of the
recovered instant, because the loop's own instant moves by up to a cycle
from bit to bit with the detector's noise. Let ``X`` be the instant of an
on-time interpolant in units of the NCO (``2^24`` a sample, ``2^20`` a
cycle). Its reference ``s`` follows from the previous one by two steps of
the period that the integrator holds, and moves ``2^-5`` of the way to
``X``::

   p    = s(k-1) + 2 * (2^24 - (I >>> 8))
   s(k) = p + ((X(k) - p) >>> 5)

The unit keeps ``R = s - X`` in 26 bits instead of ``s``. Since ``X`` moves
by the steps ``T`` actually applied, the sum ``S`` of the loop outputs ``v``
of the two steps since the last on-time interpolant gives the update, at
each on-time interpolant and with ``I`` as it stood before that
interpolant's loop update::

   E     = 2 * (I >>> 8) - S - R
   R    <= clamp((E >>> 5) - E)                    -2^22 .. 2^22 - 1, reset 0
   delay = 4 + ((D[19:0] + R) >>> 20)              0 .. 8, reset 4

``D[19:0]`` is the instant's place inside its ``clk_core`` cycle, so
``delay - 4`` is the number of cycle edges between ``X`` and ``s``, within
four cycles either way. The delay is taken when the on-time interpolant's
strobe is released and holds until the next on-time strobe.

With ``I`` at the far end's offset the prediction carries no lag. While
``I`` is off by ``dI`` ppm, the reference lags by about
``2^5 * 32 * dI * 10^-6`` cycles (0.02 cycle at 20 ppm, 0.15 cycle at
150 ppm). After a core reset ``R`` is zero, so the first reference is the
instant itself, and the reference settles within about a hundred bits, well
inside the 160 code groups of the first preamble. Between bursts ``v``
equals ``I >>> 8``, ``E`` is ``-R`` and the reference drifts back onto the
instant. A gain of ``2^-6`` or ``2^-7`` was worse at 200 ppm in the model,
because the lag grows while ``I`` settles.

Equalizer (``bcr_eq``)
----------------------

The FFE has 8 taps at half-symbol spacing, fed with every interpolant. The DFE
has 12 taps on past decisions. At each on-time interpolant, with ``u[0]``
the newest interpolant and ``u[7]`` the oldest, and ``d[1..12]`` the previous
decisions (+1 or -1)::

   zf  = sat_16((sum over i of f_i * u[i]) >>> 14)     f_i: 16-bit, 1.0 = 16384
   z   = sat_16(zf - sum over i of d[i] * b_i)         b_i: 16-bit
   dec = +1 if z >= 0 else -1
   err = sat_16(z - dec * EQ_CFG.REF)
   f_i <= sat_16(f_i - sgn(u[i]) * (err >>> EQ_CFG.FFE_STEP))   (if EQ adapt)
   b_i <= sat_16(b_i + dec_i * (err >>> EQ_CFG.DFE_STEP))       (if EQ adapt)

The FFE taps reset to ``f_2 = 16384`` and zero elsewhere, the DFE taps to
zero, and the decisions to -1. The interpolant line ``u`` shifts at every
interpolant, mid and on-time, and resets to zero. The FFE sum uses one
time-shared multiplier. ``bit_valid`` is asserted exactly 16 cycles after
the ``interp_valid`` of its on-time interpolant, whatever the data.
Adaptation runs only in a burst. A decision of +1 is bit value 1, and every
decision is passed to the framer, in a burst or not.

Both updates round the scaled error toward minus infinity, as ``>>>``
does. An error smaller than the step therefore moves every tap by one LSB
when it is negative and leaves it when it is positive. On the workload's
line, where the slicer error is about 100 rms, this nearly cancels, and
the taps lie within 36 LSB (FFE) and 1.7 LSB (DFE) of LMS without
rounding. Behind the reference front end without echo the error is about
10 rms and the update is one-sided. In the model two errors in three are
then negative, the slicer input sits 4 LSB low, the FFE taps lie up to
393 LSB from LMS without rounding, and the slicer error is 10.7 rms
against 8.7, with no wrong decision and no trigger moved. Rounding toward
zero would be worse, because its dead zone of one step keeps the DFE at
zero at the default steps (run record ``2026-12-21-equalizer-shift``).

Burst framer (``bcr_framer``)
-----------------------------

Bits arrive in transmission order (``a`` first of each code group
``abcdei fghj``). They shift into a 10-bit window. A bit counter marks the
word boundary every 10 bits.

Alignment:

* HUNT. At each boundary, if the window holds K28.5 (``001111 1010`` or
  ``110000 0101``), the framer moves to CHECK with a count of 1. Otherwise it
  slides the boundary by one bit (the next boundary comes 11 bits later).
* CHECK. At each boundary, K28.5 adds one to the count, and at
  ``FRM_CFG.ALIGN_N`` (default 4) the framer is aligned. An ``ALIGN_N`` of
  0 or 1 aligns on the first K28.5. A code or disparity error returns it
  to HUNT. Other valid code groups keep the count.
* ALIGNED. Each code or disparity error adds one to an error count, and each
  K28.5 clears it. At ``FRM_CFG.LOSS_N`` (default 4) errors the framer
  returns to HUNT and counts an alignment loss. A ``LOSS_N`` of 0 acts as 1.
  The end of a burst also returns it to HUNT, without a count.

``CTRL.FRM_ENABLE`` at 0 acts as the end of a burst. The framer stays in
HUNT and gives no frames or triggers, and an open frame is closed as cut.

The decoder uses the standard 8b/10b tables with running disparity. The
running disparity is taken from each K28.5 seen in HUNT and CHECK.

A burst begins with a preamble of K28.5 code groups. The far end's bit
clock must run on between bursts, so the bits of a later burst continue the
bit grid of the burst before, moved only by the far end's offset. Timing
recovery runs on at its held frequency through the gap and stays on that
grid, and a short preamble is enough only for a burst on it. The
preamble must hold at least 32 K28.5 for a burst that starts less than
1,000 passes after a decoded one, and at least 160 for every other burst,
the first after a core reset included.

Burst format after the preamble:

.. list-table::
   :header-rows: 1

   * - code group
     - meaning
   * - K28.5
     - comma, idle between frames
   * - K27.7
     - start of frame
   * - D bytes
     - payload, 4 to 32 bytes in whole 32-bit words, then two CRC bytes
   * - K29.7
     - end of frame
   * - K28.1
     - frame-sync trigger

Payload bytes fill each 32-bit word from bits 7:0 upward. A code group in
error adds no byte to the frame and marks it bad. The CRC is
CRC-16 with polynomial 0x1021, initial value 0xFFFF, MSB first, no final
XOR, over the payload bytes, and is sent high byte first. A frame is good when
the CRC over payload and CRC bytes is zero, its payload is 1 to 8 whole
words, and no error or other K code group came between its SOF and EOF.

Frames enter the FIFO, and triggers are given, only while the framer is
aligned and a burst is present. The one exception is the zero word that
closes a frame cut by the end of a burst. Each payload word is written into
a FIFO of 16 entries with two sideband bits: ``frm_last`` on the frame's
last word and ``frm_error`` on the last word of a bad frame. The word on
``frm_data`` counts as one of the 16 until it is taken. A word is held
until the next word or the EOF arrives, so the last word can carry them. A
frame whose SOF arrives with fewer than 8 free entries is dropped whole and
counted.

Frames that break the format end as follows:

* A frame that ends without an EOF (burst end, loss of alignment, another
  K code group) is cut. It is closed by a zero word with ``frm_last`` and
  ``frm_error`` in place of the word held.
* An SOF inside an open frame cuts that frame and opens a new one.
* A frame is cut at its 35th D byte, since 32 payload bytes and the CRC
  make 34. The rest of it, EOF included, is ignored.
* An EOF before the frame's first whole word gives one zero word with
  ``frm_last`` and ``frm_error``.

Triggers. A K28.1 decoded while aligned and in a burst gives a one-cycle pulse
on ``trig_fsync``, asserted exactly ``4 + delay`` cycles after the
``bit_valid`` of the code group's last bit, with the trigger reference's
``delay`` of the on-time interpolant that decided that bit.

Trigger latency. The reference instant ``t_b`` is the middle of the last bit
of the K28.1 as the far end sent it, on the time base of the ``clk_adc``
edges: a middle that lies ``f`` of a sample after the edge that takes ADC
sample ``m`` is ``16 * f`` cycles after that edge. The delay of the coax
and of the ADC is not counted, but the front end's is. The latency is the
time from ``t_b`` to the rising edge of ``trig_fsync``, and its count is the
number of ``clk_core`` edges after ``t_b`` up to and including that edge.

A bit is decided at the next on-time interpolant, because the FFE's main tap
is ``f_2``. That interpolant's strobe comes 88 cycles after the last
``clk_core`` edge at or before its instant, ``bit_valid`` 16 cycles after
the strobe and ``trig_fsync`` ``4 + delay`` cycles after that, which is
112 cycles after the last edge at or before its reference. Let ``t_s`` be
that reference less 32 cycles, one bit. Then ``trig_fsync`` rises exactly
``K`` = 144 cycles after the last ``clk_core`` edge at or before ``t_s``.
``t_s`` lies within 0.07 cycle of the last bit's own reference, and
nothing in the count from it depends on the slot, the slide count or a
reset.

Against the far end, ``t_s = t_b + L + e``, where ``L`` is the nominal lock
point of the line and ``e`` the reference's error. The count is quantized
because ``t_s`` is asynchronous to ``clk_core``. A trigger whose nominal
instant ``t_b + L`` lies farther than the error bound from every edge has
exactly one count, the one that ``e = 0`` gives. Where ``t_b + L`` lies
within the bound of an edge, the trigger may also take the count on the
other side of that edge. In general the accepted counts run from the count
that the lowest ``e`` of the table gives to the one that the highest gives.
At 0 ppm the far end's instant keeps its place inside the ``clk_core``
cycle, and a core reset moves it against the samples by whole cycles only,
so the place of ``t_b + L`` in the cycle is a property of the far end, not
of the reset.

Behind the reference front end ``L`` is 33.97 cycles in release 1.2, the
front end's group delay of 34.42 cycles less 0.45 cycle by which the loop
locks early (33.89 in release 1.1). The bounds hold over every traffic
pattern of the burst format (the first and the short preamble, frames, and
runs of K28.5 between them), from the end of the preamble that the burst
format asks of each burst. They come from the model over 32 far-end start
points across a whole bit and twelve data seeds (run record
2026-12-20-latency-acquisition):

.. list-table::
   :header-rows: 1

   * - far-end offset
     - ``e`` seen in the model
     - bound on ``e``
     - release 1.1, ``e`` seen
   * - 0 ppm
     - -0.48 to +0.48 cycle
     - -0.49 to +0.49 cycle
     - -0.45 to +0.54 cycle
   * - -200 ppm
     - -0.76 to +0.37 cycle
     - -0.80 to +0.40 cycle
     - -1.99 to +0.03 cycles
   * - +200 ppm
     - -0.02 to +0.77 cycle
     - -0.05 to +0.80 cycle
     - +0.37 to +1.46 cycles

At 0 ppm, with ``t_b + L`` half a cycle after an edge, every trigger has
one count, 178 (``ceil(L + K - 0.5)``), after every reset and
re-alignment, with 0.02 cycle to spare in the model. Where the far end's
instant lies elsewhere in the cycle, a trigger may take the count next to
178 as the rule above allows. The spread at 0 ppm has three parts of
similar size: the lock point moves with the traffic pattern (0.2 cycle
between frames and runs of K28.5), with the far end's start point against
the samples (0.17 cycle), and with the noise. The integrator's acquisition
removes a fourth, the integrator's leftover from pull-in, which release 1.1
kept for milliseconds (up to +60 ppm, -0.28 cycle). With the far end
200 ppm off, the middle of the range lies 0.2 cycle earlier (-200 ppm) or
0.37 cycle later (+200 ppm) than at 0 ppm, and the range at -200 ppm is
1.12 cycles wide, so its bound is wider than one cycle. The bounds leave
out a burst whose first bits lie within about 0.05 sample of the
detector's null if it is one of the first bursts after a core reset or
starts 1,000 passes or more after a decoded one (design review, S13).
There, at -200 ppm, a count up to 1.2 cycles late was seen, and the first
triggers can be lost before the framer aligns, as in release 1.1, which was
worse there. A trigger whose nominal instant lies near the middle of a cycle can
then take the counts on both sides of it, which is more than the
quantization forces.

On a line that is not band-limited, the reference follows the folded-back
phase error, and the count depends on the far end's phase against the
samples by up to four cycles (141 to 145 over 16 phases in the model).
That line lies outside the input condition. There ``L`` is 0 and ``|e|``
stays below 4.8 cycles, the bound of 0.3 of a sample on ``eps`` (at most
3.9 cycles in the model), so the pulse lies more than 138.075 and at most
148.925 cycles after ``t_b``.

Register port (``bcr_regs``)
----------------------------

The port is a four-phase request/acknowledge handshake on ``clk_reg``:
``reg_req`` rises with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
``reg_ack`` rises with ``reg_rdata`` valid, ``reg_req`` falls, then
``reg_ack`` falls. The ``clk_reg`` side captures address, write enable and
write data as it takes the request and holds them until the handshake ends.
``reg_req`` passes two ``clk_core`` flops, the core carries out the access
in one cycle at the synchronized rising edge, and its acknowledge passes two
``clk_reg`` flops back. Address, data and read data cross as qualified data,
bounded to one ``clk_core`` period.

The register map, counters and the latch command are in the interface
document.

Cycles per sample. A latch command copies the cancelled-sample counter and
the cycle counter at the next phase 0. Two latches taken far apart give the
throughput as the ratio of the differences, exactly 16.

Size
----

The plan estimated 38,000 instances for ``LANES`` = 12. The trial synthesis
at the slow corner counted 24,726 logic cells (buffers and ties aside), of
which 5,005 are registers, because a lane came out at 785 cells against the
1,675 planned. ``LANES`` is therefore 12, the top of the accepted range and
the value nearest the estimate, and the planned size of the block is
corrected to about 25,000 cells. The standard cells take 0.261 mm2 before
scan. The record of that run is in ``runs/``.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
   * - bank footprint
     - 479.78 x 397.5 um, 190,713 um2 each, 1.716 mm2 for nine
   * - standard cells, placed with scan
     - 0.308 mm2 (27,471 cells, taps aside)
   * - utilization
     - 48%, standard cells and banks over the core area
   * - core
     - (0.308 + 1.716) / 0.48 = 4.218 mm2, 2,598.1 x 1,623.8 um at 1.6:1
   * - die
     - 2,618.3 x 1,645.6 um
   * - gaps between banks
     - 35.8 um in both rows, 28 um at the ends of the south row

Utilization counts the banks, as the flow's ``CORE_UTILIZATION`` does. At 48%
of standard cells alone the core would be 2.06 x 1.29 mm, in which two rows
of four banks fill the width and the ninth bank does not fit.

The outline was fixed at RTL freeze from the standard-cell area of the first
full placement, scan flops, lock-up latches and placement buffers included.
The core is 5,648 sites by 597 rows, which gives 1.600:1 and 47.99%, and sits
in a margin of 10.1 um on the west and east and 10.9 um on the south and
north, so that it starts on the site and row grid. Five banks take 2,398.9 um
of the 2,598.1 um width, so the south row leaves 199.2 um. C0 and C5 keep
28 um from the core's west and east edges, and the four gaps take the rest.
The 22 um of rows beside each end bank take taps and the pin buffers of its
side pins (``addr0[7:1]`` of C0, ``addr1[3:1]`` of C5, on met3), which face
the core's edges, so that no buffer drives them round the bank's corner.

Four banks (H0, C2, C3, H2) form the north row, mirrored so that their read
edges face south. Five banks (C0, C1, H1, C4, C5) form the south row with
their read edges facing north. The band between the rows holds all datapath
logic: replica at the west, lanes 0 to 3, the adder tree and error, lanes 8
to 11, and the receiver back end at the east. Narrow outer channels along the
north and south edges carry the write pins and the banks' address counters.

A tap's write data goes round its bank, 0.65 to 1.1 mm depending on the bit,
inside the one-cycle update, and the gaps between banks (35.8 um) carry
it. The bank outputs drive at most 27.6 fF, so the tap registers sit within
about 100 um of ``dout1``.

Signals route on met1 to met4. The power grid has met4 straps over the logic
and met5 straps across the core, joined to each bank's met4 supply pins, and
is fed at the ends of the met5 straps on the west and east edges.

Clock tree. ``clk_core`` enters at the middle of the north edge, runs on a
met4 trunk to the centre of the middle band and branches to each lane group,
the outer channels, the back end and the divider tap at the south edge. The
aim is 2.5 ns of insertion at ss. The divider is clocked at the early edge
of the ``clk_core`` window, and ``clk_adc`` then arrives near 3.7 ns against
its 4.0 ns, as the section on ADC clock insertion derives. Groups that come
early are delayed toward the latest band column by clock buffers ahead of
their taps, and the outer channels' few registers get leaf drivers of at
least ``clkinv_8`` strength, so that the skew stays near 0.45 ns at ss with
room under the 0.6 ns limit. The few setting bits from the core to the ADC
domain and the chain hops need hold buffers or lock-up latches.

Functional ECOs. A change of function after release can be made on the
released layout, while the frozen sources, scripts and database stay as
they are. The change to the sources is a set of patches in ``eco/``, which
make applies to a copy of the RTL, testbench, model and cases in
``build/eco1/src``. With no patch in ``eco/`` there is no ECO, and the
stage does not run. The patched RTL is synthesized with the project's own
script, the netlist is proved equal to the patched RTL, and the ECO stage
then edits the release's routed database:

* Both synthesized netlists are compared register by register, by name.
  A register, clock gate, macro pin or output whose input cone computes
  another function is changed. Random simulation finds most of them, and
  a combinational proof with registers cut decides the rest.
* Changed inputs are cut from their old cones and fed by a copy of the
  new cone, down to the outputs of registers and macros, the input ports
  (behind their port buffers) and tie cells. Gates left without loads are
  swept, but never registers, macros, physical cells, clock-tree or scan
  cells, or port buffers. A removed register is deleted, and its chain
  passes the scan data that it was given to the next element.
* A new flop takes its clock and reset from the nearest unchanged register
  that has the same clock gate and reset, so it hangs on an existing leaf.
  New flops stay out of the scan chains, which keep their order.
* The release's cells are locked while the new cells are placed, timing
  driven, among them and legalized. Repair sizes and buffers the new logic
  for setup and then hold in both modes, and may size a release cell where
  the new size fits in its own place. No release cell moves.
* Only nets whose pins or cells changed are routed again, incrementally, with
  antenna repair, one more repair and route where the extracted wires
  miss, and fill.

The stage is ``make eco1``. An ECO brings its own sign-off configuration,
``signoff/bcr_eco1.toml``, with the same limits, which freezes the ports,
pins, pin order, outline, placement and clock tree of the release's DEF.
Its exceptions name the cells that the stage sweeps, from the stage's own
list, and the flops that the patch adds, never a pattern that every
synthesized gate matches. Release 1.2 was made this way on release 1.1,
and release 1.3 folds its patches into the sources.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
     - how it is met
   * - ``clk_core`` period at ss with 5% derate
     - (12.5 - 0.30) / 1.05 = 11.6 ns after uncertainty and derate,
       (10.0 - 0.24) / 1.05 = 9.3 ns in ``bcr_rf100``
     - every path single-cycle
   * - half-cycle bank read
     - 6.25 ns from the falling edge
     - ``clk1`` pins balanced with the tap registers within 0.3 ns
   * - error deadline
     - 24 cycles after the pass start
     - registered at cycle 23
   * - insertion, every corner
     - 3.5 ns ``clk_core``, 4.0 ns ``clk_adc``
     - own met4 trunk aimed at 2.5 ns
   * - skew, every corner
     - 0.6 ns on ``clk_core`` and ``clk_reg``
     - measured by the project's own script
   * - hold buffers
     - 8% of standard-cell area
     - crossing and chain hops designed short
   * - static IR drop
     - 3% per rail
     - met4 and met5 grid fed at the edges
   * - bank pin slew (``addr0``, ``addr1``, ``wmask0``)
     - 0.065 ns at ss, 0.045 ns at tt, 0.040 ns at ff
     - a buf_12 at the row end nearest each switching pin, fed by a buf_6

There is no multicycle path. Every path inside a clock is single-cycle.

The banks' view limits the slew at the address and mask pins to 0.04 ns,
and its setup and hold tables end there. No kit cell meets that at ss, so we
hold the pins to what the kit's best driver beside a pin gives at each
corner:

* The load is the pin's 6.89 fF and 20 um of routed wire at 0.135 fF/um,
  9.59 fF in all, with 0.15 ns at the driver's input.
* From the kit's tables a buf_12 then gives 0.047 ns at ss, 0.030 ns at tt
  and 0.024 ns at ff, between 20 and 80%. A buf_8 or buf_16 is slower there.
* The banks' view and the timer take slews between 10 and 90%, 4/3 of these
  figures. Rounded up to 5 ps, and never under the view's own 0.04 ns, they
  give the limits in the table.

The limits at ss and tt therefore lie above the view's own, and the banks'
timing there can rest on tables read past their range (integration notes,
Estimates).
``scripts/bank_pin_limit.py`` works the limits out from the kit's Liberty
files. A buf_6 ahead of each buf_12 keeps the buf_12's input under
0.15 ns, since the address counters reach their buffers with up to 0.5 ns.
The 108 pins that are tied off don't switch and get no buffer.

Units and their connections
---------------------------

One module per file in ``rtl/``. Every unit below the top runs on
``clk_core`` with the core's synchronized reset unless stated, and takes
``phase`` from ``bcr_clocks``. Strobes are one cycle wide.

.. list-table::
   :header-rows: 1

   * - module
     - inputs
     - outputs
   * - ``bcr_clocks``
     - ``clk_core``, ``rst_core_n``, ``clk_reg``, ``rst_reg_n``, ``test_mode``
     - ``phase[3:0]``, ``clk_adc`` (mux output), ``core_rst_n``,
       ``adc_rst_n``, ``reg_rst_n`` (synchronized resets), ``core_in_reset_reg``
       (core reset seen in ``clk_reg``), ``reg_in_reset_core`` (register reset
       seen in ``clk_core``)
   * - ``bcr_replica``
     - ``phase``, ``fwd_word[39:0]``, ``fwd_valid``
     - ``ref_sample[7:0]`` (``x(p)``, held through pass ``p``)
   * - ``bcr_adc`` (``clk_adc`` domain)
     - ``adc_data[9:0]``, ``leak[3:0]``, ``offset_enable``
     - ``adc_sample[11:0]`` (``y(m)``)
   * - ``bcr_ec`` (with ``LANES`` x ``bcr_ec_lane`` and the banks)
     - ``phase``, ``ref_sample``, ``adc_sample``, ``adapt``, ``mu[3:0]``,
       ``tap_request``, ``tap_write``, ``tap_index[7:0]``, ``tap_wdata[15:0]``
     - ``ready``, ``sample_valid``, ``sample[15:0]`` (``e(p)``),
       ``tap_busy``, ``tap_rdata[15:0]``
   * - ``bcr_timing``
     - ``phase``, ``sample_valid``, ``sample``, ``scan_en``, ``enable``,
       ``ted_shift[4:0]``, ``kp[3:0]``, ``ki[3:0]``, ``threshold[15:0]``
     - ``interp_valid``, ``interp[15:0]``, ``interp_on_time``,
       ``trigger_delay[3:0]``, ``burst``
   * - ``bcr_eq``
     - ``interp_valid``, ``interp``, ``interp_on_time``, ``burst``,
       ``scan_en``, ``adapt``, ``ref_level[15:0]``, ``ffe_step[3:0]``,
       ``dfe_step[3:0]``, ``tap_request``, ``tap_write``, ``tap_filter``
       (0 FFE, 1 DFE), ``tap_index[3:0]``, ``tap_wdata[15:0]``
     - ``bit_valid``, ``bit_value``, ``tap_busy``, ``tap_rdata[15:0]``
   * - ``bcr_framer``
     - ``bit_valid``, ``bit_value``, ``burst``, ``scan_en``, ``enable``,
       ``align_n[3:0]``, ``loss_n[3:0]``, ``frm_ready``, ``trigger_delay``
     - ``frm_data[31:0]``, ``frm_valid``, ``frm_last``, ``frm_error``,
       ``trig_fsync``, ``aligned``, ``fifo_empty``, event strobes
       ``ev_frame_good``, ``ev_frame_bad``, ``ev_frame_dropped``,
       ``ev_code_error``, ``ev_align_loss``
   * - ``bcr_regs`` (``clk_reg`` and ``clk_core``)
     - the ``reg_*`` ports, resets and reset levels from ``bcr_clocks``,
       ``phase``, status and event strobes of the units, tap read data
     - ``reg_ack``, ``reg_rdata``, the settings of the register map, tap
       requests
   * - ``bcr``
     - top: ports, units, ``scan_out`` tied low until the chains are stitched
     -

Wrappers: ``bcr_bank`` (SRAM macro), ``bcr_clock_gate``
(``sky130_fd_sc_hd__sdlclkp_4``), ``bcr_clock_mux``
(``sky130_fd_sc_hd__mux2_2``), ``bcr_sync`` (two-flop synchronizer with a
synchronous clear) and ``bcr_reset_sync``.

Register-file derivative (``bcr_rf``)
-------------------------------------

``bcr_rf`` is ``bcr`` with the nine banks stored in standard-cell register
files. Its function is ``bcr``'s cycle for cycle, with the same clocks,
modes, ports, corners and budgets. Each bank uses 16 of its 256 words, so
the nine macros hold 4,608 bits in 1.72 mm2 of a 4.31 mm2 die and draw
59.8 mW of release 1.3's 93.1 mW. ``bcr`` with its banks stays the product
of record, and both levels build from one checkout.

.. list-table::
   :header-rows: 1

   * - item
     - ``bcr``
     - ``bcr_rf``
   * - design file
     - ``design.json``
     - ``design_rf.json``
   * - bank wrapper
     - ``rtl/bcr_bank.sv`` (macro)
     - ``rtl/bcr_bank_register_file.sv`` around ``bcr_register_file``
   * - sign-off configuration
     - ``signoff/bcr.toml``
     - ``signoff/bcr_rf.toml``
   * - flow settings, flow design name
     - ``flow/config.mk``, ``bcr``
     - ``flow/rf/config.mk``, ``bcr_rf``
   * - build folder
     - ``build/``
     - ``build/bcr_rf/``
   * - top module and the views' cell name
     - ``bcr``
     - ``bcr``

The top module stays ``bcr``, since the testbench and the chip instantiate
it by that name, and the views of both levels carry the cell name ``bcr``.
A chip takes one level or the other. ``make`` picks the level with
``LEVEL=bcr_rf``, and ``make signoff`` builds both.

Register file
~~~~~~~~~~~~~

``bcr_register_file`` has the macro wrapper's ports, so the canceller is
unchanged. It holds 16 words of 32 bits with one write port, byte mask
included, and one read port, addressed by the low four bits of the
canceller's 8-bit addresses (the upper four are always 0).

The read address is registered at the read edge, and a 16-to-1 multiplexer
per bit selects the word from that register. The lanes therefore load word
``j`` at the edge after the one that read it, as behind the macro. Driving
the multiplexer straight from the canceller's read address would hand the
lanes word ``j`` one cycle early, and the taps would slide one word a pass.

.. list-table::
   :header-rows: 1

   * - behaviour
     - macro wrapper
     - register file
   * - read edge
     - ``csb1`` low at a rising edge, address registered in the macro
     - ``read_enable`` at a rising edge, address registered in the wrapper
   * - read data valid
     - after the falling edge of that cycle
     - just after that rising edge
   * - edge that loads the data
     - the next rising edge
     - the next rising edge
   * - write
     - registered at the rising edge, written at the falling edge
     - written at the rising edge through the word's gate
   * - read of a word written one or two edges before
     - new data
     - new data
   * - read data between reads
     - held
     - the word last read, as it is now
   * - read and write of one address at one edge
     - unknown
     - old or new data (the design never does it)
   * - byte mask
     - per byte
     - per byte, by a hold multiplexer on each flop
   * - power-up contents
     - unknown
     - unknown

Between reads the two differ only when the word last read is written
before the next read. The design never uses the read data then: the
history banks skip the read at the edge that ends phase 15, and the lanes
take their phase-0 sample from the write register.

Storage
~~~~~~~

Each word is 32 flops on a clock of its own, gated by a ``bcr_clock_gate``
(``sky130_fd_sc_hd__sdlclkp_4``, ``SCE`` on ``scan_en``) that opens for a
write to that word. At most one word of a file opens at an edge. A byte
outside the write mask keeps its value through a hold multiplexer on its
flops. At ``LANES`` = 12 every mask is constant all-ones, so synthesis
removes the multiplexers and leaves 144 word gates.

We chose flops over latches:

* Area. 4,608 scan flops take about 0.12 mm2. Latches would save about a
  quarter of that, 3% of the block, and need a write-data register and a
  pulse scheme of their own.
* Power. A word is written once a pass, so its gate opens on one edge in
  16 and the storage draws little beyond the gates' own clock load.
* Timing. Every path stays single-cycle between flops, timed and repaired
  as the rest of the block, with no time borrowing.
* Scan. The storage flops are swapped for scan flops and stitched into
  the eight chains like every other register, and ``SCE`` opens the word
  gates in ``shift``.

A word's gate is its only write enable. This is the one exception to the
rule of the section on clock gates that every gated register keeps its own
load condition. A word gate stuck open makes that word take every write of
its file, and one stuck closed keeps its old value, so the word gates have
faults of their own, which the register file's own test must catch.

Size, area and power
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - estimate
     - first synthesis and placement
   * - cells
     - 27,900 of ``bcr`` plus about 8,000
     - 35,579 cells, 9,947 of them registers (limit 72,000)
   * - standard cells, placed with scan
     - 0.36 + 0.16 = 0.52 mm2
     - 0.486 mm2 (37,545 cells, taps aside)
   * - power on the workload
     - about 40 mW
     - 31.9 mW by sign-off on the routed layout, 4.0 mW of it in the
       register files (run record ``2026-12-21-release-1-4``)

Outline
~~~~~~~

The outline was fixed at the derivative's RTL freeze from the standard-cell
area of its first full placement, scan flops, lock-up latches and placement
buffers included, at 48% and 1.6:1 as for ``bcr``:

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
   * - standard cells, placed with scan
     - 0.4858 mm2
   * - core
     - 0.4858 / 0.48 = 1.012 mm2, 2,766 sites by 292 rows, 1,272.4 x 794.2 um (1.602:1, 48.07%)
   * - die
     - 1,292.6 x 816.0 um, 1.055 mm2, a quarter of ``bcr``'s 4.31 mm2

The core sits in the same margins as ``bcr``'s (10.12 um west and east,
10.88 um south and north). The die area is a goal of 1.055e6 um2 in the
derivative's sign-off configuration.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

There are no macros, so the data flow sets the floorplan and the placer
forms it from the pins: the replica at the west pins, the lanes along the
core with each register file among the lanes it feeds, the adder tree and
error in the middle, and timing recovery, equalizer, framer and frame FIFO
at the east pins. ADC capture, the divider and the clock mux are fixed by
the south pins as in ``bcr``, and the register map lies by the north pins
with ``clk_core`` entering between them.

Every pin keeps ``bcr``'s name, edge, layer and order along its edge, at the
position of ``bcr``'s pin scaled by the ratio of the die widths (north and
south) or heights (west and east) and put on the nearest track.
``scripts/scale_pins.py`` writes the positions to
``flow/rf/pin_positions.tsv`` from ``bcr``'s pin table, and the flow
places the pins from it. The grid is ``bcr``'s without the banks' part:
met4 straps over the core and met5 straps across it, fed at the ends of the
met5 straps on the west and east edges, with signals on met1 to met4.

Clocks
~~~~~~

The tree is built as ``bcr``'s, with the band columns replaced by twelve
regions (six columns from west to east, each cut into a south and a north
half). Each register file's 16 word gates form a region of their own: they
stand beside their file and take one tap, on a branch of its own from the
root, ahead of the hub, because the words come a gate's delay after the
other registers. Putting each word gate on the gate trunk instead would
hang 144 more taps on one point. The file's tap is then delayed to the
target like every other group. The gates of the section on clock gates
keep their taps on the gate trunk. Skew and insertion are judged as for
``bcr``, every storage flop counted.

Hold
~~~~

Behind the macro the read data changed after the falling edge. In the
register file they change just after the rising edge, launched by the
read-address registers and the word flops, and pass the read multiplexer
into the lanes' tap and sample registers. The write data run from
free-clock registers into the gated words. Both are short paths that the
hold repair at ff must cover, and sign-off judges them at ss, tt and ff
in both modes.

100 MHz grade (``bcr_rf100``)
-----------------------------

The serializer's 4.0 Gb/s grade runs ``clk_core`` at line rate / 40,
100 MHz, and its far end bursts at 3.125 Mb/s, in the same ratio to the
line as at 3.2 Gb/s. The block's behaviour in cycles is therefore that of
release 1.4. We build the grade on the register-file derivative, since
every one of its paths is timed on characterized cells.

.. list-table::
   :header-rows: 1

   * - item
     - ``bcr_rf100``
   * - top module, RTL
     - ``bcr``, ``bcr_rf``'s sources
   * - design file
     - ``design_rf100.json``, with the 10 ns clock, so that the testbench
       and the power run use it
   * - sign-off configuration
     - ``signoff/bcr_rf100.toml`` with its locked limits
       ``signoff/bcr_rf100.limits.toml``
   * - flow settings, flow design name
     - ``flow/rf100/config.mk``, ``bcr_rf100``
   * - build folder
     - ``build/bcr_rf100/``

The grade is in trial. The testbench is being made to derive its far-end
and front-end time constants from the core period, and a trial synthesis
and placement at 10 ns report the failing paths by class before any RTL
change. The RTL restructuring, the outline and the layout follow once the
testbench is locked again.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock, mode
     - period
     - setup uncertainty
   * - ``clk_core``, ``func``
     - 10.0 ns (100 MHz)
     - 0.24 ns
   * - ``clk_adc`` and ``clk_adc_out``, ``func``
     - 160 ns (6.25 MHz), ``clk_core`` / 16
     - 3.84 ns
   * - ``clk_reg``, ``func``
     - 40 ns (25 MHz)
     - 0.96 ns
   * - both clock inputs, ``shift``
     - 50 ns (20 MHz)
     - 1.2 ns

Setup uncertainty is 2.4% of each period and hold uncertainty 50 ps on
every clock, as at 80 MHz.

.. list-table::
   :header-rows: 1

   * - ports, ``func``
     - budget
     - basis
   * - ``fwd_word``, ``fwd_valid``
     - input 4.0 ns max, 0.4 ns min
     - 40% and 4% of the ``clk_core`` period
   * - ``frm_*``
     - 5.0 ns each way, 0 ns min
     - 50% of the ``clk_core`` period
   * - ``trig_fsync``
     - output 4.0 ns
     - 40% of the ``clk_core`` period
   * - other ports (``scan_in`` in ``func``)
     - 5.0 ns each way
     - 50% of the ``clk_core`` period
   * - ``reg_*``
     - 18 ns each way on ``clk_reg``
     - the register port's own, unchanged
   * - ``adc_data``
     - changes 10 to 90 ns after the ``clk_adc`` pin's rising edge
     - the ADC's own output timing, unchanged

The shift budgets are unchanged. The ``clk_core`` budgets keep their
fraction of the period, because the chip's neighbours speed up with the
grade. The ADC keeps its own timing, so its data are stable for
160 - 90 = 70 ns before the next rising edge, where 5 MHz leaves 110 ns.

Each level sets its ``func`` periods, setup uncertainties and ``clk_core``
port budgets in one place, the ``func`` mode's variables (``BCR_*``) in its
sign-off configuration. Sign-off's own timing sessions read them there,
and the make include passes them to synthesis and the flow. The
constraints stop with an error when one is missing, so that no level falls
back on 80 MHz. The 80 MHz levels' written constraints must stay exactly
release 1.4's.

What scales with the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every figure in cycles stays: a pass of 16 cycles, two samples a bit,
  the error registered by cycle 23, the one-cycle tap update and the
  trigger count. The register map and the locked cases are unchanged.
* Every time of the function divides by 1.25. The far end's bit is
  400 / 1.25 = 320 ns, and the sample rate is 6.25 MS/s.
* ``clk_reg`` and the shift clock are unchanged, and so are the register
  port's and the ADC's budgets.

Changes for the grade go into the common sources and keep every port's
cycle behaviour, so that the locked testbench and cases pass unchanged.
Where the sources change, ``bcr`` and ``bcr_rf`` are laid out again and
signed off at 80 MHz. Where they don't, their netlists and final DEFs stay
release 1.4's.

Echo span
~~~~~~~~~

The canceller's 192 taps span 192 x 160 ns = 30.72 us at 6.25 MS/s,
against 192 x 200 ns = 38.4 us at 5 MS/s. A link's echo and
power-over-coax ringing last as long in microseconds at either line rate,
so the grade is for links whose echo and ringing settle within 30.7 us. A
link that rings longer takes the 80 MHz parts, ``bcr`` or ``bcr_rf``.

We don't offer 240 taps, which 38.4 us would need at 6.25 MS/s
(38.4 us / 160 ns). That is 15 lanes of 16 taps, while lanes come in pairs
per coefficient file and 8 to 12 are accepted, so it is no lane count of
the design. It would also change the function and its cases.

ADC front end
~~~~~~~~~~~~~

The input condition of ADC capture scales with the sample rate. Every
frequency is 1.25 times higher and every time 1.25 times shorter, so the
figures in cycles and samples are the same. Energy above 3.125 MHz, half
of 6.25 MS/s, folds back. The reference front end is the 6th-order Bessel
of ADC capture with ``w0 = 2 pi * 1.25 MHz / 2.7034``:

.. list-table::
   :header-rows: 1

   * - figure
     - required
     - reference front end
   * - -3 dB point
     - 1.1875 to 1.3125 MHz (0.95 to 1.05 MHz x 1.25)
     - 1.25 MHz
   * - attenuation at 3.125 MHz (2.5 MHz x 1.25)
     - 20.5 dB or more
     - 22.5 dB
   * - group-delay variation, DC to 1.5625 MHz (1.25 MHz x 1.25)
     - 2.4 ns or less (3 ns / 1.25)
     - 2.32 ns (2.9 ns / 1.25), 344.2 ns at DC (430.25 ns / 1.25,
       34.42 cycles)

Behind it the lock point ``L`` and the trigger count keep their values in
cycles (Trigger latency).

Targets
~~~~~~~

The requirements' targets hold in nanoseconds:

.. list-table::
   :header-rows: 1

   * - target
     - figure
   * - setup
     - met at ss with OCV in ``func`` and ``shift``, register paths
       +0.20 ns or more (2% of the period)
   * - hold
     - met at ss, tt and ff in both modes
   * - skew, ``clk_core`` and ``clk_reg``
     - 0.6 ns at every corner, 0.45 ns aimed at
   * - insertion
     - 3.5 ns ``clk_core``, 4.0 ns ``clk_adc`` through the divider
   * - hold buffers
     - 8% of standard-cell area
   * - static IR drop
     - 3% per rail
   * - DRC, LVS, antennas
     - clean

At 80 MHz ``bcr_rf``'s worst register path keeps +0.91 ns after 0.30 ns of
uncertainty, so it needs about 12.5 - 0.30 - 0.91 = 11.29 ns. At 10 ns,
10.0 - 0.24 = 9.76 ns remain after uncertainty and 9.76 - 0.20 = 9.56 ns
after the margin, so every path class above about 9.5 ns at ss must lose 1.5 to
2 ns. The tree is ``bcr_rf``'s, and at 10 ns its 0.6 ns skew window is 6%
of the period. In the trial at 10 ns synthesis alone gained 1.4 to 2.0 ns
a unit, and in the routed trial only the scan paths beyond the head
latches stayed under the margin, at +0.062 ns, with register paths at
+0.576 ns (run record ``2026-12-21-grade-trial``).

Size, area and power
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - estimate
     - limit
   * - cells
     - about 38,000, ``bcr_rf``'s 35,579 and the restructuring that
       10 ns needs
     - 76,000
   * - standard cells, placed with scan
     - about 0.53 mm2
     -
   * - power on the workload
     - about 40 mW, 31.9 mW x 1.25 = 39.9 mW, plus upsizing
     - 50 mW, 45 mW aimed at

Outline
~~~~~~~

The outline was fixed from the first full placement with the unit regions,
since the grade needed no restructuring, at 48% and 1.6:1 inside
``bcr_rf``'s margins:

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
   * - placed cells, first placement with the regions
     - 500,055 um2
   * - core
     - 2,800 sites by 296 rows, 1,288.0 x 805.12 um (500,055 / 0.48 =
       1.042 mm2 at 1.6:1, on the site and row grid)
   * - die, in ``bcr_rf``'s margins (10.12 um west and east, 10.88 um
       south and north)
     - 1,308.24 x 826.88 um, 1.0818e6 um2, under the limits' goal of
       1.13e6 um2

Laid out on this outline by the placer alone, the final database fills
51% (``make measure-utilization``, run record
``2026-12-22-skew-and-bank-pins``). Pins keep ``bcr``'s
names, edges and order, at positions scaled to the grade's die
(``flow/rf100/pin_positions.tsv``), and the hand-off LEF's pins are
recorded in ``tests/pins/bcr_rf100.tsv``.

Scan chains
~~~~~~~~~~~

A chain that enters another clock domain must start on ``clk_core``
flops, so that no lock-up latch sits behind a ``scan_in`` port. At 80 MHz
the latch at the head of such a chain borrows 1.49 ns to meet
``scan_in``'s budget and keeps +0.250 ns on its path into ``clk_adc`` in
``func``. At 10 ns the half period after the latch opens is 1.25 ns
shorter (6.25 - 5.0) and ``clk_adc``'s uncertainty 0.96 ns smaller
(4.8 - 3.84), which leaves about
0.250 - 1.25 + 0.96 = -0.04 ns (estimate) against the +0.20 ns margin.
The stitch step orders every chain at every level by this rule:
``clk_core`` flops first, the register port's next and the divided
clock's last. The head is a ``clk_core`` flop behind no clock gate, since
the gate trees route later than their estimate and a gated head broke
the port skew limit. On the routed grade the paths through the lock-up latches
keep +7.85 ns and more in ``func`` at ss.

Changes
-------

Changes made after RTL freeze, each with its reason.

* Trigger latency. The first definition counted from the ``clk_adc`` edge of
  the sample nearest the middle of the last bit and gave 124 or 108 cycles
  depending on the far end's phase against the samples. A core reset
  restarts ``clk_adc`` at an arbitrary phase against the far end, so two
  resets on one line could give both, against the requirement that trigger
  latency is the same cycle count after every reset and re-alignment. The
  model's check of each trigger against the far end's bit instant failed at
  far-end phases of 0.55 and 0.8 of a sample, with the pulse 115.2 and
  111.2 cycles after the instant, and the testbench's sweep over 16
  far-end phases with resets and re-alignments (``test=latency_sweep``)
  gave 17 counts, 108 to 124. The strobe of every interpolant is now placed
  72 cycles after the last edge at or before its instant, which costs a
  4-bit counter, and the latency is defined from the recovered instant of
  the last bit (Triggers). The same sweep now gives five counts, 121 to
  125, which is the recovered phase error at the different phases, so the
  requirement is still missed.
* Integrator of the timing loop. After the long bursts at +-200 ppm the
  integrator held 300 to 400 ppm away from the far end's offset, and over
  longer bursts it ran further away (-837 ppm at -200 ppm and -423 ppm at
  0 ppm after 20,000 bits), because it integrated ``ted`` while ``v`` is
  clamped. It now integrates the step that the clamp let through, and the
  same bursts end within 20 ppm of the offset (Timing recovery).
* Interpolator and trigger reference (release 1.1). Release 1.0 missed the
  trigger-latency requirement with five counts over 16 far-end phases
  (``test=latency_sweep``), and the model traced the spread to the line's
  energy above half the sample rate. The ADC input is now band-limited by
  the chip's front end (ADC capture, input condition). Behind the reference
  front end the model still left two counts with the 4-point cubic
  interpolator, because its error at a quarter of the sample rate depends
  on ``mu`` (2.0 cycles of spread), and with a 6-point interpolator alone
  the loop's bit-to-bit noise left no margin (a spread of 1.02 cycles over
  every traffic pattern). The interpolator is now a 6-point Farrow, still cubic in
  ``mu``, whose sample line is one sample longer, so every strobe comes
  16 cycles later. Triggers are placed from a smoothed reference of the
  recovered instant (Timing recovery), which costs a 4-bit counter in the
  framer. The front end was first taken as a 4th-order Bessel, behind which
  the lock point moved with the traffic pattern by 0.4 cycle and the count
  took two values, so the condition asks for a flat group delay, which a
  6th-order Bessel gives. ``test=front_end`` repeats the sweep on the
  front-end line. On release 1.0 it saw three counts at 0 ppm, 157 to 159
  against the 178 that release 1.1 holds, and on release 1.1 178 for 189 of
  its 192 triggers at 0 ppm and 177 for the three of one row.
* Integrator acquisition (release 1.2, a functional ECO on the routed
  release 1.1). On release 1.1, ``test=front_end`` gave 177 for the three
  triggers of one row at 0 ppm. Replayed in the model, that row's reference
  lay 0.53 cycle early, and 0.28 cycle of it was the integrator's leftover
  from pull-in (+50 ppm at a far end of 0 ppm), which the integrator's
  time constant of 3.3 ms kept through the first preamble. The same
  leftover, at +-200 ppm, moved the lock point by up to 2 cycles after each
  reset. The integrator now acquires with a shift of 0 for the first 1,536
  on-time interpolants in a burst after the core reset, and a burst that
  ends late in the acquisition restarts it (Timing recovery). This costs an
  11-bit counter, a 4-bit multiplexer and a clear of the integrator. The
  lock point ``L`` moves from 33.89 to 33.97 cycles and the count stays at
  178. Over a whole bit of start points the model's range at 0 ppm narrows
  only from 0.99 to 0.96 cycle, because the traffic pattern, the start point
  and the noise remain, and at +-200 ppm from 2.02 and 1.09 cycles to 1.12
  and 0.79 cycle (Trigger latency).
* Power (release 1.3, a new layout of release 1.2's function in its die
  and pins). On the workload sign-off gave release 1.2 107.3 mW and the
  same RTL laid out anew 107.6 mW, of which 36 mW is the banks' estimate
  and 27.9 mW the banks' own Liberty power, all of it clock edges at
  1.53 mW for each of the 18 bank clock pins. Of the 5,303 registers, 3,384
  change on one edge in 16 or fewer, for 11.5 mW, and the clock tree's
  leaf buffers carry 5.9 mW (run record ``2026-12-21-power-breakdown``).
  The changes and the savings expected from that breakdown:

  .. list-table::
     :header-rows: 1

     * - change
       - expected saving
     * - history banks' write clocks gated, open for a write and the edge
         after (2 edges in 16)
       - 4.0 mW
     * - FIFO entries gated by a push (544 registers, 2.05 mW)
       - 1.9 mW
     * - register port: read data, settings, tap access, counters and latch
         gated by their events (435, 1.63 mW)
       - 1.5 mW
     * - canceller: the lanes' step registers gated by cycle 0 (216,
         0.88 mW), the adder tree by cycles 2 and 3 to 5 (347, 1.49 mW),
         the first level's operands held at zero outside cycle 2
       - 2.6 mW
     * - timing recovery: sample line, coefficients and loop filter gated
         apart from the unit's gate, which opens on 95% of edges (405,
         about 1.5 mW)
       - 1.3 mW
     * - equalizer: interpolant line and both filters' taps gated apart
         from the unit's gate, which opens on 74% of edges (448, 1.27 mW)
       - 0.9 mW
     * - leaf buffers behind closed gates, less the gates and their taps
       - 1.5 mW

  That is about 13.7 mW, to some 94 mW. Release 1.3 gave 93.1 mW, 14.5 mW
  under the baseline (run record ``2026-12-21-release-1-3``). Not taken: the lanes' sign
  histories (768 registers, 3.3 mW), which shift on every edge, were tried
  as slot buffers written through eight gates across the band, and the
  tree behind those gates came 0.8 ns wide at ss (run record
  ``2026-12-21-power-layout``). No unit idles between bursts, since the
  canceller follows the forward data and timing recovery watches every
  interpolant for a burst. The coefficient banks are read and written on
  every edge. The tree's delay cells carry 0.05 mW, and all buffers that
  repair added, hold buffers among them, 1.9 mW, so neither was changed.
* Register-file derivative (release 1.4). The derivative ``bcr_rf`` is
  added beside ``bcr`` (section Register-file derivative), from its own
  design file, with the register file in place of the macro wrapper.
  ``bcr``'s sources do not change. Three shared files changed without
  changing ``bcr``'s netlist, layout or figures: the constraints apply the
  banks' wider derate only where the banks' view is loaded, the post-tree
  hook leaves the word gates on their file's tap, and the measurement
  scripts take the level's bank count. The hand-off views' clock pins now
  carry the period of the block's own worst path without clock
  uncertainty, which the writer had counted in (integration notes, section
  Timing views).
* 100 MHz grade (in trial). The grade ``bcr_rf100`` is added on the
  register-file derivative (section 100 MHz grade), from its own design
  file at 10 ns. Two shared parts change for it. The constraints take
  each level's ``func`` periods, setup uncertainties and ``clk_core``
  port budgets from its sign-off configuration and stop when one is
  missing, and the testbench derives its far-end and front-end time
  constants from the core period. At 80 MHz the written constraints and
  every run's log must stay as in release 1.4, which run record
  ``2026-12-21-grade-trial`` checks.
* Scan chain order and the grade's outline (toward release
  1.5). Every chain at every level now starts on ``clk_core`` flops, so no
  lock-up latch stands behind a ``scan_in`` port (finding E4), and no
  domain's run within a chain ends on a synchronizer's first stage, which
  a lock-up latch would then follow. The grade's outline is fixed (section
  100 MHz grade, Outline). An early clock tap's walk up the tree
  now passes the delay lines' small cells. ``bcr``'s RTL does not change,
  but its chains and tree are built anew by these rules. Run record
  ``2026-12-21-grade-floorplan`` gives the figures.
* Chain heads and bank pins (toward release 1.5). Each chain starts on an
  ungated ``clk_core`` flop (section 100 MHz grade, Scan chains). The banks' address
  and mask pins are held to the limits of section Budgets in place of the
  design's 1.5 ns, with a buffer pair at each switching pin, and C0 and C5
  move 28 um off the core's edges to give their side pins rows (section
  Floorplan). Run record ``2026-12-22-skew-and-bank-pins`` gives the
  figures.
