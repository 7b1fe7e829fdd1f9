Zero functional setup slack
===========================

The sign-off of the routed layout of 6daf3b5 gave a worst functional setup
slack of exactly 0.000 ns at ss, tt and ff. We reran only the slack check on
the same layout, rebuilt from 1cea201 (``signoff run --only slack``), and read
its timing reports. The figure is the same, and sign-off names the path::

   setup/func/ss_100C_1v60  0 ns (at least 0), scan_in[1] to scan_lockup_1_0/D
   setup/func/tt_025C_1v80  0 ns (at least 0), scan_in[1] to scan_lockup_1_0/D
   setup/func/ff_n40C_1v95  0 ns (at least 0), scan_in[1] to scan_lockup_1_0/D

Cause
-----

Chains 1 and 2 begin on a clk_core lock-up latch (``scan_lockup_1_0`` and
``scan_lockup_2_3``), because their first flops are clocked by clk_adc. The
latch is transparent while clk_core is low. ``scan_in`` carries the east
and south data budget of half a period (6.25 ns after the rising edge), so
its data reaches the latch after the falling edge has opened it, and the
path borrows. A borrowing latch path reports zero slack by definition:
the required time is set to the arrival. The report at ss::

   clk_core nominal pulse width            6.2500
   max time borrow                         6.1793
   actual time borrow                      1.4925
   time given to startpoint                1.1925
                                           0.0000   slack (MET)

The borrowed time is handed to the latch as a startpoint, and the path from
``scan_lockup_1_0/Q`` to ``u_adc.adc_sample[6]/SCD`` (clk_adc) is timed with
it.

.. list-table::
   :header-rows: 1

   * - corner
     - borrowed (ns)
     - largest borrow allowed (ns)
     - slack beyond the latch (ns)
   * - ss_100C_1v60
     - 1.49
     - 6.18
     - 1.16
   * - tt_025C_1v80
     - 0.94
     - 6.23
     - 1.35
   * - ff_n40C_1v95
     - 0.72
     - 6.23
     - 1.41

Result
------

The path is correct. The borrow is bounded by the latch's open phase, it
uses under a quarter of it, and the path beyond the latch is timed with the
borrowed time and meets setup at every corner. In func the path is never
used, since ``scan_en`` is low and the first flops take their functional
input, but it is timed as it stands. The reason is written beside the scan
input budget in the constraints. No other functional path borrows. The worst
register-to-register setup slack at ss is 0.89 ns in clk_core (into
``u_timing.product_low[27]``) and 1.10 ns in clk_adc (into
``u_adc.accumulator[4]``). Shift mode has the same latch paths with 13 ns or more to spare.
