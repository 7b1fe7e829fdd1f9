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
   * - gates on the port's net, gated groups aimed 0.1 ns early
     - not run
     - 0.350 / 2.757 / 3.956 ns
     -
     - in part
   * - the same with a divider lead of 0.40 ns
     - not run
     - 0.566 / 2.819 / 3.774 ns
     -
     - no
   * - banks deselected in reset (RTL), scan-enable tree
     - not run
     - 0.424 / 2.910 / 4.000 ns
     - slew 1.59 ns, then met
     - no, ``clk_adc``
   * - the same with a divider lead of 0.40 ns
     - not run
     - 0.432 / 2.900 / 3.995 ns
     -
     - no, ``clk_adc``
   * - gates' taps on a trunk of their own, aimed 0.1 ns early, lead 0.40
     - not run
     - 0.738 / 2.941 / 3.718 ns
     -
     - no, skew
   * - gated groups aimed 0.2 ns early, lead 0.30 (release 1.3)
     - 93.09 mW
     - 0.510 / 2.705 / 3.717 ns
     - +0.417, +0.093 ns
     - yes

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

The release's tree scripts differ from release 1.2's in five ways, each
from a figure above:

* Taps are named after the whole gate name, without brackets, since the
  parasitics file could not be read with them.
* The gates' taps hang on a trunk of their own, a ``clkbuf_16`` beside the
  root on the clock port's net. On the root's and the hub's nets their
  load moved every band column 0.15 to 0.23 ns later, and the latest band
  column then set the latest register and ``clk_adc``. With the trunk the
  target stayed at 2.59 ns.
* The gated groups are aimed 0.2 ns early, the mean of their routed
  lateness against the estimate (0.02 to 0.43 ns), since each tap drives
  up to 1.6 mm of wire from the trunk and a gate's delay follows the slew
  at its clock pin. A gate whose registers the root's output can't reach
  early enough may also take the port's own net.
* The divider's lead stays 0.30 ns. The gated groups' routed lateness
  lengthens the routed lead by about 0.2 ns, and with 0.40 ns the divider
  became the earliest sink (skew 0.738 ns).
* Above its leaves the scan-enable tree takes ``buf_16`` cells with at
  most four loads, after a ``buf_8`` with six, spread round the south
  banks, slewed 1.59 ns at a leaf's input against sign-off's limit of
  1.5 ns.

The release's layout: the latest register at 2.705 ns at ss, the divider
at 2.195 ns as the earliest sink, skew 0.510 ns (the aim of 0.45 ns
missed, because the divider's delay comes in steps of about 0.2 ns and
landed 0.11 ns early) and ``clk_adc`` 3.717 ns (the aim of 3.8 ns met).
The same sources and scripts gave the same final DEF in the working build
and in the release run (sha256 ``e9e9d7a8...``).

What was not run
----------------

The taken-back layouts got no whole sign-off, and two of them no power
run.
