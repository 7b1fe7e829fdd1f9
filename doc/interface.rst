Samarskite-BCR interface
========================

This document gives what is seen at the ports and through the register map,
fully enough to verify the block from. The arithmetic behind it is in the
specification (doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     - north
     -
     - 80 MHz core clock
   * - ``rst_core_n``
     - in
     - 1
     - north
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     - north
     -
     - 25 MHz register clock
   * - ``rst_reg_n``
     - in
     - 1
     - north
     - async
     - register-port reset, active low
   * - ``fwd_word``
     - in
     - 40
     - west
     - ``clk_core``
     - forward code-group word, bit 0 first on the line
   * - ``fwd_valid``
     - in
     - 1
     - west
     - ``clk_core``
     - ``fwd_word`` holds line data
   * - ``clk_adc``
     - out
     - 1
     - south
     -
     - 5 MHz ADC clock, ``clk_core`` / 16
   * - ``adc_data``
     - in
     - 10
     - south
     - ``clk_adc`` pin
     - ADC sample, offset binary, changes 10 to 90 ns after the rising edge.
       The ADC's input must be band-limited (below)
   * - ``frm_data``
     - out
     - 32
     - east
     - ``clk_core``
     - frame word, first payload byte in bits 7:0
   * - ``frm_valid``
     - out
     - 1
     - east
     - ``clk_core``
     - ``frm_data``, ``frm_last`` and ``frm_error`` are valid
   * - ``frm_ready``
     - in
     - 1
     - east
     - ``clk_core``
     - the chip takes the word in a cycle with both high
   * - ``frm_last``
     - out
     - 1
     - east
     - ``clk_core``
     - last word of a frame
   * - ``frm_error``
     - out
     - 1
     - east
     - ``clk_core``
     - with ``frm_last``: the frame is bad (CRC, length, code error or cut)
   * - ``trig_fsync``
     - out
     - 1
     - east
     - ``clk_core``
     - one-cycle pulse for each K28.1 received, 144 cycles after the last
       ``clk_core`` edge at or before the trigger reference of its last bit
   * - ``reg_req``
     - in
     - 1
     - north
     - ``clk_reg``
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - north
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - north
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - ``clk_reg``
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - north
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - south
     - shift
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - test mode: bypasses reset synchronizers, ``clk_core`` drives ``clk_adc``
   * - ``scan_in``
     - in
     - 8
     - south
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - shift
     - chain outputs, 0 while ``scan_en`` is 0

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``fwd_*``
     - input delay 5.0 ns max, 0.5 ns min, from the mean ``clk_core`` arrival
   * - ``adc_data``
     - changes 10 to 90 ns after the ``clk_adc`` pin's rising edge
   * - ``frm_*``
     - 6.25 ns each way, 0 ns minimum
   * - ``trig_fsync``
     - output delay 5.0 ns
   * - ``reg_*``
     - 18 ns each way on ``clk_reg``
   * - ``scan_*``
     - 10 ns each way in shift (20% of the 50 ns period)

Timed inputs are driven by ``sky130_fd_sc_hd__buf_2`` and the two clock
inputs by ``sky130_fd_sc_hd__clkbuf_8``. Outputs carry 30 fF and ``clk_adc``
50 fF.

ADC input
---------

The chip's front end must band-limit the whole ADC input (echo, far end and
noise) ahead of the ADC. The trigger latency of the specification holds
behind a front end that meets these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - required
   * - -3 dB point
     - 0.95 to 1.05 MHz
   * - attenuation at 2.5 MHz
     - 20.5 dB or more
   * - group-delay variation, DC to 1.25 MHz
     - 3 ns or less

A 6th-order Bessel low-pass at 1.0 MHz meets them, and the testbench's
front-end line uses it. These are the figures of the 80 MHz levels. The
100 MHz grade samples at 6.25 MS/s, so every frequency is 1.25 times
higher and every time 1.25 times shorter (specification, section 100 MHz
grade), and the testbench's filter then has its corner at 1.25 MHz.

Register port
-------------

A transfer is four-phase on ``clk_reg``:

#. The control block raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
#. The block raises ``reg_ack`` once the core has carried out the access. On a
   read, ``reg_rdata`` is valid from the same edge.
#. The control block lowers ``reg_req``.
#. The block lowers ``reg_ack``. The next request may rise after that.

A read takes about 2 ``clk_reg`` cycles and 3 ``clk_core`` cycles each way.
``reg_rdata`` holds its value until the next acknowledge. A write returns
zero.

Register map
------------

Addresses not listed read zero and ignore writes. Bits that no field names
read zero, and so does ``LATCH``. Counters are 32 bits and wrap. All
registers sit in the ``clk_core`` domain and reset with ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - fields (default)
   * - 0x00
     - ``ID``
     - RO
     - 0x42435231
   * - 0x01
     - ``CTRL``
     - RW
     - 0 ``EC_ADAPT`` (1), 1 ``EQ_ADAPT`` (1), 2 ``TR_ENABLE`` (1), 3 ``FRM_ENABLE`` (1)
   * - 0x02
     - ``EC_STEP``
     - RW
     - 3:0 ``MU`` (3)
   * - 0x03
     - ``ADC_CFG``
     - RW
     - 3:0 ``LEAK`` (10), 4 ``OFFSET_EN`` (1)
   * - 0x04
     - ``TR_CFG``
     - RW
     - 4:0 ``TED_SHIFT`` (0), 11:8 ``KP`` (0), 19:16 ``KI`` (5), used once the loop has acquired
   * - 0x05
     - ``BURST_CFG``
     - RW
     - 15:0 ``THRESHOLD`` (256)
   * - 0x06
     - ``EQ_CFG``
     - RW
     - 15:0 ``REF`` (512), 19:16 ``FFE_STEP`` (8), 23:20 ``DFE_STEP`` (9)
   * - 0x07
     - ``FRM_CFG``
     - RW
     - 3:0 ``ALIGN_N`` (4), 7:4 ``LOSS_N`` (4)
   * - 0x08
     - ``STATUS``
     - RO
     - 0 ``EC_READY``, 1 ``BURST``, 2 ``ALIGNED``, 3 ``FIFO_EMPTY``, 4 ``TAP_BUSY``, 5 ``LATCH_BUSY``
   * - 0x09
     - ``TAP_CTRL``
     - RW
     - 7:0 ``INDEX``, 9:8 ``FILTER`` (0 canceller, 1 FFE, 2 DFE), 12 ``WRITE``, 13 ``READ``, 16 ``BUSY`` (RO)
   * - 0x0A
     - ``TAP_DATA``
     - RW
     - write: data for a tap write (15:0). Read: the last tap read,
       sign-extended, zero until the first tap read after a core reset
   * - 0x0B
     - ``LATCH``
     - WO
     - any write: latch command
   * - 0x0C
     - ``SAMPLES``
     - RO
     - cancelled samples delivered, as latched
   * - 0x0D
     - ``CYCLES``
     - RO
     - ``clk_core`` cycles from the start of pass 0, as latched
   * - 0x0E
     - ``FRAMES_GOOD``
     - RO
     - frames whose last word entered the FIFO without ``frm_error``
   * - 0x0F
     - ``FRAMES_BAD``
     - RO
     - frames whose last word entered the FIFO with ``frm_error``
   * - 0x10
     - ``FRAMES_DROPPED``
     - RO
     - frames dropped because the FIFO lacked room
   * - 0x11
     - ``CODE_ERRORS``
     - RO
     - code and disparity errors while aligned
   * - 0x12
     - ``ALIGN_LOSSES``
     - RO
     - returns from ALIGNED to HUNT on errors
   * - 0x13
     - ``TRIGGERS``
     - RO
     - pulses on ``trig_fsync``
   * - 0x14
     - ``LAST_ERROR``
     - RO
     - the latest cancelled sample ``e(p)``, sign-extended, zero until
       ``e(3)`` is delivered

A write to ``TAP_CTRL`` with ``WRITE`` set starts a tap write of ``TAP_DATA``
to the tap that ``INDEX`` and ``FILTER`` name. One with ``READ`` set starts a
tap read, and one with both set does the write only. Canceller indices run
0 to 16 x ``LANES`` - 1 (0 to 191 at ``LANES`` = 12), FFE 0 to 7 and DFE
0 to 11 (DFE index 0 is ``b_1``). ``FILTER`` 3 has no index in range. A
request with an index out of range reads zero and writes nothing. It
completes at once, before pass 4 too, and never sets ``BUSY``. ``TAP_CTRL``
reads back ``INDEX``, ``FILTER``, ``WRITE`` and ``READ`` as last written
while not ``BUSY``, also after the access has completed.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - tap write to the canceller while it adapts
     - the written value replaces the update for that tap in the pass that
       serves it. The next pass adapts from the written value.
   * - tap read of the canceller while it adapts
     - returns ``w_k(p)`` of the serving pass, before that pass's update
   * - tap access to the FFE or DFE while it adapts
     - served between two decisions, after the earlier decision's update. A
       write replaces that update of the tap, and the next decision uses the
       written value and adapts from it. A read returns the tap after the
       earlier decision's update.
   * - ``TAP_CTRL`` write while ``BUSY``
     - ignored, the running request completes
   * - latch command while the counters count
     - both counters are copied at the next phase 0, with every event before
       that edge counted. Both copies come from the same edge.
   * - second latch command before the first is served
     - merged into the first
   * - register access while ``rst_core_n`` is low
     - not acknowledged. The request is held and carried out after the core
       reset ends, with ``reg_ack`` rising only then.
   * - register access while ``rst_reg_n`` is low
     - not taken. ``reg_ack`` stays low.
   * - ``rst_reg_n`` falls while a write crosses
     - the write is carried out whole if its request reached the core before
       the register reset did, else not at all. The core never loads part
       of a word.
   * - ``rst_core_n`` falls while an acknowledge crosses
     - the access was carried out before the reset. Its acknowledge can still
       rise at the first two ``clk_reg`` edges of the core reset, with that
       access's read data. ``reg_ack`` falls at the third edge at the latest,
       synchronously to ``clk_reg``. The access is carried out again after
       the core reset ends if ``reg_req`` is still high, and not if
       ``reg_req`` has fallen.
   * - a frame arrives while ``frm_ready`` is low and the FIFO is full
     - a frame whose SOF finds fewer than 8 free entries is dropped whole and
       counted in ``FRAMES_DROPPED``. A frame that was accepted is never cut
       by back-pressure.
   * - ``frm_ready`` low
     - ``frm_valid``, ``frm_data``, ``frm_last`` and ``frm_error`` hold until
       taken
   * - trigger while the FIFO is full
     - triggers never wait: ``trig_fsync`` pulses whatever the FIFO holds

First cycle after a reset
-------------------------

* After ``rst_core_n`` rises, the first request that reaches the core is
  carried out normally. The canceller is not ready until pass 4, and its
  tap requests are served from then on.
* After ``rst_reg_n`` rises, a request raised in the first ``clk_reg`` cycle
  is taken normally. A ``reg_req`` held high through the register reset is
  taken after the release as a new request, even if it was carried out
  before the reset.
* ``frm_valid`` and ``trig_fsync`` are low from the core reset until a burst
  has been aligned.
* After ``rst_core_n`` rises, the timing loop acquires over the first 1,536
  on-time interpolants in a burst with ``CTRL.TR_ENABLE`` set, with
  ``TR_CFG.KI`` taken as 0, and uses ``KI`` from then on (release 1.2;
  release 1.1 uses ``KI`` from the start). A burst that ends after 512 of
  them and before the last clears the loop's frequency, and the next burst
  acquires again. A new
  ``KI`` written during the acquisition takes effect at its end.
