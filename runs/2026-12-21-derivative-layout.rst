Derivative layout
=================

The register-file derivative ``bcr_rf`` was synthesized and laid out from
``design_rf.json`` and ``flow/rf/config.mk``, with ``bcr``'s constraints.
Three routed trials set the outline and the clock tree. Each ran the whole
flow on eight threads in about nine minutes.

Synthesis and outline
---------------------

Synthesis at ss gave 35,579 cells, 9,947 of them registers, 407,741 um2,
with the clock met by 0.004 ns on the estimate. A first placement on a
trial core of 2,782 sites by 294 rows placed 37,545 cells in 0.4858 mm2
with scan, taps aside. At 48% and 1.6:1 that gives a core of 2,766 sites
by 292 rows (1,272.4 x 794.2 um) in a die of 1,292.6 x 816.0 um
(specification, Register-file derivative, Outline).

Clock tree
----------

Each register file's 16 word gates take one tap of their own. In the first
trial the file's branch hung on the hub, like the other regions', and the
gated groups on the gate trunk were aimed 0.2 ns early as in ``bcr``. The
words came a gate's delay after the band's registers, and the gated groups
came early:

::

   clock_tap_file_coefficient_5_net   513  1.668  2.342  2.466  2.619  4
   clock_tap_u_ec_u_sum_clock_gate_net 174  0.725  1.940  1.949  1.963  6
   FAIL  clk_core skew 0.679 ns at ss_100C_1v60, limit 0.6 ns

In the second trial the files' branches are fed by the root, ahead of the
hub, and the gated groups and file taps were aimed 0.05 ns early. The files
came within 0.05 ns of their estimate, and the gated groups 0.13 ns later
than theirs on the mean, where ``bcr``'s long trunk taps come 0.2 ns later.
The third trial aims the gated groups 0.12 ns early and the file taps at
the target.

.. list-table::
   :header-rows: 1

   * - trial
     - ``clk_core`` skew at ss
     - earliest
     - latest
     - insertion
     - ``clk_adc``
   * - 1, files on the hub, gates 0.2 ns early
     - 0.679 ns
     - 1.940 (sum gate)
     - 2.619 (coefficient file 5)
     - 2.619
     - 3.877
   * - 2, files on the root, both 0.05 ns early
     - 0.557 ns
     - 1.919 (coefficient file 1)
     - 2.476 (FIFO entries)
     - 2.476
     - 3.657
   * - 3, gates 0.12 ns early, files at the target
     - 0.420 ns
     - 2.042 (FIFO entries)
     - 2.462 (coefficient file 3)
     - 2.462
     - 3.679

Figures in ns from ``make measure`` and ``make measure-taps`` on each
routed database. The words of one file spread 0.1 to 0.3 ns about their
mean, since each word gate drives its 32 flops directly over the file's
area, so the files set the late end of the window.

The worst and total setup slack, hold slack, DRC count and cell area of the
first two trials are n/a in the table of runs, because the reports of those
trial runs were overwritten by later runs.

Third trial
-----------

The third trial is the layout of the release. Its own measurements at ss
/ tt / ff: skew 0.420 / 0.241 / 0.164 ns, ``clk_core`` insertion 2.462 /
1.358 / 0.915 ns, ``clk_adc`` 3.679 / 2.005 / 1.337 ns, hold buffers 0.80%
of standard-cell area, utilization 51.1% routed, static drop 0.22% on VDD
and 0.21% on VSS. Sign-off's timing, electrical, clock and constraint
checks passed, and its first trial's ``sdc`` check failed on the banks'
derate, whose cell the derivative does not have; the constraints now apply
it only where the banks' view is loaded. ``make scan-sim`` flushed eight
chains of 1,243 and 1,244 flops (9,947), the routed netlist was proved
equal to the RTL, and the four-state run passed.
