Coverage and mutants without the failing run
============================================

Sign-off judges coverage, mutants and gate simulation only when every bench
run passes, so while ``test=latency_sweep`` fails they stand in the open
items unjudged. To know where they stand, we ran sign-off's design, bench,
coverage and mutant checks on a copy of ``df2e617`` whose bench list left
out ``test=latency_sweep``, and nothing else changed::

   PASS  bench        15 of 15 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 259 s
           note: survivor 92 (control): rtl/bcr_framer.sv:374: u_framer.byte_count is never reset

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - line coverage
     - 97.4% (1,105 of 1,134)
     - 90%
   * - branch coverage
     - 97.0% (487 of 502)
     - 90%
   * - mutants, all modules
     - 30 of 30 caught
     - 26 of 30
   * - mutants, control logic
     - 19 of 20 caught
     - 14 of 20

The copy is not a configuration of the project, and the figures are not a
sign-off result. The survivor is the one that the mutant proof settles
(verification plan, section Misses).
