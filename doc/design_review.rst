Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked as a concrete case,
and the plan was fixed before the RTL was written. A second reading of the
plan added the cases S1 to S5. The change of the trigger timing after RTL
freeze got the same review, with only the requirements and the changed
sections of the specification, which gave S6 to S8 and the remaining miss
of S2. The change of the timing unit for release 1.1 (6-point interpolator,
trigger reference, input condition) was reviewed in the same way, which
gave S9 to S12. That review also worked slot B and the interpolator's wrap,
a 200 ppm drift through a ``clk_core`` edge at both offsets, a core reset in
mid-burst with a trigger in flight, a re-alignment, the reference's start
after a reset, its clamp and a long gap between bursts, and every new
datapath width, each bit for bit against the model, and found no fault in
them. The integrator acquisition of release 1.2 was reviewed the same
way, which gave S13 to S19. That review worked a 200 ppm far end from a
reset through the acquisition, a core reset in mid-burst, a re-alignment
during and after the acquisition, the held loop between bursts, far ends
2,000 ppm off, a write of ``KI`` and ``TR_ENABLE`` low during the
acquisition and the counter's width, bit for bit between the RTL and the
model, and found no fault in the RTL against the model. The clock gates of
release 1.3 were reviewed the same way, which gave S20 to S23. That review
ran release 1.2's RTL beside the gated RTL on the same inputs and compared
every output and about 150 registers at every edge, over the testbench's
twelve runs and twelve random runs with random register traffic, random
resets of either domain at any point and random back-pressure: nothing
differed after the first reset. It also worked each gate's enable at ss and
its latch's hold at ff on the routed database, scan shift through the
gated registers, the crossings into the gates' enables, and gates that
could never reopen, and found no fault in them. The table names the
test or run that covers each finding, as it is named in the testbench or
the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 40 12 30 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The history rotation wrote each new word one address past the oldest.
       With the base stepping, that overwrote the sample still needed as tap 1
       and kept the oldest, so every lane read wrong samples from the second
       pass on.
     - breaks requirement 2
     - The new word goes to the address read at phase 15 (the oldest), the
       base steps by one each pass and the other words keep their addresses.
     - bench ``test=impulse`` (taps 15/16, 63/64 and 191, bit for bit
       against the model), bench ``test=workload`` (taps after thousands of
       passes with a non-repeating reference)
   * - R2
     - A divider at the root of the ``clk_core`` trunk is a ``clk_core`` sink
       1.6 to 2.6 ns ahead of the leaves at ss, against 0.6 ns of skew.
       Balancing it instead puts ``clk_adc`` at 4.6 to 4.8 ns against 4.0.
     - breaks requirement 7
     - Divider and clock mux at the south edge, clocked from an early
       ``clk_core`` tap inside the skew window. Trunk aimed at 2.5 ns at ss.
     - own skew and insertion script (``make measure``) on the routed
       database at ss, tt and ff, and sign-off's hold check of the
       core-to-ADC settings and chain hops at every corner in both modes
   * - R3
     - A far end 200 ppm fast needs two interpolants in one pass every
       5,000 passes. One interpolant a pass drops or queues one.
     - breaks requirements 2 and 6
     - Two interpolant slots a pass, at most 8 cycles each, and the back end
       runs on the interpolator's strobe.
     - bench ``test=ppm``
   * - R4
     - ``rst_core_n`` during a read's acknowledge let ``reg_ack`` rise inside
       the core reset with reset data. A request in the core's synchronizer
       was carried out after ``rst_reg_n``.
     - breaks the reset rule
     - Either reset clears the other side of the handshake through a
       synchronized level, and ``reg_ack`` stays low until the core's release
       reaches ``clk_reg``.
     - bench ``test=reset_core`` and ``test=reset_reg``
   * - R5
     - On an idle line the slicer gives random bits. One K28.5 sighting
       aligned the framer, and random code groups then gave false triggers.
     - breaks requirement 2
     - Alignment after ``ALIGN_N`` K28.5 at one boundary, loss after
       ``LOSS_N`` errors, frames and triggers only while aligned and in a
       burst.
     - bench ``test=idle``
   * - R6
     - Pass 0 read the banks before they were zeroed, so ``e(0)`` was unknown
       and reached the timing loop, the update and the outputs.
     - breaks the four-state check
     - Zeroing in passes 0 and 1, a ready flag from pass 4 for the update
       and the sample strobe, ``phase`` cleared by the core reset.
     - four-state run in the simulator (``make xcheck``), and sign-off's gate
       simulation of the synthesized and final netlists from random and
       all-ones starts
   * - R7
     - A zero reference sample took sign +1 or -1, and with 8b/10b data half
       the plain 16-word sums are zero, so taps walked after every reset.
     - risk to requirement 2
     - Ternary sign, no update on a zero sample, and a CIC filter of order 2
       that gives the reference its levels.
     - bench ``test=workload`` (8b/10b forward data, taps bit for bit)
   * - R8
     - Counters started at reset gave fewer than C/16 samples in C cycles,
       so the throughput read 16.0016.
     - risk
     - A latch command copies both counters at the next phase 0, and the
       figure is the ratio of two latches' differences.
     - bench ``test=workload`` prints ``FIGURE cycles_per_sample``
   * - R9
     - The tap-update adder and the lane accumulator cannot be pipelined, and
       as ripple chains they take 11 to 22 ns at ss.
     - risk to requirements 6 and 7
     - Both are fast adders, and the first synthesis reports both loops.
     - trial synthesis, placed timing at ss and sign-off's setup check, in
       the run records
   * - R10
     - ``scan_out`` was a functional flop's output with no output delay in
       ``func``.
     - risk
     - Each ``scan_out`` bit is the chain's last flop ANDed with
       ``scan_en``.
     - ``signoff run --early`` in both modes
   * - R11
     - The cells limit of twice the estimate could be read as a relaxed
       size, and ``LANES`` was asked to be the largest that fits.
     - risk
     - Not adopted. The count is an estimate and the limit a ceiling against
       a runaway synthesis. ``LANES`` is set nearest to 38,000.
     - trial synthesis record
   * - S1
     - Each reset cleared handshake flops that feed the other, running,
       domain. ``rst_reg_n`` just before a ``clk_core`` edge could collapse
       the load enable of a setting, so that part of a word was loaded, and
       ``rst_core_n`` dropped ``reg_ack`` at any point of a ``clk_reg``
       cycle.
     - breaks the reset rule
     - Each reset's stretched assertion passes two flops of the other domain
       and acts there as a synchronous clear. The captured address and data
       are not reset, so a write that has started finishes whole.
     - bench ``test=reset_reg`` (write read back as old or new, never
       mixed), ``test=reset_core``
   * - S2
     - The trigger latency was fixed only against the ADC sample nearest the
       bit middle: 124 cycles when the middle lies after that sample and 108
       when it lies before. A core reset restarts ``clk_adc`` at any phase
       against the far end, so two resets on one line gave 124 and then 108.
     - breaks requirement 6
     - Every interpolant's strobe is placed from its instant, not from the
       sample. Release 1.0 still took 121 to 125 over 16 far-end phases,
       because the line's energy above half the sample rate moves the
       recovered phase with the far end's phase (run records
       ``2026-12-20-latency-interpolator`` and
       ``2026-12-20-latency-band-limit``). Release 1.1 states an input
       condition on the ADC's front end, interpolates over six samples and
       places the trigger from a smoothed reference of the recovered
       instant (run record ``2026-12-20-latency-front-end``). Behind the
       reference front end 189 of 192 triggers at 0 ppm take the one count
       178 and three of one row take 177, a listed miss. On the line outside
       the condition the count takes 141 to 145, a listed miss.
     - bench ``test=front_end`` (the sweep behind the front end, fails in
       one row as listed), ``test=latency_sweep`` (the cases' line, fails as
       listed), ``test=latency`` and ``test=tracking`` (every trigger within
       the bounds from the bit instant)
   * - S3
     - A burst end or a loss of alignment while ``frm_ready`` is low could
       withdraw the frame word on offer, so the chip would lose a word it had
       not taken.
     - breaks requirement 2
     - ``frm_valid`` follows the FIFO alone. A burst end or a loss only
       closes the open frame with a zero last word behind the waiting ones.
     - bench ``test=frame_port``, the check in every run that a word offered
       while ``frm_ready`` is low holds until taken, with preconditions that a
       word waits as ``STATUS.BURST`` and ``STATUS.ALIGNED`` fall
   * - S4
     - With the FIFO full, a frame taken without room for all its words
       would be cut and could reach the chip as a shorter frame without
       ``frm_error``.
     - breaks requirement 2
     - A frame is taken only when its SOF finds 8 free entries, the most an
       accepted frame writes. Otherwise it is dropped whole and counted in
       ``FRAMES_DROPPED``.
     - bench ``test=frame_port`` (SOF finding 8, 7 and no free entries,
       words compared exactly, ``FRAMES_DROPPED`` read as 3) and
       ``test=collisions``
   * - S5
     - A canceller tap read or write raised right after a core reset, if
       served before the ready flag, would read a bank word from before the
       zeroing or be overwritten by it.
     - breaks the reset rule
     - Tap requests wait, with ``TAP_CTRL.BUSY`` set, until the ready flag
       of pass 4.
     - bench ``test=collisions`` (``TAP_CTRL.BUSY`` polled across pass 4, the
       write read back after the zeroing, the read returning zero and not the
       tap from before the reset)
   * - S6
     - The first bounds on the recovered phase error (0.25 of a sample at
       +-200 ppm, 0.2 at 0 ppm) were exceeded on the model's own line: 0.27
       at -200 ppm (seed 6, bit 9,314) and 0.23 at 0 ppm. The stated cause,
       the cubic interpolator, was also wrong, since an 8-point interpolator
       left nearly the same spread.
     - risk
     - Bounds taken from a sweep over 20 phases and five seeds with margin:
       0.3 of a sample at every offset, latency more than 118.075 and at most
       128.925 cycles from the bit (138.075 and 148.925 since release 1.1). The cause is given as the sampling at two
       samples a bit.
     - bench ``test=tracking`` (every trigger after the preamble within the
       bounds at -200, 0 and +200 ppm), ``test=latency_sweep`` and the case
       runs (bit-instant bounds)
   * - S7
     - The integrator of the applied step pulls in worse on the slow side: at
       the register defaults a far end 1,000 ppm slow lost alignment once per
       long burst, and one 2,000 ppm slow was not acquired (5 to 11 of 119
       frames), while +2,000 ppm was clean.
     - risk
     - None. Both lie outside the +-200 ppm of the requirements. The
       specification states the asymmetric pull-in range.
     - none in the testbench; model runs only
   * - S8
     - Editorial: the integral gain equals the old one only at ``KP`` = 0, the
       latency bounds were rounded unevenly, slot B runs about once every
       1,500 passes at +200 ppm rather than once every 5,000, and the
       interpolant's hold ends in the same cycle as a late strobe.
     - editorial
     - Corrected in the specification's sections on timing recovery and
       triggers.
     - ``test=ppm`` (slot B and the held interpolant, bit for bit against
       the model)
   * - S9
     - Behind a 4th-order Bessel front end, the first choice of release
       1.1, the loop's lock point lay 0.35 to 0.45 cycle earlier after a
       preamble or a run of idle K28.5 than among frames (phase 0/16, seed 1:
       -0.63 against -0.18 cycle), so triggers that the burst format allows
       right after a preamble took 169 where frames took 170. The bound
       table had been measured on frame traffic only.
     - breaks requirement 6
     - The input condition asks for a flat group delay (3 ns or less up to
       1.25 MHz, a 6th-order Bessel), behind which the shift is 0.3 cycle,
       and the bounds are measured over every traffic pattern of the burst
       format.
     - model study ``--traffic patterns`` (run record
       ``2026-12-20-latency-front-end``), bench ``test=front_end`` (triggers
       among K28.5 after each preamble and slide)
   * - S10
     - The count depends on where the far end's instant lies inside the
       ``clk_core`` cycle: with ``t_b + L`` 0.1 cycle after an edge, 29% of
       the bits took the count next to the nominal one. The integration
       notes claimed one count after every reset for any front end that
       meets the condition.
     - risk
     - The specification states the quantization rule (the count on the
       other side of an edge is accepted where the nominal instant lies
       within the bound of that edge) and that the place inside the cycle is
       the far end's, not the reset's. The integration notes were corrected.
     - bench ``test=front_end`` (the +-200 ppm rows move the instant across
       edges and check each trigger against the rule)
   * - S11
     - The testbench and the documents still carried release 1.0's figures
       (124 cycles, the bounds 118.075 to 128.925), so ten of twelve runs
       failed on the release 1.1 RTL, and the run that the change cited did
       not exist.
     - breaks the verification plan
     - The bounds follow ``K`` = 144, the front-end run was added, and the
       open items and the README name the new figures.
     - every bench run
   * - S12
     - Editorial: ``v1`` needs 26 bits, not 28 (``c2`` sets the width),
       ``L`` was given as smaller than the group delay that it contained
       without saying why, and ``t_s`` was defined from the last bit's own
       reference with a 1/8-cycle exception larger than the stated margin.
     - editorial
     - Corrected: ``L`` is the group delay less the loop's early lock, and
       ``t_s`` is the deciding reference less one bit, for which the count
       is exact.
     - ``test=front_end``, ``test=ppm`` (trigger cycles against the model)
   * - S13
     - A far end whose first bits lie next to the detector's null after a
       core reset (-200 ppm, start point 25 of 32, seed 10): the pull-in
       hangs for about 1,300 bits, the fast integrator takes it for
       frequency (-760 ppm) and ends the acquisition 390 ppm off, and
       triggers 8 to 19 take 179 where the bound allows 177 and 178
       (``e`` = +1.17). The claims that the bounds hold from the first
       trigger and that the loop takes the offset within the preamble are
       false there. Release 1.1 misses more there.
     - high
     - None in release 1.2. The specification leaves such start points
       out of the bounds and states the figure. Ending the acquisition on
       lock, not on a count, needs the framer's state in the loop and was
       not taken into the ECO.
     - run records 2026-12-20-acquisition (sweep over 64 start points)
       and 2026-12-20-latency-acquisition
   * - S14
     - A core reset with 800 bits of a burst left, then a burst with the
       short preamble 150 bits later (0 ppm, seed 2): the fast integrator
       winds up to +1,220 ppm on the rest of the pull-in, holds +821 ppm
       over the gap, and the K28.1 at code group 32 takes 176 where only
       178 is allowed. 10 of 528 such triggers out of bounds, against 2
       in release 1.1.
     - high
     - A burst that ends after 512 of the acquisition's interpolants and
       before the last clears the count and the integrator. The case then
       has none out of bounds at 0 and +200 ppm and 62 of 528 at
       -200 ppm (449 in release 1.1). With 400 bits left the count stays
       under 512 and 27 of 528 are out at 0 ppm, which stays open.
     - ``test=front_end`` (release 1.2 testbench, the reset in mid-burst),
       run record 2026-12-20-latency-acquisition
   * - S15
     - "``I`` lies within 35 ppm of the offset at the first trigger" fails:
       -39 ppm at 0 ppm (seed 7, start point 27), and -392 ppm next to the
       null. The figure came from 16 start points and two seeds.
     - medium
     - Restated as 40 ppm over the sweep, with the start points next to
       the null named as the exception.
     - run record 2026-12-20-acquisition
   * - S16
     - The specification called the acquiring integrator a 256-bit time
       constant, but while ``v`` sits at its clamp during the pull-in
       ``I`` swings by up to 1,250 ppm (+878 ppm, the wrong sign, at
       -200 ppm, seed 1), which is the mechanism behind S13 and S14.
     - low
     - Stated in Timing recovery.
     - run record 2026-12-20-acquisition
   * - S17
     - "A far end 1,000 ppm slow loses alignment once in a long burst":
       in the model 4 of 8 start points lose it, 9 times in all, over
       30,000 bits.
     - editorial
     - Restated with the figure.
     - run record 2026-12-20-acquisition (-1,000 ppm rows)
   * - S18
     - The interface's behaviour after a reset left out that only
       on-time interpolants with ``TR_ENABLE`` set count. The RTL counted
       213 of 400 with ``TR_ENABLE`` low over 300 to 700.
     - editorial
     - Corrected in the interface.
     - none in the project: the review's comparison of the RTL with the
       model, with ``TR_ENABLE`` low over 400 interpolants, is not kept
   * - S19
     - The specification called the change a functional ECO while the
       repository that the review read had no ``eco/`` folder and no step
       that applies a patch to a copy of the sources.
     - medium
     - The change is carried as patches in ``eco/``, which make applies to
       a copy of the sources, and the frozen RTL equals release 1.1.
     - sign-off ``lock`` on both configurations
   * - S20
     - The history banks' write port kept its chip select from before a
       reset that fell right after a write, and from power-up until the
       first write, so the macro's model read that word as unknown until
       the next write (address 5 in cycles 13 to 19 after a write in cycle
       11 and a reset 2 ns into cycle 12). The edge after each write is
       never needed in operation, since the canceller does not read the
       last word written before its next write.
     - low
     - The write clock is open throughout a reset, so the port starts
       deselected. The unknown reads fell in reset and zeroing and reached
       nothing.
     - ``make bank-check`` (reset right after a write, then reads of that
       word), which fails on the RTL before the fix; gate fault
       ``gate_bank_write_last``
   * - S21
     - On a routed trial of the gates the tree used up the margins:
       ``clk_core`` skew 0.566 ns at ss, ``clk_adc`` insertion 3.774 ns.
       The gates' taps hung on the root's and hub's nets and slowed every
       band column by 0.24 ns.
     - medium
     - Gates whose registers come late take the port's own net, and their
       groups are aimed 0.1 ns early. Skew and insertion are given by the
       release run.
     - ``make measure``; run record 2026-12-21-power-layout
   * - S22
     - In a two-state simulation with the resets low from time zero, the
       registers behind a closed gate never see a reset edge: ``CTRL``
       reads 0000 instead of 1111, ``MU`` 0 instead of 3, the burst
       threshold 0 instead of 256. Release 1.2 already had this behind the
       timing, equalizer and framer gates.
     - low
     - Silicon takes the reset as a level, and a four-state simulator sees
       the edge from x. The integration notes (Resets) ask a two-state
       simulation to assert each reset with a falling edge after time zero.
     - the testbench's power-up sequence; ``make xcheck``
   * - S23
     - The specification said that a gate's enable is its registers' load
       condition, where the step, tree, loop and tap gates' enables are
       wider, and the step gate is open in reset.
     - editorial
     - Corrected in Clock gates.
     - none

Register-file derivative
------------------------

The plan of the derivative ``bcr_rf`` was read against the released
specification, macro wrapper, canceller and macro model, which gave D1 to
D5. That reading worked a reset in the middle of a write, the power-up
contents, the history wrap, reads and writes never meeting on one address,
tap access through the lane registers, scan shift and capture through word
gates with ``SCE``, one-cycle timing, the estimates, the chain length and
the pin pitch at scaled positions, and found no fault that breaks the
function in them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 12 30 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - A word's clock gate is its only write enable. A gate stuck open
       makes word 3 of a coefficient file take every write of that file
       (at the edge that ends phase 6 it takes the update of word 5), so
       taps 3 and 19 are lost on the next pass. The rule that every gated
       register keeps its own load condition does not hold for this
       storage. A partial byte mask (``LANES`` = 10, history bank 2 writes
       ``4'b0011``) would write all four bytes through a word gate.
     - high
     - The storage is stated as the one exception to the rule
       (specification, Register-file derivative, Storage). The word gates
       have stuck-open and stuck-closed faults of their own, and a byte
       outside the mask keeps its value through a hold multiplexer.
     - ``make regfile-check``, which fails on word 3's gate stuck open and
       stuck closed; faults ``regfile_word_gate_open`` and
       ``regfile_word_gate_closed`` in the gate-fault configuration
   * - D2
     - With the read multiplexer driven straight from the canceller's read
       address, a lane holds word ``j`` in cycle ``j`` instead of
       ``j + 1``. Its write pins then carry tap ``j``'s update while the
       write address is ``j - 1``, and the taps slide one word a pass.
     - high
     - The register file registers the read address at the read edge.
     - ``make regfile-check``, which fails on fault
       ``regfile_read_timing``; the testbench on ``bcr_rf``
   * - D3
     - Behind the macro the read data change after the falling edge. In the
       register file they change just after the rising edge, from gated
       groups, through the read multiplexer into 288 tap and sample
       registers, and the write data run from free-clock registers into
       gated words. These are new short paths at ff, where release 1.3
       keeps +0.092 ns.
     - medium
     - The specification names these paths for the hold budget at ff
       (Register-file derivative, Hold).
     - sign-off hold at ss, tt and ff in both modes; ``make measure``
       (hold buffers)
   * - D4
     - Each word gate taking its own tap on the gate trunk would put 165
       taps, about 1.2 pF of pins, on one point, where release 1.3's
       spread gated groups routed 0.02 to 0.43 ns late.
     - medium
     - Word gates sit beside their register file and take one tap per
       file, on a branch of the file's own from the root.
     - ``make measure`` (skew and insertion at every corner, storage flops
       counted); ``make measure-taps``
   * - D5
     - Both levels keep the top module and flow design name ``bcr``, so
       from one checkout their build results and hand-off views would
       collide.
     - medium
     - Each level has its own build folder and flow design name
       (``build/bcr_rf/``, ``bcr_rf``). The views' cell name stays ``bcr``,
       as the integration notes state.
     - ``make signoff`` of both levels from one clean checkout

100 MHz grade
-------------

The plan of the 100 MHz grade ``bcr_rf100`` was read against the
requirements and the whole plan, working cases through the grade's
section. That gave E1 to E6, and the plan was fixed for each. Several are
covered only in the grade's later layout work, and the table says where.

.. list-table::
   :header-rows: 1
   :widths: 4 40 12 30 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The 192 taps at 6.25 MS/s span 30.7 us, while echo and
       power-over-coax ringing last 38 us at either line rate. An echo at
       35 us falls on tap 219 and is never cancelled, and the locked
       cases, built for 192 taps, can't show it.
     - high
     - The grade's span of 30.7 us is its product definition, and a link
       that rings longer takes the 80 MHz parts. 240 taps is no lane count
       of the design and would change the function (specification,
       100 MHz grade, Echo span).
     - the specification and the integration notes, which state the span
       of each level. No bench run covers it.
   * - E2
     - On ``bcr_rf``'s design file the testbench and the power run use
       12.5 ns. Sign-off's own timing sessions see only the configuration's
       mode variables, so constraints that take the period from the flow
       settings fall back to 12.5 ns or stop.
     - high
     - The grade has its own design file at 10 ns. Each level's ``func``
       periods, uncertainties and ``clk_core`` budgets are set once, as
       the ``func`` mode's variables of its sign-off configuration, and
       passed to synthesis and the flow. The constraints stop when one is
       missing.
     - the grade's sign-off configuration; ``signoff run --early`` on its
       synthesized netlist in ``make check``; the 80 MHz levels' written
       flat constraints textually equal to release 1.4's (run record
       ``2026-12-21-grade-trial``), and sign-off's power check at 100 MHz
       on the routed trial (41.0 mW), and 42.672 mW from a whole sign-off
       run of the grade's routed layout (run record
       ``2026-12-21-grade-floorplan``).
   * - E3
     - The testbench keeps the far end's 400 ns bit and the front end's
       1 MHz corner and 430.25 ns delay in nanoseconds, while samples
       follow the core period. At 10 ns the far end runs 20% slow, no
       burst is aligned, and ``test=tracking``, ``test=frame_port``,
       ``test=front_end`` and ``test=latency_sweep`` fail. With the delay
       fixed in ns the count moves from 178 to about 187. ``clk_reg`` at
       40 ns is exactly four core periods at 10 ns, so the crossing is
       exercised at one phase only.
     - high
     - Every far-end and front-end time constant of the testbench is
       derived from the core period and equals today's at 12.5 ns.
       ``clk_reg`` is set off an integer ratio of both core periods. The
       testbench is locked again before the layout work.
     - every run's log at both 80 MHz levels equal at 12.5 ns, and every
       run at 10 ns on ``bcr_rf100`` with its verdict at 80 MHz (run record
       ``2026-12-21-grade-trial``). ``test=collisions`` at 10 ns, which
       missed its precondition in the trial, passes since its tap write
       reaches the ready window by another sequence, with the same checks
       and the same verdicts and counts at 12.5 ns (verification plan,
       section 100 MHz grade: the testbench's time base).
   * - E4
     - At 80 MHz ``scan_in`` into the head lock-up latch borrows 1.49 ns
       and leaves +0.250 ns beyond it into ``clk_adc``. At 10 ns the half
       period shrinks by 1.25 ns and ``clk_adc``'s uncertainty by
       0.96 ns, which leaves about -0.04 ns (estimate) against the
       +0.20 ns margin in ``func``.
     - high
     - A chain that enters another domain starts on ``clk_core`` flops,
       so that no lock-up latch sits behind a port (specification,
       100 MHz grade, Scan chains).
     - the trial placement's scan-head class in ``func`` at ss (run record
       ``2026-12-21-grade-trial``: -0.561 ns beyond the latch at placement
       with ideal clocks, +0.062 ns in the routed trial with sign-off's
       extraction, so the finding holds). The stitch step now orders every
       chain at every level so, and the floorplan check fails a chain that
       starts elsewhere or behind a latch. On the routed grade the paths
       through the latches keep +7.85 ns and more (``make register-slack``,
       run record ``2026-12-21-grade-floorplan``).
   * - E5
     - An outline fixed from the first placement before the
       restructuring (0.486 mm2 of cells, a 1.012 mm2 core) would hold
       the planned 0.53 mm2 at 52% placed and about 55% routed, above the
       48% that is the top of the range.
     - high
     - The outline is fixed at the grade's RTL freeze from the first full
       placement of the restructured RTL. The trial placement's outline
       is not the grade's.
     - the die-area goal in the grade's limits (1.13e6 um2) and the
       floorplan check on the placed grade: the outline fixed from the first
       full placement with the unit regions, 500,055 um2 at 48% (run record
       ``2026-12-21-grade-floorplan``), and laid out again on it by the
       placer alone at 51% in the final database (run record
       ``2026-12-22-skew-and-bank-pins``)
   * - E6
     - The plan's die of 1.1e6 um2 was low. 0.53 mm2 at 48% and 1.6:1
       gives a core of 1,329 x 831 um and a die near 1.15e6 um2.
     - low
     - Corrected (specification, 100 MHz grade, Outline).
     - the grade's first full placement: a die of 1,308.24 x 826.88 um,
       1.0818e6 um2 (run record ``2026-12-21-grade-floorplan``)
