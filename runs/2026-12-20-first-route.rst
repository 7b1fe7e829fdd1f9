First routed database
=====================

We fixed the outline from the placed cell area and took the netlist of the
trial synthesis through the clock tree, repair, global and detailed
routing, antennas, fill and the GDS with ``make flow``. The clock tree has
a record of its own (``2026-12-20-clock-tree.rst``).

Outline
-------

The first placement measured 0.308 mm2 of standard cells with scan,
lock-up latches and placement buffers, taps aside. With 1.716 mm2 of banks
at 48%, the core is 4.218 mm2, and at 1.6:1 it is 5,648 sites by 597 rows:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - core
     - 2,598.1 x 1,623.8 um, from (10.12, 10.88)
   * - die
     - 2,618.3 x 1,645.6 um
   * - utilization, cells and banks over the core, placed
     - 48.0%
   * - gaps between banks
     - 49.8 um, C0 and C5 flush with the core's edges
   * - middle band
     - 734.1 um

The first try gave the die in whole microns, and the rows then started at
(10.12, 10.88) and left a core of 2,597.6 x 1,621.1 um. The core now starts
on the site and row grid. The side pins of C0 and C5 face the die margin
and routed there without a marker.

First route and sign-off
------------------------

The first run reached the GDS in 2.5 minutes with no router marker and no
antenna violation, but global routing left 10 edges over capacity by one
track each, on met2 in the gap between C1 and H1, where the nets of the ADC
registers climb from the south channel to the band. ``signoff run --only
slack,electrical,clocks`` on that layout found four faults of the flow:

::

   fail slew/func/ss_100C_1v60: 202 pins over; worst scan_enable_0_133/A 1.881 ns (at most 1.5)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
   fail hold/func/ff_n40C_1v95: -0.043906 ns (at least 0), scan_in[4] to u_ec.g_lane[7].u_lane.sample[6]$_DFF_P_/SCD
   fail hold/shift/ss_100C_1v60: -0.39571 ns (at least 0), adc_data[2] to u_adc.captured[2]$_DFF_PP0_/D

* Repair had taken out the leaf buffers of the ``scan_en`` tree, whose net
  case analysis holds constant, and left 190 ``SCE`` pins on one ``buf_8``.
  The scan cells are now held as built.
* The gate on each ``scan_out`` drove the port directly. Each chain now
  leaves through a ``buf_2`` of its own.
* Shift was never timed in the flow. The post-tree and post-route hooks now
  add shift as a second mode and repair hold in both, and setup in the
  function alone. The hold margin went from 0.1 to 0.15 ns.
* A met2 adjustment of 0.1 cleared the gap. Later runs overflowed by one
  or two tracks on met1 and met3 just above the clock hub, where the
  register map's logic crowds the band, and adjustments of 0.1 on met1 and
  0.15 on met3 cleared those, with detailed routing still clean.

ECO round
---------

Once the channel thirds took early taps (see the clock tree's record), the
layout before the ECO missed hold at sign-off by 8 ps at tt and 4 ps at ff,
on a scan input's path into an ADC register:

::

   fail hold/func/tt_025C_1v80: -0.007618 ns (at least 0), scan_in[1] to u_adc.adc_sample[6]$_DFF_PP0_/SCD
   fail hold/func/ff_n40C_1v95: -0.003848 ns (at least 0), scan_in[1] to u_adc.adc_sample[6]$_DFF_PP0_/SCD

The ECO round (``flow/eco.tcl``, ``make eco``) is now a stage of ``make
flow``. On its own extraction it found hold at -0.014 ns, repaired setup in
the function and hold in both modes, added 225 hold buffers (258 cells new
or resized), and routed them with no marker in 33 s. Its database becomes
the filled database of the flow variant ``eco``, whose final report and
GDS give the sign-off files.

Results
-------

Sign-off figures are from ``signoff run --only slack,electrical,clocks``.
The flow's own are from ``6_finish.rpt`` of the variant ``eco``, and the
table of runs carries those. The whole flow took 3 min 42 s on eight
threads, the ECO round and its final report included.

.. list-table::
   :header-rows: 1

   * - item
     - first route
     - this run, after the ECO
   * - global route overflow
     - 10 edges
     - 0
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - worst setup, function, flow, slow corner
     - -0.06 ns
     - -0.02 ns
   * - worst hold, function, flow, fast corner
     - +0.05 ns
     - +0.06 ns
   * - setup, function, sign-off ss / tt / ff
     - -0.199 ns / not read / not read
     - +0.049 / +0.637 / +0.940 ns
   * - hold, function, sign-off ss / tt / ff
     - not read / -0.018 / -0.044 ns
     - +0.149 / +0.070 / +0.011 ns
   * - hold, shift, sign-off ss / tt / ff
     - -0.396 / -0.253 / -0.193 ns
     - +0.234 / +0.073 / +0.013 ns
   * - setup, shift, sign-off ss
     - -12.55 ns
     - -13.63 ns
   * - electrical
     - 3 items fail
     - 19 of 19 pass
   * - standard cells, taps and fill aside
     - not kept
     - 29,074 cells, 327,032 um2
   * - utilization, cells and banks over the core
     - not kept
     - 48.4% (49.4% with taps)
   * - hold buffers
     - not kept
     - 436, 2,188 um2, 0.7% of the cell area

The worst functional setup path, in the flow and at sign-off, runs from a
scan input (``scan_in[1]`` in the flow, ``scan_in[2]`` at sign-off) into the
first register of a chain in the ``clk_adc`` domain. The scan input is
timed in the function against the core's mean arrival and captured by
``clk_adc`` with its 4.8 ns of setup uncertainty, while hold needs delay on
the same path, so the path has little room either way: 0.049 ns of setup at
the slow corner at sign-off, where the flow reads -0.02 ns.

Setup in shift fails on the ADC's accumulator, whose ripple adder takes
about 62 ns at the slow corner, against the 50 ns shift period:

::

   fail setup/shift/ss_100C_1v60: -13.67 ns (at least 0), u_adc.leak_setting[2]$_DFF_PP0_/Q to u_adc.accumulator[27]$_DFF_PP0_/D; 14 of 10987 endpoints miss

Synthesis built it for the 200 ns ``clk_adc`` period, and in shift the ADC
registers run on ``clk_core`` through the mux. Only the scan path matters
in shift, so the fix lies in the constraints or the adder, not in the
layout.

Not done or not checked
-----------------------

* Sign-off's ``clocks`` check passes 19 of 19 items, and gives
  ``clock_latency_ns`` 3.025, ``clock_skew_ns`` 1.285 and ``port_skew_ns``
  0.485 (limit 0.5). Its arrivals run about 20% below the flow's
  (``clk_core`` mean 1.79 against 2.22 ns at the slow corner), since it
  extracts with the kit's own rules.
* The typical corner is not in the flow, and hold at the fast corner has
  only 11 ps to spare at sign-off on ``scan_in[4]``, against the flow's
  0.15 ns margin, whose estimate of the scan inputs' reference latency
  differs.
* ``make floorplan-check`` still holds the placed design to the trial
  outline, and its chain trace stops at the new ``scan_out`` buffers.
* DRC, LVS, IR drop and the rest of sign-off were not run on this layout.
* The ECO round spends 225 buffers on six endpoints, most of them on the
  scan inputs' paths into the ADC registers, whose hold margin the repair
  cannot reach without breaking their setup.
