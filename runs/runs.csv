run,date,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area,cells
2026-12-20-trial-synthesis,2026-12-20,c4d5f81,synthesis,0.003,0,n/a,n/a,n/a,260967,24726
2026-12-20-first-placement,2026-12-20,c4d5f81,detailed placement,1.12,0,n/a,n/a,n/a,308299,27471
2026-12-20-route-trial,2026-12-20,b8cd80e,detailed route,-0.06,-0.06,0.05,10,0,n/a,n/a
2026-12-20-clock-tree,2026-12-20,b8cd80e,clock tree,0.09,0,0.07,n/a,n/a,323331,28266
2026-12-20-first-route,2026-12-20,b8cd80e,GDS after ECO,-0.02,-0.02,0.06,0,0,327032,29074
2026-12-20-signoff-1,2026-12-20,bea6411,sign-off (FAIL: crossings; drc/lvs fill layers; clock and scan_en slew),0.000,0,0.138,0,0,324040,24967
2026-12-20-signoff-2,2026-12-20,2e44f64,sign-off (PASS; own clock skew 1.157 ns and clk_adc 4.568 ns missed),0.000,0,0.145,0,0,323346,24967
2026-12-20-signoff-3,2026-12-20,6daf3b5,sign-off (PASS; own clk_adc insertion 4.308 ns missed),0.000,0,0.135,0,0,320300,24967
2026-12-20-zero-setup-slack,2026-12-20,1cea201,sign-off slack only,0.000 (latch borrow; 0.89 without),0,0.135,n/a,n/a,n/a,n/a
2026-12-20-handoff-trial,2026-12-20,1cea201,hand-off views and their check (PASS),n/a,n/a,n/a,n/a,n/a,320299.7,n/a
2026-12-20-clk-adc-1,2026-12-20,743f062,GDS after ECO; sign-off slack/clocks/electrical pass; own clk_adc 3.547 ns and skew 0.584 ns at ss,0.000,0,0.114,0,0,320573,24967
2026-12-20-clk-adc-2,2026-12-20,743f062,GDS after ECO (uncommitted change taken back; own clk_core skew 0.827 ns missed),-0.000,0,0.125,0,0,n/a,24967
2026-12-20-clk-adc-3,2026-12-20,8fd8e82,sign-off (PASS; own clk_adc 3.566 ns and skew 0.505 ns at ss),0.000,0,0.105,0,0,320130,24967
2026-12-20-trigger-latency,2026-12-20,df2e617,bench (test=latency_sweep fails: 5 counts 121 to 125; before 17 counts),n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-20-divider-window,2026-12-20,3009655,GDS after ECO; sign-off slack/clocks/electrical pass; own skew 0.569 ns and clk_adc 3.679 ns at ss,0.000,0,0.135,0,0,n/a,n/a
2026-12-20-function-checks,2026-12-20,df2e617,design/bench/coverage/mutants on a copy without test=latency_sweep (PASS),n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-20-release-try,2026-12-20,84e3416,make signoff clean checkout (FAIL on record only: excepted endpoints moved; figures then recorded),0.000,0,0.135,0,0,318808,24603
2026-12-20-release,2026-12-20,24d2d87,make signoff clean checkout (SIGNOFF OPEN: latency_sweep and the checks that need it; own checks pass),0.000,0,0.135,0,0,318808,24603
2026-12-20-latency-interpolator,2026-12-20,8171316,model study of the interpolant (cases' line: spread 3.75 cycles cubic; 2.94 six-point; 2.82 sinc; 0.04 line waveform); not taken to RTL,n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-20-latency-band-limit,2026-12-20,8171316,model study of a line band-limited ahead of the ADC (1.0 MHz: spread 1.49 cycles cubic; 0.32 six-point with one count for 97 to 99.7% of bits); outside the block,n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-20-closing,2026-12-20,831c823,make signoff clean checkout (SIGNOFF OPEN: latency_sweep and the checks that need it; own checks pass; final DEF as the release run's),0.000,0,0.135,0,0,318808,24603
2026-12-20-skew-balance,2026-12-20,1439886,GDS after ECO; sign-off slack/clocks/electrical pass; own clk_core skew 0.340 ns and clk_adc 3.703 ns at ss,0.000,0,0.126,0,0,320780,n/a
2026-12-20-latency-front-end,2026-12-20,4a05f29,model study behind the front end (6th-order Bessel at 1.0 MHz: one count 178 at 0 ppm over 16 phases every traffic pattern six seeds with 0.08 cycle to spare; 4th-order: two counts),n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-20-reimplementation,2026-12-20,2ad0ca8,release 1.1 RTL in the released outline: scan tap for the divider; coefficient sums in two cycles as signed-digit shifts (equivalence proved); strong channel leaves (skew 0.441); 10% capacitance margin (electrical pass),0.000,0,0.126,0,0,352408,28821
2026-12-20-release-1-1,2026-12-20,2ad0ca8,make signoff clean checkout (SIGNOFF OPEN: latency_sweep and front_end and the checks that need them; own checks pass but handoff-check's one Liberty arc),0.000,0,0.126,0,0,352408,28821
2026-12-20-liberty-arc,2026-12-20,80acdd7,hand-off views of the release 1.1 database with clock-to-output tables written whole: handoff-check passes (late fall of frm_valid at ss 1.0 ps from the open timer; was 10.6),n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-20-ir-trace,2026-12-20,9334289,own IR estimate traced on release 1.0 (rebuilt byte for byte) and 1.1: propagated input activity reached 127 transitions a cycle in the timing unit; flat 0.1 a cycle gives 0.41% / 0.39% on both releases (was 0.51% and 0.84%),n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-20-eco-machinery,2026-12-20,68c3f57,functional ECO on release 1.1 to GDS with the stand-in patch (sign-off frozen/equiv/rtl/slack/electrical/routing/placement/clocks/antenna pass; own checks pass),0.000,0,0.127,n/a,0,356210,27798
2026-12-20-acquisition,2026-12-20,877f282,model study: first burst after a core reset behind the reference front end over 64 start points and six seeds (one start point next to the detector's null not aligned by the end of the 160-group preamble in release 1.1 and 1.2 because the DFE holds wrong decisions on the K28.5 pattern; others by bit 981); release 1.2 front-end tolerance: 0.95 MHz 1.064 cycles at 0 ppm and 5.77 at -200 ppm,n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-20-failing-row,2026-12-20,8bc0592,model replay of test=front_end's failing row (equal to the RTL at every strobe; e -0.53 from the integrator's pull-in leftover -0.28 and noise -0.20),n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-20-latency-acquisition,2026-12-20,46cba14,model study: integrator acquisition at shift 0 for 1536 interpolants with a restart after 512 (0 ppm range 0.99 -> 0.96 cycle; -200 ppm 2.02 -> 1.12; +200 ppm 1.09 -> 0.79),n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-20-eco1,2026-12-20,96f2908,functional ECO of release 1.2 on release 1.1 to GDS and whole sign-off (SIGNOFF OPEN: 26 passed; bench open for test=latency_sweep),0.000,0,0.126,0,0,353604,27854
2026-12-20-release-1-2,2026-12-20,96f2908,make signoff clean checkout of both configurations (bcr: SIGNOFF OPEN as release 1.1; bcr_eco1: SIGNOFF OPEN 27 passed; bench open for test=latency_sweep),0.000,0,0.126,0,0,353604,27854
2026-12-21-equalizer-shift,2026-12-21,2985020,model study: the LMS updates' arithmetic-shift rounding on the workload and front-end lines (taps within 36/1.7 LSB of unrounded LMS on the workload; FFE up to 393 LSB and slicer error 10.7 against 8.7 rms behind the front end; no wrong decision),n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-21-canceller-divergence,2026-12-21,58d3ea6,model study: the sign-data canceller diverges on forward data repeating every 4096 words (11 of 11 seeds grow; no MU prevents it; EC_ADAPT cleared after convergence holds it),n/a,n/a,n/a,n/a,n/a,n/a,n/a
2026-12-21-baseline,2026-12-21,fbe85d0,release 1.2 folded and laid out anew with release 1.2's flow; whole sign-off (SIGNOFF FAIL on the record check only; bench open for test=latency_sweep); power 107.62 mW,0.000,0,0.132,0,0,352104,27854
2026-12-21-power-layout,2026-12-21,089200a,clock gates: first layout 92.84 mW with skew 0.551 ns at ss,0.000,0,0.132,0,0,n/a,27784
2026-12-21-power-layout,2026-12-21,089200a,target raised to the latest gated group (skew 1.013 ns; clk_adc 4.377 ns): taken back,-0.366,n/a,n/a,0,n/a,n/a,27784
2026-12-21-power-layout,2026-12-21,089200a,lanes' sign histories as gated slot buffers: 90.88 mW but skew 0.810 ns and setup -0.029 ns on a scan path: taken back,-0.029,n/a,0.127,0,n/a,n/a,n/a
2026-12-21-power-layout,2026-12-21,5b1533d,gate taps may take the port's net; gated groups aimed early (skew 0.350 ns; clk_adc 3.956 ns),0.000,0,n/a,0,n/a,n/a,27784
2026-12-21-power-layout,2026-12-21,2a0b1bb,gate trunk on the port's net; gated groups aimed 0.2 ns early; scan-enable tree of buf_16; working sign-off with --record (SIGNOFF OPEN 25 passed; power 93.09 mW; skew 0.510 ns; clk_adc 3.717 ns),0.000,0,0.092,0,0,357960,27891
2026-12-21-derivative-layout,2026-12-21,bae562b,bcr_rf first routed trial: register files' branches on the hub (skew 0.679 ns at ss),n/a,n/a,n/a,0,n/a,n/a,35579
2026-12-21-derivative-layout,2026-12-21,bae562b,bcr_rf files' branches on the root; gates and files 0.05 ns early (skew 0.557 ns),n/a,n/a,n/a,0,n/a,n/a,35579
2026-12-21-derivative-layout,2026-12-21,0aede56,bcr_rf gates 0.12 ns early; files at the target (skew 0.420 ns; clk_adc 3.679 ns),0.000,0,0.113,0,0,516010,35579
2026-12-21-release-1-4,2026-12-21,9660f5e,make signoff clean checkout of both levels; bcr: netlist and DEF equal release 1.3's (SIGNOFF OPEN 25 passed; lock N/A without a lock beside the clone and passing apart),0.000,0,0.092,0,0,357960,27891
2026-12-21-release-1-4,2026-12-21,9660f5e,make signoff clean checkout of both levels; bcr_rf: DEF equal the working build's (SIGNOFF OPEN 24 passed; power 31.91 mW; die 1.0548e6 um2; final-netlist gate runs of three tests past the time-out),0.000,0,0.113,0,0,516010,35579
2026-12-21-grade-trial,2026-12-21,a7a5173,bcr_rf100 synthesis at 10 ns (the synthesis tool's estimate of the layout; worst on frm_data),-0.64,n/a,n/a,n/a,n/a,423372,38617
2026-12-21-grade-trial,2026-12-21,a7a5173,bcr_rf100 detailed placement on the trial outline; ideal clocks; worst beyond the scan-head latches,-0.561,-1.07,0.049,n/a,n/a,513593,38617
2026-12-21-grade-trial,2026-12-21,a7a5173,bcr_rf100 clock tree and the flow's repair; worst beyond the scan-head latches,-0.009,-0.01,0.133,n/a,n/a,537833,38617
2026-12-21-grade-trial,2026-12-21,a7a5173,bcr_rf100 routed trial; sign-off slack; registers +0.576 and scan paths beyond the latches +0.062 (make register-slack),0.000,0,0.096,0,0,532641,38617
2026-12-21-grade-trial,2026-12-21,ac5785c,bcr synthesized and laid out again in a clean clone from the level values: netlist and final DEF equal release 1.4's (the flow's own final report; area with the banks),0.000,n/a,0.123,0,0,2114501,27891
2026-12-21-grade-trial,2026-12-21,ac5785c,bcr_rf as bcr above (area with the taps),0.000,n/a,0.135,0,0,532931,35579
2026-12-21-grade-floorplan,2026-12-21,93d4ea6,bcr_rf100 placer alone on the trial outline to global route; worst slack after the flow's repair at global route,0.000,0,n/a,96,n/a,n/a,38617
2026-12-21-grade-floorplan,2026-12-21,98a7bd1,bcr_rf100 unit regions with one box a lane group; trial outline; global route after repair,0.000,0,n/a,67,n/a,n/a,38617
2026-12-21-grade-floorplan,2026-12-21,9d52dc0,bcr_rf100 first route on the fixed outline; sign-off slack: one lane endpoint (u_ec.g_lane[1].u_lane.product[22]),-0.026,-0.03,n/a,0,n/a,n/a,38617
2026-12-21-grade-floorplan,2026-12-21,a567ae6,bcr_rf100 register files and lane pairs boxed; global route after repair aimed at +0.3 ns,0.000,0,n/a,40,n/a,n/a,38617
2026-12-21-grade-floorplan,2026-12-21,992e533,bcr_rf100 routed working build; sign-off slack met and registers +0.301 (make register-slack); DRC ct.1_b at one via; clocks: slew at tt and own skew 0.712 missed,0.000,0,0.118,0,2,561403,38617
2026-12-21-grade-floorplan,2026-12-21,992e533,bcr_rf routed with the unit regions; registers +0.641; clocks: port skew 0.369 and own skew 0.686 missed,0.000,0,0.113,0,n/a,546988,35579
2026-12-21-grade-floorplan,2026-12-21,992e533,bcr routed with the new chain order; sign-off slack and clocks met; latch paths +9.85,0.000,0,0.084,0,n/a,2115250,27891
2026-12-22-skew-and-bank-pins,2026-12-22,ed5cf9a,bcr routed with bank pin buffer pairs and the end banks 28 um in; whole sign-off OPEN (pending items only); bank pin slew 0.061/0.037/0.027 ns,0.473,0,0.114,458,0,2075450,27891
2026-12-22-skew-and-bank-pins,2026-12-22,ed5cf9a,bcr_rf routed by the placer alone; whole sign-off OPEN (pending items only); own skew 0.385 ns,0.752,0,0.121,n/a,0,516620,35579
2026-12-22-skew-and-bank-pins,2026-12-22,ed5cf9a,bcr_rf100 routed by the placer alone; sign-off without gate simulation, coverage and mutants: clocks and DRC pass; own skew 0.438 ns,0.423,0,0.110,n/a,0,528244,38617
