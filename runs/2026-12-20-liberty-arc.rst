Liberty arc of the hand-off check
=================================

The hand-off check of release 1.1 failed one figure in two views. The ss
views put the late fall of ``frm_valid`` at 5.1725 ns, and the open timer
gives 5.1619 ns for the routed block, 10.6 ps (0.205%) against the
tolerance of 5 ps or 0.2%. We traced it on the release 1.1 database
(``build/bcr/final.odb`` of ``2ad0ca8``) with ``make handoff`` and ``make
handoff-check`` on three threads.

Cause
-----

The view and the checking timer read the same inputs, so we first ruled
out every input that the two sessions could set apart. Each trial below
wrote the ss functional view again with one change, and the late fall of
``frm_valid`` stayed at 5.17246 ns in all of them:

* an output load of 0 or 60 fF on every output, against the constraints'
  30 fF,
* a 0.5 ns transition limit on the clock inputs,
* the SPEF read with ``-corner``, or once each for early and late,
* the view written for the scene or corner by name, after a check that
  the session holds one scene with the ss cell and bank libraries only,
* the view written from the DEF or from the hand-off netlist in place of
  the database,
* the derates removed, on cells or wires alone, and constraints holding
  nothing but ``clk_core``.

Without the SPEF the figure fell to 3.02 ns, so the extraction is read.
With ideal clocks the difference to the open timer shrank to 2.7 ps, which
placed most of it on the clock tree, but it did not show how.

The pattern lay in the early and late arcs. ``trig_fsync`` is driven by
one register through three single-input cells, so its early and late
delays are the same path, and both timers give one figure for both
(4.3927 ns in the open timer). The writer's view gave 4.3930 ns early and
4.3970 ns late. A register and four buffers, written alone, showed the
same split of about 1 ps, with each late table above the timer by one
constant and each early table below it by another.

The writer keeps only some of the points of each clock-to-output table,
four or three of the seven clock slews and three to five of the loads, and
then moves the whole table by the worst error that linear interpolation
makes at the points left out, late tables up and early tables down. A
timer that interpolates the view then never reads a late delay too short
or an early one too long. At the table's own points the late figure is the
block's delay plus that margin. We timed ``frm_valid`` with the router's
own timer on the full grid of seven clock slews and six loads:

::

   arc          error of the kept points   view less router's timer at (0 ns, 0 fF)
   late fall    +9.53 ps                   +9.53 ps
   late rise    +4.29 ps                   +4.28 ps
   early fall   -0.83 ps                   -0.83 ps
   early rise   -0.83 ps                   -0.83 ps

The late fall table had lost its 0.224 ns clock-slew row, where the clock
root buffer's delay bends away from the line between 0 and 0.63 ns. The
router's timer also reads this arc 1.1 ps above the open timer, so the
check saw 10.6 ps. Input checks and clock-tree arcs keep all seven points
and carry no margin.

Fix
---

``scripts/handoff_timing.tcl`` keeps the writer's view in ``writer/`` and
times each clock-to-output table again, in the same session, at every
clock slew of its clock (the seven of the clock pin's pulse-width table)
and every load that any of the pin's tables names. The load is set at the
port above the port net's own capacitance, the table's first load.
``scripts/handoff_tables.py`` finds these axes in the writer's view and
writes the full tables back, with a template for each pair of axes.
Transition tables and the checks at the inputs stay as written. The
session takes about 10 s longer for each view. The check is unchanged.

The same change lets the hand-off targets take another database. The DEF
and GDS default to the files beside ``HANDOFF_ODB``, ``source.txt`` in the
view folder names the three files with their checksums, and every view
depends on it, so that a database with older files than the last views
still remakes them. ``make handoff-check`` now also checks that its DEF is
the one listed and that ``bcr.gds`` equals the listed GDS.

Results
-------

Largest difference of a clock-to-output figure from the open timer, with
the input checks beside it, which the fix does not touch:

.. list-table::
   :header-rows: 1

   * - view
     - writer's tables
     - full tables
     - input checks
   * - func ss
     - +10.6 ps (``frm_valid`` late fall)
     - +1.1 ps (``trig_fsync`` late fall)
     - +2.3 ps
   * - func tt
     - +3.2 ps
     - +1.0 ps
     - -0.7 ps
   * - func ff
     - +1.8 ps
     - +0.2 ps
     - -0.9 ps
   * - shift ss
     - +10.6 ps (``frm_valid`` late fall)
     - -1.8 ps (``scan_out[0]`` late rise)
     - +2.3 ps
   * - shift tt
     - +3.2 ps
     - -1.1 ps
     - -0.4 ps
   * - shift ff
     - +1.3 ps
     - -1.2 ps
     - -0.1 ps

``frm_valid`` late fall at ss now reads 5.1629 ns in the view against
5.1619 ns. The check passed every item::

   pass      liberty func ss_100C_1v60: 44 figures at 11 ports within 2.3 ps of the routed block
   pass      liberty shift ss_100C_1v60: 24 figures at 6 ports within 2.3 ps of the routed block
   result    handoff-check: every view matches its source

``make handoff`` took 91 s and ``make handoff-check`` 4 min 6 s.

Bad inputs
----------

A copy of the view folder linked the good views and replaced two. The late
fall of ``frm_valid`` in ``bcr_func_ss_100C_1v60.lib`` was raised by
11 ps, just past the tolerance, and the early rise of ``reg_ack`` in
``bcr_shift_ff_n40C_1v95.lib`` lowered by 6 ps::

   FAIL      liberty func ss_100C_1v60: 44 figures at 11 ports within 12.1 ps of the routed block; frm_valid late fall: view 5.1739, timer 5.1619 ns
   FAIL      liberty shift ff_n40C_1v95: 24 figures at 6 ports within 6.0 ps of the routed block; reg_ack early rise: view 0.7208, timer 0.7267 ns
   result    handoff-check: 2 mismatches
   make: *** [mk/handoff.mk:115: handoff-check] Error 1

The source check, run alone against the placed DEF, failed as it should.

Another database
----------------

No ECO database existed yet, so we copied the release database's three
files into ``build/dbcopy/`` with dates three weeks older than the views
and ran ``make handoff HANDOFF_ODB=$PWD/build/dbcopy/final.odb`` into the
same view folder. All 13 tool sessions ran again, because ``source.txt``
had changed, and ``make handoff-check`` with the same variable passed with
the copy's DEF and GDS::

   views     made from /var/cache/bcr-build-handoff/dbcopy/final.odb
   pass      source: /work/wt-handoff/build/dbcopy/final.def is the DEF of that database (...)
   result    handoff-check: every view matches its source

``make handoff`` on the release database then remade the views again, and
a second call ran no session.

Not checked
-----------

* The check still compares each arc at zero clock slew and zero load only,
  so it would not see a table that is wrong at its other points.
* The combinational arc from ``clk_core`` to ``clk_adc`` in the shift
  views is still the writer's thinned table with its margin.
* The output transition tables are the writer's, thinned as well.
* The copy had the release database's content, so no view of a changed
  layout was checked.
