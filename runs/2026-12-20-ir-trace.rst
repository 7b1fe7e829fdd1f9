IR estimate between the releases
================================

The project's own static drop (``make measure``, ``scripts/measure_ir.tcl``)
rose from 0.51% on each rail in release 1.0 (``24d2d87``) to 0.84% in
release 1.1 (``2ad0ca8``), while sign-off's ``ir`` check gave 0.32% on
both. We traced the rise on the two routed databases. Release 1.1's is
``build/bcr/final.odb`` of this branch. Release 1.0's was rebuilt in a
worktree of ``24d2d87`` with ``make synth`` and ``make flow NUM_CORES=3``,
with synthesis and the tool sessions set to three threads for the run
alone. It took about five minutes, and its final DEF has the release's
SHA-256 (``6f0c4999...``), so it is the release 1.0 layout.

Inputs to the estimate
----------------------

The script, the corner (tt), the bank figures, the feeds (59 ``VDD`` and
60 ``VSS`` strap ends on each edge), the via resistances and the grid
scripts are the same in both commits. The inputs that changed are the
cells and their power. We dumped each instance's power from the
estimate's own session (input activity 0.1 per period, propagated):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - own drop, ``VDD`` / ``VSS``
     - 9.3 mV, 0.51% / 0.51%
     - 15.1 mV, 0.84% / 0.84%
   * - power in the estimate
     - 130 mW
     - 176 mW
   * - combinational / sequential / clock
     - 30.0 / 29.3 / 12.9 mW
     - 73.3 / 31.3 / 13.4 mW
   * - banks, Liberty and estimate
     - 57.7 mW
     - 57.7 mW
   * - outputs above 1 transition a cycle
     - 4,897 of 29,726
     - 8,085 of 34,361
   * - register outputs above 1 a cycle
     - 134 of 5,021
     - 196 of 5,304
   * - largest activity on one net
     - 28.9 a cycle
     - 126.8 a cycle (``_47836_/Y``, an ``xnor2``)
   * - worst pin
     - ``VDD`` at (1260, 944) um, ``u_timing``
     - ``VDD`` at (1167, 1107) um, ``VSS`` at (878, 832) um, both
       ``u_timing``
   * - sign-off power (workload) and ``ir``
     - 105.4 mW, 0.32%
     - 107.2 mW, 0.32% / 0.31%

Where the drop is
-----------------

Binned over the die in 327 x 329 um squares, the power rose in two squares
only, by 31.5 mW around (880, 830) um and by 12.6 mW around (1170, 1120)
um. Their registers are the timing unit's: the interpolator's partial
sums (``early_c1`` to ``early_c3``, ``partial_c2``, ``partial_c3``), which
release 1.1 wrote as signed-digit shifts in two cycles, and the loop and
trigger reference (``integrator``, ``reference_offset``, ``step_sum``).
Both squares lie near the middle of the straps, 880 to 1,170 um from the
nearest feed, and both rails' worst pins moved into them. Single
full adders there draw 0.2 mW, which at 1.8 V means over a hundred
transitions a cycle.

What made it rise
-----------------

The timer propagates the input activity through the logic by transition
density. At each exclusive-OR it adds the densities of the inputs, and over
the reconverging paths of a constant-coefficient adder tree the sum runs
far beyond the clock. It also gives enabled registers, which load once
per interpolant, more than one transition a cycle. Release 1.1's new
arithmetic in the timing unit doubled the combinational power in the
estimate (+43 mW) and placed it mid-band, so the drop rose by 65%. In
release 1.0 the worst pin already lay in the timing unit, on the same
artefact at a smaller scale. Sign-off, which reads the activity of the
workload run, saw 1.8 mW more power and no change in drop.

The method
----------

The estimate was not sound. Its activity has no bound from the clock, so
the figure follows the depth of the arithmetic rather than the current
that the block draws, and a design change that leaves sign-off's drop
unchanged can move it by half. We changed it (``9334289``): every net
other than a clock now switches 0.1 times per ``clk_core`` period at a
duty of 0.5, and clocks keep their own rate. With that the cells and the
banks' Liberty figures draw 69.8 mW on release 1.1, against 71.2 mW in
sign-off's workload once its 4 mW a bank is taken off. The worst pins move
to the banks of the middle columns, which is the per-bank case that the
own check exists for.

.. list-table::
   :header-rows: 1

   * - estimate
     - release 1.0
     - release 1.1
   * - input activity propagated (before)
     - 0.51% / 0.51%
     - 0.84% / 0.84%
   * - every net at 0.1 a cycle (after)
     - 7.3 mV, 0.41% / 7.1 mV, 0.39%
     - 7.4 mV, 0.41% / 7.1 mV, 0.39%
   * - power in the estimate (after)
     - 97.1 mW
     - 99.8 mW
   * - worst pin (after)
     - ``VDD`` at coefficient bank C3, ``VSS`` at history bank H1
     - ``VDD`` at coefficient bank C2, ``VSS`` at history bank H1

Lines from ``make measure-ir`` on release 1.1 after the change::

   pass  VDD static drop 7.4 mV, 0.41% of 1.80 V over 328287 pins at tt_025C_1v80, limit 3%
   pass  VSS static drop 7.1 mV, 0.39% of 1.80 V over 328287 pins at tt_025C_1v80, limit 3%

A copy of the release 1.1 database with one feed left on each edge still
fails::

   FAIL  VDD static drop 84.0 mV, 4.67% of 1.80 V over 328287 pins at tt_025C_1v80, limit 3%
   FAIL  VSS static drop 79.9 mV, 4.44% of 1.80 V over 328287 pins at tt_025C_1v80, limit 3%

Not done
--------

* A flat 0.1 a cycle is still an estimate. It counts the units behind
  clock gates as always clocked, and a net of the workload may switch
  more. Only the totals were compared with the workload, not their
  spread over the die.
* The workload's own activity file was not read into the estimate, since
  sign-off's run keeps none in the build folder.
* Sign-off's ``ir`` check was not run again, and the release 1.0 figures
  of sign-off are those of its release record.
