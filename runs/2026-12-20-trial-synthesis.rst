Trial synthesis, 2026-12-20
===========================

We synthesized the first complete RTL (commit ``c4d5f81``, ``LANES`` = 12)
at the slow corner (ss, 1.60 V, 100 C) with the functional constraints,
counted its cells as sign-off does, timed it in OpenSTA with both modes'
constraints, and proved the netlist equal to the RTL. The run decides the
lane count and gives the first figures for the two one-cycle loops of the
echo canceller.

Size
----

Sign-off's size check on the netlist (``signoff run ... --only size`` on a
scratch configuration that names it):

.. code-block:: text

   pass cells: 24726 cells (at most 1.14e+05), buffers and ties aside; 76000 planned
   figures: synth_cells=24737 logic_cells=24726 registers=5005

That is 24,726 logic cells against the estimate of 38,000, so ``LANES``
stays 12, the top of the accepted range and the value nearest the estimate.
The specification's planned size should be corrected to the measured
figure. The standard cells take 0.261 mm2 before scan, against the 0.49 mm2
with scan flops that the floorplan was sized from, and the nine banks take
1.716 mm2.

A second synthesis with the module hierarchy kept, for this table only,
shows where the estimate was high. Its total is 25,256 cells, since
optimization stops at the module borders.

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - trial
   * - echo-canceller lanes, 12
     - 20,100
     - 9,413 (785 a lane)
   * - echo-canceller control
     - 2,000
     - 2,371
   * - timing recovery
     - 3,500
     - 4,253
   * - equalizer
     - 5,000
     - 4,323
   * - framer, with FIFO, decoder and CRC
     - 2,000
     - 2,213
   * - register map and port
     - 3,500
     - 1,816
   * - replica front end
     - 1,200
     - 451
   * - ADC capture
     - 600
     - 321
   * - clocks and resets
     - 150
     - about 50
   * - total
     - 38,050
     - 25,256

A lane holds its tap, sample, product and accumulator registers, the two
32-stage sign shift registers and one 16 x 8 multiplier, which come to
about 160 flops and 785 cells, not the 1,675 planned.

One-cycle loops
---------------

The budget is 11.6 ns of delay before derate, which is the 12.5 ns period
less 0.30 ns of uncertainty, divided by the 5% late derate. OpenSTA gives,
with ideal clocks and without wire parasitics:

.. code-block:: text

   Startpoint: u_ec.g_lane[11].u_lane.tap[0]$_DFF_P_
   Endpoint: u_ec.g_coefficient[5].u_bank.u_macro
               9.289   data arrival time
     -0.103   12.097   library setup time
               2.808   slack (MET)

   Startpoint: u_ec.accumulate_start$_DFF_PP0_
   Endpoint: u_ec.g_lane[0].u_lane.lane_sum[27]$_DFF_P_
               8.835   data arrival time
     -0.291   11.909   library setup time
               3.074   slack (MET)

.. list-table::
   :header-rows: 1

   * - loop
     - budget
     - delay before derate, with setup
     - slack, derated
   * - tap register, saturated add, bank write pins
     - 11.6 ns
     - 8.95 ns
     - 2.81 ns
   * - lane accumulator (load or add)
     - 11.6 ns
     - 8.70 ns
     - 3.07 ns

Synthesis sizes every path to just meet the clock by its own layout
estimate, which includes wires and 5% more derate than the constraints. By
that estimate the accumulator loop is the latest path of the design, met
with 0.003 ns to spare. The start flag that selects load or add fans out to
336 accumulator bits and takes about 1.1 ns of the loop. To see the loops'
headroom we synthesized once more with an 8 ns clock: the design met it
with 29,898 cells, both loops included. The estimate knows nothing of the
floorplan, so the write data's way round its bank (0.65 to 1.1 mm) is still
to be timed after placement.

The half-cycle bank read has 4.9 ns of slack (bank data 0.76 ns after the
falling edge into the history sample register), which agrees with the
review's 4.7 ns.

Worst paths
-----------

By the synthesis estimate, with every path built to the clock:

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - ``u_ec.accumulate_start`` to ``g_lane[9]`` ``lane_sum[25]`` (accumulator loop)
     - 0.003 ns
   * - ``g_lane[7]`` ``sample[0]`` to ``product[23]`` (tap times sample)
     - 0.023 ns
   * - ``u_clocks.phase[1]`` to ``u_timing.product_high[27]`` (operand select of the shared multiplier)
     - 0.029 ns
   * - ``u_framer.u_fifo.read_pointer`` to ``frm_error`` and ``frm_data`` (6.25 ns output budget)
     - 0.033 ns

The frame outputs come from the FIFO's read multiplexer without a register
at the port, so about 3.1 ns of logic sits inside the 6.25 ns output
budget. Between registers on buffered nets, OpenSTA without wires puts the
replica's CIC stages first (1.39 ns of slack), then the cancelled sample
into the interpolator's c3 coefficient (2.04 ns).

Constraints
-----------

The early sign-off run on the netlist, with the scratch configuration, holds
both modes' constraints to the limits:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 28 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  exceptions   3 of 3 items passed, 28 s
   PASS  sdc          21 of 21 items passed, 28 s

OpenSTA's ``check_setup`` lists only what is expected: the resets, which have
a bound in place of a budget, the scan inputs in func, which nothing reads
until the chains are stitched, and the ``clk_adc`` port, which carries the
forwarded clock. In shift it also lists the first flops of the two reset-level
synchronizers. In that mode the synchronizers are bypassed, so those flops see
the port resets, which only the reset bound covers. Both files were read
again with ``::clock_tree_built`` set, in openroad and in the router, and
``at_mean_arrival`` then named a reference pin for each clock.

Equivalence
-----------

The equivalence checker proved the netlist equal to the RTL in about ten
seconds, with ``scan_en`` held at 0 and the banks compared at their pins.
It was seen to fail on two copies of the netlist with one ``nand2_1``
changed to ``nor2_1``. The gate before a write-data pin of coefficient bank 5
gave a difference at ``din0[13]`` within a minute. A gate in the framer, in a
netlist of an earlier state of the RTL, gave no answer after nine and a half
minutes (exit 2), with the changed gate as first suspect, and make fails on
that too. The tools' own log lines are kept with the synthesis scripts in
``tools/``.

Not checked
-----------

* Timing before placement leaves the nets of high fan-out unbuffered, so
  OpenSTA shows large misses there that placement's repair removes: recovery
  at the core-reset pins (-116 ns, one inverter driving about 2,600 pins) and
  the adder tree's load enable (-16 ns, 174 pins). Hold is not meaningful
  before the clock tree.
* No scan flops, chains or lock-up latches yet. The shift mode was timed
  only on the functional netlist.
* The equivalence check runs with glitches and crossings unchecked, which
  several clocks require. Those are left to sign-off's timing and crossing
  checks.
* Synthesis warns that the ``clk_adc`` registers read ``clk_core``
  registers on the edge that also moves the divider, so an RTL simulation
  shows them the new value while the gates may not. Only the quasi-static
  ADC settings and the reset level cross there.
