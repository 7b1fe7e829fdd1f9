Whole sign-off runs
===================

We ran ``signoff run signoff/bcr.toml`` whole on the routed design twice:
first on the layout of commit ``bea6411``, then, after fixing what it
found, on that of ``2e44f64`` with ``--record``. Both layouts come from
``make synth`` and ``make flow`` on the frozen RTL (``22d2c2b``) in the
fixed outline.

Before the first run
--------------------

Three faults of the first routed layout were found with ``signoff run
--only slack,electrical,clocks`` and fixed before the first whole run.

* Setup in shift missed by 13.6 ns at ss on the ADC accumulator. In test
  mode ``clk_core`` clocks the ``clk_adc`` registers at the 50 ns shift
  period, but synthesis had built their logic for 200 ns, with a ripple
  accumulate of about 62 ns. Synthesis now reads its own constraints
  (``constraints/bcr_synth.sdc``), which bound the ``clk_adc`` paths to
  40 ns. A bound of 48.8 ns still left -2.15 ns after layout.
* Hold in the function missed by 0.40 ns at ss from ``scan_in[1]`` to
  ``u_adc.adc_sample[6]``, the first flop of a chain on the ``clk_adc``
  tree. The scan inputs are timed against ``clk_core`` with a minimum delay
  of 0 ns, and ``clk_adc`` arrives about 1.5 ns later, so the repair could
  not add enough delay without breaking setup. A chain that starts on
  another tree now starts with a lock-up latch on ``clk_core``.
* A trial of ``repair_clock_nets`` on the early clock taps raised the port
  skew on ``clk_core`` to 1.10 ns and was taken back.

First run (``bea6411``)
-----------------------

::

   FAIL  crossings    2 of 3 items passed
         fail unlisted/func: 1858 crossings with no [[crossing]] entry
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst scan_enable_1_3/A 1.501 ns (at most 1.5)
   FAIL  clocks       17 of 19 items passed
         fail slew/func/tt_025C_1v80: 313.92 ps (at most 150), scan_lockup_1_0/GATE_N; 8 of 5013 pins over
   FAIL  lvs          9 of 10 items passed
         fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs on layer 36/28, ...
   FAIL  drc          2 of 3 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL bcr (not signed off): 24 passed; failed: crossings, drc, lvs, clocks, electrical, record

DRC found no rule broken. Its only failure was the same missing fill as
LVS's.

* Crossings. The configuration listed only the resets. The handshake's
  request and acknowledge levels and the reset levels are now synchronizers
  gated by the other domain's reset level, and the held address, data and
  read data are qualified data.
* ``scan_en`` slew. The tree's upper levels drove twelve ``buf_8`` across
  the die. They now drive six.
* Clock slew. The late registers of each channel third had been moved to
  one early tap, whose wire ran up to 550 um along the channel, and the new
  lock-up latches had joined it. Each early tap now serves registers within
  150 um and stands among them, and the latches stay on the tree, which
  clocks them late enough.
* Fill. The flow streams its metal fill to layers that sign-off does not
  take for fill. The block now carries no metal fill and leaves it to the
  chip.
* Record. The second run was made with ``--record``, and
  ``runs/signoff.csv`` is committed with it.

Second run (``2e44f64``)
------------------------

::

   PASS  crossings    7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       19 of 19 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Our own clock measurement on the same database failed, although sign-off's
``clocks`` check passed, because it counts every ``clk_core`` sink at once:

::

   FAIL  clk_core skew 1.157 ns at ss_100C_1v60, limit 0.6 ns
   FAIL  clk_adc insertion 4.568 ns at ss_100C_1v60, limit 4.0 ns
   divider register u_clocks.divider_count[3]$_DFF_PP0_/CLK, clock at 2.547 ns
   clk_core latest 2.958 ns at scan_lockup_1_2/GATE_N

Placing every early tap among its pins had made the single-purpose taps
late: the divider's tap lost 0.3 ns to its long input wire, and the lock-up
latches, now kept on the tree, landed on a late leaf. Only the channel
groups' taps now stand among their registers, and the latches join those
groups again.

Third run (``6daf3b5``)
-----------------------

::

   PASS  slack        45 of 45 items passed
   PASS  clocks       19 of 19 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1756 s
   SIGNOFF PASS bcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - hold slack, worst
     - 0.145 ns
     - 0.135 ns
   * - own ``clk_core`` skew at ss
     - 1.157 ns
     - 0.544 ns
   * - own ``clk_adc`` insertion at ss
     - 4.568 ns
     - 4.308 ns
   * - power on the workload
     - 105.1 mW
     - 104.8 mW

This run was made with ``--record``, and its figures are in
``runs/signoff.csv``.

Not run or not checked
----------------------

* The project's own checks (``make own-checks``: ``make xcheck``, ``make
  eqcheck-flow`` and ``make scan-sim`` on the final database, ``make
  measure``) ran on the final database of ``6daf3b5``. All pass but the
  ``clk_adc`` insertion.
* The ``clk_adc`` insertion stays over its limit. The divider's clock
  arrives at 2.24 ns, and its clock-to-output, the mux and the local tree
  add 2.06 ns where the plan allowed 1.45 ns. Clocking the divider earlier
  would take it out of the 0.6 ns skew window, so the local tree itself has
  to get faster.
* Bank timing rests on a typical-only Liberty view and is an estimate at ss
  and ff, and bank power is the 4 mW estimate per bank.
