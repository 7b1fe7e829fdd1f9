Trial of the 100 MHz grade
==========================

The 100 MHz grade ``bcr_rf100`` is ``bcr_rf``'s RTL with ``clk_core`` at
10 ns. Before any RTL or layout change for it, we made the function
judgeable at 10 ns, set the grade up as a level of its own, and ran
synthesis at 10 ns and the flow on a trial outline to see where 10 ns
fails. The runs were made on the working tree at ``a7a5173`` and the
commits after it that this record names. ``bcr`` and ``bcr_rf`` did not
change.

Constraint values
-----------------

Each level's ``func`` periods, setup uncertainties and ``clk_core`` port
budgets now stand once, as the ``func`` mode's variables in its sign-off
configuration. Sign-off's timing sessions read them there, and the make
include passes them to synthesis and the flow as environment variables
and into their content stamps. ``constraints/bcr.sdc`` stops when one is
missing, and synthesis stops when its log has a constraint line that it
could not apply (it only warns on such a line).

We wrote the flat constraints of release 1.4's routed databases of both
80 MHz levels in both modes with the new constraint files, in the hand-off
writer's session (``scripts/handoff_sdc.tcl``, slow and fast corner, the
release's hand-off SPEF), and compared them with release 1.4's hand-off
copies:

.. list-table::
   :header-rows: 1

   * - level, mode
     - lines
     - against release 1.4's
   * - ``bcr``, ``func``
     - 585
     - equal (``diff`` empty)
   * - ``bcr``, ``shift``
     - 584
     - equal
   * - ``bcr_rf``, ``func``
     - 585
     - equal
   * - ``bcr_rf``, ``shift``
     - 584
     - equal

With ``BCR_TRIGGER_OUTPUT_MAX`` left out, the same session stops::

   Error: bcr_func.sdc, 2 constraints: BCR_TRIGGER_OUTPUT_MAX is not set for this level

Synthesis with no value at all gave the warning ``SDC-002 ... constraints:
BCR_T is not set`` on a small test design and went on, which is why the
synthesis step now fails on ``SDC-002`` and removes its netlist. With
``BCR_SCAN_INPUT_MAX`` set empty on make's command line, ``make synth
LEVEL=bcr_rf100`` into a folder of its own stopped::

   Warning: [SDC-002] constraints/bcr.sdc:28: constraints: BCR_SCAN_INPUT_MAX is not set for this level
   .../synth.v: a constraint was not applied

``make constraints-compare RELEASE_BUILD=...`` repeats the comparison above.
On a copy of ``bcr_rf``'s configuration with a trigger budget of 5.1 ns it
reported ``bcr_rf func: DIFFERENT, 2 lines differ``, the
``set_output_delay`` of ``trig_fsync``.

``bcr`` and ``bcr_rf`` were then synthesized and laid out again with the
new constraints and stamps, the register file with its new address
assertions: first in the working build, and again in a clean clone of
``ac5785c`` after its ``make check`` (``make flow`` at each level). Both
gave:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized netlist, sha256
     - final DEF, sha256
   * - ``bcr``
     - ``f732bbe4...``, release 1.4's
     - ``e9e9d7a8...``, release 1.4's
   * - ``bcr_rf``
     - ``9f520154...``, release 1.4's
     - ``b4a9ff1d...``, release 1.4's

Sign-off's early run on the grade's synthesized netlist passes its four
checks (``SIGNOFF PARTIAL bcr_rf100 ... 4 passed``: lock, exceptions,
constrained, sdc), with ``timed_endpoints=27545``.

Testbench at 10 ns
------------------

The testbench kept the far end's bit, the front end's corner and delay and
the core-side drive and reset instants in nanoseconds. ``72db513`` derives
each of them from the core period as an exact product at 12.5 ns (the far
end's bit as 32 periods, the front end's delay as 1721/50 of a period, its
corner as 1/80 of the clock, the core drive at 4/25 of a period). Times of
the register port, which stays at 25 MHz, and the watchdogs stay in ns. At
12.5 ns every log of the twelve runs at ``bcr`` and ``bcr_rf`` is the same
as before the change but for one line, the source line number in the
simulator's own message that closes ``test=latency_sweep``.

``f62c892`` sets the testbench's ``clk_reg`` to 40.126 ns, within sign-off's
1% of 40 ns, so that its edges walk across ``clk_core``'s phases (0.126 ns
a ``clk_reg`` cycle at 10 ns, 0.63 ns every five edges at 12.5 ns). Every
run gives its earlier verdict at both 80 MHz levels. Check counts, frames
and triggers are the same; the latched cycle and sample counts of
``test=workload`` and ``test=front_end`` moved by one sample, the
mid-write sweep of ``test=reset_reg`` moved one write from "not carried out"
to "whole", and ``test=latency_sweep``'s five counts kept their range (141
to 145) with a few triggers moving between them.

On the grade's design file at 10 ns (sign-off's bench, ``--only
lock,design,bench``)::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   OPEN  bench        14 of 16 items passed, 173 s
           fail run/test=collisions: BENCH FAIL: 1 of 396 checks failed in run collisions
           fail run/test=latency_sweep: BENCH FAIL: 1 of 772 checks failed in run latency_sweep
   figures: bench_cycles_per_sample=16

- ``test=workload`` prints ``FIGURE cycles_per_sample 16``.
- ``test=latency_sweep`` fails as its listed miss, with the same five counts
  as at 80 MHz: 141 (19 triggers), 142 (55), 143 (44), 144 (59) and 145
  (15).
- ``test=front_end`` gives 178 for every trigger of its 0 ppm rows, as at
  80 MHz.
- ``test=collisions`` fails on one precondition, ``no poll of TAP_CTRL
  before pass 5 (write of canceller tap 77)``. After a core reset the held
  ``TAP_DATA`` write, the ``TAP_CTRL`` write and the first poll take about
  800 ns on the 25 MHz register port. That is 64 core cycles at 12.5 ns
  and 80 at 10 ns, so the first poll is raised in pass 5 where the test
  needs one before it. The request is served in pass 4 and every other
  check of the run passes. The test's sequence was left as it is, since
  any change to it changes the 80 MHz logs. It is a listed miss of the
  grade (``signoff/pending``) until the testbench is locked again.
- Not judged by any check, and seen in the logs: ``test=frame_port`` counts
  two code errors at 10 ns and none at 80 MHz, and the held restart row of
  ``test=front_end`` at 0 ppm, which has no count rule, gives 177 where
  80 MHz gives 178. Both follow register writes whose time on the 25 MHz
  port does not scale with the core.

Before ``72db513``, the testbench at 10 ns failed ``test=tracking``,
``test=frame_port``, ``test=front_end``, ``test=latency_sweep`` and
``test=collisions``.

Synthesis at 10 ns
------------------

Synthesis of the grade met the period by the tool's own estimate of the
layout on every register path and missed it on the frame port's outputs::

   [FLOW-040] 38617 cells, 9947 of them registers, area 423372.3; the clock
   of 10.00 ns is missed by 0.64 ns, by an estimate of the layout

The estimate counts a clock tree of about 1.1 ns ahead of the port budgets,
which the flow does not (the budgets count from the registers' mean clock
arrival). The worst register path of the estimate was a lane's product,
-0.57 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bcr_rf100``, 10 ns
     - ``bcr_rf``, 12.5 ns (release 1.4)
   * - synthesized cells
     - 38,617
     - 35,579
   * - registers
     - 9,947
     - 9,947
   * - synthesized cell area
     - 423,372 um2
     - 407,741 um2
   * - core
     - 1,298.92 x 813.28 um (trial)
     - 1,272.36 x 794.24 um
   * - placed area, detailed placement
     - 513,593 um2 (48.6%)
     - 503,235 um2 (49.8%)
   * - area after the tree and its repair
     - 537,833 um2 (50.9%)
     - 526,913 um2 (52.1%)
   * - instances in the placed database, taps included
     - 54,666
     - 51,082
   * - standard-cell area, routed (own script)
     - 532,641 um2 (routed trial)
     - 516,010 um2
   * - hold buffers, routed
     - 735, 0.73% of the cell area
     - 798, 0.80%

The trial outline is the 10 ns synthesis area times the derivative's
growth from synthesis to its first placement (1.196), at 48% and 1.6:1. It
is not the grade's outline, which is fixed at its RTL freeze.

Paths at 10 ns
--------------

The flow ran with scan flops, lock-up latches, clock gates, OCV derates
and uncertainty, through detailed placement, and then on through the
clock tree, the flow's repair after it, routing and the final ECO round,
as a trial on the trial outline (``make flow LEVEL=bcr_rf100``). Sign-off
ran its ``slack``, ``clocks`` and ``electrical`` checks on the routed trial
(``signoff run signoff/bcr_rf100.toml --only slack,clocks,electrical``),
and its ``power`` check apart.
``scripts/trial_paths.tcl`` timed each stage at ss in ``func`` (every
endpoint within 2.5 ns of failing) and at ff for hold, one corner a
session: placement wires and ideal clocks at detailed placement, the
built tree with placement wires after the tree, and sign-off's extraction
of the routed trial. Shift has no endpoint within 2.5 ns at ss at either
level. ``scripts/trial_summary.py`` groups the endpoints by unit:

.. list-table:: ``bcr_rf100`` at 10 ns, ``func`` setup at ss (ns)
   :header-rows: 1

   * - unit, worst endpoint group
     - ends < +0.20 placed
     - ends < +1.0 placed
     - placed
     - 12.5 ns netlist at 10 ns
     - tree
     - routed, projected
     - routed trial, sign-off extraction
     - depth
     - cells' share
   * - scan heads, ``u_adc`` behind the head latches
     - 2
     - 2
     - -0.561
     - -2.586
     - -0.009
     - +0.084
     - +0.062
     - 0
     - 80%
   * - timing recovery, ``partial_c1``, ``delay_pending``
     - 1
     - 217
     - +0.168
     - -1.642
     - +0.593
     - +0.537
     - +0.576
     - 14
     - 93%
   * - canceller lanes, ``product``
     - 0
     - 141
     - +0.379
     - -1.268
     - +0.592
     - +0.507
     - +0.746
     - 15
     - 91%
   * - canceller tree and error, ``level1``, ``level2``
     - 0
     - 33
     - +0.514
     - -1.250
     - +0.660
     - +0.601
     - +0.756
     - 20
     - 92%
   * - register files, word data from the lanes
     - 0
     - 0
     - +1.449
     - n/a
     - +0.981
     - +0.906
     - +1.157
     - 21
     - 89%
   * - equalizer, ``product_high``, ``product_low``
     - 0
     - 64
     - +0.225
     - -1.373
     - +0.651
     - +0.473
     - +0.851
     - 24
     - 91%
   * - replica, ``comb1``, ``ref_sample``
     - 0
     - 14
     - +0.441
     - -1.476
     - +0.894
     - +0.889
     - +1.007
     - 21
     - 91%
   * - register map, event counters
     - 0
     - 4
     - +0.863
     - -0.505
     - +0.787
     - +0.656
     - +1.018
     - 20
     - 85%
   * - framer
     - 0
     - 0
     - +1.547
     - n/a
     - +1.332
     - +1.276
     - +1.185
     - 6
     - 91%
   * - ports, ``frm_data``
     - 0
     - 31
     - +0.528
     - -1.094
     - +0.799
     - +0.713
     - +0.682
     - 9
     - 79%

- *placed*: detailed placement, ideal clocks. *12.5 ns netlist at 10 ns*:
  the same unit in release 1.4's placement less 2.44 ns (2.5 ns of period
  and 0.06 ns less uncertainty), so the gain of synthesis at 10 ns is the
  difference of the two columns. n/a where release 1.4's placement had no
  endpoint of the unit within 2.5 ns.
- *tree*: after the tree and the flow's setup and hold repair, wires still
  estimated from the placement. *routed, projected*: the tree figure less
  the median that the same unit of ``bcr_rf`` lost from its tree to
  sign-off's extraction of the routed database (0.01 to 0.18 ns a unit,
  and a gain of 0.09 ns beyond the scan-head latches). *routed trial*: the
  routed trial with sign-off's extraction at ss.
- *depth* and *cells' share* are those of the worst path at the tree. The
  share is the path's delay with no wire at all over its delay with the
  placement's wires, so the wires' own delay and their load make the rest.

The same table for ``bcr_rf`` at 12.5 ns, from release 1.4's placement, its
tree, and sign-off's extraction of its routed database:

.. list-table:: ``bcr_rf`` at 12.5 ns, ``func`` setup at ss (ns)
   :header-rows: 1

   * - unit
     - ends < +0.20 placed
     - ends < +1.0 placed
     - placed
     - tree
     - routed, sign-off extraction
     - depth
     - cells' share
   * - scan heads
     - 2
     - 2
     - -0.146
     - +0.143
     - +0.250
     - 0
     - 86%
   * - timing recovery
     - 0
     - 11
     - +0.798
     - +1.042
     - +0.920
     - 28
     - 92%
   * - canceller lanes
     - 0
     - 0
     - +1.172
     - +1.113
     - +1.019
     - 29
     - 93%
   * - canceller tree and error
     - 0
     - 0
     - +1.190
     - +1.081
     - +0.910
     - 26
     - 91%
   * - register files
     - 0
     - 0
     - n/a
     - +1.772
     - +1.678
     - 25
     - 90%
   * - equalizer
     - 0
     - 0
     - +1.067
     - +1.053
     - +0.951
     - 27
     - 90%
   * - replica
     - 0
     - 1
     - +0.964
     - +1.000
     - +0.984
     - 22
     - 96%
   * - register map
     - 0
     - 0
     - +1.935
     - +1.669
     - +1.474
     - 24
     - 81%
   * - framer
     - 0
     - 0
     - n/a
     - +2.388
     - +2.333
     - 6
     - 91%
   * - ports
     - 0
     - 0
     - +1.346
     - +1.317
     - +1.230
     - 11
     - 80%

The 12.5 ns table's routed column reproduces release 1.4's sign-off
figures (+0.910 on register paths, +0.250 beyond the scan-head latches).

What the figures say
--------------------

Synthesis at 10 ns did most of what the plan expected of RTL
restructuring. Against release 1.4's netlist moved to 10 ns, every unit
gained 1.4 to 2.0 ns at placement, for 8.5% more cells and 3.8% more
synthesized area. With the tree and the flow's repair after it, every
register path of the trial stands at +0.59 ns or more. Taking off the loss
that ``bcr_rf`` showed from its tree to sign-off projected +0.47 ns or more
(+0.35 ns with each unit's worst loss in place of its median). The routed
trial gave more than the projection: +0.576 ns on register paths
(``u_timing.early_c2``), above the +0.20 ns target, with every other unit
at +0.68 ns or more.

Only the scan heads fail. From ``scan_in`` the head latch of chains 3 and 4
borrows 1.10 ns at the tree (latch open at 7.01 ns, data at 8.11 ns), and
the path beyond it into ``u_adc`` ends at -0.009 ns there and at +0.062 ns
in the routed trial, against the +0.20 ns target. Design review finding E4
estimated -0.04 ns. ``make register-slack`` on the routed trial with
sign-off's SPEF::

   max_delay/setup group clk_core
   u_timing.early_c2[22]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)   11.249   10.672    0.576 (MET)
   PATHS THROUGH THE LOCK-UP LATCHES
   max_delay/setup group clk_adc
   u_adc.accumulator[20]$_DFF_PP0_/SCD (sky130_fd_sc_hd__sdfrtp_1)  158.719  158.657    0.062 (MET)

Global routing of the trial ended 96 tracks over the adjusted capacity on
91 gcell edges, all with free tracks, and detailed routing ended with no
violation (the router's report is empty). The placement and the routed
trial are drawn in ``doc/layout-placed-rf100-trial.png`` and
``doc/layout-routed-rf100-trial.png``. The lanes, register files and timing
recovery spread as blobs with no floorplan to hold them.

Sign-off's slack check passes on the routed trial in both modes at every
corner (``PASS slack 39 of 39``), with the latches' borrowing at zero
setup slack and hold at +0.096 ns at ff. It judges no margin, so the
+0.20 ns target is read from the figures above.

.. list-table:: Planned fix by class
   :header-rows: 1

   * - class
     - fix
     - saving
   * - scan heads (E4)
     - chain order: a chain that enters the ``clk_adc`` domain starts on
       ``clk_core`` flops, so that no lock-up latch sits behind a port
     - the 1.1 to 1.3 ns borrowed today, since the latch's input then
       comes from a ``clk_core`` flop before the latch opens; about +1.1 ns
       beyond the latch
   * - timing recovery (``early_c2``, ``partial_c1``, ``delay_pending``),
       the narrowest class at +0.576 ns routed
     - synthesis at 10 ns (done in this trial) and the flow's repair. RTL
       restructuring only if the grade's own layout leaves it under
       +0.20 ns, chosen from that layout's paths
     - 1.81 ns by synthesis at placement; no restructuring is needed at
       the routed trial's +0.576 ns
   * - canceller lanes, tree and error, register files, equalizer,
       replica, register map, framer, ports
     - synthesis at 10 ns and the flow's repair, no RTL change
     - 1.4 to 2.0 ns by synthesis at placement; the tree and its repair
       then move a unit by -0.47 to +0.45 ns
   * - every class, placement
     - a placement designed from the data flow and set by the floorplan
       script, as the plan asks, before the outline is fixed
     - not measured in this trial; the wires make 7 to 15% of the worst
       register paths at the tree (about 0.6 to 1.4 ns), of which it
       should keep part
   * - clock
     - none planned; useful skew only with its hold figures at ff
     - none

Power at 100 MHz
----------------

Sign-off's power check on the routed trial (``--only power``), with the
workload's activity from the grade's design file, timed ``clk_core`` at
10 ns (``CLOCK clk_core 9.99999993922529e-9 9879``) and gave::

   PASS  power        4 of 4 items passed, 561 s
   figures: power_mw=41.017

That is under the grade's 50 mW and its 45 mW aim, against 31.91 mW for
release 1.4's ``bcr_rf`` at 80 MHz (1.29 times, where the clock gives
1.25). The activity comes from a run without cell delays, so glitch power
is left out, as at the other levels.

Hold at ff
----------

.. list-table:: Worst hold by unit at ff (ns)
   :header-rows: 1

   * - unit
     - 10 ns, placed, ``func``
     - 10 ns, tree, ``func``
     - 10 ns, tree, ``shift``
     - 12.5 ns, tree, ``func``
   * - clocks and resets (``clk_adc`` reset synchronizer)
     - +0.049
     - +0.179
     - +0.191
     - +0.201
   * - ADC capture
     - +0.084
     - +0.169
     - +0.179
     - +0.161
   * - scan heads
     - +0.102
     - +0.159
     - +0.160
     - +0.179
   * - register map
     - +0.125
     - +0.144
     - +0.144
     - +0.147
   * - canceller lanes (register file read data, D3)
     - +0.166
     - +0.135
     - +0.135
     - +0.143
   * - register files (write buses)
     - +0.167
     - +0.133
     - +0.133
     - +0.141
   * - canceller tree and error
     - +0.198
     - +0.140
     - +0.140
     - +0.120

Hold does not scale with the period, and the picture at 10 ns is the
derivative's. The flow's hold repair inserted 517 buffers at 10 ns against
490 at 12.5 ns (524 and 502 endpoints under its 0.15 ns margin), and left
its usual few endpoints just under that margin (RSZ-0064). On the routed
trial sign-off gives hold at +0.543, +0.205 and +0.096 ns at ss, tt and ff
in ``func`` (+0.097 ns at ff in ``shift``), against +0.547, +0.247 and
+0.113 ns for release 1.4's ``bcr_rf``. The worst paths at ff are the
scan-head latches' inputs (+0.096 ns) and the lanes' registers
(+0.109 ns and up).

Clocks and hold buffers of the routed trial, by the project's own scripts:

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
     - target
   * - ``clk_core`` skew, every register
     - 0.441 ns
     - 0.250 ns
     - 0.189 ns
     - 0.6 ns (0.45 aimed at)
   * - ``clk_core`` insertion
     - 2.383 ns
     - 1.317 ns
     - 0.903 ns
     - 3.5 ns
   * - ``clk_adc`` insertion
     - 3.517 ns
     - 1.925 ns
     - 1.284 ns
     - 4.0 ns

The routed trial has 735 hold buffers, 3,867.5 um2 or 0.73% of
532,640.8 um2 of standard cells (target 8%).

Not done or not checked
-----------------------

- The routed trial is on the trial outline with a placement that no
  floorplan script sets. It is not the grade's layout. Sign-off ran only
  its ``slack``, ``clocks``, ``electrical`` and ``power`` checks on it,
  with no DRC, LVS, antenna, IR drop or gate-level run, and the trial was
  not checked for equivalence with the RTL.
- The cells' share was not measured on routed wires.
- The scan-head fix and a floorplan designed from the data flow were not
  tried.
