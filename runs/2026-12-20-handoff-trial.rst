Hand-off views, first build and check
=====================================

We built the hand-off views with ``make handoff`` from the routed database
of commit ``1cea201`` and held each view to its source with ``make
handoff-check``, on four threads. The views took about 40 s and the check
about three minutes. The check needed five fixes before it passed, each
below, and it then failed on every doctored copy that we gave it.

Clock-to-output arcs without derates
------------------------------------

The first check had the open timer time the outputs with the constraints'
derates, and every output missed by about 5%:

::

   trig_fsync  late rise   view 4.2356   timer 4.4432 ns
   trig_fsync  early rise  view 4.2318   timer 4.0200 ns

The router's timing model puts the derates into the setup and hold checks
at the inputs, where the chip can't add its own, and leaves them out of
the clock-to-output and clock-tree arcs, where the chip's derate of the
cell applies. With the derates taken off for the outputs only, the early
arcs agreed within 0.3 ps. The chip's side of this is in the integration
notes, section Timing views. OpenROAD's own writer, tried on the routed
DEF with the same SPEF and constraints, left the derates out of the checks
too (``fwd_word[0]`` setup 0.8665 ns against 1.1003 ns with them) and
wrote no arc for ``adc_data``, so the views stay with the router.

The views' load tables start at the pin's own capacitance, with no
external load, so the check times the outputs with none.

Late arcs at the slow corner
----------------------------

Once the derates matched, the late clock-to-output arcs at ss still
differed by up to 10.4 ps, while the early arcs and every input check
agreed within 2.2 ps:

::

   frm_data[0] late fall: view 6.1446, timer 6.1342 ns

The difference is the two delay calculators' on long slow paths (0.17%).
The tolerance is 5 ps or 0.2% of the figure, whichever is larger.

Flat constraints
----------------

* The written file named the slow corner's library in every
  ``set_driving_cell`` and in the bank derate, and wrote the derate once
  for each corner loaded. The flattening script now drops those names and
  the repeat, and fails if a library name is left.
* The first clock comparison showed ``clk_adc`` and ``clk_adc_out`` with a
  period of 0 in the flat session only, since no search had run there to
  derive the generated clocks. The dump now follows a search.
* The worst slack of the two sessions differed (setup -1.119 ns flat,
  -1.049 ns from the sources), because ``at_mean_arrival``, which sets the
  port budgets, picked another reference register in the open timer. The
  negative figures come from loading two corners in one session, where
  the divided clock's latency mixes them, and are not the block's slack. The check now
  compares the clocks, and the commands against the open timer's own
  flattening of the sources, with the reference register set aside and
  named in a note. The open timer without the LEF views also counted the
  banks' clock pins as sinks and picked
  ``u_ec.g_coefficient[2].u_bank.u_macro/clk0``, so the session reads them.

Nets of the SPEF
----------------

The SPEF has 30,029 nets and the DEF 30,021 routed ones. The eight others
are ``reg_wdata[31:24]``, unread inputs whose nets join the port to
nothing. The check now expects routed and port-only nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - attempt
     - mismatches
     - cause
   * - first
     - 12
     - SPEF net count, the timer's port session stopped on a path end that
       the next search had freed, periods of generated clocks, slack
       against another reference register
   * - second, outputs without derates
     - 5
     - late arcs at ss, SPEF net count, slack
   * - third and after
     - 0
     -

Lines of the passing check on this database:

::

   pass      lef: layer, shape, direction and use of every pin as in the DEF (424 shapes)
   pass      gds: 424 DEF pin shapes found as pin and drawing shapes with their labels
   pass      netlist bcr.v: 28689 instances, DEF 28689 with a signal pin, same names and cells
   pass      netlist bcr_lvs.v: 326255 instances, DEF 326255, same names and cells
   pass      spef ss_100C_1v60: 30029 nets, the DEF's routed and port-only nets (30029), 319.2 pF in all
   pass      hold buffers: 0.42% of 320299.7 um2 from the DEF, report: 210 hold buffers, 1330.0 um2, 0.42% of 320299.7 um2 of standard cells
   pass      scan chains: 8 chains of 625 to 626 flops and 8 lock-up latches, 0 cells missing from bcr.v
   pass      clocks ss_100C_1v60: clk_adc pin rise 5.053 ns, fall 4.992 ns after clk_core, as the open timer gives
   pass      liberty func ss_100C_1v60: 44 figures at 11 ports within 10.4 ps of the routed block
   pass      liberty func ff_n40C_1v95: 44 figures at 11 ports within 2.2 ps of the routed block
   pass      liberty shift ss_100C_1v60: 24 figures at 6 ports within 8.9 ps of the routed block
   pass      sdc func: same 4 clocks as the sources, with periods, waveforms and sources (clk_adc, clk_adc_out, clk_core, clk_reg)
   pass      sdc func: 564 commands, the same as the open timer's flattening of the sources
   note      sdc func: clk_core budgets refer to u_ec.g_history[2].read_address[0]$_DFFE_PP1P_/CLK; the open timer picks u_ec.g_lane[2].u_lane.nonzero_delay[0]$_DFF_P_/CLK
   result    handoff-check: every view matches its source

The ``clk_adc`` pin follows the ``clk_core`` pin by 5.05 ns at ss, 2.78 ns
at tt and 1.87 ns at ff on this database.

Doctored copies
---------------

Each copy linked the good views and replaced the doctored ones:

::

   LEF pin fwd_valid moved up by 0.46 um, fwd_word[0] setup rise in bcr_func_ss_100C_1v60.lib raised by 0.1 ns
   FAIL      lef: layer, shape, direction and use of every pin as in the DEF (424 shapes), differ: ['fwd_valid']
   FAIL      liberty func ss_100C_1v60: 44 figures at 11 ports within 100.0 ps of the routed block; fwd_word[0] setup rise: view 1.2003, timer 1.1004 ns

   hold4602 left out of hold_buffers.rpt, clk_reg period 41 ns and the trig_fsync load left out of bcr_func.sdc
   FAIL      hold buffers: 209 in the report, DEF 210, same cells and places, differ ['hold4602']
   FAIL      sdc func: same 4 clocks as the sources, with periods, waveforms and sources (clk_adc, clk_adc_out, clk_core, clk_reg)
   FAIL      sdc func: 563 commands, the same as the open timer's flattening of the sources; only flat: ['create_clock -name clk_reg -period 41.0000 [get_ports {clk_reg}]']; only sources: [...]

   bcr.lef and bcr_func_ss_100C_1v60.lib missing
   FAIL      lef: could not be checked (FileNotFoundError: ...)

Each run ended with ``make: *** [...] Error 1``. The second copy's run
also stopped the timer in one shift session, because the session's script
was being edited while it ran. The next full run on the good views passed.

Not checked
-----------

The GDS beyond its pins and the LVS netlist's connections are left to
sign-off's DRC and LVS, which this trial did not run. The LEF's antenna
figures, the views' pin capacitances, clock-tree, pulse-width and period
arcs, the reset arcs and single SPEF values are not compared. The
hold-buffer share of this database is 0.42%, against 8%. The database
is not the release's, and its figures are this trial's only.
