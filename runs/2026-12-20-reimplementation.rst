Release 1.1 in the released outline
===================================

The release 1.1 RTL (6-point interpolator, trigger reference and trigger
delay) went through synthesis, the flow, the ECO round and the own checks
in the die of release 1.0, with the clock-tree balance of run record
``2026-12-20-skew-balance``. Three things moved, each closed at its cause.

Scan stitch and the divided clock
---------------------------------

The first flow stopped in the clock-tree stage::

   [ERROR STA-0130] create_generated_clock: -source names nothing.

The constraints find the divider as the driver of the clock mux's ``A0``
net. With the new netlist the stitch order made the divider's output the
scan data of ``u_regs.adc_leak[2]``, 500 um north of the south channel, and
placement's repair put ``load_slew3952`` on that net, between the divider
and the mux. The stitch now hands the divider's scan data on through a
buffer of its own beside it (``scan_tap_N``), so that no scan hop loads the
divided clock net. The floorplan and scan check and the scan shift
simulation follow buffers on a chain and passed.

Equivalence of the coefficient sums
-----------------------------------

The equivalence proof of the routed netlist against the RTL ended::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 42 compare points are
   not decided: _2925_[10]@1, ...

All 42 points were bits of ``partial_c1`` and ``partial_c3``, the one-cycle
sums of five constant products of the interpolator's weights (1,000 to
1,800 gates over 43 to 58 inputs each). Synthesis builds such a sum as one
adder tree, which leaves the proof nothing to hold on to. We tried the
timing unit alone, whose proof took 4 s in release 1.0:

.. list-table::
   :header-rows: 1

   * - form of the sums
     - proof of the unit
     - cells of the unit
   * - one cycle, products as multiplies
     - not run alone (whole design INCONCLUSIVE at 1,800 s)
     - 
   * - two cycles, products as multiplies
     - EQUIVALENT in 14 min 18 s
     - 6,514
   * - two cycles, products as kept multiplies
     - EQUIVALENT in 7.7 s
     - 7,350
   * - two cycles, products as signed-digit shifts
     - EQUIVALENT in 27.7 s
     - 6,531
   * - two cycles, sums without products (not the design)
     - EQUIVALENT in 2.2 s
     - 

The RTL now sums the older samples' terms in the two cycles after each
shift, with every product written as the shifts of its signed digits, at no
cost in cells. The function is unchanged: the bench's case runs still match
the model bit for bit. The whole design then proved in 15 s after synthesis
and within the own checks after routing.

Clock skew
----------

With the new netlist the balanced tree came out at 0.527 ns of
``clk_core`` skew at ss, and the ADC domain's scan path from a lock-up
latch at -0.02 ns. ``make measure-taps`` showed the latest sinks in the
south middle channel group, six registers driven by ``inv_6`` and ``inv_4``
over 420 um, which routed 0.23 ns after the placement estimate that the
delay lines had been set by. The post-tree script now gives the channel
groups' leaves at least the strength of ``clkinv_8`` and aims groups of
under 50 registers 0.15 ns early.

.. list-table::
   :header-rows: 1

   * - figure at ss
     - first run
     - aimed early only
     - with strong leaves
   * - ``clk_core`` skew
     - 0.529 ns
     - 0.527 ns
     - 0.441 ns
   * - ``clk_core`` insertion
     - 2.800 ns
     - 2.656 ns
     - 2.590 ns
   * - ``clk_adc`` insertion
     - 3.782 ns
     - 3.651 ns
     - 3.698 ns
   * - worst setup, func
     - -0.020 ns
     - 0.000 ns (latch)
     - 0.000 ns (latch)
   * - hold, func, ss / ff
     - 0.532 / 0.143 ns
     - 0.566 / 0.137 ns
     - 0.502 / 0.140 ns

The south middle group now lies at 2.37 to 2.49 ns, and the skew runs from
the south west channel (2.15 ns) to band column 1 (2.59 ns).

Capacitance on a bank output
----------------------------

Sign-off's whole run on that layout (``signoff run --record``, 27 min)
failed one check::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst
         u_ec.g_coefficient[3].u_bank.u_macro/dout1[15] 28.28 fF (at most 27.56)

The placement repairs met the limit on the estimated wires, and the routed
net came out 2.6% over. The repairs now aim 10% under the capacitance limit
as they already did under the slew limit (``CAP_MARGIN``), and the next
layout passed the electrical, slack and clock checks (19, 45 and 19 items),
with ``clk_core`` skew at 0.386 / 0.217 / 0.158 ns and ``clk_adc`` at
3.638 ns at ss. That run also passed every layout, timing and logic check
but this one, and gave SIGNOFF FAIL only for it, with the testbench,
coverage, mutant and gate-simulation checks open for the two listed runs.
Its figures are recorded in ``runs/signoff.csv``.

Not checked
-----------

* The IR figure of the own script rose from 0.52% (release 1.0 netlist)
  to 0.85% with the new timing unit, at an estimated input activity of 0.1;
  the source of the rise inside the flat netlist was not traced.
* Global routing ends with a few gcell edges over the adjusted capacity, all
  with free tracks, as on the balanced release 1.0 layout.
