Minimum period in the hand-off views
====================================

Release 1.3's Liberty views gave ``clk_core`` a ``minimum_period`` of
12.51 ns at ss in ``func`` (release 1.2: 12.65 ns), for a block that meets
setup at 12.5 ns in sign-off. A chip's timer would flag ``clk_core`` at
80 MHz. We read the view-writing session of release 1.3's routed database
(``2a0b1bb``) again, in the router's timer with the hand-off SPEF.

Cause
-----

The writer takes the period less the slack of the clock's worst same-edge
path, port paths left out. At ss in ``func`` that is a single-cycle path in
timing recovery between two gated groups, not a latch, the banks'
half-cycle read, a clock-gate check, the ``clk_adc`` divider or the clock
port's driver::

   2.7060 ^ u_timing.integrator[9]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
  13.9385 v u_timing.delay_pending[1]$_DFFE_PP0P_/D     data arrival time
  12.5000   clock clk_core (rise edge)
  14.8613   clock network delay (propagated)
  -0.3000   clock uncertainty
   0.0258   clock reconvergence pessimism
  -0.6587   library setup time
  13.9284   data required time
  -0.0101   slack (VIOLATED)

12.5 + 0.0101 = 12.5101 ns, the view's 12.51012. The constraints' 0.30 ns
setup uncertainty is counted into this figure and into no other figure of
the views. ``clk_reg``'s figure was read at 1.49 ns of clock slew, the last
point of the writer's own slew sweep, 10 to 18 ps above the path at zero
slew. Sign-off times the same path at +0.417 ns. Its data path is 10.82 ns
there and 11.23 ns in the view session, because the hand-off extraction
puts about 15% more capacitance on a typical net (358.4 against 339.5 pF in
all at ss). With sign-off's SPEF read into the view session the path gives
+0.416 ns.

Fix
---

The view session sets the clock uncertainty to 0 before the writer runs,
and writes each clock's own figure at zero clock slew beside the writer's
view. The tables step writes those figures into each clock pin's
``minimum_period`` and stops where a pin has no figure. With and without
the uncertainty only ``minimum_period`` differed between the writer's
views. ``make handoff-check`` now holds each figure to its clock's period,
to the open timer's worst same-edge path within the Liberty tolerance, and
to no less than twice the worst half-cycle path.

.. list-table::
   :header-rows: 1

   * - view
     - ``clk_core`` before
     - after
     - ``clk_reg`` before
     - after
   * - func ss
     - 12.510
     - 12.210
     - 6.338
     - 5.361
   * - func tt
     - 6.354
     - 6.054
     - 3.777
     - 2.801
   * - func ff
     - 3.980
     - 3.680
     - 2.585
     - 1.615
   * - shift ss
     - 46.131
     - 44.931
     - 6.578
     - 5.361
   * - shift tt
     - 22.822
     - 21.622
     - 4.017
     - 2.801
   * - shift ff
     - 13.934
     - 12.734
     - 2.825
     - 1.615

Figures in ns, from ``make handoff`` on release 1.3's database with the
new scripts. Only the six Liberty views changed, and only in these lines.
``make handoff-check`` passed, for example ``func ss clk_core 12.210 ns``
against 12.209 ns from the open timer. On a copy with release 1.3's
``func`` ss view (12.51012 and 6.33823) and the ``func`` tt view's
``clk_core`` figure edited to 5.000 ns it failed with three mismatches::

   FAIL liberty func ss_100C_1v60: clk_core minimum_period 12.510 ns, above the 12.5 ns period of clk_core; the open timer gives 12.209 ns ...
   FAIL liberty func tt_025C_1v80: clk_core minimum_period 5.000 ns ... the open timer gives 6.054 ns

The half-cycle rule was seen passing only, since no edit of a view
makes it fail alone.

Open
----

* The chip's timer adds no uncertainty to a ``minimum_period`` check. On
  the hand-off parasitics the view leaves 0.29 ns at ss for ``clk_core``'s
  jitter and skew at the top, 10 ps under the 0.30 ns setup uncertainty of
  the requirements. On sign-off's parasitics it leaves 0.72 ns.
* The hand-off SPEF's extraction differs from sign-off's in every arc of
  the views, which is the larger part of the old 12.51 ns. It is left as
  it is. An older extraction version of the router came closer (341.2 pF
  in all) and was not taken up.
* The router's own ``report_clock_min_period`` warns that its figure is a
  guess because of the lock-up latches. It equals the flop path's.
