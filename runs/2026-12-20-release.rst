Release run
===========

``make signoff`` on a clean checkout of ``24d2d87`` with an empty
build folder and an empty home: synthesis, the flow to GDS with the ECO
round, the own checks, the hand-off views and their check, and the whole
sign-off, in 36 minutes. The same run on ``84e3416`` before it
gave the same figures and failed only the record check, because the RTL
change had moved the recorded number of excepted endpoints (5,832 to
5,842). The figures were recorded from that build with ``--record``, and
the record was committed before this run.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  crossings    7 of 7 items passed, 77 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  antenna      1 of 1 items passed, 135 s
   PASS  grid         7 of 7 items passed, 213 s
   OPEN  coverage     1 of 2 items passed, 249 s
   OPEN  bench        15 of 16 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  electrical   19 of 19 items passed, 281 s
   PASS  corners      12 of 12 items passed, 281 s
   PASS  slack        45 of 45 items passed, 282 s
   PASS  routing      6 of 6 items passed, 407 s
   PASS  macros       7 of 7 items passed, 415 s
   OPEN  mutants      0 of 1 items passed, 465 s
   PASS  exceptions   3 of 3 items passed, 521 s
   PASS  clocks       19 of 19 items passed, 521 s
   PASS  constrained  19 of 19 items passed, 521 s
   PASS  sdc          21 of 21 items passed, 522 s
   PASS  power        4 of 4 items passed, 533 s
   PASS  rtl          7 of 7 items passed, 665 s
   PASS  lvs          10 of 10 items passed, 770 s
   PASS  ir           2 of 2 items passed, 1306 s
   PASS  drc          3 of 3 items passed, 1337 s
   OPEN  gatesim      22 of 24 items passed, 1590 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN bcr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

Coverage, mutants and gate simulation stand open only because
``test=latency_sweep`` fails, which sign-off needs to pass for them. On
the other eleven runs they pass (run record 2026-12-20-function-checks),
and gate simulation fails only that run, on both netlists, from every
start.

Own checks
----------

::

   xcheck test=reset_core: pass (XCHECK clk_core edges 372824 clk_reg edges 116507 unknown 0)
   xcheck test=reset_reg: pass (XCHECK clk_core edges 230250 clk_reg edges 71953 unknown 0)
   equivalence of the final netlist to the RTL: EQUIVALENT
   SCAN PASS: 8 chains, 5010 flops, 819 shift clocks
   Networks are equivalent.  Time =     8.51 sec
   pass  utilization 48.2% against the target of 48%
   pass  hold buffers 0.31% of standard-cell area, limit 8%
   pass  clk_core skew 0.569 ns at ss_100C_1v60, limit 0.6 ns
   pass  clk_core insertion 2.490 ns at ss_100C_1v60, limit 3.5 ns
   pass  clk_reg skew 0.031 ns at ss_100C_1v60, limit 0.6 ns
   pass  clk_adc insertion 3.679 ns at ss_100C_1v60, limit 4.0 ns
   pass  clk_core skew 0.307 ns at tt_025C_1v80, limit 0.6 ns
   pass  clk_core insertion 1.385 ns at tt_025C_1v80, limit 3.5 ns
   pass  clk_reg skew 0.026 ns at tt_025C_1v80, limit 0.6 ns
   pass  clk_adc insertion 2.001 ns at tt_025C_1v80, limit 4.0 ns
   pass  clk_core skew 0.188 ns at ff_n40C_1v95, limit 0.6 ns
   pass  clk_core insertion 0.925 ns at ff_n40C_1v95, limit 3.5 ns
   pass  clk_reg skew 0.022 ns at ff_n40C_1v95, limit 0.6 ns
   pass  clk_adc insertion 1.327 ns at ff_n40C_1v95, limit 4.0 ns
   pass  VDD static drop 9.3 mV, 0.51% of 1.80 V over 325872 pins at tt_025C_1v80, limit 3%
   pass  VSS static drop 9.3 mV, 0.51% of 1.80 V over 325872 pins at tt_025C_1v80, limit 3%

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
   * - setup, func (latch borrow, beyond the latch, worst register path)
     - 0 / +0.30 / +0.72 ns
     - 0
     - 0
   * - setup, shift
     - +6.64 ns
     - +13.12 ns
     - +13.36 ns
   * - hold, func and shift
     - +0.485 ns
     - +0.224 ns
     - +0.135 ns
   * - ``clk_core`` skew (own)
     - 0.569 ns
     - 0.307 ns
     - 0.188 ns
   * - ``clk_core`` insertion (own)
     - 2.490 ns
     - 1.385 ns
     - 0.925 ns
   * - ``clk_adc`` insertion (own)
     - 3.679 ns
     - 2.001 ns
     - 1.327 ns
   * - ``clk_adc`` pin behind ``clk_core`` (hand-off)
     - 3.718 ns
     - 2.024 ns
     - 1.344 ns

Cells 24,603 after synthesis, 318,808 um2 of standard cells, 48.2%
utilization with the banks, 171 hold buffers (0.31%), wire 1.73 m, power
105.4 mW on the workload, IR drop 0.51% per rail (own) and 0.32%
(sign-off), 0 DRC markers, LVS clean. Sign-off's own ``clock_skew``
figure reads 0.99 ns; it is not the sink arrival spread that the
specification limits, which the own script gives.

Hand-off views
--------------

``make handoff`` wrote ``bcr.gds``, ``bcr.lef``, ``bcr.v``, ``bcr_lvs.v``,
SPEF for ss, tt and ff, Liberty of func and shift for each corner (six
files, one session each), ``bcr_func.sdc`` and ``bcr_shift.sdc`` (flat),
``clocks_<corner>.txt``, ``hold_buffers.rpt`` and ``scan_chains.tsv``, with
``SHA256SUMS``. ``make handoff-check`` compared each with its source::

   pass      lef: size 2618.32 x 1645.6 um, DEF die 2618.32 x 1645.6 um
   pass      lef: 188 pins, DEF 188
   pass      lef: layer, shape, direction and use of every pin as in the DEF (424 shapes)
   pass      lef: supply pins ['VDD', 'VSS'] on ['met5']
   pass      lef: obstructions cover the outline on met1, met2, met3, met4
   pass      gds: top cell ['bcr']
   pass      gds: extent 2618.32 x 1645.6 um, DEF die 2618.32 x 1645.6 um
   pass      gds: 424 DEF pin shapes found as pin and drawing shapes with their labels
   pass      gds: 188 label names, none beyond the DEF pins
   pass      gds: 9 bank instances, DEF 9
   pass      netlist: every DEF master found in the cell and bank LEF
   pass      netlist bcr.v: 28345 instances, DEF 28345 with a signal pin, same names and cells
   pass      netlist bcr.v: 186 ports, DEF 186 signal pins
   pass      netlist bcr_lvs.v: 325872 instances, DEF 325872, same names and cells
   pass      netlist bcr_lvs.v: cell supplies joined to VDD and VSS
   pass      spef ss_100C_1v60: 29670 nets, the DEF's routed and port-only nets (29670), 319.2 pF in all
   pass      spef tt_025C_1v80: 29670 nets, the DEF's routed and port-only nets (29670), 286.3 pF in all
   pass      spef ff_n40C_1v95: 29670 nets, the DEF's routed and port-only nets (29670), 256.1 pF in all
   pass      spef: capacitance rises from fast to slow rules (ff_n40C_1v95, tt_025C_1v80, ss_100C_1v60)
   pass      hold buffers: 171 in the report, DEF 171, same cells and places
   pass      hold buffers: 0.31% of 318808.3 um2 from the DEF, report: 171 hold buffers, 984.7 um2, 0.31% of 318808.3 um2 of standard cells
   pass      scan chains: 8 chains of 626 to 627 flops and 8 lock-up latches, 0 cells missing from bcr.v
   pass      spef ss_100C_1v60: 0 driven nets without parasitics in the timer
   pass      clocks ss_100C_1v60: clk_adc pin rise 3.718 ns, fall 3.980 ns after clk_core, as the open timer gives
   pass      liberty func ss_100C_1v60: 44 figures at 11 ports within 9.0 ps of the routed block
   pass      spef tt_025C_1v80: 0 driven nets without parasitics in the timer
   pass      clocks tt_025C_1v80: clk_adc pin rise 2.024 ns, fall 2.131 ns after clk_core, as the open timer gives
   pass      liberty func tt_025C_1v80: 44 figures at 11 ports within 2.1 ps of the routed block
   pass      spef ff_n40C_1v95: 0 driven nets without parasitics in the timer
   pass      clocks ff_n40C_1v95: clk_adc pin rise 1.344 ns, fall 1.380 ns after clk_core, as the open timer gives
   pass      liberty func ff_n40C_1v95: 44 figures at 11 ports within 1.7 ps of the routed block
   pass      liberty shift ss_100C_1v60: 24 figures at 6 ports within 9.0 ps of the routed block
   pass      liberty shift tt_025C_1v80: 24 figures at 6 ports within 1.6 ps of the routed block
   pass      liberty shift ff_n40C_1v95: 24 figures at 6 ports within 1.7 ps of the routed block
   note      liberty: arcs are compared at zero slew and zero external load, with no clock uncertainty, as the views are written; tolerance 5 ps or 0.2%, the large
   pass      sdc func: 0 sourced files in the flat constraints
   pass      sdc func: flat constraints read with 0 warnings or errors
   pass      sdc func: same 4 clocks as the sources, with periods, waveforms and sources (clk_adc, clk_adc_out, clk_core, clk_reg)
   pass      sdc func: 564 commands, the same as the open timer's flattening of the sources
   note      sdc func: clk_core budgets refer to u_ec.g_lane[6].u_lane.tap[11]$_DFF_P_/CLK; the open timer picks u_ec.g_lane[8].u_lane.product[18]$_DFF_P_/CLK
   note      sdc func: clk_reg budgets refer to u_clocks.u_core_in_reset_reg.data_out$_DFF_PP1_/CLK; the open timer picks u_regs.u_port.u_acknowledge_sync.data_out
   pass      sdc shift: 0 sourced files in the flat constraints
   pass      sdc shift: flat constraints read with 0 warnings or errors
   pass      sdc shift: same 3 clocks as the sources, with periods, waveforms and sources (clk_adc_out, clk_core, clk_reg)
   pass      sdc shift: 569 commands, the same as the open timer's flattening of the sources
   note      sdc shift: clk_core budgets refer to u_ec.g_lane[10].u_lane.lane_sum[22]$_DFF_P_/CLK; the open timer picks u_ec.level1[4][8]$_DFFE_PP_/CLK
   note      sdc shift: clk_reg budgets refer to u_clocks.u_core_in_reset_reg.data_out$_DFF_PP1_/CLK; the open timer picks u_regs.u_port.u_acknowledge_sync.data_ou
   unchecked gds: layers other than the pins, which sign-off's DRC and LVS judge
   unchecked bcr_lvs.v: connections against the layout, which sign-off's LVS judges
   unchecked lef: antenna figures of the pins
   unchecked liberty: pin capacitance, clock-tree, pulse-width and period arcs, and the reset arcs
   unchecked spef: values of single nets beyond the timer's use of them
   result    handoff-check: every view matches its source

Not run or not checked
----------------------

* Metal density: sign-off's DRC does not check it, and the block has no
  fill, which is left to the chip.
* The views' GDS layers beyond the pins, the LVS netlist's connections, the
  LEF's antenna figures, Liberty pin capacitances and clock-tree arcs and
  single SPEF values were not compared by the hand-off check.
* Bank timing and power rest on the typical-only view and the estimated
  bank power.
