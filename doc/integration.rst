Integration notes
=================

Samarskite-BCR is delivered as one hard block, ``bcr``, for the serializer's
top level. These notes give what the chip team needs to place, connect,
time and test it. Ports, timing budgets and the register map are in the
interface document.

Views
-----

``make handoff`` writes the views of the routed block into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``bcr.gds``
   * - abstract
     - ``bcr.lef``
   * - timing, one file a corner
     - ``bcr_ss_100C_1v60.lib``, ``bcr_tt_025C_1v80.lib``,
       ``bcr_ff_n40C_1v95.lib``
   * - netlist
     - ``bcr.v``
   * - parasitics, one file a corner
     - ``bcr_<corner>.spef``
   * - constraints
     - ``bcr_func.sdc``, ``bcr_shift.sdc``

Each timing view is written in a session with only its own corner loaded,
so that the fast view carries fast clock-to-output delays.

Placement and supplies
----------------------

* The block's pins sit on the edges given in the interface document:
  forward data on the west, ADC on the south, frames and triggers on the
  east, the register port and both clock inputs on the north, with
  ``clk_core`` near the middle of the north edge.
* Signals use met1 to met4. The block's grid has met4 and met5 straps, and
  its supply pins (``VDD``, ``VSS``) are met5 pieces at the west and east
  ends of the met5 straps, where the chip's grid must join it. No chip
  signal may cross the block on met1 to met4.
* The block carries no metal fill. The chip's fill must cover it, and
  must keep clear of the block's pins.
* The block's own static IR drop is measured with the supply fed at those
  pins. The 3% budget of the requirements is for the block and the chip
  grid together, so the chip grid must leave the block its share, which
  our measurement reports.

Clocks and resets
-----------------

* ``clk_core`` (80 MHz) and ``clk_reg`` (25 MHz, asynchronous) are inputs.
  ``clk_adc`` (5 MHz) is generated inside from ``clk_core`` and leaves on
  the south edge for the ADC. Its rising edge is at a fixed phase of the
  block's 16-cycle pass after every core reset.
* ``adc_data`` is timed against the ``clk_adc`` pin: it may change 10 to
  90 ns after the pin's rising edge.
* ``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and each
  may be asserted alone. What each does is in the specification, section
  Resets.

Test
----

* Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` with
  ``scan_en`` and ``test_mode`` at 1 and both clocks at 20 MHz. Each
  ``scan_out`` bit is 0 while ``scan_en`` is 0.
* ``test_mode`` must be 0 in functional operation. It bypasses the reset
  synchronizers and drives ``clk_adc`` from ``clk_core``.
