Testbench changes of release 1.2: the case folder from the define CASE_DIR, the frame port held to one
word in every core reset and repeated exactly when the directed line of test=idle is played again,
an over-long frame and frames cut by the end of their burst in test=frame_port, and in test=front_end
release 1.2's lock point and bounds on e, held at -200 and +200 ppm from the first trigger after a
core reset, and an acquisition cut by the end of its burst, followed by a burst with the short
preamble and by one with the loop held. Made with git diff of tb/ against release 1.1.

diff --git a/tb/bcr_tb.sv b/tb/bcr_tb.sv
index 97d354a..49892f0 100644
--- a/tb/bcr_tb.sv
+++ b/tb/bcr_tb.sv
@@ -1,3 +1,7 @@
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases"
+`endif
+
 module bcr_tb;
   timeunit 1ns;
   timeprecision 1ps;
@@ -541,6 +545,9 @@ module bcr_tb;
   bit          frm_prev_ready;
   logic [33:0] frm_prev_word;
   bit          trig_prev;
+  bit          reset_word_known;
+  logic [33:0] reset_word;         // frame port in the first core reset of the run
+  longint      reset_word_reported;
 
   function automatic void reset_expectations();
     next_frame_word = 0;
@@ -655,14 +662,14 @@ module bcr_tb;
   // REFERENCE INSTANT ON THE FRONT-END LINE
   // The pulse comes REF_CYCLES after the last clk_core edge at or before the reference instant
   // t_s, and its error e = t_s - (t_b + REF_LOCK) lies within [low, high] cycles for the far
-  // end's offset.
-  localparam real REF_LOCK       = 33.89;   // cycles, nominal lock point behind the front end
-  localparam real REF_LOW_ZERO   = -0.45;
-  localparam real REF_HIGH_ZERO  = 0.45;
-  localparam real REF_LOW_SLOW   = -1.9;    // -200 ppm
-  localparam real REF_HIGH_SLOW  = 0.1;
-  localparam real REF_LOW_FAST   = 0.3;     // +200 ppm
-  localparam real REF_HIGH_FAST  = 1.45;
+  // end's offset, from the first trigger after a core reset.
+  localparam real REF_LOCK       = 33.97;   // cycles, nominal lock point behind the front end
+  localparam real REF_LOW_ZERO   = -0.49;
+  localparam real REF_HIGH_ZERO  = 0.49;
+  localparam real REF_LOW_SLOW   = -0.80;   // -200 ppm
+  localparam real REF_HIGH_SLOW  = 0.40;
+  localparam real REF_LOW_FAST   = -0.05;   // +200 ppm
+  localparam real REF_HIGH_FAST  = 0.80;
 
   function automatic real ref_low(input real ppm);
     return ppm == 0.0 ? REF_LOW_ZERO : ppm < 0.0 ? REF_LOW_SLOW : REF_LOW_FAST;
@@ -819,6 +826,17 @@ module bcr_tb;
     if (rst_core_n !== 1'b1) begin
       if (frm_valid !== 1'b0 || trig_fsync !== 1'b0)
         fail($sformatf("frm_valid %b, trig_fsync %b during the core reset", frm_valid, trig_fsync));
+
+      // Every register takes its reset value in a core reset, so the registered frame port
+      // must show the same word in each one, whatever the FIFO held before.
+      if (!reset_word_known) begin
+        reset_word = word;
+        reset_word_known = 1'b1;
+      end else if (word !== reset_word && reset_word_reported != core_assert_cycle) begin
+        fail($sformatf("frame port shows %s in the core reset from cycle %0d, %s in the first core reset",
+                       frame_text(word), core_assert_cycle, frame_text(reset_word)));
+        reset_word_reported = core_assert_cycle;
+      end
       if (frame_words.size() != 0) begin
         note($sformatf("core reset cut a frame after %0d delivered words", frame_words.size()));
         frame_words.delete();
@@ -1672,14 +1690,67 @@ module bcr_tb;
       @(negedge clk_core);
   endtask
 
-  task automatic run_directed_line();
-    logic [31:0] status;
-    int          at;
+  // FRAME PORT REPLAY
+  // The first play of the directed line records the frame port and trig_fsync in every cycle
+  // from the first clk_adc edge, valid or not. Every register takes its reset value in a core
+  // reset, so the second play must repeat them exactly, whatever the FIFO held before.
+  typedef enum int {TRACE_OFF, TRACE_RECORD, TRACE_COMPARE} trace_t;
+
+  trace_t      trace_mode = TRACE_OFF;
+  logic [35:0] trace_word [longint];
+  longint      trace_cycles;
+  int          trace_compared;
+  bit          trace_differs;
+
+  always @(negedge clk_core) begin
+    if (trace_mode != TRACE_OFF && ref_valid && rst_core_n === 1'b1)
+      trace_port();
+  end
+
+  function automatic void trace_port();
+    longint      index;
+    logic [35:0] word;
+
+    index = cycle - ref_origin;
+    if (index >= trace_cycles)
+      return;
+    word = {trig_fsync, frm_valid, frm_error, frm_last, frm_data};
+    if (trace_mode == TRACE_RECORD) begin
+      trace_word[index] = word;
+    end else if (trace_word.exists(index)) begin
+      trace_compared++;
+      if (word !== trace_word[index] && !trace_differs) begin
+        trace_differs = 1'b1;
+        fail($sformatf("replay cycle %0d: trig_fsync %b, frm_valid %b, frame port %s, first play trig_fsync %b, frm_valid %b, frame port %s",
+                       index, word[35], word[34], frame_text(word[33:0]), trace_word[index][35], trace_word[index][34],
+                       frame_text(trace_word[index][33:0])));
+      end
+    end
+  endfunction
 
+  task automatic run_directed_line();
     build_line();
     load_line();
     note($sformatf("directed line: %0d code groups, %0d ADC samples, %0d frame words, %0d code errors and %0d alignment losses expected",
                    line_codes.size(), adc_count, frame_word_count, line_errors, line_losses));
+    trace_word.delete();
+    trace_cycles = 16 * longint'(line_sample(line_codes.size() - LINE_TAIL + 4));
+    trace_mode = TRACE_RECORD;
+    play_directed_line();
+    trace_mode = TRACE_COMPARE;
+    trace_compared = 0;
+    trace_differs = 1'b0;
+    play_directed_line();
+    trace_mode = TRACE_OFF;
+    note($sformatf("directed line played twice, frame port compared in %0d cycles", trace_compared));
+    expect_that(trace_compared == trace_word.num() && trace_compared > 0,
+                $sformatf("replay compared %0d of the %0d cycles recorded", trace_compared, trace_word.num()));
+  endtask
+
+  task automatic play_directed_line();
+    logic [31:0] status;
+    int          at;
+
     frame_mode = EXPECT_EXACT;
     trig_mode = EXPECT_EXACT;
     watchdog_deadline = $realtime + 2.0 * adc_count * 16.0 * core_period + 1.0e6;
@@ -3132,6 +3203,30 @@ module bcr_tb;
     expect_frame_word({2'b11, 32'h0});
   endfunction
 
+  // More D bytes than 32 payload bytes and the CRC. The frame cannot be delivered whole in the
+  // 8 entries that its SOF found free, so it is closed as a frame without an EOF: its first seven
+  // words, then a zero word with frm_last and frm_error. The CRC is right, so only the length is
+  // wrong, and the EOF that follows closes nothing.
+  function automatic void far_long_frame(input int seed, input int words);
+    logic [7:0]  bytes [$];
+    logic [15:0] crc;
+
+    crc = 16'hFFFF;
+    for (int i = 0; i < 4 * words; i++) begin
+      bytes.push_back(8'(29 * seed + 7 * i + 3));
+      crc = crc16_byte(crc, bytes[i]);
+    end
+    far_send(K27_7, 1'b1);
+    foreach (bytes[i])
+      far_send(bytes[i], 1'b0);
+    far_send(crc[15:8], 1'b0);
+    far_send(crc[7:0], 1'b0);
+    far_send(K29_7, 1'b1);
+    for (int w = 0; w < 7; w++)
+      expect_frame_word({2'b00, bytes[4*w+3], bytes[4*w+2], bytes[4*w+1], bytes[4*w]});
+    expect_frame_word({2'b11, 32'h0});
+  endfunction
+
   function automatic void expect_frame_word(input logic [33:0] word);
     if (frame_word_count < FRAME_WORDS_MAX)
       frame_mem[frame_word_count] = {2'b00, word};
@@ -3298,6 +3393,10 @@ module bcr_tb;
     for (int r = 0; r < row_count; r++) begin
       if (row_triggers[r] == 0)
         $display("LATENCY %-36s %8d  %-16s %-9s %-9s %-10s %s", row_label[r], 0, "-", "-", "-", "-", "-");
+      else if (!row_ruled[r])
+        $display("LATENCY %-36s %8d  %-16s %-9s %-9s %-10s %s", row_label[r], row_triggers[r],
+                 $sformatf("%0.2f..%0.2f", row_low[r], row_high[r]), range_text(row_count_low[r], row_count_high[r]),
+                 "-", range_text(row_edge_low[r], row_edge_high[r]), "-");
       else
         $display("LATENCY %-36s %8d  %-16s %-9s %-9s %-10s %s", row_label[r], row_triggers[r],
                  $sformatf("%0.2f..%0.2f", row_low[r], row_high[r]), range_text(row_count_low[r], row_count_high[r]),
@@ -3670,6 +3769,36 @@ module bcr_tb;
     expect_register(ADDR_ALIGN_LOSSES, 32'd1, "ALIGN_LOSSES after one loss of alignment");
   endtask
 
+  // The burst format asks for at least 160 K28.5 ahead of the first K28.1 after a core reset.
+  // The offset rows queue exactly that many, counted from the first code group that starts after
+  // the ready flag of pass 4, so their first trigger is the first that can leave the block.
+  localparam int FIRST_PREAMBLE = 160;
+  localparam int READY_PASS     = 4;
+
+  task automatic queue_first_preamble();
+    real    ready_ns;
+    longint first_slot;
+    longint group_slot;
+    longint target;
+
+    ready_ns = first_edge_ns + real'(16 * READY_PASS - 8) * core_period;
+    first_slot = far_slot_at(ready_ns);
+    if (far_centre(first_slot) - far_bit_ns / 2.0 < ready_ns)
+      first_slot++;
+    group_slot = far_end_slot + 10 * longint'($ceil(real'(first_slot - far_end_slot) / 10.0));
+    target = group_slot + 10 * FIRST_PREAMBLE;
+
+    // The idle filler would run past the target, so the K28.5 are queued here.
+    far_idle = 1'b0;
+    while (far_end_slot < target) begin
+      while (far_end_slot < target && far_end_slot < far_slot_at($realtime) + FAR_LEAD + 40)
+        far_comma(1);
+      if (far_end_slot < target)
+        #(1000.0);
+    end
+    far_idle = 1'b1;
+  endtask
+
   // The offset changes while the core is in reset, and the far end keeps sending.
   task automatic drift_rows(input real ppm, input int i, output real settle_bits, output real drift);
     real    release_ns;
@@ -3684,7 +3813,7 @@ module bcr_tb;
     release_core_reset();
     release_ns = $realtime;
     wait_reference();
-    wait_until_ns(far_centre(far_anchor_slot) + PREAMBLE * 10.0 * far_bit_ns);
+    queue_first_preamble();
 
     first = row_count;
     new_row({signed_text(ppm, 0), " ppm reset"});
@@ -3714,6 +3843,104 @@ module bcr_tb;
     expect_register(ADDR_ALIGN_LOSSES, 32'd1, "ALIGN_LOSSES after one loss of alignment");
   endtask
 
+  // ACQUISITION CUT BY THE BURST END
+  // A core reset leaves RESTART_BITS of the burst, so the acquisition has passed 512 interpolants
+  // and is still running when the burst ends, which must clear its count and the integrator. A
+  // later burst with the short preamble must then give every trigger a count in the 0 ppm set
+  // from its first K28.1 on. A second cut is followed by a burst with TR_ENABLE low, where the
+  // loop runs at the cleared integrator and the latency must not drift.
+  localparam int RESTART_BITS     = 800;   // bits of the burst after the core reset
+  localparam int RESTART_GAP      = 150;   // bits of silence between the bursts
+  localparam int RESTART_PREAMBLE = 32;
+  localparam int RESTART_FRAMES   = 3;
+
+  // Back to 0 ppm with t_b + REF_LOCK half a cycle after a clk_core edge, as in the sweep.
+  // The bits already queued keep their times, so only the first new bit is cut short.
+  task automatic cut_acquisition(input real centre_ns);
+    real    shift;
+    real    release_ns;
+    real    measured;
+    real    lock_phase;
+    longint last_slot;
+
+    assert_core_reset();
+    far_set_ppm(0.0);
+    shift = (centre_ns - far_anchor_ns) / core_period;
+    far_anchor_ns += core_period * (shift - $floor(shift + 0.5));
+    #(233.9);
+    release_core_reset();
+    release_ns = $realtime;
+    wait_reference();
+    measured = bit_phase(first_edge_ns);
+    lock_phase = measured + REF_LOCK - $floor(measured + REF_LOCK);
+    expect_that(lock_phase > 0.49 && lock_phase < 0.51,
+                $sformatf("precondition: t_b + %0.2f at %0.3f of a cycle after the core reset", REF_LOCK, lock_phase));
+
+    // The rest of the burst, then silence
+    last_slot = far_slot_at(release_ns) + RESTART_BITS;
+    far_idle = 1'b0;
+    while (far_end_slot < last_slot) begin
+      while (far_end_slot < last_slot && far_end_slot < far_slot_at($realtime) + FAR_LEAD + 40)
+        far_comma(1);
+      if (far_end_slot < last_slot)
+        #(1000.0);
+    end
+    expect_that(far_end_slot - far_slot_at(release_ns) < RESTART_BITS + 10,
+                $sformatf("precondition: %0d bits of the burst after the core reset, expected about %0d",
+                          far_end_slot - far_slot_at(release_ns), RESTART_BITS));
+    far_end_slot += RESTART_GAP;
+  endtask
+
+  task automatic restart_rows(input real centre_ns, output real held_low, output real held_high);
+    logic [31:0] status;
+    int          first;
+
+    // Later burst with the short preamble, its K28.1 at code group 32
+    cut_acquisition(centre_ns);
+    first = row_count;
+    new_row("0 ppm restart");
+    row_ruled[row] = 1'b1;
+    far_comma(RESTART_PREAMBLE);
+    far_trigger();
+    for (int i = 0; i < RESTART_FRAMES; i++) begin
+      far_comma(2);
+      far_frame(row + i, 1 + i, 1'b1);
+      far_comma(1);
+      far_trigger();
+      far_comma(3);
+      far_trigger();
+    end
+    far_comma(4);
+    filtered_sent += 1 + 2 * RESTART_FRAMES;
+    far_idle = 1'b1;
+    wait_queue_received();
+    note_silent_rows(first);
+    check_counters(0, 1'b0);
+
+    // Later burst with the loop held at the cleared integrator
+    cut_acquisition(centre_ns);
+    wait_until_ns(far_centre(far_end_slot - RESTART_GAP) + TRIGGER_WINDOW * core_period);
+    read_status(status);
+    expect_that(status[STATUS_BURST] === 1'b0,
+                $sformatf("precondition: STATUS %h, expected the burst to have ended before TR_ENABLE is cleared", status));
+    reg_write(ADDR_CTRL, CTRL_DEFAULT & ~(32'h1 << CTRL_TR_ENABLE));
+    first = row_count;
+    new_row("0 ppm restart held");
+    far_comma(RESTART_PREAMBLE);
+    send_triggers(TRACK_HOLD / 4, 4, 1'b1);
+    filtered_sent += fit_time.size();
+    far_idle = 1'b1;
+    reg_write(ADDR_CTRL, CTRL_DEFAULT);
+    note_silent_rows(first);
+    held_frequency(0.0, held_low, held_high);
+    expect_that(held_high - held_low <= 2.0 * TRACK_ERROR_PPM,
+                $sformatf("loop held after a restart known only to %0.1f..%0.1f ppm from %0d triggers",
+                          held_low, held_high, fit_time.size()));
+    expect_that(held_high >= -TRACK_LOOP_PPM && held_low <= TRACK_LOOP_PPM,
+                $sformatf("loop held after a restart at %0.1f..%0.1f ppm from %0d triggers, outside 0 +- %0.0f ppm",
+                          held_low, held_high, fit_time.size(), TRACK_LOOP_PPM));
+  endtask
+
   task automatic filtered_latency();
     real   lock_offset;
     real   ppm_list [0:1];
@@ -3721,6 +3948,8 @@ module bcr_tb;
     real   drift [0:1];
     real   error_low;
     real   error_high;
+    real   held_low;
+    real   held_high;
     int    triggers;
     string zero_text;
     int    accept_low;
@@ -3744,6 +3973,8 @@ module bcr_tb;
       watchdog_deadline = $realtime + 8.0e6;
       drift_rows(ppm_list[i], i, settle_bits[i], drift[i]);
     end
+    watchdog_deadline = $realtime + 8.0e6;
+    restart_rows(core_period * (0.5 + lock_offset - $floor(lock_offset)), held_low, held_high);
 
     print_latency_table();
     accept_low = 1 << 30;
@@ -3779,6 +4010,8 @@ module bcr_tb;
                signed_text(ref_low(ppm_list[i]), 2), signed_text(ref_high(ppm_list[i]), 2), settle_bits[i], signed_text(drift[i], 2));
     end
 
+    $display("TRACKING front-end line, far end 0 ppm: loop held after a restart at %s..%s ppm, bound 0 +- %0.0f ppm",
+             signed_text(held_low, 1), signed_text(held_high, 1), TRACK_LOOP_PPM);
     note($sformatf("%0d of %0d triggers seen", triggers_matched, filtered_sent));
     expect_that(triggers_matched == filtered_sent, $sformatf("%0d of %0d triggers seen", triggers_matched, filtered_sent));
     expect_that(zero_ppm_seen.num() == 1, $sformatf("trigger latency at 0 ppm takes %0d counts:%s", zero_ppm_seen.num(), zero_text));
@@ -3793,6 +4026,8 @@ module bcr_tb;
   endtask
 
   // FRAME PORT
+  localparam int BURST_END_CUTS = 4;
+
   task automatic poll_status(input int field, input bit level, output logic [31:0] status);
     int polls;
     polls = 0;
@@ -3880,6 +4115,24 @@ module bcr_tb;
     wait_passes(40);
     check_counters(3, 1'b0);
 
+    // An over-long frame behind eight waiting words takes the last eight entries. Every word
+    // ahead of it must stay in place until taken, and the next frame must be received.
+    frm_ready_hold = 1'b1;
+    far_frame(15, 8, 1'b1);
+    far_comma(2);
+    far_long_frame(16, 10);
+    far_comma(2);
+    wait_queue_received();
+    read_status(status);
+    expect_that(status[STATUS_ALIGNED] === 1'b1 && frm_valid === 1'b1,
+                $sformatf("precondition: STATUS %h with frm_valid %b, expected the framer aligned with words waiting", status, frm_valid));
+    frm_ready_hold = 1'b0;
+    wait_passes(40);
+    far_frame(17, 2, 1'b1);
+    far_comma(4);
+    wait_queue_received();
+    check_counters(3, 1'b0);
+
     // Core reset in the middle of a long frame, then a frame in the first burst after the reset
     frm_ready_hold = 1'b1;
     first = far_end_slot;
@@ -3903,6 +4156,25 @@ module bcr_tb;
     wait_queue_received();
     check_counters(0, 1'b0);
 
+    // Frames cut by the end of their burst. The stray bits ahead of the silence move the bit at
+    // which the burst ends, so the cut falls an odd and an even number of bits after the SOF.
+    far_idle = 1'b0;
+    wait_queue_received();
+    poll_status(STATUS_BURST, 1'b0, status);
+    for (int i = 0; i < BURST_END_CUTS; i++) begin
+      far_begin_burst(3 + i);
+      start = far_end_slot;
+      wait_until_ns(far_centre(start) + SLIDE_PREAMBLE * 10.0 * far_bit_ns);
+      far_open_frame(18 + i, 9);
+      far_slip(i);
+      far_idle = 1'b0;
+      wait_queue_received();
+      poll_status(STATUS_BURST, 1'b0, status);
+      expect_that(status[STATUS_BURST] === 1'b0,
+                  $sformatf("precondition: STATUS %h, expected the burst to end after the silence", status));
+    end
+    check_counters(0, 1'b0);
+
     check_all_delivered();
     finish_run();
   endtask
@@ -3953,6 +4225,8 @@ module bcr_tb;
     frm_prev_valid = 1'b0;
     frm_prev_ready = 1'b1;
     trig_prev = 1'b0;
+    reset_word_known = 1'b0;
+    reset_word_reported = -1;
     reg_ack_was_high = 1'b0;
     reg_rdata_held = 32'h0;
     reg_abort = 1'b0;
@@ -3977,7 +4251,7 @@ module bcr_tb;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("cases=%s", cases_root))
-      cases_root = "tests/cases";
+      cases_root = `CASE_DIR;
     #(0.1);
     $display("NOTE: run %s, clk_core %0.3f ns, clk_reg %0.1f ns", test_name, core_period, REG_PERIOD_NS);
 
