Integration notes
=================

Samarskite-BCR is delivered as one hard block, ``bcr``, for the serializer's
top level. These notes give what the chip team needs to place, connect,
time and test it. Ports, timing budgets and the register map are in the
interface document, section Ports.

Release 1.3 is release 1.2's function in a new layout, with clock gates
for power, in release 1.2's die and pins. Figures that a layout run
measures come from the release run of release 1.3 (run record
``2026-12-21-release-1-3``): the clock figures, the IR drop and the scan
chain lengths. The other figures are set by the floorplan, grid and pin
scripts and hold for every layout of this outline.

What changes for the chip from release 1.2:

* Power. On the testbench's workload the block draws 93.1 mW by
  sign-off's figure, 57.1 mW without the banks' estimate, against 107.3
  and 71.3 mW (specification, section Changes).
* Pins. The outline and all 188 pins equal release 1.2's LEF in name,
  layer, shape and order (``make pin-check``), and the supplies are
  unchanged.
* Timing arcs. The new layout moves every port arc, while each still
  meets the port budgets of the interface document. At ss the largest
  changes are ``trig_fsync``'s clock-to-output, 4.39 to 5.49 ns, and the
  register port's setup checks against ``clk_reg``, up to 1.07 ns longer
  (``reg_wdata[2]`` 0.64 to 1.71 ns); other arcs moved by -0.98 to
  +0.59 ns. The chip must time the block with the new views
  (``scripts/compare_arcs.py`` compares two views arc by arc).
* Clocks. ``clk_core`` arrives 0.15 ns later at ss, and ``clk_adc`` at its
  pin 0.05 ns later (Clocks).
* Reset in two-state simulation (Resets).

Register-file derivative
------------------------

``bcr_rf`` is ``bcr`` with its nine banks held in standard-cell register
files, in an outline of a quarter of the area. It has ``bcr``'s function
cycle for cycle, its clocks, modes, ports, corners and port budgets, and
the same testbench. ``make signoff`` builds both levels from one checkout,
and ``make ... LEVEL=bcr_rf`` makes any target for the derivative. Its
views are written to ``build/bcr_rf/handoff/`` by ``make handoff
LEVEL=bcr_rf``, with the same files as ``bcr``'s. The figures below come
from the release run of release 1.4 (run record
``2026-12-21-release-1-4``). What differs for the chip:

* Cell name. Both levels' views name the cell ``bcr``, as the top module
  is named, so a chip takes one level or the other, not both.
* Outline. The die is 1,292.6 x 816.0 um (1.055 mm2) against 2,618.3 x
  1,645.6 um, with the same margins round the core.
* Pins. All 188 pins keep ``bcr``'s names, directions, layers, edges and
  order along each edge. Each signal pin's position is ``bcr``'s scaled by
  the ratio of the die widths (north and south edges) or heights (west and
  east edges) and put on the nearest track (``flow/rf/pin_positions.tsv``,
  held by ``make pin-check LEVEL=bcr_rf``). Neighbouring pins stand at
  least two tracks apart, 0.92 um on met2 and 1.36 um on met3. The
  supplies are fed at the west and east ends of the met5 straps as in
  ``bcr``.
* No banks. There is no SRAM in the block, so no bank supply, no bank
  Liberty view and no bank estimate. Power on the testbench's workload
  is 31.9 mW by sign-off's figure, against ``bcr``'s 93.1 mW (57.1 mW
  without the banks' estimate).
* Timing arcs. Every port arc moves, and each still meets the interface's
  port budgets. Against ``bcr``'s views at ss in ``func`` most arcs are
  shorter on the smaller die. Clock-to-output arcs changed by -1.16 to
  +0.17 ns, setup checks by -1.94 to +0.83 ns and hold checks by -0.79 to
  +0.74 ns. The chip must time ``bcr_rf`` with its own views.
* Clocks. ``clk_core`` insertion is 2.462 / 1.358 / 0.915 ns at ss / tt /
  ff, and the ``clk_adc`` pin lags the ``clk_core`` pin by 3.674 / 2.003 /
  1.337 ns (rising edge).
* Scan. The eight chains hold 9,947 flops, the 4,608 storage flops among
  them, so each is about 1,244 flops long against 663 in ``bcr``.

100 MHz grade
-------------

``bcr_rf100`` is the register-file derivative for the serializer's
4.0 Gb/s grade, with ``clk_core`` at 100 MHz. Its behaviour in cycles is
``bcr_rf``'s, and it keeps the ports, the register map and the top module
``bcr``, so a chip takes one level of the three. The grade is laid out
but not released. Its views are written to ``build/bcr_rf100/handoff/`` by
``make handoff LEVEL=bcr_rf100``, with the same files as ``bcr_rf``'s, and
checked by ``make handoff-check LEVEL=bcr_rf100``. The figures below come
from the working build at ``992e533`` (run record
``2026-12-21-grade-floorplan``), not from a release run:

* Outline. The die is 1,308.24 x 826.88 um (1.0818 mm2), with
  ``bcr_rf``'s margins round a core of 1,288.0 x 805.12 um.
* Pins. All 188 pins keep ``bcr``'s names, directions, layers, edges and
  order, at ``bcr``'s positions scaled to this die
  (``flow/rf100/pin_positions.tsv``, held by ``make pin-check
  LEVEL=bcr_rf100`` against ``tests/pins/bcr_rf100.tsv``).
* Timing views. ``clk_core``'s ``minimum_period`` at ss in ``func`` is
  9.634 ns against the 10 ns period. ``clk_core`` insertion is 2.642 /
  1.435 / 0.955 ns at ss / tt / ff, and ``clk_adc`` at its registers
  3.728 / 2.039 / 1.361 ns.
* Scan. Eight chains of 1,243 and 1,244 flops with 6 lock-up latches,
  each chain starting on ``clk_core`` flops.
* Power. 42.7 mW on the testbench's workload at 100 MHz by sign-off's
  figure, against ``bcr_rf``'s 31.9 mW at 80 MHz.

The canceller's 192 taps span a fixed number of samples, so the time they
cover follows the ADC's sample rate:

.. list-table::
   :header-rows: 1

   * - level
     - forward line, ``clk_core``
     - far end
     - ADC samples
     - echo span
   * - ``bcr``, ``bcr_rf``
     - 3.2 Gb/s, 80 MHz
     - 2.5 Mb/s
     - 5 MS/s
     - 38.4 us
   * - ``bcr_rf100``
     - 4.0 Gb/s, 100 MHz
     - 3.125 Mb/s
     - 6.25 MS/s
     - 30.7 us

Echo and power-over-coax ringing last as long in microseconds at either
line rate. ``bcr_rf100`` serves links whose echo and ringing settle
within 30.7 us, and a link that rings longer takes ``bcr`` or
``bcr_rf``. Echo beyond the span is not cancelled (specification, 100 MHz
grade, Echo span).

At the block's boundary the ``clk_core`` budgets keep their fraction of
the period, while ``clk_reg``, the shift clock, the register port and the
ADC keep their own timing:

.. list-table::
   :header-rows: 1

   * - clock or port
     - ``bcr``, ``bcr_rf``
     - ``bcr_rf100``
   * - ``clk_core``
     - 80 MHz
     - 100 MHz
   * - ``clk_adc`` at its pin, ``clk_core`` / 16
     - 5 MHz
     - 6.25 MHz
   * - ``clk_reg``, and both clocks in ``shift``
     - 25 MHz, 20 MHz
     - the same
   * - ``fwd_*`` input delay
     - 5.0 ns max, 0.5 ns min
     - 4.0 ns max, 0.4 ns min
   * - ``frm_*``, each way
     - 6.25 ns
     - 5.0 ns
   * - ``trig_fsync`` output delay
     - 5.0 ns
     - 4.0 ns
   * - ``scan_in`` in ``func``
     - 6.25 ns
     - 5.0 ns
   * - ``reg_*``, each way on ``clk_reg``
     - 18 ns
     - the same
   * - ``adc_data``
     - changes 10 to 90 ns after the ``clk_adc`` pin's rising edge
     - the same, at 6.25 MHz
   * - scan ports in ``shift``
     - 10 ns each way
     - the same

The chip's front end must scale its band limit with the sample rate. For
``bcr_rf100`` it needs its -3 dB point at 1.1875 to 1.3125 MHz, at least
20.5 dB of attenuation at 3.125 MHz and at most 2.4 ns of group-delay
variation from DC to 1.5625 MHz, which a 6th-order Bessel at 1.25 MHz
meets. Behind it the trigger count keeps its value in ``clk_core``
cycles, 178 at 0 ppm, which is 178 x 10 ns = 1.78 us against
178 x 12.5 ns = 2.225 us at 80 MHz.

Views
-----

``make handoff`` writes the views of the final routed database into
``build/handoff/``, with ``SHA256SUMS`` beside them. ``make handoff-check``
then checks each view against its source and writes its lines to
``build/handoff/check.txt``, which goes with the release.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout, pins on the drawing and pin datatypes
     - ``bcr.gds``
     - the final GDS
   * - abstract
     - ``bcr.lef``
     - the final database
   * - timing, one file a corner and mode
     - ``bcr_func_<corner>.lib``, ``bcr_shift_<corner>.lib``
     - the final database, that corner's SPEF and the mode's constraints
   * - netlist, logic cells only
     - ``bcr.v``
     - the final database
   * - netlist for LVS, every cell and the supplies
     - ``bcr_lvs.v``
     - the final database
   * - parasitics, one file a corner
     - ``bcr_<corner>.spef``
     - the final database, with the kit's extraction rules
   * - constraints, flat
     - ``bcr_func.sdc``, ``bcr_shift.sdc``
     - the block's constraints of each mode, read on the routed block
   * - ``clk_adc`` pin delay, one file a corner
     - ``clocks_<corner>.txt``
     - the final database and that corner's SPEF, in the functional session
   * - hold buffers
     - ``hold_buffers.rpt``
     - the final database
   * - scan chains
     - ``scan_chains.tsv``
     - the chain stitching of the final layout
   * - source
     - ``source.txt``
     - the database, DEF and GDS that the views were made from, with their
       checksums

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.
Each timing view and each SPEF is written in a session that has only its
own corner loaded, so that the fast view carries fast clock-to-output
delays. The inputs default to ``build/``, and ``HANDOFF_BUILD`` names
another build folder. ``HANDOFF_ODB`` names another database, such as an
ECO's, and the DEF and GDS are then taken from beside it::

   make handoff HANDOFF_ODB=build/eco1/final.odb HANDOFF_DIR=build/handoff-eco1
   make handoff-check HANDOFF_ODB=build/eco1/final.odb HANDOFF_DIR=build/handoff-eco1

Every view depends on ``source.txt``, so a database other than the one
named there remakes them all, even where its files are older than the
views.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 2,618.32 x 1,645.6 um, origin at the lower left corner
   * - core
     - 10.12 to 2,608.2 um in x, 10.88 to 1,634.72 um in y
   * - banks
     - nine ``sky130_sram_1kbyte_1rw1r_32x256_8``, four in the north row
       (mirrored) and five in the south row
   * - signal routing
     - met1 to met4
   * - power grid
     - met4 and met5

Every layer from the wells to met5 is blocked over the whole outline in
the LEF, so no chip wire may cross the block. The chip reaches it only at
its pins, whose exact places are in the LEF and the GDS. They are release
1.2's, and the flow places them from ``flow/pin_positions.tsv``, written
from release 1.2's pin table by ``scripts/scale_pins.py`` at a scale of
one. The table below gives where they lie against the banks.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pitch
   * - west
     - ``fwd_word[39:0]``, ``fwd_valid``, centred on the middle band
     - met3
     - 4.0 um
   * - east
     - ``frm_data[31:0]``, ``frm_valid``, ``frm_ready``, ``frm_last``,
       ``frm_error``, ``trig_fsync``, centred on the middle band
     - met3
     - 4.0 um
   * - north
     - ``clk_core`` in the gap between the two middle banks, with
       ``rst_core_n``, ``clk_reg`` and ``rst_reg_n`` beside it, then
       ``reg_addr``, ``reg_we``, ``reg_req`` and ``reg_ack`` around the
       middle gap, ``reg_wdata`` by the west gap and ``reg_rdata`` by the
       east gap
     - met2
     - 2.3 um (clocks and resets 4.6 um)
   * - south
     - ``adc_data[9:0]`` and ``clk_adc`` by the gap west of H1,
       ``scan_en`` and ``test_mode`` by the gap east of it, and one
       ``scan_in``/``scan_out`` pair at the middle of each eighth of the
       width
     - met2
     - 2.3 um (test and scan pins 4.6 um)

Signal pins are 0.14 x 0.49 um on met2 and 0.8 x 0.3 um on met3, at the die
edge. The LEF carries each pin's antenna figures, which the chip's antenna
check must use.

Supplies
--------

The block has one supply pair, ``VDD`` (1.8 V) and ``VSS``, which join the
cells' ``VPWR`` and ``VGND`` and the banks' ``vccd1`` and ``vssd1``. Its
grid has met4 straps over the logic and met5 straps across the whole core,
and the met5 straps run out to the west and east die edges.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - supply pins
     - 5 um pieces of each met5 strap at the west and east die edges
   * - met5 straps
     - 1.6 um wide, horizontal, 27.2 um apart for each net
   * - ``VSS`` strap centres
     - y = 24.48 um + n x 27.2 um, 60 straps
   * - ``VDD`` strap centres
     - y = 38.08 um + n x 27.2 um, 59 straps

The chip's grid must join every one of these pins from the west or east,
with met5 straps that line up with the block's. The block is fed nowhere
else. A supply pin left open raises the drop in its part of the block.

The requirements allow 3% of static drop on each rail for the block and the
chip together, since the drops add. The block's own drop, measured with
the supply held at its pins, is the block's share, and the chip's grid must
keep every block pin within the rest.

.. list-table::
   :header-rows: 1

   * - rail
     - block's own drop at tt
     - left for the chip's grid
   * - ``VDD``
     - 0.44% (7.9 mV)
     - 3% less the block's drop
   * - ``VSS``
     - 0.42% (7.5 mV)
     - 3% less the block's drop

The drop is computed with every net switching 0.1 times per ``clk_core``
period and with the banks' power raised by 4 mW for each coefficient bank
and 2 mW for each history bank. Both are estimates (see Estimates).
Sign-off's check on the workload gave 0.31%.

Clocks
------

``clk_core`` (80 MHz, 100 MHz in ``bcr_rf100``) enters at the middle of the
north edge and runs on the block's own met4 trunk to the middle band.
``clk_reg`` (25 MHz, asynchronous to ``clk_core``) enters beside it. The
chip must deliver both with the transition of a
``sky130_fd_sc_hd__clkbuf_8``, which the constraints assume.

``clk_adc`` (5 MHz, 6.25 MHz in ``bcr_rf100``) is made inside. A
divide-by-16 register on an early tap of the ``clk_core`` tree and a clock
mux sit at the south edge, and the mux output drives the ``clk_adc`` pin
and the block's own ``clk_adc`` tree. Its rising edge follows the
``clk_core`` edge that starts phase 8 of every 16-cycle pass, and its
falling edge the edge that starts phase 0, after every core reset. At the
pin it lags the ``clk_core`` pin by the delay in the table below.
``adc_data`` is timed against the ``clk_adc`` pin and may change 10 to
90 ns after its rising edge.

The functional timing views have no arc from ``clk_core`` to ``clk_adc``,
because Liberty can't express the divider. A chip that times its own
paths to the ADC must declare the clock on the block's pin itself, as a
clock generated from the block's ``clk_core`` pin and divided by 16, with
the delay below as its latency. In ``shift`` the mux passes ``clk_core`` and
the view has that arc.

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
   * - ``clk_core`` insertion, pin to the latest sink
     - 2.705 ns
     - 1.468 ns
     - 0.999 ns
   * - ``clk_core`` skew
     - 0.510 ns
     - 0.241 ns
     - 0.170 ns
   * - ``clk_reg`` insertion
     - 0.834 ns
     - 0.469 ns
     - 0.319 ns
   * - ``clk_reg`` skew
     - 0.018 ns
     - 0.017 ns
     - 0.014 ns
   * - ``clk_adc`` insertion, ``clk_core`` pin to the latest
       ``clk_adc`` sink
     - 3.717 ns
     - 2.033 ns
     - 1.356 ns
   * - ``clk_adc`` pin behind the ``clk_core`` pin
     - 3.644 ns rise, 3.943 ns fall
     - 1.990 ns rise, 2.121 ns fall
     - 1.327 ns rise, 1.381 ns fall

The limits are 0.6 ns of skew on ``clk_core`` and ``clk_reg`` and 3.5 ns
and 4.0 ns of insertion on ``clk_core`` and ``clk_adc`` at every corner.
The insertion and skew figures come from ``make measure`` on the final
database, and the ``clk_adc`` pin delay from ``clocks_<corner>.txt``,
which gives it without derates, like the views' clock-to-output arcs. The timing views also give the earliest and latest ``clk_core``
and ``clk_reg`` sink as clock-tree arcs of each corner.

Timing views
------------

Each view is a single cell ``bcr`` with setup and hold checks at every
timed input and clock-to-output arcs at every timed output, against
``clk_core`` or ``clk_reg``. The ADC inputs are checked against
``clk_core``, the source of ``clk_adc``. The views are written as follows,
and the chip must add what they leave out.

* Setup and hold checks include the block's derates (5% on cells and
  wires, 10% on the banks) inside the block, since the chip can't derate a
  check.
* Clock-to-output arcs and clock-tree arcs are plain delays without
  derates. The chip's own derate on the ``bcr`` cell covers them.
* Each clock-to-output table holds the block's delays at seven clock
  slews from 0 to 1.5 ns and at every load of its output driver's own
  table above the port net's capacitance, which is the first load. The
  router's writer keeps only some of these points and moves each table by
  the interpolation error at the others, late tables up and early tables
  down (9.5 ps on the late fall of ``frm_valid`` at ss). The hand-off
  script times every point again and writes the tables whole (run record
  ``2026-12-20-liberty-arc``). The writer's own views stay in
  ``build/handoff/writer/``.
* No clock uncertainty is included, in ``minimum_period`` either (below).
* No port has a driver. The constraints' drivers would otherwise count
  into every arc.

The modes differ as follows.

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``clk_adc``
     - no arc
     - ``clk_core`` to ``clk_adc``, through the clock mux
   * - ``scan_out[7:0]``
     - no arc, held at 0 by ``scan_en``
     - clock-to-output from ``clk_core`` or ``clk_reg``, by chain
   * - ``rst_core_n``, ``rst_reg_n``
     - checked against their own domain's clock
     - checked against both clocks, since the synchronizers are bypassed
   * - ``adc_data``
     - checked against ``clk_core`` through the divider
     - checked against ``clk_core`` through the mux

The flat constraints name the register that each clock's port budgets are
counted from. It is the one nearest the mean clock arrival at the slow and
fast corners on this layout. Another timer, reading the block's sourced
constraints, may pick a register a few picoseconds away, so the flat files
are the ones to time the block's ports with.

Each clock pin's ``minimum_period`` is the period that the block's worst
same-edge register path of that clock needs at zero clock slew, port paths
left out, with the block's derates and without uncertainty. Release 1.3's
views gave ``clk_core`` 12.51 ns at ss in ``func``, above its 12.5 ns
period, so a chip's timer would have flagged 80 MHz. The path is
``u_timing.integrator[9]`` to ``u_timing.delay_pending[1]`` in timing
recovery, single-cycle between two gated groups. The writer counted the
constraints' 0.30 ns setup uncertainty into that figure alone, and read
``clk_reg``'s at 1.49 ns of clock slew. The views now carry 12.21 ns at ss
in ``func`` for that layout (6.05 ns at tt, 3.68 ns at ff), and every
figure lies below its clock's period, so it does not bind the chip. The
chip's own timer adds no uncertainty to this check, and the figure leaves
0.29 ns at ss for ``clk_core``'s jitter and skew at the top. Sign-off
times the same path with 0.42 ns to spare after its uncertainty. The rest
of the gap is the views' extraction, which puts about 15% more
capacitance on a typical net than sign-off's (run record
``2026-12-21-minimum-period``). The worst half-cycle path, a history
bank's read into lane 11, needs 3.84 ns.

The register-port crossings are bounded with ``set_max_delay`` between
``clk_core`` and ``clk_reg``. The views leave these out, and they are
inside the block, so they change no port figure.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low. Each is
asserted at once and released through a two-flop synchronizer of its own
domain. Either may be asserted alone.

.. list-table::
   :header-rows: 1

   * - reset alone
     - ``clk_core`` and ``clk_adc`` domains
     - ``clk_reg`` domain and register port
   * - ``rst_core_n`` low
     - every register returns to its reset value, ``clk_adc`` stops low,
       settings return to their defaults, the frame FIFO empties, and
       ``frm_valid`` and ``trig_fsync`` fall at once
     - ``reg_ack`` falls once the core reset has passed two ``clk_reg``
       flops and stays low until the core's release has done the same. An
       open request is carried out after the core reset ends.
   * - ``rst_reg_n`` low
     - keeps running with its settings. A request whose edge reached the
       core before the register reset did is carried out whole.
     - ``reg_ack`` low, ``reg_rdata`` zero, the handshake back to idle

After the core reset the block spends two passes (32 cycles) zeroing its
banks before it produces samples. The full rules, and what happens at the
first access after each reset, are in the specification, section Resets,
and the interface document, section First cycle after a reset.

Many registers stand behind clock gates that are closed in reset
(specification, section Clock gates). They take the reset as a level in
silicon and in a four-state simulation, but a two-state simulation with a
reset held low from time zero shows them no reset edge, and they keep
their power-up values: the register map then reads ``CTRL`` as 0000 and
the receiver stays off. A chip-level two-state simulation must therefore
assert each reset with a falling edge after time zero, as the block's
testbench does.

Test
----

``test_mode`` must be 0 in functional operation. At 1 it bypasses the reset
synchronizers and drives ``clk_adc`` from ``clk_core``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - chains
     - 8, from ``scan_in[n]`` to ``scan_out[n]``, stitched by location,
       each from one eighth of the width
   * - flops a chain
     - 663 or 664, balanced to within one flop, every flop of the block
   * - lock-up latches
     - ``sky130_fd_sc_hd__dlxtn`` at every hop between the ``clk_core``,
       ``clk_adc`` and ``clk_reg`` trees, 9 in
       all
   * - shift
     - ``scan_en`` and ``test_mode`` at 1, ``clk_core`` and ``clk_reg`` at
       20 MHz from their pins, in phase
   * - shift budgets
     - 10 ns (20% of the shift period) each way on every data and scan port,
       1.2 ns of setup uncertainty, 0.05 ns of hold uncertainty
   * - ``scan_out`` in ``func``
     - 0, since each bit is the chain's last flop ANDed with ``scan_en``

Every flop is in a chain, the timing loop's acquisition count among
them, which release 1.2's ECO had left out. The clock gates'
``SCE`` pins are on ``scan_en``, so every gate is open in ``shift``.

``scan_chains.tsv`` lists every chain cell in shift order with its clock
domain. A lock-up latch shares its position with the flop after it and
adds no shift cycle. ``bcr_shift.sdc`` holds the shift constraints in full.

What the chip provides
----------------------

* Metal fill. The block carries none, because the flow streams its fill to
  the wrong layers. The chip's fill must cover the block, keep clear of its
  pins, and meet the density rules over it.
* The supply connection at every met5 pin on the west and east edges.
* Clock transition at ``clk_core`` and ``clk_reg`` no slower than a
  ``sky130_fd_sc_hd__clkbuf_8`` gives, and the ADC's own wiring of
  ``clk_adc`` and ``adc_data``, whose budget stands at the block's pins.
* The derate of the ``bcr`` cell and the clock uncertainty at the top.
* A band limit on the whole ADC input (echo, far end and noise): a
  low-pass with its -3 dB point at 0.95 to 1.05 MHz, at least 20.5 dB down
  at 2.5 MHz and with at most 3 ns of group-delay variation from DC to
  1.25 MHz, such as a 6th-order Bessel at 1.0 MHz (specification, ADC
  capture). These are the 80 MHz levels' figures, and ``bcr_rf100`` needs
  the band limit of section 100 MHz grade. The trigger count and its
  bounds depend on it, see below.

Trigger latency and the ADC's input
-----------------------------------

``trig_fsync`` follows the trigger reference of the K28.1's last bit, a
smoothed copy of its recovered instant, by 144 cycles. Against the far
end's own bit instant the count also follows the reference's error, which
depends on the line at the ADC input. Behind the reference front end the
model gives one count at 0 ppm, 178 cycles from the middle of the bit as
sent (34.4 of them the front end's group delay), at every far-end phase
that a core reset can bring and for every traffic pattern of the burst
format, with 0.08 cycle to spare (run record
``2026-12-20-latency-front-end``). That holds where the far end's bit
instant, moved by the lock point, lies near the middle of a ``clk_core``
cycle. Elsewhere a trigger can take the count next to it, as the
quantization of an asynchronous instant forces, and a far end 200 ppm off
can take the counts on both sides while the loop's integrator settles. The
specification's bounds state both.

A front end with a less flat group delay moves the loop's lock point with
the data pattern. Behind a 4th-order Bessel the model saw two counts at
0 ppm. A line that is not band-limited lies outside the condition. On the
model's line at 80 MHz, whose edges carry energy above 2.5 MHz, the count
takes five values, 141 to 145, over the far-end phases.

Estimates
---------

The banks have a typical Liberty view only. Their timing at ss and ff is
the typical view with a derate of 10% either way, and their power in the IR
check is that view's figure plus 4 mW for a coefficient bank and 2 mW for a
history bank. Every timing figure through a bank, in the views and above,
and the drop figures are therefore estimates. tt is checked because the
banks' view is typical.

The banks' address and mask pins see up to 0.061 ns of slew at ss, 0.021 ns
past the 0.04 ns at which the view's setup and hold tables end, so the
timer extends the tables there and those checks at ss are estimates on
that count too. At tt (0.037 ns) and ff (0.027 ns) every pin lies within
the tables (``make measure-bank-slew``, run record
``2026-12-22-skew-and-bank-pins``). The limits that the layout holds are
derived in the specification, section Budgets.

Checks of the views
-------------------

``make handoff-check`` uses the open timer, OpenROAD, KLayout and Python.
It fails on any mismatch, and on a view that is missing or can't be read.

.. list-table::
   :header-rows: 1

   * - view
     - checked against
   * - source
     - the DEF and GDS given to the check: the checksums in ``source.txt``
   * - LEF
     - DEF: size, every pin's name, direction, use, layer and shapes,
       supplies on met5 only, routing layers blocked
   * - GDS
     - DEF: top cell, extent, every pin shape on the pin and drawing
       datatypes with its label, no other label, bank count
   * - netlists
     - DEF: the same instances and cells (logic cells only in ``bcr.v``),
       the same ports, supplies joined in ``bcr_lvs.v``
   * - SPEF
     - DEF: the same nets. The timer finds parasitics on every driven net,
       and capacitance rises from the fast to the slow rules.
   * - Liberty
     - the routed netlist with that corner's SPEF and the mode's
       constraints in the open timer: setup and hold at named inputs and
       clock-to-output at named outputs, within 5 ps or 0.2%
   * - SDC
     - the sourced constraints: read without warnings, the same clocks, and
       the same commands as the open timer's own flattening of the sources
       apart from the reference register
   * - ``clk_adc`` pin delay
     - the open timer's arrival at the ``clk_adc`` pin, in the Liberty
       check's session
   * - hold-buffer report
     - DEF: every hold buffer with its cell and place, and the share of
       standard-cell area recomputed from the cells' LEF
   * - scan chains
     - ``bcr.v``: every cell present, eight chains within one flop

The Liberty tolerance covers the difference between the router's and the
open timer's delay calculation, which is 2.3 ps at most on the release 1.1
layout (run record ``2026-12-20-liberty-arc``). Each arc is compared at
zero clock slew and zero external load only. Not checked here are the GDS beyond its pins and the LVS netlist's
connections (both judged by sign-off's DRC and LVS), the LEF's antenna
figures, the views' pin capacitances and clock-tree and pulse-width
arcs, the output transition tables, the shift views' arc from
``clk_core`` to ``clk_adc``, and single SPEF values. The check was seen to
fail on copies of the views with one LEF pin moved by 0.46 um, one setup
figure raised by 0.1 ns, one hold buffer left out of the report, the
``clk_reg`` period changed and one output load left out of the flat
constraints, and on a copy with two views missing (run record
``2026-12-20-handoff-trial``). It also failed on a late clock-to-output
figure raised by 11 ps and an early one lowered by 6 ps, and on a DEF
other than the views' own (run record ``2026-12-20-liberty-arc``).
Each clock pin's ``minimum_period`` must lie within its clock's period,
equal the period that the open timer's worst same-edge register path
needs, and be no less than twice the worst half-cycle path. That check
failed on release 1.3's own ``func`` view at ss (12.510 ns) and on one
edited to 5.000 ns (run record ``2026-12-21-minimum-period``).
