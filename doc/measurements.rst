Own measurements
================

The clock tree, the outline, hold repair, the power grid and the slew at the
banks' pins each have a target that sign-off counts differently or not at
all, so our own scripts measure them. Each script reads a database of any
stage, prints its figures, and exits with 1 when a target is missed or a
figure can't be measured.

The scripts serve both levels. ``make measure LEVEL=bcr_rf`` measures the
register-file derivative, and passes the level's bank count to the scripts
(``MEASURE_BANKS``, nine for ``bcr`` and none for ``bcr_rf``), which fail
when the database holds another number of banks. On ``bcr_rf`` every
storage flop is a ``clk_core`` sink like any other register.

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - limit
   * - ``scripts/measure_clocks.tcl``
     - skew on ``clk_core`` and ``clk_reg``, insertion delay on ``clk_core``
       and ``clk_adc``, at each corner
     - skew 0.6 ns, insertion 3.5 ns (``clk_core``) and 4.0 ns
       (``clk_adc``)
   * - ``scripts/measure_utilization.tcl``
     - standard cells and banks over the core area
     - 48%, to the nearest percent, or more
   * - ``scripts/measure_hold_buffers.tcl``
     - area of the hold buffers over the standard-cell area
     - 8%
   * - ``scripts/measure_ir.tcl``
     - worst static drop on each rail
     - 3% of the supply
   * - ``scripts/measure_bank_slew.tcl``
     - worst slew at the banks' address and mask pins, rise or fall, at each
       corner, in the banks' 10 to 90% thresholds (``bcr`` only)
     - 0.065 ns at ss, 0.045 ns at tt, 0.040 ns at ff (specification,
       section Budgets)
   * - ``scripts/check_pins.py``
     - the hand-off LEF's outline and pins against release 1.2's, row by
       row (``make pin-check``)
     - equal
   * - ``scripts/power_table.py``
     - sign-off's power by unit and by kind, and the registers by how
       often they load (``make power-table``)
     - none, a reading

Running
-------

``mk/measure.mk`` holds the targets. It is read after ``mk/flow.mk``, whose
tool (``OPENROAD_EXE``), results folder, constraints and bank views it
uses. The flow's ``.odb`` files can be read only by the router, so the
scripts run in it, with four threads each.

.. code-block:: text

   make measure                        # the final database, 6_final.odb
   make measure STAGE=4_cts            # another stage of the flow
   make measure-clocks DB=build/bcr/final.def
   make measure-ir MEASURE_IR_CORNER=ff_n40C_1v95
   make measure-taps STAGE=4_cts       # latency of each tap's group

``make measure`` runs all four and fails if any of them fails. The logs,
the hold-buffer report and the IR files go to ``build/measure/NAME/``,
where NAME is the stage or the base name of the file.
``make handoff`` runs the hold-buffer script once more on the final
database and hands off its report as ``build/handoff/hold_buffers.rpt``.

Reading a database
------------------

``scripts/measure_load.tcl`` is sourced by every script. It reads an
``.odb`` of the flow, or a DEF with the platform's LEF and the bank's LEF
from the flow's run-time views. For the timing and power scripts it then
reads one corner:

.. list-table::
   :header-rows: 1

   * - corner
     - cell Liberty
     - bank Liberty
     - extraction rules
   * - ``ss_100C_1v60``
     - ss, 100 C, 1.60 V
     - slow copy of the typical view
     - max
   * - ``tt_025C_1v80``
     - tt, 25 C, 1.80 V
     - slow copy of the typical view
     - nom
   * - ``ff_n40C_1v95``
     - ff, -40 C, 1.95 V
     - fast copy of the typical view
     - min

The constraints are ``constraints/bcr_func.sdc``. A database with routed
signal nets is extracted with the kit's ``rules.openrcx.sky130A.*.calibre``
rules for the corner, and the SPEF is written to the output folder and read
back. An earlier database gets the platform's placement estimates. An
extracted net that drives a load and has no parasitics fails the run.

Clock skew and insertion
------------------------

Clocks are always propagated, also on a placed database, so that a
database without a tree shows its bare clock nets and fails rather than
passing on ideal zeros. The derates of the constraints are taken off,
because skew and insertion are figures of the tree itself. Every figure
is the arrival of the rising source edge at a sink, counted from the
clock's port.

The sinks of a clock are all register and latch clock pins that the clock
reaches, as the timer sees them in ``func``:

* ``clk_core`` has every flop and lock-up latch of the core, the 18
  ``clk0`` and ``clk1`` pins of the nine banks, and the divider register.
  The script finds the divider as the flop that drives the ``A0`` pin of
  the clock mux under ``u_clocks``, and fails if that flop or any bank pin
  is missing from the set.
* ``clk_reg`` has the register port's flops and synchronizers.
* ``clk_adc`` has the flops and lock-up latches behind the clock mux. Its
  arrival runs from the ``clk_core`` port through the divider register and
  the mux, since the generated clock takes the divider's clock pin as its
  source.

Skew is the latest arrival less the earliest on one clock. Insertion is
the latest arrival. The script prints the earliest and latest sink of each
clock and the divider's own arrival, which shows where the divider tap sits
in the ``clk_core`` window. Clock gate cells are not sinks, the flops
behind them are. A clock net without parasitics fails the run. Each corner
runs in a session of its own.

Latency by tap
--------------

``scripts/measure_clock_taps.tcl`` shows where the skew comes from. It
follows every ``clk_core`` register and bank clock pin up the tree to the
nearest tap (an instance named ``clock_tap_``), and prints one line for
each tap: the number of its sinks, the clock at the tap's output, the
earliest, mean and latest arrival of its sinks, the depth and cells of
its leaf tree, and the wire lengths into and out of the tap. The
``clk_adc`` registers are left out, so the divider's tap shows the
divider alone. Derates are taken off, as for skew.

A database before routing is estimated with met3 clock wires at 0.15 fF/um,
the figure that extraction gives the tree's long wires and that the
post-tree hook uses, in place of the platform's 0.21. The script judges
no target and is not part of ``make measure``.

Utilization
-----------

Utilization is counted as the flow's ``CORE_UTILIZATION`` counts it when it
sizes the core: the area of the standard cells and the nine banks over the
core area. Fill, decap and tap cells are left out, since the flow adds them
after the core is sized. Buffers that placement and the clock tree add are
counted, so the figure rises a little from stage to stage.

The outline is fixed at 48%, so a lower figure means a larger die than the
target, and fails. We accept any figure that rounds to 48% or more.

Hold buffers
------------

Hold repair names every buffer it inserts ``hold`` and a number, and the
router keeps that naming. On a trial clock-tree database, the instances
that repair added were all ``hold`` buffers or setup repair's ``rebuffer``
cells. The script lists every ``hold`` instance with its cell, area and
place in ``hold_buffers.rpt``, and sums their area.
The standard-cell area is that of every instance except the banks and the
fill, decap and tap cells. An instance named like a hold buffer whose cell
is not a buffer or delay cell fails the run, since it means that the naming
has changed.

A database from before the clock tree has no hold buffers, and the script
says so. The exit criterion is judged on the routed database only.

Static IR drop
--------------

The drop is computed with OpenROAD's ``analyze_power_grid`` on the power
and ground nets as the database names them (``VDD`` and ``VSS``, which join
the cells' ``VPWR`` and ``VGND`` and the banks' ``vccd1`` and ``vssd1``).

* Corner ``tt_025C_1v80`` by default, as for sign-off's power check. The
  supply is the corner's voltage, and the limit is 3% of it on each rail.
  The block is one flat level, so the whole 3% is its own.
* Cell power comes from the timer, with every net other than a clock
  switching 0.1 times per ``clk_core`` period at a duty of 0.5. Clocks are
  propagated once the database has a tree.
* Each bank's power is its own Liberty figure plus 4 mW for a coefficient
  bank (``g_coefficient``) or 2 mW for a history bank (``g_history``),
  given to the solver with ``set_pdnsim_inst_power``. A bank whose name
  fits neither fails the run.
* The sources are the grid's pins, written as a source file: the short
  met5 pieces at both ends of each met5 strap on the west and east edges.
  A supply pin anywhere else, or an edge without one, fails the run.
* Metal resistance is the technology LEF's sheet resistance. The LEF gives
  no via resistance, so the kit's typical figures per cut are set (mcon
  9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm, from the extraction
  section of the kit's Magic technology file).

The figure is the largest difference between a pin's voltage and the
rail's nominal one, read from the solver's voltage file for each rail. The
activity is an estimate, not the workload that sign-off uses for its own
power and IR checks. On the release 1.1 database the cells and the
banks' own Liberty figures draw 69.8 mW with it. Sign-off's power on the
workload was 107.2 mW in the release 1.1 run, or 71.2 mW without the 4 mW
that it adds to each bank.

We do not propagate an input activity through the logic. The timer then
sums the switching of every input at each exclusive-OR, over reconverging
paths, and on release 1.1 gave 196 register outputs more than one
transition a cycle and one adder net 127. Its drop followed the depth of
the interpolator's arithmetic and rose from 0.51% to 0.84% between the
releases while sign-off's stayed at 0.32% (run record
``2026-12-20-ir-trace``).

Checks seen to fail
-------------------

Each script was run on inputs made to miss its target. The bad inputs were
made in a scratch folder from a placed database, or from the routed one
where the table says so, and are not kept.

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - ``measure_clocks.tcl``
     - placed database, no tree
     - ``FAIL  clk_core skew 22.241 ns at ss_100C_1v60, limit 0.6 ns``
   * - ``measure_clocks.tcl``
     - stock tree without our divider tap
     - ``FAIL  clk_adc insertion 5.689 ns at ss_100C_1v60, limit 4.0 ns``
   * - ``measure_clocks.tcl``
     - ``clk1`` of one history bank cut from its clock net
     - ``FAIL  bank pin u_ec.g_history[2].u_bank.u_macro/clk1 is not a
       clk_core sink``
   * - ``measure_utilization.tcl``
     - placed DEF of the trial outline
     - ``FAIL  utilization 44.2% is under the target of 48%``
   * - ``measure_hold_buffers.tcl``
     - hold repair with a 0.4 ns margin before the tree
     - ``FAIL  hold buffers 12.44% of standard-cell area, limit 8%``
   * - ``measure_hold_buffers.tcl``
     - a ``nand2_1`` renamed ``hold999999``
     - ``FAIL  not buffers: {hold999999 (sky130_fd_sc_hd__nand2_1)}``
   * - ``measure_ir.tcl``
     - release 1.1's routed database with one feed left on each edge
     - ``FAIL  VDD static drop 84.0 mV, 4.67% of 1.80 V``
   * - ``measure_bank_slew.tcl``
     - the routed ``bcr`` of ``35f4627``, whose bank pins were held to
       1.5 ns
     - ``FAIL  bank pin slew 0.797 ns at ss_100C_1v60, limit 0.065 ns, at
       u_ec.g_coefficient[2].u_bank.u_macro/addr1[1]``, 72 pins over
   * - ``measure_bank_slew.tcl``
     - the routed ``bcr`` of ``de3eb36``, whose pin buffers were legalized
       away from their pins
     - ``FAIL  bank pin slew 0.110 ns at ss_100C_1v60, limit 0.065 ns, at
       u_ec.g_coefficient[0].u_bank.u_macro/addr0[1]``, 26 pins over
   * - ``measure_load.tcl``
     - a small routed DEF in openroad, whose SPEF lost names when read back
     - stops with ``no parasitics on 293 driven nets``
   * - ``power_table.py``
     - sign-off's instance report cut after 1,000 rows
     - ``power_table: 31732 placed cells have no power figure, such as
       _24835_``
   * - ``power_table.py``
     - sign-off's activity file cut after 100 rows
     - ``power_table: ... the annotation loop after the figures is
       missing``
   * - ``check_pins.py``
     - release 1.2's LEF with ``clk_core`` moved by 0.92 um
     - ``FAIL row 13: expected ... 1309.32 ..., found ... 1310.24 ...``
       and ``pins: 1 rows differ``
   * - ``tests/bank/bcr_bank_tb.sv``
     - the write clock's gate without the edge after a write
     - ``BANK FAIL: 39 of 455 reads differ``
   * - ``tests/bank/bcr_bank_tb.sv``
     - the write clock closed in reset (the RTL before review finding S20)
     - ``BANK FAIL: 8 of 463 reads differ``
   * - ``measure_utilization.tcl``
     - ``bcr_rf``'s routed database counted as a level with nine banks
     - ``FAIL  0 banks, 39338 cells and a core of 1010559.2064 um2 can't
       give a figure``
   * - ``measure_clocks.tcl``
     - the same
     - ``FAIL  0 bank clock pins found, not 18``
   * - ``scale_pins.py``
     - ``bcr``'s pin table scaled to a 100 x 100 um outline
     - ``scale_pins: south: scan_out[0] at 6.21 does not follow
       scan_in[0] at 6.21``
   * - ``check_pins.py --positions``
     - ``bcr_rf``'s LEF against a position table with ``adc_data[0]``
       moved to 528.0 um
     - ``FAIL adc_data[0]: expected south met2 at 528.000, found met2
       (509.84, 0.0, 509.98, 0.49)`` and ``pins: 1 of 186 pins are not
       where ... puts them``
   * - ``tests/regfile/bcr_register_file_tb.sv``
     - the read multiplexer on the unregistered read address, and word 3's
       gate stuck open and stuck closed (``tests/faults/regfile_*``)
     - ``REGFILE FAIL 52268 mismatches of 56694``, ``3524 of 56694`` and
       ``3534 of 56694``
