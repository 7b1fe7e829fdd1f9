clk_adc insertion, second attempt (failed)
==========================================

After the first attempt (record "clk_adc insertion, first attempt"),
``clk_adc`` met its aim, but ``clk_core`` skew at ss had only 16 ps to spare, with the divider
counted. The latest sinks were read-clock pins of north banks:

::

   clk_core earliest 1.935 ns at u_ec.level1[3][28]$_DFFE_PP_/CLK
   clk_core latest 2.519 ns at u_ec.g_coefficient[3].u_bank.u_macro/clk1
   pass  clk_core skew 0.584 ns at ss_100C_1v60, limit 0.6 ns

Diagnosis
---------

The tree sorts every ``clk_core`` sink into a region by the height of its
pin. A north bank is mirrored, so its ``clk1`` pin lies on its south edge,
facing the band, yet a fraction of a micron above the band's north limit.
It therefore landed in a north channel region, and its bank tap reached it
from the channel tap at the north edge, round the bank:

::

   Fanout  Cap    Slew   Delay   Time
     7    0.184  0.205  0.648   8.068 v clock_tap_north_east/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.132  0.244  0.474   8.542 v clock_tap_bank_0/X (sky130_fd_sc_hd__clkbuf_8)
                 0.328  0.015   8.557 v u_ec.g_coefficient[3].u_bank.u_macro/clk1

The south banks' ``clk1`` pins sit just under the band's south limit and
fell into the south channel regions in the same way.

Change tried
------------

A bank pin on the edge that faces the band (``clk1``) was put with the band
sinks, so that it joined a band column's leaf tree, next to the tap
registers that take its read data.

Result
------

::

   clk_core earliest 1.703 ns at u_ec.g_coefficient[5].u_bank.u_macro/clk0
   clk_core latest 2.529 ns at u_framer.write_data[16]$_DFFE_PP0P_/CLK
   FAIL  clk_core skew 0.827 ns at ss_100C_1v60, limit 0.6 ns

.. list-table::
   :header-rows: 1

   * - figure, own script
     - first attempt
     - this attempt
   * - ``clk_adc`` insertion, ss / tt / ff
     - 3.547 / 1.942 / 1.297 ns
     - 3.672 / 2.013 / 1.347 ns
   * - divider clock pin, ss
     - 1.980 ns
     - 2.100 ns
   * - ``clk_core`` skew, ss / tt / ff
     - 0.584 / 0.325 / 0.200 ns
     - 0.827 / 0.469 / 0.331 ns
   * - ``clk_core`` sinks at ss, 1% to 99%
     - 1.941 to 2.375 ns
     - 2.144 to 2.528 ns

With the ``clk1`` pins gone, the south east channel region kept a single
sink, the ``clk0`` pin of C5. Its tap, a ``clkbuf_16`` at the end of a long
branch, drove that one pin and brought it 0.3 ns before every other sink.
Nothing in the flow delays an early pin. Without that pin the window would
have been 2.003 to 2.529 ns, no better than the first attempt's, because
the band's registers as a whole came 0.12 ns later and the framer's gated
registers became the latest. The divider followed them, and ``clk_adc``
lost 0.13 ns.

The change was taken back. The layout went through detailed routing and the
ECO round without a router marker. Sign-off timing was not run on it.
