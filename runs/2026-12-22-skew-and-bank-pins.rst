Clock skew at the register-file levels and slew at the bank pins
================================================================

Two layout items were open. Both register-file levels missed the 0.6 ns
``clk_core`` skew limit with their unit regions, and ``bcr_rf100`` failed
sign-off's clock slew and DRC. The banks' address and mask pins were held
to the design's 1.5 ns of slew, far past the 0.04 ns range of the banks'
timing tables. The runs were made on the working tree from ``8c6c471`` to
``ed5cf9a``, whose layouts are the ones signed off below. Every level was
laid out again from its checkout with four threads (``make flow``), and
the layouts repeat exactly: ``bcr_rf`` and ``bcr_rf100`` rebuilt in a
clean folder at ``ed5cf9a`` gave the final DEFs of the earlier builds
(``4ea6b8d8...`` and ``04ca9e5b...``), and ``bcr`` rebuilt in its sign-off
run gave the DEF of its trial build (``6af4e2df...``).

Register-file levels without regions
------------------------------------

In the regions each register file's word gates got a tree of their own,
and a word's flops spread across the file's box, so the words of one file
arrived 0.2 to 0.56 ns apart, with ``C0``'s box, farthest from the root,
always latest. We dropped the regions at both levels and went back to the
placer alone with the clock-cells hook, as release 1.4's ``bcr_rf`` was
placed (``8c6c471``). The regions' repair margins went with them.

The first layouts without regions passed ``clocks`` at ``bcr_rf``, but
``bcr_rf100`` failed ``port_skew`` at 0.311 ns against 0.3 ns on
``u_timing.r_m1[3]``, the head of chain 6, which sits behind a clock gate.
Gate trees route up to 0.3 ns later than estimated, so the stitch step
now starts every chain on an ungated ``clk_core`` flop and stops
(``FLW-0949``) if there is none (``aeceb44``). The floorplan check's new
rule failed that layout at chains 1, 3, 6 and 7.

Own skew (``make measure``), ss / tt / ff:

.. list-table::
   :header-rows: 1

   * - level
     - with the regions (``992e533``)
     - without (this run)
   * - ``bcr_rf``
     - 0.686 ns at ss
     - 0.385 / 0.218 / 0.168 ns
   * - ``bcr_rf100``
     - 0.712 / 0.381 / 0.251 ns
     - 0.438 / 0.216 / 0.151 ns

On these layouts sign-off passes ``clocks`` 19 of 19 at both levels, and
``bcr_rf100`` passes ``drc`` 3 of 3, so the ``ct.1_b`` via is gone with
the old routing. ``bcr_rf100``'s clock slew is 113.8 ps at most, and it has
+0.423 ns of setup slack (sign-off with ``--only`` every layout and
timing check). Without the regions the grade's
wire length fell from 2.246 to 1.689 m and its power from 42.67 to
40.86 mW.

Bank pin limits
---------------

``scripts/bank_pin_limit.py`` reads the kit's tables for a driver into the
pin's 6.89 fF and 20 um of wire with 0.15 ns at its input::

   load 9.59 fF, input slew 0.15 ns; slews in ns, kit / bank thresholds
   ss_100C_1v60: buf_8 0.0511 / 0.0681, buf_12 0.0473 / 0.0630, buf_16 0.0500 / 0.0667; limit 0.065
   tt_025C_1v80: buf_8 0.0325 / 0.0433, buf_12 0.0303 / 0.0404, buf_16 0.0335 / 0.0446; limit 0.045
   ff_n40C_1v95: buf_8 0.0254 / 0.0339, buf_12 0.0238 / 0.0318, buf_16 0.0267 / 0.0356; limit 0.040

The timer gives the slew at the pin in the bank view's thresholds (10 to
90%), 4/3 of the kit's: on one pin we read 0.0444 ns at the buffer's
output and 0.0591 ns at the pin. ``make measure-bank-slew`` checks the
worst pin at each corner against these limits.

Bank pin buffers
----------------

The first hook (``47dc2d7``, ``de3eb36``) added a held buf_12 per
switching pin before detailed placement, 7 um outside the bank on the
pin's edge. The measurement still failed, and tracing each pin over the
limit showed three causes:

* Legalization moved buffers up to 26 um from their pins, into free sites
  among the logic already placed.
* C0 and C5 stood flush with the core's edges, so the buffers of C0's
  ``addr0[3:1]`` and C5's ``addr1[3:1]`` went to the outer channel and
  drove 100 to 184 um of wire (``bank_pin_buffer_2``: 171.7 um, 33.3 fF,
  0.110 ns at the pin).
* The address counters reach the buffers with 0.3 to 0.5 ns, not the
  0.15 ns of the derivation (``bank_pin_buffer_57``: 0.521 ns in,
  0.053 ns out, 0.070 ns at the pin).

A trial with C0 and C5 20 um off the edges gave rows of 13.8 um with a tap
in their middle, where no buf_12 fits, and the buffers went to the channel
again (0.098 ns at ss). The fix (this record's commit):

* The hook runs before global placement. It puts each buf_12 at the row
  end nearest its pin, in a free span beside the taps, with a buf_6 ahead
  of it, and fixes both, so that the placer sets the logic round them.
* C0 and C5 keep 28 um from the core's edges, so that 22 um of rows
  beside them take the pairs. The gaps between banks shrink from 49.8 to
  35.8 um.

.. list-table::
   :header-rows: 1

   * - layout
     - ss
     - tt
     - ff
     - pins over the limit, ss / tt / ff
   * - ``35f4627``, no buffers
     - 0.797 ns
     - 0.463 ns
     - 0.323 ns
     - 72 / 72 / 72
   * - ``de3eb36``, buffers legalized
     - 0.110 ns
     - 0.068 ns
     - 0.049 ns
     - 26 / 7 / 4
   * - ends 20 um off the edges
     - 0.098 ns
     - 0.060 ns
     - 0.044 ns
     - 24 / 8 / 6
   * - fixed pairs, ends 28 um off (this run)
     - 0.061 ns
     - 0.037 ns
     - 0.027 ns
     - 0 / 0 / 0

Every pin now meets its limit, and at tt and ff also the view's 0.04 ns.
At ss the pins exceed the view's range by up to 0.021 ns, which the
integration notes list among the estimates.

``bcr``'s pins had been placed about the bank gaps, so moving the end
banks moved 20 of them by 6.9 to 13.8 um (``adc_data``, ``clk_adc`` and
``reg_rdata``), and ``make pin-check`` failed on the first whole sign-off
of the new layout::

   FAIL row 12: expected 'pin\tclk_adc\tOUTPUT\tmet2\t1055.86\t0\t1056\t0.49', found 'pin\tclk_adc\tOUTPUT\tmet2\t1062.76\t0\t1062.9\t0.49'

The pins are now placed from a table written from release 1.2's pin table
(``scripts/scale_pins.py`` at a scale of one) by the derivative levels'
table script, and the hand-off LEF equals release 1.2's pins again. The
register-file levels' layouts did not change: rebuilt from the final
commit, both final DEFs have the checksums of the layouts signed off here.

The narrower gaps and the pairs crowd the gaps by the banks' address pins.
Global routing of the final layout ended with an overflow of 458 (254 on
met2, 203 on met4), against 1 before, tightest between C3 and H2
(125% of what detailed routing can fill). The router cleared it with no
violation, and sign-off passed ``drc``, ``routing``, ``antenna``, ``lvs``
and ``electrical``. Setup at ss
fell from the +1.079 ns recorded for ``bcr`` before to +0.473 ns, at C3's
``din0[5]``, a bank write data pin (not traced further). Registers keep +0.539 ns (``u_eq.product_low[19]``, ``make
register-slack``). Both are above the +0.25 ns asked of register paths.
Before the pins were fixed the same floorplan gave +1.120 ns, so the
figure moves by some tenths of a nanosecond with small placement changes.

The own ``clk_core`` skew rose from 0.419 ns at ``de3eb36`` to 0.522 ns at
ss (0.252 ns at tt, 0.183 ns at ff), within the limit but over the
0.45 ns aimed at. The latest sink is an equalizer tap flop
(``u_eq.dfe_tap[10][3]``, 2.761 ns) and the earliest the divider
(2.239 ns). We did not trace it further.

Sign-off
--------

Each level was signed off on its layout as the final commit builds it,
one whole run at a time, with ``--record``. ``bcr`` and ``bcr_rf`` took
the own checks, sign-off and the hand-off checks (``make own-checks``,
``signoff run``, ``make handoff``, ``make handoff-check``, ``make
pin-check``). ``bcr_rf100`` took the own measurements and floorplan check
and a sign-off run of every check but coverage, mutants and gate
simulation, which would have taken two hours more.

``bcr``::

   PASS  slack        45 of 45 items passed, 98 s
   PASS  clocks       19 of 19 items passed, 224 s
   PASS  routing      6 of 6 items passed, 884 s
   PASS  drc          3 of 3 items passed, 928 s
   OPEN  gatesim      22 of 24 items passed, 2189 s
   figures: bench_cycles_per_sample=16 synth_cells=27891 die_area_um2=4.3087e+06 core_area_um2=4.2189e+06 cell_area_um2=3.5904e+05 wire_length_um=1.927e+06 power_mw=93.772 period_ns=12.5 setup_slack_ns=0.47309 hold_slack_ns=0.11446 timed_endpoints=29359 exceptions=10 excepted_endpoints=6442 max_delays_ns=102.5 power_without_bank_estimate_mw=57.772
   SIGNOFF OPEN bcr (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

``bcr_rf`` (gate simulation 6,785 s)::

   PASS  slack        39 of 39 items passed, 115 s
   PASS  clocks       19 of 19 items passed, 200 s
   PASS  drc          3 of 3 items passed, 742 s
   OPEN  gatesim      22 of 24 items passed, 6785 s
   figures: bench_cycles_per_sample=16 synth_cells=35579 die_area_um2=1.0548e+06 core_area_um2=1.0106e+06 cell_area_um2=5.1662e+05 wire_length_um=1.6127e+06 power_mw=31.807 period_ns=12.5 setup_slack_ns=0.75182 hold_slack_ns=0.12104 timed_endpoints=47457 exceptions=10 excepted_endpoints=6432 max_delays_ns=102.5
   SIGNOFF OPEN bcr_rf (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, rebuilt, levels, faults, record

``bcr_rf100``::

   PASS  slack        39 of 39 items passed, 254 s
   PASS  clocks       19 of 19 items passed, 377 s
   OPEN  bench        15 of 16 items passed, 415 s
   PASS  drc          3 of 3 items passed, 921 s
   figures: bench_cycles_per_sample=16 synth_cells=38617 die_area_um2=1.0818e+06 core_area_um2=1.037e+06 cell_area_um2=5.2824e+05 wire_length_um=1.6887e+06 power_mw=40.859 period_ns=10 setup_slack_ns=0.42331 hold_slack_ns=0.10961 timed_endpoints=47457 exceptions=10 excepted_endpoints=6432 max_delays_ns=100
   SIGNOFF PARTIAL bcr_rf100 (not signed off): 24 passed; open: bench; not applicable: record; not run: coverage, mutants, gatesim, frozen, macros, rebuilt, levels, faults

Every open item is one that ``signoff/pending`` already lists, so no row
was added. The own checks passed at every level, ``make pin-check`` and
``make handoff-check`` at ``bcr`` and ``bcr_rf``.

What was not done
-----------------

* ``bcr_rf100``'s gate simulation, coverage and mutants were not run on
  its new netlists, and its hand-off views were not written.

* ``bcr``'s skew rise and its setup loss at C3's ``din0[5]`` were not
  traced.
* End spaces between 20 and 28 um were not tried. At 28 um the end rows
  are 21.6 um long with a tap at 13.8 um in every other row, and the
  pairs take the rows without one.
* The global-route overflow by the banks' address pins was left to the
  router, which cleared it. The flow starts detailed routing with it.

Pictures: ``doc/layout-placed.png`` and ``doc/layout-routed.png``
(``bcr``), ``doc/layout-routed-rf.png`` and ``doc/layout-routed-rf100.png``,
drawn from these layouts by ``make layout-image`` and ``make
routed-image``.
