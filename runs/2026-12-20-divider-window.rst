Divider inside the skew window after the RTL change
===================================================

The clock redesign of ``8fd8e82`` (records ``2026-12-20-clk-adc-1`` to
``-3``) gave 0.505 ns of ``clk_core`` skew and 3.57 ns of ``clk_adc``
insertion at ss. With the changed timing unit (``df2e617``) placement moved,
and the same flow missed the skew limit::

   divider register u_clocks.divider_count[3]$_DFF_PP0_/CLK, clock at 1.745 ns
   clk_core earliest 1.745 ns at u_clocks.divider_count[2]$_DFF_PP0_/CLK
   clk_core latest 2.483 ns at u_ec.g_history[1].u_bank.u_macro/clk1
   FAIL  clk_core skew 0.738 ns at ss_100C_1v60, limit 0.6 ns

Cause
-----

The divider's tap walks up the tree to the last driver whose output, with
the tap's own delay, still comes before its target (0.45 ns ahead of the
latest register). The levels are about 0.5 ns apart at ss, and this time
the walk stopped at the south branch buffer. The placement estimate put the
divider at 1.82 ns against a target of 2.19 ns, and routed it came first of
all 4,902 sinks.

Fix
---

After the tap is placed, small clock buffers (``clkbuf_2``) are put in front
of it, one at a time, until the divider's clock lies within 0.1 ns of its
target, at most four. Two were needed: the estimate then gave 2.15 ns
against 2.19 ns.

.. list-table::
   :header-rows: 1

   * - figure (own script, ss)
     - before
     - after
   * - divider clock
     - 1.745 ns
     - 2.095 ns
   * - ``clk_core`` skew, ss / tt / ff
     - 0.738 / 0.405 / 0.264 ns
     - 0.569 / 0.307 / 0.188 ns
   * - ``clk_adc`` insertion, ss / tt / ff
     - 3.340 / 1.825 / 1.212 ns
     - 3.679 / 2.001 / 1.327 ns
   * - ``clk_core`` insertion, ss
     - 2.483 ns
     - 2.490 ns
   * - sign-off slack, clocks, electrical
     - pass
     - pass

The skew now comes from the tree itself: the earliest sink is a register of
coefficient bank 2 at 1.921 ns, against a bank read clock at 2.490 ns, so
the margin is 0.03 ns. The columns of the band are not balanced against
each other, which the clock redesign record already noted.
