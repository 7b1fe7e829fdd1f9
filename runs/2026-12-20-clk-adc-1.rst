clk_adc insertion, first attempt
================================

The routed database of commit ``1cea201`` met every clock target of our own
script but one. ``clk_adc`` insertion, from the ``clk_core`` port through the
divider to the ``clk_adc`` registers, was 4.31 ns at ss against the
specification's 4.0 ns:

::

   FAIL  clk_adc insertion 4.308 ns at ss_100C_1v60, limit 4.0 ns
   divider register u_clocks.divider_count[3]$_DFF_PP0_/CLK, clock at 2.242 ns
   clk_core earliest 2.011 ns at u_ec.g_coefficient[3].write_enable$_DFF_PP0_/CLK
   clk_core latest 2.555 ns at u_ec.g_coefficient[1].u_bank.u_macro/clk1

Cause
-----

The clock path at ss, without derates, from the divider to a ``clk_adc``
register:

::

   Fanout  Cap    Slew   Delay   Time
     5    0.072  0.211  0.420   2.218 ^ clock_tap_divider/X (sky130_fd_sc_hd__clkbuf_8)
                 0.215  0.024   2.242 ^ u_clocks.divider_count[3]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
     3    0.016  0.231  0.797   3.038 ^ u_clocks.divider_count[3]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
     1    0.018  0.179  0.451   3.490 ^ u_clocks.u_adc_clock_mux.u_mux/X (sky130_fd_sc_hd__mux2_2)
     2    0.088  0.171  0.309   3.799 ^ clkbuf_0_net335/X (sky130_fd_sc_hd__buf_12)
     2    0.011  0.046  0.103   3.906 v clkbuf_1_0_0_net335/Y (sky130_fd_sc_hd__clkinv_16)
     1    0.030  0.086  0.264   4.171 v clkbuf_2_0__f_net335/X (sky130_fd_sc_hd__clkbuf_8)
    13    0.045  0.091  0.123   4.296 ^ clkbuf_leaf_0_net335/Y (sky130_fd_sc_hd__inv_12)

Three things made it long:

* The tree builder put four levels (0.81 ns) behind the mux for 57
  registers that sit within 164 by 14 um, and hung the port's ``buf_1`` on
  one of its leaves.
* The divider's tap buffer stood by its source, 250 um away, and drove that
  wire itself (72 fF, 0.42 ns), so the divider came 0.23 ns after the
  earliest ``clk_core`` sink instead of at the early edge of the window.
* The divider's clock to output (0.80 ns) and the ``mux2_2`` (0.45 ns) are
  what the kit's cells take at ss. A larger flop is no faster:
  ``sdfrtp_4`` needs 0.88 ns at the same load. The ``mux2_8`` needs 0.39 ns
  at 30 fF, where the ``mux2_2`` needs 0.52 ns.

Fix
---

* The 57 registers keep their rows above the ADC pins, and are cut into
  three groups of 19 by position. Each group hangs on one ``clkbuf_16``
  fixed on the row above, and the three buffers are fed straight from the
  mux. The tree builder no longer gets the mux's net.
* The mux is sized to ``mux2_8`` at placement. The constraints now find it
  at any ``mux2`` size (the synthesized netlist came out unchanged).
* The ``clk_adc`` port's buffer stays on the mux output by itself, sized to
  ``clkbuf_4``.
* The divider's tap stands among the divider registers, so the south channel
  tap (a ``clkbuf_16``) drives the long wire and the tap a short one.

Results
-------

Our own script on the routed databases (``make measure-clocks``), without
derates. Sign-off figures are from ``signoff run --only
slack,clocks,electrical``. The worst setup slack in the function reads 0 at
every corner on both databases because the path from a scan input into the
lock-up latch ``scan_lockup_1_0`` borrows time (1.49 ns at ss before). The
real margin is on the path out of that latch into the first ``clk_adc``
register of the chain, which the table lists separately.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``1cea201``)
     - after (``743f062``)
   * - ``clk_adc`` insertion, ss / tt / ff
     - 4.308 / 2.338 / 1.553 ns
     - 3.547 / 1.942 / 1.297 ns
   * - divider clock pin, ss / tt / ff
     - 2.242 / 1.258 / 0.852 ns
     - 1.980 / 1.113 / 0.755 ns
   * - ``clk_core`` skew with the divider, ss / tt / ff
     - 0.544 / 0.310 / 0.216 ns
     - 0.584 / 0.325 / 0.200 ns
   * - ``clk_core`` insertion at ss
     - 2.555 ns
     - 2.519 ns
   * - setup, function, sign-off ss / tt / ff
     - 0 / 0 / 0 ns (latch borrowing)
     - 0 / 0 / 0 ns (latch borrowing)
   * - setup, ``scan_lockup_1_0`` to ``u_adc.adc_sample[6]``, function, ss
     - 1.162 ns
     - 0.169 ns
   * - setup, shift, sign-off ss / tt / ff
     - 5.532 / 13.154 / 13.377 ns
     - 4.838 / 13.157 / 13.384 ns
   * - hold, function, sign-off ss / tt / ff
     - 0.594 / 0.268 / 0.135 ns
     - 0.520 / 0.243 / 0.114 ns
   * - hold, shift, sign-off ss / tt / ff
     - 0.594 / 0.276 / 0.135 ns
     - 0.520 / 0.243 / 0.114 ns
   * - hold into ``clk_adc`` from ``clk_core``, function, ff
     - 0.228 ns
     - 0.179 ns
   * - hold into lock-up latches, function / shift, ff
     - 0.167 / 0.178 ns
     - 0.179 / 0.193 ns
   * - hold buffers
     - 210, 0.42% of cell area
     - 169, 0.33% of cell area
   * - clock slew at tt, sign-off
     - not read
     - 102 ps (limit 150)

At ss the new path reads 1.980 ns at the divider, 0.773 ns clock to output
(19 fF), 0.455 ns through the mux (54 fF) and 0.329 ns through the leaf
buffer (67 fF), against the budget in the specification's section on ADC
clock insertion. The hold figures for the crossing and the latches come
from a session of our own at ff with the kit's extraction rules, whose worst
endpoints are the ``clk_adc`` reset synchronizer's removal check and
``scan_in[2]`` into ``scan_lockup_2_3``.

The routed layout had no router marker and no antenna violation, and the
ECO round found nothing to fix. The flow took 2 min 20 s on eight threads.

The earlier ``clk_adc`` costs setup on the paths that end on it. The one
that binds is a test path that the function still times: ``scan_in[1]``
(6.25 ns after the core's mean edge) through the lock-up latch into the
scan input of ``u_adc.adc_sample[6]``, captured by ``clk_adc`` with its
4.8 ns of setup uncertainty. It lost the 0.76 ns that ``clk_adc`` gained and
keeps 0.17 ns at ss. Hold on the same path, into the latch, keeps 0.18 ns at
ff. The settings from the core into the ``clk_adc`` domain keep more than
5 ns (5.19 ns before, 5.46 ns after).

Open
----

* ``clk_core`` skew at ss has 16 ps to spare. The earliest sinks are band
  registers on ``clock_tap_band_2`` (1.935 ns), whose tap stands next to the
  hub, and the latest the ``clk1`` pins of C3 and H2 (2.519 and 2.480 ns),
  which their bank taps reach through the north channel. The divider itself
  (1.980 ns) is not at either end. The second attempt tried to take those
  ``clk1`` pins into the band and failed, and the third gave the bank taps
  more drive (records "clk_adc insertion, second attempt (failed)" and
  "clk_adc insertion, third attempt").
* The figures rest on the flow's extraction with the kit's rules. Sign-off
  reads ``clk_adc`` latency 3.628 ns at ss with its own extraction.
