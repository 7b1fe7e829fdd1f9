clk_adc insertion, third attempt
================================

This run keeps the ``clk_adc`` path of the first attempt and gives back the
``clk_core`` skew margin that the second attempt failed to find (records
"clk_adc insertion, first attempt" and "second attempt (failed)"). The
first attempt's latest sinks were two ``clk1`` pins of north banks:

::

   late  2.480 u_ec.g_history[2].u_bank.u_macro/clk1  <- clock_tap_bank_2
   late  2.519 u_ec.g_coefficient[3].u_bank.u_macro/clk1  <- clock_tap_bank_0
   pass  clk_core skew 0.584 ns at ss_100C_1v60, limit 0.6 ns

Diagnosis and fix
-----------------

A bank pin that comes more than 0.1 ns after the mean is moved to a tap of
its own, which stands by its source in the channel. For a ``clk1`` pin that
source is a channel tap on the far side of the bank, so the tap drives
about 130 fF of wire round the bank, and a ``clkbuf_8`` takes 0.47 ns there.
The bank taps are now ``clkbuf_16`` cells, which the kit's tables put about
0.1 ns faster at that load. Nothing before the tree builder changes, so the
placement and the leaf trees are those of the first attempt.

Results
-------

Our own script on the routed database, without derates, and sign-off's
``slack``, ``clocks`` and ``electrical`` checks. All three sign-off checks
passed, 83 items in all.

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt (``743f062``)
     - this attempt (``8fd8e82``)
   * - ``clk_adc`` insertion, ss / tt / ff
     - 3.547 / 1.942 / 1.297 ns
     - 3.566 / 1.953 / 1.304 ns
   * - divider clock pin, ss / tt / ff
     - 1.980 / 1.113 / 0.755 ns
     - 1.987 / 1.118 / 0.758 ns
   * - ``clk_core`` skew with the divider, ss / tt / ff
     - 0.584 / 0.325 / 0.200 ns
     - 0.505 / 0.287 / 0.177 ns
   * - ``clk_core`` insertion, ss
     - 2.519 ns
     - 2.445 ns
   * - setup, function, sign-off ss / tt / ff
     - 0 / 0 / 0 ns (latch borrowing)
     - 0 / 0 / 0 ns (latch borrowing)
   * - setup, ``scan_lockup_1_0`` to ``u_adc.adc_sample[6]``, function, ss
     - 0.169 ns
     - 0.192 ns
   * - setup, shift, sign-off ss / tt / ff
     - 4.838 / 13.157 / 13.384 ns
     - 4.766 / 13.142 / 13.388 ns
   * - hold, function, sign-off ss / tt / ff
     - 0.520 / 0.243 / 0.114 ns
     - 0.515 / 0.253 / 0.105 ns
   * - hold, shift, sign-off ss / tt / ff
     - 0.520 / 0.243 / 0.114 ns
     - 0.548 / 0.253 / 0.105 ns
   * - hold into ``clk_adc`` from ``clk_core``, function, ff
     - 0.179 ns
     - 0.192 ns
   * - hold into lock-up latches, function / shift, ff
     - 0.179 / 0.193 ns
     - 0.165 / 0.181 ns
   * - hold buffers
     - 169, 0.33% of cell area
     - 182, 0.34% of cell area
   * - clock slew at tt, sign-off
     - 102 ps
     - 98 ps

The latest ``clk_core`` sink is still C3's ``clk1`` pin, now at 2.445 ns,
and the earliest still a band register on ``clock_tap_band_2`` at 1.940 ns.
``make measure`` passes every item on this database (utilization 48.3%,
hold buffers 0.34%, IR drop 0.48% on each rail). The router left no marker
and no antenna violation, and the ECO round found nothing to fix.

Whole sign-off
--------------

``signoff run signoff/bcr.toml -j 8`` on this layout, alone, took 32
minutes, DRC 22 of them:

::

   PASS  slack        45 of 45 items passed, 238 s
   PASS  clocks       19 of 19 items passed, 320 s
   PASS  lvs          10 of 10 items passed, 847 s
   PASS  drc          3 of 3 items passed, 1335 s
   figures: ... cell_area_um2=3.2013e+05 ... power_mw=104.97 period_ns=12.5 setup_slack_ns=0 hold_slack_ns=0.10467
   SIGNOFF PASS bcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make own-checks`` on the same database passed: the four-state runs, the
equivalence proof of the routed netlist, the shift of all eight chains
(5,005 flops) and every measurement.

Open
----

* The test path from ``scan_in[1]`` through ``scan_lockup_1_0`` into
  ``u_adc.adc_sample[6]`` keeps 0.19 ns of setup at ss, and its hold into
  the latch 0.17 ns at ff. A later ``clk_adc`` would give it setup back.
* The band columns' taps are not balanced against each other: the column
  whose tap stands by the hub (``band_2``) arrives about 0.45 ns before the
  column at the west end (``band_0``).
