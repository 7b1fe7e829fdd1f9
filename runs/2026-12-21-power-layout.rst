Clock gates in the layout
=========================

The clock gates of release 1.3 (specification, sections Clock gates and
Changes) add 18 gates to the three that the timing unit, the equalizer and
the framer already had. The tree scripts feed each gate from a tap of its
own higher up the tree, since the gate's own tree lies below it. Each run
below is ``make synth flow`` from the sources named, then ``make measure``
and sign-off's power, slack, clocks and electrical checks (``signoff run
signoff/bcr.toml --only power,slack,clocks,electrical``). The flow runs
repeat exactly: the first and the last run of the same sources and scripts
gave the same final DEF (sha256 ``b8da9f17...``).

.. list-table::
   :header-rows: 1

   * - run
     - power
     - skew / ``clk_core`` / ``clk_adc`` insertion at ss
     - setup at ss: registers, beyond the latches
     - kept
   * - baseline (``fbe85d0``)
     - 107.62 mW
     - 0.508 / 2.781 / 3.796 ns
     - +0.244, +0.052 ns
     - reference
   * - gates, first layout
     - 92.84 mW
     - 0.551 / 2.846 / 3.868 ns
     - +0.765, +0.190 ns
     - no, tree
   * - target raised to the latest gated group
     - not run
     - 1.013 / 3.465 / 4.377 ns
     - flow: -0.366 ns
     - no
   * - lanes' sign histories as gated slot buffers
     - 90.88 mW
     - 0.810 / 3.214 / 3.930 ns
     - -0.029 ns (scan input of ``u_adc.accumulator[20]``)
     - no
   * - gates on the port's net, gated groups aimed early
     - see below
     - 0.350 / 2.757 / 3.956 ns
     -
     - yes
   * - the same with a divider lead of 0.40 ns
     - not run
     - 0.566 / 2.819 / 3.774 ns
     -
     - no

First layout
------------

Every check passed and the power fell by 14.8 mW, but the gates' groups
came late. The tree scripts first set the target at 2.38 ns, the latest
band column's mean, then hung 17 of the 21 gates' taps on the root's and
the hub's nets, which moved every column to 2.62 ns. The gated groups
then routed 0.1 to 0.22 ns later than estimated, up to 2.834 ns behind the
timing unit's gate, and the channel groups, aimed 0.15 ns early, down to
2.295 ns. The first sign-off run of this layout stopped in extraction,
because a tap named after a history bank's gate kept the brackets of the
name, escaped, and the parasitics file could not be read. Taps are now
named without them.

Tried and taken back
--------------------

* Target from the latest gated group. With every other group delayed to
  it, the divider's early tap was taken from a delay line's net and came
  0.38 ns late by the estimate, so ``clk_adc`` reached 4.377 ns against the limit of 4.0
  and the skew 1.013 ns.
* The lanes' sign and nonzero histories (768 registers, 3.3 mW) as 32
  slots written one a cycle, through eight gates that each open for four
  cycles in 32 and serve 96 registers across the band. The power fell by
  another 1.97 mW, to 90.88 mW, but those gates' trees spread over the
  band and came as late as 2.96 ns, the skew reached 0.810 ns and a scan
  path beyond a lock-up latch failed setup by 0.029 ns.
* A divider lead of 0.40 ns against 0.30. The delay ahead of the divider
  moves in steps of about 0.2 ns, so the divider landed 0.12 ns early:
  ``clk_adc`` came to 3.774 ns, under the aim of 3.8, but the divider then
  set the early end of the window and the skew came to 0.566 ns.

Kept
----

Two changes in the tree scripts: a gate whose group is still late with a
tap on the root's net takes the clock port's own net instead, beside the
root, and every gate's group is aimed 0.1 ns early, since gated groups
routed 0.1 to 0.2 ns later than estimated. The latest group came to
2.757 ns and the skew to 0.350 ns. ``clk_adc`` follows the latest register
by the divider's lead and its own path of 1.51 ns, so it came to 3.956 ns,
inside the limit of 4.0 ns and over the aim of 3.8 ns. Both aims can't be
met with this latest group: ``clk_adc`` at 3.8 ns needs the divider at
2.29 ns, and the skew then comes to 0.47 ns at least.

What was not run
----------------

The taken-back layouts got no whole sign-off, and two of them no power
run.
