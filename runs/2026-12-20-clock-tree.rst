Clock tree
==========

We built the clock tree on the placed database of the frozen outline and
judged each version by the latency at the registers and bank clock pins,
nominal and at the slow corner, after the post-tree repair. The limits are
0.6 ns of skew and 3.5 ns of insertion on ``clk_core``, and 4.0 ns on
``clk_adc`` through the divider.

Stock tree
----------

The tree builder alone, bounded to 0.3 ns of skew, gave a tree of up to
eleven levels and placed the divider wherever global placement had left it,
in the middle of the band. With the 5% derates of the constraints:

::

   Clock clk_core
      2.65         network latency scan_lockup_3_4/GATE_N
              3.10 network latency u_ec.g_history[1].u_bank.u_macro/clk0
   Clock clk_adc
      3.80    4.20 source latency
      4.81    5.41 latency

``clk_adc`` missed its 4.0 ns by more than a nanosecond, because the
divider was an ordinary sink at the end of a 2.9 ns tree, and its local
tree ran 600 um up from the mux to the registers in the band.

Trunk and taps
--------------

The tree is now our own down to the taps (``flow/pre_cts.tcl``):

* ``clk_core`` enters between C2 and C3 and drives a root buffer in the
  north channel, which drives the hub at the centre of the band.
* The hub drives one branch buffer for each tap. The branch buffers stand
  in a column through the hub, 16 um apart, so that their wires leave on
  different tracks.
* Sinks are cut by region into six band columns of equal count (about 600
  sinks each) and three thirds of each outer channel. Each tap buffer
  stands at the middle of its sinks, and the tree builder builds the tree
  below each tap, below the three clock gates, below the clock mux and on
  ``clk_reg``, and nothing above them.

The divider, the clock mux and all 57 ``clk_adc`` registers are fixed in
the south channel above the ADC pins before global placement
(``flow/clock_cells.tcl``), and the lock-up latches are placed by the
launching flop, on whose tree they are clocked.

After the tree, ``flow/post_cts.tcl`` walks up from late or early pins to
a tree net where the clock arrives early enough and hangs them on a buffer
of their own:

* each clock gate, whose registers came 0.3 to 1.1 ns after the rest,
* each bank clock pin more than 0.1 ns after the mean of the free registers
  (ten of the eighteen),
* the registers of a channel third more than 0.15 ns after that mean, whose
  trees run along 870 um of channel (three of the six thirds),
* the divider and the mux's test input, 0.45 ns ahead of the latest
  register, which keeps the divider inside the skew window at its early
  end, as the specification's section Floorplan asks.

Three things went wrong on the way, each seen in the latency report:

* The stage clones clock inverters next to their registers after the
  pre-tree hook, and rebuilt our leaf trees with small inverters (a 0.7 ns
  ``inv_2`` stage, 1.9 to 5.0 ns of insertion). Every cell of the clock
  network is now held once the trees stand.
* The first walk up the tree stopped on an inverted net, so the
  equalizer's gate clocked 680 registers on the falling edge (setup -2.6
  ns on 336 endpoints). Only nets of the leaf's own polarity qualify now.
* Taps on one line through the band and branch buffers in one row left
  two to four overflowing edges beside the hub after global routing.

Result
------

Nominal latency on the routed, extracted database, from the flow's
``6_clocks.rpt``, registers and bank clock pins only:

.. list-table::
   :header-rows: 1

   * - clock
     - slow corner
     - fast corner
     - limit
   * - ``clk_core`` insertion
     - 1.96 to 2.42 ns
     - 0.80 to 0.97 ns
     - 3.5 ns
   * - ``clk_core`` skew
     - 0.46 ns
     - 0.17 ns
     - 0.6 ns
   * - divider clock pin
     - 1.99 ns
     - 0.82 ns
     - inside the skew window
   * - ``clk_adc`` insertion, through the divider
     - 3.79 ns
     - 1.43 ns
     - 4.0 ns
   * - ``clk_reg`` insertion and skew
     - 0.67 to 0.70 ns
     - 0.26 to 0.30 ns
     - 0.6 ns of skew

At the slow corner the band's registers arrive at 2.14 to 2.28 ns, the
banks' ``clk1`` pins at 2.05 to 2.22 ns and their ``clk0`` pins at 1.96 to
2.14 ns, so the half-cycle reads see the bank within 0.25 ns of the tap
registers. With the constraints' derates, as the report also prints them,
``clk_core`` spans 1.86 to 2.54 ns at the slow corner and ``clk_adc``
reaches 3.98 ns. Sign-off's ``clocks`` check passes all 19 items, with a
clock slew of 93 ps at tt. The early channel taps cost port skew there: a
bank's ``write_enable`` register in the south channel now arrives 0.48 ns
ahead of the mean at ss, against a limit of 0.5 ns, where it was 0.14 ns
before them.

.. list-table::
   :header-rows: 1

   * - version
     - ``clk_core`` at ss, derated
     - ``clk_adc`` at ss, derated
   * - stock tree, divider in the band
     - 2.65 to 3.10 ns
     - 4.81 to 5.41 ns
   * - trunk, leaves cloned by the stage
     - 1.87 to 4.97 ns
     - 4.18 to 5.26 ns
   * - trunk, taps, early gates, banks and divider
     - 1.83 to 2.65 ns
     - 3.56 to 3.98 ns
   * - as above, and early channel thirds
     - 1.86 to 2.54 ns
     - 3.57 to 3.98 ns

Not done or not checked
-----------------------

* Nothing binds the trunk to met4 alone. Clock nets route on met3 and met4
  by the platform's clock layers, and the router laid 798 um of the trunk
  from the root buffer to the hub on met4 and 25 um on met3.
* The early taps can only stop at the levels of the tree, so their aim is
  coarse: the earliest pins are bank ``clk0`` pins that took a tap (1.96
  ns), and the latest the framer's gated registers (2.42 ns).
* The typical corner is not in the flow. These figures are the flow's own,
  and the project's skew and insertion script has yet to read them.
