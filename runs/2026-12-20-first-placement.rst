First placement of the full netlist
===================================

We took the netlist of the trial synthesis (24,726 logic cells as sign-off
counts them, 5,005 registers, nine banks) through the floorplan, global
placement, scan stitching and detailed placement with ``make place``. The
outline is the trial one from the plan's estimate, a core of 2,710 x 1,695 um
in a 10 um margin, so the utilization below is measured and not yet the
frozen 48%.

Floorplan as placed
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - south row C0 C1 H1 C4 C5, R0, bottom edge
     - y = 58.7 um, top edge 456.2 um (66 x 6.9 + 0.8)
   * - north row H0 C2 C3 H2, MX, bottom edge
     - y = 1,259.3 um, top edge 1,656.8 um (240 x 6.9 + 0.8)
   * - gaps between banks, both rows
     - 60 um
   * - space beside C0 and C5 to the core edge
     - 35.5 um
   * - outer channels (south, north)
     - 47.8 um, 45.9 um
   * - middle band
     - 803 um
   * - rows kept off every bank edge
     - 6 um
   * - ``clk_core`` pin
     - x = 1,365 um, in the 60 um gap between C2 and C3

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - stage reached
     - detailed placement, legal (``check_placement`` clean)
   * - worst setup slack, func, ss, ideal clocks
     - +1.12 ns (``u_ec.g_lane[2].u_lane.product[22]``), TNS 0
   * - utilization, cells and banks over the core
     - 44.2% (45.2% with the 36,932 taps)
   * - standard cells placed
     - 27,471, 0.308 mm2, besides taps
   * - scan
     - 5,005 flops, 8 chains of 625 or 626, 9 lock-up latches, 230 buffers on ``scan_en``
   * - run time, floorplan to detailed placement, 8 threads
     - 26 s to global placement, 33 s in all

The worst path in the core is a lane's product register with 1.1 ns to
spare. Two runs from a clean work folder gave the same database, byte for
byte. A placement density of 0.45 gave 1.07 ns, and the platform's 0.60,
which we keep, 1.12 ns.

Chain order and the ADC domain
------------------------------

The first stitch ordered each chain's clock domains as they came along the
chain's path, so that three chains entered the ``clk_adc`` flops from
another domain, two of them from ``clk_core``. The lock-up latch there opens on the falling edge of
``clk_core``, and in the functional mode that path is still timed into the
next ``clk_adc`` edge, with its 4.8 ns setup uncertainty:

::

   Startpoint: scan_lockup_3_4 (negative level-sensitive latch clocked by clk_core)
   Endpoint: u_adc.accumulator[11]$_DFF_PP0_
      193.75   clock clk_core (fall edge)
      194.55 ^ u_adc.accumulator[11]$_DFF_PP0_/SCD (sky130_fd_sc_hd__sdfrtp_1)
      195.20   clock uncertainty
      194.65   data required time
        0.10   slack (MET)

We now put the flops of the divided clock first in every chain that holds
them, so that the hop runs from ``clk_adc`` into ``clk_core`` and has a whole
core cycle. Same netlist and global placement:

.. list-table::
   :header-rows: 1

   * - chain order
     - lock-up latches
     - worst setup slack
     - worst path
   * - domains as met
     - 9
     - +0.10 ns
     - lock-up latch to ``u_adc.accumulator[11]``
   * - ``clk_adc`` first
     - 9
     - +1.12 ns
     - ``u_ec.g_lane[2].u_lane.product[22]``

Checks
------

``make floorplan-check`` passes on the placed DEF. It was seen to fail on
three copies of that DEF: C2 turned to R0, ``clk_core`` moved to the east
edge, and one lock-up latch bypassed.

::

   FAIL  C2 in the north row is mirrored (MX), read edge south: R0
   FAIL  every pin on its edge: clk_core on east
   FAIL  chains stitched with lock-up latches at every domain hop: ['chain 1: clk_core to clk_reg without a lock-up latch']

``make flow-check`` fails on the placed database, for a reason of the
constraints:

::

   FAIL  check_setup: u_framer.u_fifo.entry[15][5]$_DFFE_PP0P_/SCD (There are 9 unconstrained endpoints.)
   flow checks failed: 8

The eight endpoints are the first flop of each chain, reached from
``scan_in`` in the functional mode, where the constraints give that port no
input delay. With a delay of 6.25 ns on ``scan_in`` the check passes.
On a copy of the database with C1 turned R90 onto C0 and its ``vccd1``
cut off, it also reports the overlap, the orientation, the placement status
and the open supply pin. ``signoff run signoff/bcr.toml --early
build/bcr/placed.def`` finds the same gap in the constraints and passes the
rest, taps included:

::

   FAIL  constrained  18 of 19 items passed, 40 s
           fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 3 more
   PASS  placement    2 of 2 items passed, 126 s

The outline at 48%
------------------

We also placed the same netlist in the outline that the flow makes at
``CORE_UTILIZATION = 48`` and 1.6:1, as it will be at RTL freeze:

.. list-table::
   :header-rows: 1

   * - outline
     - core
     - bank gaps
     - C0 and C5
     - utilization with scan
     - worst setup slack
   * - trial, from the estimate
     - 2,710 x 1,692 um
     - 60 um
     - 35.5 um from the edges
     - 44.2%
     - +1.12 ns
   * - 48%, 1.6:1
     - 2,567 x 1,602 um
     - 42 um
     - flush with the edges
     - 49.2%
     - +1.09 ns

The cells came out at 0.261 mm2 before scan, against the 0.49 mm2 that the
plan's outline was drawn for, so at 48% five banks and four 60 um gaps no
longer fit across the core. The floorplan script then puts C0 and C5 flush
with the west and east edges, which leaves no rows beside them, and spreads
the rest over the gaps. An aspect ratio of 1.67:1 (``CORE_ASPECT_RATIO``
0.6) would give 55 um gaps.

Not done or not checked
-----------------------

* The outline is the trial one. At RTL freeze the core is sized at
  ``CORE_UTILIZATION = 48``, and the floorplan scripts follow the core by
  query. With C0 and C5 flush, the side pins of both banks lie on the core
  edge and are reached through the 10 um margin, which is unrouted yet.
* Clock tree, routing, hold, the grid's IR drop and the shift mode's timing
  were not run. Timing here has ideal clocks and placement parasitics.
* Congestion in the gaps between banks is unjudged until global routing.
* The bank figures rest on its typical-only Liberty and are estimates.
