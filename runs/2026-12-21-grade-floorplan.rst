Designed placement and outline of the 100 MHz grade
===================================================

The grade's trial left the placement to the placer, which put the twelve
lanes in a wheel round the canceller's control. We replaced it by unit
regions set from the data flow, fixed the grade's outline from the first
full placement with them, and changed the scan chain order at its cause
(finding E4). The runs were made on the working tree from ``576ecdd`` to
``a567ae6``. The trial's placer-only layout was laid out again from
``93d4ea6`` in a folder of its own, so that both sides of each table come
from this session's runs.

Scan chain order
----------------

The stitch step now starts every chain on ``clk_core`` flops, the clock
that the scan inputs are timed against, then takes the register port's
flops and the divided clock's last. No lock-up latch stands behind a
``scan_in`` port any more, and the stitch stops if a chain has no
``clk_core`` flop to start on. On the grade the chains keep their lengths
(1,243 and 1,244 flops) with 5 lock-up latches, where the old order had 7,
two of them at chain heads. With sign-off's extraction of the routed
grade, the paths through the latches now leave +7.85 ns in ``clk_reg``'s
group and +16.7 ns in ``clk_adc``'s (``make register-slack``), against
+0.062 ns beyond the head latches on the trial.

The floorplan check gained the rule "every chain starts on a ``clk_core``
flop with no latch behind its ``scan_in``". On release 1.4's routed ``bcr``
layout and on the trial's placement it fails::

   FAIL  every chain starts on a clk_core flop with no latch behind its scan_in: ['chain 1 starts on u_clocks.u_adc_clock_mux.u_mux behind scan_lockup_1_0', 'chain 2 starts on u_clocks.u_adc_clock_mux.u_mux behind scan_lockup_2_3', ...]
   FAIL  every chain starts on a clk_core flop with no latch behind its scan_in: ['chain 3 starts on u_clocks.u_adc_clock_mux.u_mux behind scan_lockup_3_0', 'chain 4 starts on u_clocks.u_adc_clock_mux.u_mux behind scan_lockup_4_2']

``bcr`` was not laid out again in this session, so its figure beyond the
latches (+0.093 ns in release 1.4) is not yet measured with the new order.

Unit regions
------------

``flow/rf/unit_regions.tcl`` runs before global placement at both
register-file levels. It finds the units by their hierarchical names:
flops, latches and clock gates keep their module's name after flat
synthesis. Each unnamed logic cell joins the unit of the nearest named
cells across nets of 24 pins or fewer. The placer closes every region to
other cells, so the boxes leave channels for cells of no unit and for
the buffers that placement adds.

The boxes at the fixed outline, from the step's own log (``FLW-0971``):

.. list-table::
   :header-rows: 1

   * - unit
     - box (fractions of the core)
     - cells, um2
     - box, um2
     - density
   * - replica
     - 0.000-0.036 x 0.320-0.680
     - 6,760
     - 13,439
     - 50.3%
   * - group 0 (C0, lanes 0-1, H0, lanes 2-3, C1)
     - 0.044-0.213 x 0.000-1.000
     - 88,979
     - 169,644
     - 51.0 to 54.2% per box
   * - group 1
     - 0.221-0.409 x 0.000-0.862
     - 88,041
     - 161,814
     - 52.6 to 56.9%
   * - group 2
     - 0.480-0.667 x 0.000-0.862
     - 88,069
     - 160,952
     - 52.8 to 57.3%
   * - timing recovery
     - 0.675-1.000 x 0.000-0.400
     - 69,427
     - 134,809
     - 51.5%
   * - framer
     - 0.780-1.000 x 0.408-0.732
     - 38,371
     - 73,917
     - 51.9%
   * - equalizer
     - 0.675-1.000 x 0.740-1.000
     - 44,219
     - 87,626
     - 50.5%
   * - canceller control, register map
     - no box
     - 26,507 and 29,801
     - open column, channels, north strip
     - 

Within a group's column the coefficient files stand at both ends, the
history file in the middle and a lane pair between each coefficient file
and the history file, in heights of 0.19, 0.215, 0.19, 0.215 and 0.19 of
the column (their cell areas). ADC capture is fixed by its pins before
(``clock_cells.tcl``).

How the boxes were found
------------------------

The first layout gave every unit a box, the groups as one column each, the
canceller's control in a column between groups 1 and 2 and the register
map under the ``reg_`` pins. At placement it lost 1.8 ns in timing
recovery: the pass phase counter in the clock unit had no box, so it sat in
a channel at x = 270 um and drove timing recovery's products 780 um away
(``u_clocks.phase[2]`` to ``u_timing.product_high[35]``, -1.642 ns). Wire
length rose from 2.50 to 3.40 m at global route. We then measured the cost
of each box alone with global placement without timing, from the same
floorplan database (HPWL in m):

.. list-table::
   :header-rows: 1

   * - boxes
     - HPWL
     - against none
   * - none (placer alone)
     - 0.981
     - 
   * - group 0 alone
     - 1.002
     - +2%
   * - timing recovery alone
     - 1.015
     - +3%
   * - register map alone
     - 1.018
     - +4%
   * - canceller control alone (one column)
     - 1.063
     - +8%
   * - the three groups, no control box
     - 1.089
     - +11%
   * - every unit, first layout
     - 1.293
     - +32%
   * - groups, back end, replica, no control or register-map box
     - 1.118
     - +14%
   * - as above, each register file and lane pair boxed
     - 1.161
     - +18%

The canceller's control and the register map drive every unit, so a box
of their own lengthens the wires of all the others: together they cost
about 10%. Both were left without a box. The back end went from three
full-height columns to boxes by its pins (timing recovery south of the
framer, the equalizer north of it), which kept the framer's FIFO next to
the ``frm_`` pins. Splitting each group into its register files and lane
pairs cost 4% of wire at global placement, but kept each register file
compact. With one box a group, a word's 32 flops spread over the column
and the word gates' nets grew, and the routed grade missed setup by
0.026 ns in a lane's multiplier path.

Before and after
----------------

Both at ``func`` and ss, ideal clocks at detailed placement, tree and
repair at global route (placement parasitics there). The trial is the
placer alone on the trial outline; the designed placement is on its own
outline, with the repair aimed at +0.3 ns (``SETUP_SLACK_MARGIN``), which
the trial's flow did not have. Worst slack (ns) and endpoints under
+1.0 ns:

.. list-table::
   :header-rows: 1

   * - unit
     - trial, placed
     - designed, placed
     - trial, global route
     - designed, global route
   * - timing recovery
     - +0.168 (217)
     - -3.254 (304)
     - +0.586 (112)
     - +0.838 (31)
   * - canceller lanes
     - +0.379 (141)
     - +0.073 (192)
     - +0.864 (32)
     - +0.725 (20)
   * - canceller tree and error
     - +0.514 (33)
     - -1.308 (114)
     - +0.874 (18)
     - +0.845 (4)
   * - equalizer
     - +0.225 (64)
     - +0.000 (151)
     - +0.911 (8)
     - +0.833 (15)
   * - replica
     - +0.441 (14)
     - +0.071 (16)
     - +0.943 (6)
     - +0.738 (9)
   * - register map
     - +0.863 (4)
     - -0.281 (49)
     - above +1.0
     - above +1.0
   * - ports
     - +0.528 (31)
     - -0.519 (34)
     - +0.910 (11)
     - +0.783 (20)
   * - scan heads
     - -0.561 (2)
     - none (no head latch)
     - -0.009 (2)
     - none

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - designed
   * - cell share of the worst path at global route, timing recovery, lanes, tree
     - 90%, 92%, 91%
     - 91%, 87%, 89%
   * - wire length at global route
     - 2.50 m
     - 3.16 m
   * - global-route overflow
     - 91 edges by 96 tracks, 0.1% of the die above 100%
     - 36 edges by 40 tracks, 2.1% above 100%

At placement, with ideal clocks and before timing repair, the designed
placement loses in every unit. The broadcast and gather nets of the
canceller's control (the pass phase counter, ``accumulate_start``, the
error and the lane sums) and the register map's settings span a row of
three groups 0.8 mm long, where the placer's wheel kept them within about
0.4 mm, and 26% more wire has to be driven. After the tree and repair, with
the repair aiming higher, the designed placement has fewer endpoints
under +1.0 ns (99 against 189) but lower worst slack in lanes, replica,
equalizer and ports by 0.08 to 0.20 ns. Its overflow is lower, while more
of the die is close to full, in the open column and the channels where the
control and the buffers gather. We did not find a box layout that gets
the wheel's wire length back while keeping the row.

Outline
-------

The first full placement with the regions on the trial outline had
500,055 um2 of cells. At 48% and 1.6:1 that is a core of 2,800 sites by
296 rows, 1,288.0 x 805.12 um, inside the derivative's margins: a die of
1,308.24 x 826.88 um, 1.0818e6 um2, under the locked goal of 1.13e6 um2.
Placed again on it, the cells fill 48.4%. The pins are ``bcr``'s, scaled
to the die (``scripts/scale_pins.py``), and ``make floorplan-check
LEVEL=bcr_rf100`` passes on the placed design, as does ``LEVEL=bcr_rf``.

Routed grade
------------

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off ``func`` ss setup
     - hold
     - ``clk_core`` skew at ss (own)
   * - one box a group, repair aimed at 0
     - -0.026 ns, 1 endpoint (``u_ec.g_lane[1].u_lane.product[22]``)
     - 
     - 0.632 ns
   * - one box a group, repair aimed at +0.3 ns
     - +0.489 ns
     - +0.105 ns
     - 
   * - files and lane pairs boxed, repair aimed at +0.3 ns
     - +0.565 ns
     - +0.109 ns
     - 0.682 ns
   * - as above, early taps passing the delay lines
     - 
     - 
     - 0.629 ns

Repair after the tree and at global route now aims at +0.3 ns at the grade
and at +0.35 ns at ``bcr_rf`` (``SETUP_SLACK_MARGIN``), since routing the
designed placement took up to 0.2 ns from the lanes and left ``bcr_rf``'s
``u_ec.echo_sum[19]`` at +0.195 ns against its +0.25 ns target.

Clock skew
----------

The project's own measurement fails ``clk_core``'s 0.6 ns skew limit at ss
on both register-file levels with the designed placement, where the trial
and release 1.4's ``bcr_rf`` kept 0.441 ns and less. We found two causes:

* The divider's early tap walked up the tree to the output of a delay
  line's ``clkbuf_2`` and hung 180 um of wire on it, which made band 6 and
  the divider 0.4 ns later than estimated once routed. The walk now passes
  the delay lines' cells (0.682 to 0.629 ns).
* A register file's word gates each get a tree of their own, and a word's
  32 flops lie across the whole file, since placement follows the bits.
  The words of one file came 0.2 to 0.56 ns apart, and ``C0``, in the
  column's south-west box farthest from the root, always held the latest
  register. The groups on the longest taps from the gate trunk (timing
  recovery's sample gate, 0.9 mm) routed 0.2 to 0.3 ns later than
  estimated, as the tree's own notes foresaw for gates.

Tried and taken back:

.. list-table::
   :header-rows: 1

   * - change
     - skew at ss once routed
     - why it was taken back
   * - each file's earlier words delayed in front of their gates to its
       latest word, at the tree
     - 0.727 and 0.694 ns (0.629 ns before)
     - the spread within a file fell to 0.2 to 0.35 ns, but the files'
       means rose by up to 0.3 ns and their taps can only be delayed
   * - every word gate of a file at the file's centre, driving one
       buffer in each quarter of the file at the same four places for every
       word, with no tree of the builder's below it
     - 0.944 ns, and 1.027 ns with ``clkbuf_16`` in the quarters
     - the spread within a file fell to 0.16 to 0.35 ns, but the files came
       0.1 to 0.8 ns after the other registers, and ``clk_adc`` reached
       4.05 ns
   * - register files aimed 0.12 ns early
     - 0.716 ns
     - the earliest words of the files came earlier still
   * - every leaf more than 0.45 ns ahead of the latest register delayed,
       chosen on the routed or the global-routed tree
     - 0.698 and 0.550, 0.616, 0.635, 0.712 ns
     - each delay cell unloads its neighbours' net, so they come earlier,
       and a leaf brought near the latest routed up to 0.2 ns later; a slow
       delay cell also took 50 registers past the clock slew limit at tt
   * - clock trunks on met3 and met4 at global route
     - 0.629 ns
     - no change

Sign-off's own clock check passed 19 of 19 on the layout with 0.629 ns.
The skew limit of both register-file levels stays a listed miss of this
record.

Scan chains and crossings
-------------------------

Sign-off's crossing check failed on one of these layouts: chain 3 ran
from ``u_clocks.u_core_in_reset_reg.first_stage``, a synchronizer's first
stage, into ``scan_lockup_3_1``, since the register port's flops ended on
it before the hop into ``clk_adc``. The stitch step now ends no domain's
run within a chain on a first stage, as it already did for a chain's
end, and the floorplan check fails a first stage that feeds a lock-up
latch (it failed on that layout). Sign-off's crossings pass 7 of 7 at all
three levels since. The shift simulation on each level's final netlist
(``make scan-sim``) passes through every chain::

   SCAN PASS: 8 chains, 9947 flops, 1436 shift clocks     (bcr_rf100 and bcr_rf)
   SCAN PASS: 8 chains, 5306 flops, 856 shift clocks      (bcr)

``bcr`` was laid out again with the new chain order (7 lock-up latches,
none behind a ``scan_in`` port): its floorplan check passes, sign-off's
slack, clocks, crossings and electrical checks pass, the paths through the
lock-up latches keep +9.85 ns, and its own ``clk_core`` skew is 0.479 ns
at ss.

The grade signed off
--------------------

The working build at ``992e533`` (``make flow LEVEL=bcr_rf100``), with
``signoff run signoff/bcr_rf100.toml`` on it:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, design, size, structure, grid, placement, crossings, antenna,
       equiv, parasitics, electrical, corners, slack, routing, exceptions,
       constrained, sdc, lvs, power, rtl, ir
     - pass
   * - clocks
     - 17 of 19: clock slew at tt 156 ps against 150 ps on 43 of the
       FIFO's registers, in ``func`` and ``shift``
   * - drc
     - 3 of 4: ``ct.1_b``, 2 markers at (1024.53, 346.6) um, where a
       router's ``L1M1`` via overlaps the pin contact of an ``sdfstp_1``
       and makes one contact 0.30 um long
   * - bench, coverage, mutants, gatesim
     - open on ``test=latency_sweep`` alone, the listed miss of every
       level; every other run passes on the RTL and on both netlists (gate
       runs took 5,419 s at patience 4)
   * - goals
     - 3 of 3: power 42.672 mW (at most 50), die 1.0818e6 um2 (at most
       1.13e6), 16 cycles a sample
   * - record
     - no row of the grade in ``runs/signoff.csv`` yet

Own measurements on the same build: register paths +0.301 ns
(``u_timing.burst``), paths through the lock-up latches +7.9 ns and more,
hold buffers 1.06%, static drop 0.30% and 0.29%, ``clk_core`` insertion
2.642 ns and ``clk_adc`` 3.728 ns at ss, ``clk_core`` skew 0.712 ns at ss
(missed) and 0.381 / 0.251 ns at tt / ff. The hand-off views pass ``make
handoff-check`` and ``make pin-check``, with ``clk_core``'s
``minimum_period`` 9.634 ns at ss.

``bcr_rf`` on the same commit: sign-off's slack, crossings and electrical
checks pass, register paths +0.641 ns, and its clocks check fails
``port_skew`` (a ``C0`` word register at 2.629 ns against a mean of
2.26 ns, 0.369 ns against 0.3 ns), with its own skew 0.686 ns at ss.
Sign-off's figures of ``bcr_rf`` against release 1.4's (``signoff run
--record``, written to ``runs/signoff.csv``): wire length 2.118 m against
1.608 m, cell area 530,067 against 516,010 um2, power 33.164 against
31.911 mW, setup +0.642 ns and hold +0.113 ns.

Sign-off's verdict on this build: ``SIGNOFF FAIL bcr_rf100 (not signed
off): 22 passed; failed: drc, clocks, record; open: bench, coverage,
mutants, gatesim``, with ``power_mw=42.672``, ``setup_slack_ns=0.30134``
and ``hold_slack_ns=0.11822``. Not made here: the release run of all
three levels.

Excerpt of that run's summary::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 26 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  crossings    7 of 7 items passed, 69 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  equiv        5 of 5 items passed, 118 s
   PASS  electrical   13 of 13 items passed, 216 s
   PASS  parasitics   3 of 3 items passed, 216 s
   PASS  corners      12 of 12 items passed, 217 s
   PASS  slack        39 of 39 items passed, 217 s
   PASS  routing      6 of 6 items passed, 350 s
   PASS  constrained  19 of 19 items passed, 353 s
   FAIL  clocks       17 of 19 items passed, 353 s
           fail slew/func/tt_025C_1v80: 156.18 ps (at most 150), u_framer.u_fifo.entry[15][10]$_DFFE_PP0P_/CLK; 43 of 9953 pins over
           fail slew/shift/tt_025C_1v80: 156.18 ps (at most 150), u_framer.u_fifo.entry[15][10]$_DFFE_PP0P_/CLK; 43 of 9953 pins over
   PASS  sdc          21 of 21 items passed, 353 s
   PASS  exceptions   3 of 3 items passed, 353 s
   OPEN  bench        15 of 16 items passed, 387 s
           fail run/test=latency_sweep: BENCH FAIL: 1 of 772 checks failed in run latency_sweep, after: NOTE 887534.2 ns: counters: good 2, bad 0, dropped 0, code 
   OPEN  coverage     1 of 2 items passed, 403 s
   OPEN  mutants      0 of 1 items passed, 441 s
   PASS  lvs          8 of 8 items passed, 490 s
   FAIL  drc          3 of 4 items passed, 626 s
           fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (1024.53, 346.71) in bcr, (1024.53, 346.55) in bcr
   PASS  power        4 of 4 items passed, 653 s
   PASS  rtl          6 of 6 items passed, 825 s
   PASS  ir           2 of 2 items passed, 894 s
   OPEN  gatesim      22 of 24 items passed, 5419 s
           fail synth/test=latency_sweep: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 of 772 checks failed in run latency_sweep, after: NOTE 887534.2 ns: c
           fail final/test=latency_sweep: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 of 772 checks failed in run latency_sweep, after: NOTE 887534.2 ns: c
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_cycles_per_sample=16 synth_cells=38617 die_area_um2=1.0818e+06 core_area_um2=1.037e+06 cell_area_um2=5.4407e+05 wire_length_um=2.2464e+06 power_m
   SIGNOFF FAIL bcr_rf100 (not signed off): 22 passed; failed: drc, clocks, record; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, rebuil

Pictures: ``doc/layout-units-rf100.png`` (units in colour) beside
``doc/layout-routed-rf100.png``.
