Where the power goes
====================

Sign-off's power check runs the testbench's workload (``test=workload``,
3.12 ms at 12.5 ns) on the final netlist with extracted parasitics at
tt_025C_1v80, and adds 4 mW to every bank's Liberty power as the banks'
estimate (specification, section Floorplan). We read it for release 1.2
and for the baseline, before any change for power:

* release 1.2: ``signoff run signoff/bcr_eco1.toml --only power -j 4`` on
  the ECO's database of the release 1.2 run (``96f2908``);
* baseline: the sources of ``fbe85d0`` (release 1.2 folded into the RTL),
  laid out anew with release 1.2's flow and settings, and signed off whole
  (run record ``2026-12-21-baseline``).

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - mW
     - release 1.2
     - baseline
   * - ``power_mw``
     - 107.27
     - 107.62
   * - internal
     - 51.95
     - 52.27
   * - switching
     - 19.24
     - 19.26
   * - leakage
     - 0.09
     - 0.09
   * - clock
     - 12.11
     - 12.59
   * - sequential
     - 20.43
     - 20.51
   * - combinational
     - 10.88
     - 10.67
   * - macro
     - 63.85
     - 63.85
   * - without the banks' estimate (36.0)
     - 71.27
     - 71.62

The macro figure is the estimate of 36 mW and 27.85 mW of the banks' own
Liberty power. The Liberty view charges 9.59 pJ for each edge of each
port's clock, whether the port is selected or not, so each of the 18
clock pins costs 1.53 mW at 80 MHz, and nothing else in the banks moves
the figure.

By unit and by kind
-------------------

``make power-table`` (``scripts/power_table.py``) groups
``power/instances.tsv``. Registers, macros and named cells take the unit
of their instance name. Synthesized gates and repair buffers have no unit
in their names and take the unit of the nearest registers, bank pins or
ports that they drive. Every cell on a net that the clock ports reach
ahead of a register's clock pin is the clock tree, and clock gates are a
kind of their own. The baseline, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - logic
     - buffers
     - total
   * - canceller lanes
     - 8.75
     - 3.85
     - 0.89
     - 13.48
   * - canceller control
     - 2.36
     - 3.22
     - 0.70
     - 6.29
   * - replica front end
     - 0.49
     - 0.09
     - 0.03
     - 0.61
   * - ADC capture
     - 0.02
     - 0.01
     - 0.00
     - 0.03
   * - timing recovery
     - 2.62
     - 0.96
     - 0.08
     - 3.67
   * - equalizer
     - 1.97
     - 0.57
     - 0.03
     - 2.59
   * - framer
     - 2.20
     - 0.01
     - 0.00
     - 2.22
   * - register port
     - 2.01
     - 0.06
     - 0.02
     - 2.09
   * - clocks and resets
     - 0.06
     - 0.00
     - 0.00
     - 0.07
   * - clock tree (742 cells)
     -
     -
     -
     - 12.56
   * - banks, Liberty
     -
     -
     -
     - 27.85

Scan, port buffers and 131 cells that drive none of these (0.10 mW) make
up the rest of the 71.62 mW. Release 1.2's table differs from the
baseline's by 0.5 mW at most in any unit (clock tree 12.09 against 12.56). Of the clock
tree's 12.56 mW, 9.58 mW is the switching of its nets, and the 331 leaf
buffers that drive the registers' clock pins carry 5.9 mW of it.

Registers by how often they load
--------------------------------

Each register is counted by how often its output changes for each rising
edge of its domain's root clock (sign-off's activity of Q against the
clock port), with the power of those registers in mW, and the mean share
of root edges that reach its clock pin. The baseline:

.. list-table::
   :header-rows: 1

   * - unit
     - over 1/2
     - 1/4 to 1/2
     - 1/16 to 1/4
     - 1/256 to 1/16
     - under 1/256
     - never
     - clock share
   * - canceller lanes
     - 471, 2.46
     - 569, 3.04
     - 532, 2.01
     - 204, 0.84
     - 12, 0.05
     - 108, 0.34
     - 1.00
   * - canceller control
     - 18, 0.17
     - 18, 0.12
     - 48, 0.22
     - 342, 1.48
     - 48, 0.18
     - 50, 0.20
     - 1.00
   * - replica front end
     - 1, 0.01
     - 16, 0.09
     - 18, 0.08
     - 25, 0.10
     - 17, 0.06
     - 43, 0.16
     - 1.00
   * - ADC capture
     - 6, 0.00
     - 26, 0.01
     - 3, 0.00
     - 2, 0.00
     - 1, 0.00
     - 17, 0.00
     - 1.00
   * - timing recovery
     - 0
     - 1, 0.01
     - 109, 0.45
     - 519, 1.93
     - 51, 0.18
     - 15, 0.05
     - 0.95
   * - equalizer
     - 0
     - 2, 0.01
     - 69, 0.22
     - 274, 0.80
     - 307, 0.86
     - 28, 0.08
     - 0.74
   * - framer
     - 0
     - 0
     - 0
     - 29, 0.02
     - 589, 1.80
     - 111, 0.39
     - 0.80
   * - register port
     - 1, 0.01
     - 1, 0.01
     - 2, 0.01
     - 44, 0.13
     - 151, 0.45
     - 387, 1.41
     - 1.00
   * - clocks and resets
     - 2, 0.02
     - 2, 0.01
     - 4, 0.02
     - 0
     - 10, 0.02
     - 0
     - 0.74

The ADC capture runs on ``clk_adc`` and the register port's handshake
side on ``clk_reg``. A register that never changes still costs its clock
pin's energy at every edge, about 3.7 uW for a ``sdfrtp_1`` at 80 MHz.
Of the 5,303 registers, 3,384 change on one edge in 16 or fewer and burn
11.5 mW. The gates that release 1.2 already has pass 95% of the edges to
the timing unit (its gate opens for every slot and loop cycle), 74% to the
equalizer and 12.5% to the framer. The framer's 544 FIFO entries, however,
stand on the free clock and load on one edge in about 5,000.

By name, the largest groups that load rarely are the FIFO entries (544,
2.05 mW), the canceller's adder tree (347, 1.49 mW), the register port's
counters, settings, latch, tap access and read data (435, 1.63 mW), the
equalizer's taps (320, 0.90 mW) and line (128, 0.37 mW), the lanes' step
registers (216, 0.88 mW) and the timing unit's sample line, coefficients
and loop filter (405, about 1.5 mW). The lanes' sign and nonzero delay
lines (768, 3.31 mW) shift on every edge, so they need a change of form
before a gate can help them.

What was not judged
-------------------

Glitches are not in sign-off's activity, which comes from a run without
cell delays. The banks' figures rest on their typical Liberty view and
the estimate. The unit of a synthesized gate is a reading of its fan-out,
and 131 gates (0.10 mW) have none.
