Functional ECO stage
====================

Release 1.1 is frozen, so a later change of function is made on its routed
database. We built the machinery for that and ran it with a stand-in patch
of the timing unit (``eco/rtl.patch``): a 9-bit count of on-time strobes in
a burst after the core reset, which runs the integrator three steps wider
(shift ``ki - 3``, at least 0) until it reaches 511, and a trigger
reference gain of 2^-6 in place of 2^-5. The gain change lands on the
block's worst register path of release 1.1 (+0.336 ns at ss, into
``u_timing.delay_pending[2]``). All runs used four threads, on the release
1.1 database of ``2ad0ca8``, and the figures under Result are from the
stage as committed in ``68c3f57``.

The patched RTL synthesized to 27,798 cells against the release's 28,830,
and the netlist was proved equal to the patched RTL. The release netlist,
synthesized again with four threads, came out the same byte for byte.

Which registers changed
-----------------------

One small change of the text makes synthesis draw the cells anew across
the whole block (cell sizes and gates differ far from the timing unit), so
the netlists cannot be compared by structure. ``scripts/eco_cones.py``
compares them by function, register by register, with the registers' names
as the cut points.

The first version decided by random simulation alone (8,192 words, in
blocks of different densities of ones). It found 57 changed registers, and
the layout built from them failed sign-off::

   FAIL  equiv   1 of 5301 registers' next states differ from the
                 synthesised netlist: u_timing.delay_pending[3]
   FAIL  rtl     1 of 5301 registers' next states differ from the RTL:
                 u_timing.delay_pending[3]

Bit 3 of the trigger delay follows the new gain only when the reference
offset is not saturated and the sum carries into the top nibble, which
no word of the simulation reached. Every cone that the words call
unchanged is now proved so with ABC's combinational check on networks
written from both netlists, and a refuted output counts as changed. The
check of all 14,764 compared pins takes about 10 s. It found the missing
bit, and the patch changes 58 registers (``integrator`` 32,
``reference_offset`` 22, ``delay_pending`` 4), adds the 9 of
``acquire_count`` and removes none.

We also tried to reuse release nets whose simulated function equalled a
net of a new cone, which cut the copy from 949 to 645 cells. Two
``integrator`` bits then failed sign-off's proof in the same way, so whole
cones are copied, 952 cells.

Timing
------

.. list-table::
   :header-rows: 1

   * - placement and repair of the new cells
     - worst setup (ns), whole cones
     - worst setup (ns), reused nets
   * - each cell at the mean of its connections, legalized, before repair
     - -6.75
     - -4.51
   * - the same, after repair on the global route's estimate
     - -1.90
     - -2.07
   * - timing-driven placement of the new cells, before repair
     - -2.61
     - -1.35
   * - the same, repaired and routed
     - -0.43
     - -0.44
   * - three routed repair rounds, each aiming 0.5 ns beyond
     - -0.60
     - -0.37
   * - release cells also sized in place, one routed round (the stage)
     - 0.000, registers +0.449
     - not run

With the release's cells held, repair reached its target on the global
route's estimate, but the routed paths into ``delay_pending`` came out 0.3
to 0.6 ns short, and routed repair rounds with a setup margin did not close them.
The paths start and end on release registers with weak drivers, and the
release's gates in between could not be sized. The second setup repair now
sizes release cells as well, and the stage keeps each resized one only
where the larger cell fits in its own place: 459 kept, 201 given their old
size back.

Frozen layout
-------------

Two faults of the frozen placement appeared and were closed:

* 86 release cells had moved. Repair legalizes on its own, and sizing a
  cell turned R180 or MX keeps its origin, so the DEF location moves by
  the change of width. The stage puts every release cell back to its place
  and orientation after the repair, and checks the new size against the
  other release cells, macros and the ends of rows (one resized cell first
  left its row).
* 11 removed cells were not excepted: the swept cones held the release
  repair's ``remap`` and ``rebuffer`` cells besides synthesized gates.

A fault of the make include ran the stage once with an empty edit list. The
ECO's own checks call the synthesis targets with ``SYNTH_NETLIST`` set to
the ECO's netlist, and the cones' rule took it as the release netlist. The
final netlist's proof failed on it (``NOT-EQUIVALENT``), and the rule now
names the release netlist itself.

Result
------

Figures of the stand-in ECO, against release 1.1 (run record
``2026-12-20-release-1-1``). Timing is from sign-off, the clock and area
figures from ``make measure`` and ``make measure-taps``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - setup, func, ss / tt / ff
     - 0.000 (latch), registers +0.336 at ss
     - 0.000 (latch), registers +0.449 at ss
   * - hold, func, ss / tt / ff
     - +0.527 / +0.262 / +0.126 ns
     - +0.527 / +0.263 / +0.127 ns
   * - setup, shift, ss / tt / ff
     - +8.34 / +13.11 / +13.35 ns
     - +8.328 / +13.114 / +13.348 ns
   * - hold, shift, ss / tt / ff
     - +0.554 / +0.253 / +0.126 ns
     - +0.554 / +0.253 / +0.127 ns
   * - ``clk_core`` skew, ss / tt / ff
     - 0.386 / 0.217 / 0.158 ns
     - 0.430 / 0.217 / 0.158 ns
   * - ``clk_core`` insertion at ss
     - 2.506 ns
     - 2.550 ns
   * - ``clk_adc`` insertion, ss / tt / ff
     - 3.638 / 1.978 / 1.313 ns
     - 3.638 / 1.978 / 1.313 ns
   * - utilization, hold buffers
     - 49.0%, 0.31%
     - 49.1%, 0.32%
   * - static IR drop (own), VDD / VSS
     - 0.84% / 0.84%
     - 0.90% / 0.90%

The ``clk_core`` skew rose by 44 ps at ss. The timing unit's tap group took
the nine new flops (684 to 693 sinks), and its latest sink went from 2.506
to 2.550 ns, now the latest of the block.

The stage's own count, against sign-off's ``frozen`` figures::

   [INFO FLW-1019] cells added 1024, cells removed 645 (645 swept, 0 registers)
   [INFO FLW-1020] nets rerouted 2756 (1060 new), nets removed 649, antenna violations 0
   cells_added=1024 cells_removed=645 cells_resized=459 cells_moved=0 nets_rerouted=3256

Sign-off counts every net whose wires differ, so it includes the nets that
the router moved beside the rerouted ones. ``make eco1`` from a build
folder that holds release 1.1 took 2 min 52 s (synthesis, both proofs of the
synthesized netlist, the cones and the stage), and a second call did
nothing but the synthesized netlist's proof, in 17 s. The final DEF was the
same in both runs.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/bcr_eco1.toml --only frozen,equiv,rtl,slack,electrical,routing,placement,clocks``
     - PASS, all eight
   * - ``signoff run signoff/bcr_eco1.toml --only antenna``
     - PASS (the banks' inputs not checked, as in the release)
   * - ``signoff validate signoff/bcr_eco1.toml``
     - valid
   * - ``make eco1-eqcheck`` (synthesized netlist against the patched RTL)
     - EQUIVALENT
   * - ``make eco1-eqcheck-final`` (routed netlist against the patched RTL)
     - EQUIVALENT
   * - ``make scan-sim`` on the ECO's database
     - ``SCAN PASS: 8 chains, 5292 flops, 854 shift clocks``
   * - ``make measure`` on the ECO's database
     - every target met

Not run or not judged
---------------------

* The testbench, coverage, mutants and gate simulation on the patched
  design. The stand-in changes the loop's gain without a testbench or
  model patch, so the bench is expected to fail on it.
* DRC, LVS, power, IR drop, crossings, structure and goals of sign-off.
  The goals' figures are those of ``frozen`` above.
* Removing a register and changing an output port: the stage handles both
  (the chain closes over a removed flop, the port buffer takes the new
  cone), but the stand-in patch does neither.
* The tools' commit changes the release synthesis stamp. The netlist came
  out the same and keeps its date, so the release layout was not built
  again.
