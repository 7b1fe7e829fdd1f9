Release 1.2: the functional ECO on the release 1.1 layout
=========================================================

Release 1.2 adds the integrator acquisition to the timing unit (run record
2026-12-20-latency-acquisition) as a functional ECO on the routed database
of release 1.1. The frozen sources and scripts rebuild release 1.1's
database, ``eco/*.patch`` changes a copy of the sources, and the stage of
run record 2026-12-20-eco-machinery brings the changed cones into the
database. Figures are from ``make eco1`` on the database that the release
1.1 sources rebuild, with eight threads, and from a whole working run of
``signoff run signoff/bcr_eco1.toml --record`` on its result (commit
``96f2908``).

Patch
-----

The patched RTL synthesizes to 27,854 cells (release 1.1: 28,830), and its
netlist proves equal to the patched RTL. Against release 1.1's netlist the
cone comparison finds::

   registers before 5304, after 5315
   registers changed 32, added 11, removed 0
   output ports changed 0
   cone cells 544

The 32 changed registers are the integrator, whose update takes the
acquisition's shift and its clear. The 11 new ones are the acquisition
count, on a leaf of the timing unit's gated clock, and they stay out of
the scan chains.

Stage
-----

::

   [INFO FLW-1016] before repair, function: setup -0.555 ns, hold 0.150 ns
   [INFO FLW-1017] routed, function and shift: setup -0.000 ns, hold 0.139 ns
   [INFO FLW-1019] cells added 582, cells removed 441 (441 swept, 0 registers)
   [INFO FLW-1020] nets rerouted 701 (597 new), nets removed 445, antenna violations 0

Sign-off's ``frozen`` check, against release 1.1's DEF, with ports, pins,
pin order, outline, placement and clock tree kept:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - cells added
     - 582
     - 700 at most
   * - cells removed
     - 441
     - 500 at most
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,197
     - 2,500 at most

The removed cells are the integrator's old cones, swept, and the clock
tree gains the 11 new flops on one leaf, both listed under ``except``.

First run: names of the new registers
-------------------------------------

The first ECO of the real patch passed ``frozen``, ``equiv``, ``rtl``,
``slack``, ``routing`` and the rest, but sign-off's ``parasitics`` failed::

   FAIL  parasitics   0 of 3 items passed
         fail ss_100C_1v60: 24 of 34454 loaded nets have no or partial parasitics
         (unrouted or open?): clknet_leaf_41__00579_, eco1_n24583, eco1_n24586, ...

The nets were routed. The stage had created the new registers under their
netlist names with plain brackets (``u_timing.acquire_count[0]$_DFFE_PP0P_``),
where the database holds the release's registers with escaped brackets
(``u_timing.integrator\[0\]$_DFFE_PP0P_``), so the DEF and the extraction
named the new registers' pins apart from their nets. The stand-in patch
had not shown it, since that run did not include the check. The stage now
escapes the brackets, and the check passes.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, ss / tt / ff (ns)
     - 0.000 (lock-up latches)
     - 0.000 (lock-up latches)
   * - setup, shift, ss / tt / ff (ns)
     - +8.34 / +13.11 / +13.35
     - +8.341 / +13.114 / +13.348
   * - hold, func, ss / tt / ff (ns)
     - +0.527 / +0.262 / +0.126
     - +0.527 / +0.262 / +0.126
   * - hold, shift, ss / tt / ff (ns)
     - +0.554 / +0.253 / +0.126
     - +0.554 / +0.253 / +0.126
   * - ``clk_core`` skew at ss (own)
     - 0.386 ns
     - 0.431 ns
   * - ``clk_adc`` insertion at ss (own)
     - 3.638 ns
     - 3.638 ns
   * - cell area (sign-off)
     - 356,939 um2
     - 353,604 um2
   * - power on the workload
     - 107.2 mW
     - 107.3 mW
   * - static IR drop (sign-off)
     - 0.32%
     - 0.32%

``clk_core`` skew rises because the leaf that takes the 11 new flops
arrives later. It stays under the 0.5 ns that the ECO must keep.

The working run ended ``SIGNOFF OPEN bcr_eco1 (not signed off): 26
passed; open: bench, coverage, mutants, gatesim``. Every layout, timing,
logic and deck check passed, and the testbench passed all runs but
``test=latency_sweep``, which the pending list carries from release 1.1.

Own IR figure
-------------

The project's own IR estimate rose from 0.51% (release 1.0) to 0.84%
(release 1.1) while sign-off's stayed at 0.32%. The trace (run record
2026-12-20-ir-trace) found the cause in the estimate, not in the layout:
it propagated an input activity through the logic, which in the release
1.1 timing unit's adder trees reached 127 transitions a cycle on one net
and more than one on 196 register outputs, adding 43 mW in two clusters
in the middle of the die. The estimate now takes 0.1 transitions a cycle
on every net but the clocks, and reads 0.41% (VDD) and 0.39% (VSS) on
releases 1.0 and 1.1 alike, and 0.41% and 0.40% on the ECO's database.

Not checked
-----------

* The 11 new flops are not in the scan chains, so the acquisition count is
  not covered by scan test. The flush of the eight chains still passes.
* The figures of the own checks (skew, insertion) above were taken on the
  first ECO database, before the names were fixed. The release run
  measured the same on the final one (run record 2026-12-20-release-1-2).

Frozen exceptions
-----------------

The configuration excepted the swept gates from the frozen placement by
the pattern ``_*_``, which every synthesized gate of release 1.1 matches,
so the frozen check would have let any of them go or
move. It counted 441 changes against the start DEF, all removals, and
the stage's log gives the same 441 as its swept gates and no moved or
resized cell, so nothing outside the sweep changed. A later ECO names the
swept cells themselves: the stage now writes them to
``build/eco1/swept.txt``, for the ECO's configuration to list (this
section was added with release 1.3).
