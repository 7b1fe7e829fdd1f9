`ifndef CASE_DIR
`define CASE_DIR "tests/cases"
`endif

module bcr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bcr_tb_pkg::*;

  // DESIGN PORTS
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_reg;
  logic        rst_reg_n;
  logic [39:0] fwd_word;
  logic        fwd_valid;
  logic        clk_adc;
  logic [9:0]  adc_data;
  logic [31:0] frm_data;
  logic        frm_valid;
  logic        frm_ready;
  logic        frm_last;
  logic        frm_error;
  logic        trig_fsync;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bcr dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .fwd_word   (fwd_word),
    .fwd_valid  (fwd_valid),
    .clk_adc    (clk_adc),
    .adc_data   (adc_data),
    .frm_data   (frm_data),
    .frm_valid  (frm_valid),
    .frm_ready  (frm_ready),
    .frm_last   (frm_last),
    .frm_error  (frm_error),
    .trig_fsync (trig_fsync),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SETTINGS
  localparam real REG_DRIVE_NS    = 2.0;   // register-port inputs change this long after a clk_reg edge
  localparam real REG_PERIOD_NS   = 40.126;
  localparam real REG_FIRST_EDGE  = 7.3;   // off the clk_core edges at the start
  localparam int  QUIET_PASSES    = 40;    // no frame or trigger is possible this soon after a core reset
  localparam int  RELEASE_TO_ADC  = 10;    // two synchronizer edges, then phases 1 to 8
  localparam int  REG_TIMEOUT     = 200;   // clk_reg cycles for one handshake phase
  localparam int  MAX_PRINTED     = 40;

  localparam int FWD_MAX         = 1 << 18;
  localparam int ADC_MAX         = 1 << 16;
  localparam int FRAME_WORDS_MAX = 1 << 15;
  localparam int FRAME_MAX       = 1 << 13;
  localparam int TRIG_MAX        = 1 << 12;

  string  test_name;
  string  cases_root;
  string  case_name;
  realtime watchdog_deadline = 2.0e6;

  // CHECK ACCOUNTING
  int checks_run = 0;
  int checks_failed = 0;

  function automatic void fail(input string what);
    checks_failed++;
    if (checks_failed <= MAX_PRINTED)
      $display("MISMATCH %0.1f ns: %s", $realtime, what);
    else if (checks_failed == MAX_PRINTED + 1)
      $display("NOTE: further mismatches are counted, not printed");
  endfunction

  function automatic void expect_that(input bit ok, input string what);
    checks_run++;
    if (!ok)
      fail(what);
  endfunction

  function automatic void note(input string what);
    $display("NOTE %0.1f ns: %s", $realtime, what);
  endfunction

  // CORE TIME BASE
  // A time that follows clk_core is written as core_period * N / D, so that a faster grade
  // behaves exactly the same in cycles. The product is exact at 12.5 ns, so there each time is
  // the 80 MHz figure to the last bit.
  real core_period = period_from_plusarg();
  real drive_ns    = core_period * 4 / 25;   // core inputs change this long after a clk_core edge

  function automatic real period_from_plusarg();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 12.5;
    return period;
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // clk_reg is within 1% of its 40 ns but at no whole ratio to clk_core, so its edges walk
  // through every clk_core phase in 2 ps steps: by 0.126 ns a clk_reg cycle at 10 ns, and by
  // 0.63 ns every five clk_reg cycles (16.05 core cycles) at 12.5 ns.
  initial begin
    clk_reg = 1'b0;
    #(REG_FIRST_EDGE);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // WATCHDOG
  initial begin
    watchdog_deadline = 2.0e6;
    forever begin
      #(5000.0);
      if ($realtime > watchdog_deadline) begin
        $display("BENCH FAIL: watchdog, run %s still going at %0.1f us", test_name, $realtime / 1000.0);
        $error("watchdog");
        $finish;
      end
    end
  end

  // CASE DATA
  // Each memory is wider than its file format, so an entry left at its filler value shows a short file.
  logic [35:0] param_mem [0:7];
  logic [43:0] fwd_mem [0:FWD_MAX-1];
  logic [11:0] adc_mem [0:ADC_MAX-1];
  logic [35:0] frame_mem [0:FRAME_WORDS_MAX-1];
  logic [35:0] trig_mem [0:TRIG_MAX-1];
  logic [19:0] tap_mem [0:ALL_TAPS-1];

  longint fwd_count;
  longint fwd_period;
  longint adc_count;
  longint frame_word_count;
  longint trig_count;
  longint expected_latency;
  longint freeze_pass;
  int     case_flags;

  // Optional files: counters.hex (the six event counters at the end, in register order from
  // FRAMES_GOOD, without SAMPLES and CYCLES) and resets.hex (first and last ADC sample of each
  // window in which a core reset leaves the expected results unchanged, two lines a window).
  logic [35:0] counter_mem [0:5];
  logic [35:0] window_mem [0:15];
  bit     counters_known;
  int     window_count;

  // Optional instants.hex: for each trigger, the middle of the K28.1's last bit after the clk_adc
  // edge of its sample, in 1/256 of a clk_core cycle, two's complement. Behind the front end it
  // holds the nominal reference instant t_b + REF_LOCK instead.
  logic [35:0] instant_mem [0:TRIG_MAX-1];
  bit     instants_known;
  real    case_ppm;
  bit     case_front_end;     // the case's ADC input passed the front end

  int     frame_begin [0:FRAME_MAX-1];
  int     frame_length [0:FRAME_MAX-1];
  int     frame_count;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string dir;
    int    words;

    ok = 1'b0;
    dir = {cases_root, "/", name, "/"};
    if (!file_exists({dir, "params.hex"})) begin
      fail({"case file missing: ", dir, "params.hex"});
      return;
    end

    for (int i = 0; i < 8; i++)
      param_mem[i] = '1;
    $readmemh({dir, "params.hex"}, param_mem);
    for (int i = 0; i < 8; i++) begin
      if (param_mem[i][35:32] != 4'h0) begin
        fail($sformatf("%sparams.hex has no valid line %0d", dir, i));
        return;
      end
    end
    fwd_count        = param_mem[0][31:0];
    fwd_period       = param_mem[1][31:0];
    adc_count        = param_mem[2][31:0];
    frame_word_count = param_mem[3][31:0];
    trig_count       = param_mem[4][31:0];
    expected_latency = param_mem[5][31:0];
    freeze_pass      = param_mem[6][31:0];
    case_flags       = param_mem[7][31:0];
    note($sformatf("case %s: %0d forward words (period %0d), %0d ADC samples, %0d frame words, %0d triggers, latency %0d, freeze after pass %0d, flags %0d",
                   name, fwd_count, fwd_period, adc_count, frame_word_count, trig_count, expected_latency, freeze_pass, case_flags));

    if (fwd_count > 0 && (fwd_period == 0 || fwd_period > FWD_MAX)) begin
      fail($sformatf("case %s: forward period %0d outside 1..%0d", name, fwd_period, FWD_MAX));
      return;
    end
    if (adc_count > ADC_MAX || frame_word_count > FRAME_WORDS_MAX || trig_count > TRIG_MAX) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end

    if (fwd_count > 0) begin
      if (!file_exists({dir, "fwd.hex"})) begin
        fail({"case file missing: ", dir, "fwd.hex"});
        return;
      end
      for (int i = 0; i < fwd_period; i++)
        fwd_mem[i] = '1;
      $readmemh({dir, "fwd.hex"}, fwd_mem, 0, int'(fwd_period) - 1);
      for (int i = 0; i < fwd_period; i++) begin
        if (fwd_mem[i][43:41] != 3'b000) begin
          fail($sformatf("%sfwd.hex: line %0d missing or wider than 41 bits", dir, i));
          return;
        end
      end
    end

    if (adc_count > 0) begin
      if (!file_exists({dir, "adc.hex"})) begin
        fail({"case file missing: ", dir, "adc.hex"});
        return;
      end
      for (int i = 0; i < adc_count; i++)
        adc_mem[i] = '1;
      $readmemh({dir, "adc.hex"}, adc_mem, 0, int'(adc_count) - 1);
      for (int i = 0; i < adc_count; i++) begin
        if (adc_mem[i][11:10] != 2'b00) begin
          fail($sformatf("%sadc.hex: line %0d missing or wider than 10 bits", dir, i));
          return;
        end
      end
    end

    frame_count = 0;
    if (frame_word_count > 0) begin
      if (!file_exists({dir, "frames.hex"})) begin
        fail({"case file missing: ", dir, "frames.hex"});
        return;
      end
      for (int i = 0; i < frame_word_count; i++)
        frame_mem[i] = '1;
      $readmemh({dir, "frames.hex"}, frame_mem, 0, int'(frame_word_count) - 1);
      words = 0;
      for (int i = 0; i < frame_word_count; i++) begin
        if (frame_mem[i][35:34] != 2'b00) begin
          fail($sformatf("%sframes.hex: line %0d missing or wider than 34 bits", dir, i));
          return;
        end
        words++;
        if (frame_mem[i][32]) begin
          if (frame_count >= FRAME_MAX) begin
            fail("frames.hex holds more frames than the bench holds");
            return;
          end
          frame_begin[frame_count] = i - words + 1;
          frame_length[frame_count] = words;
          frame_count++;
          words = 0;
        end
      end
      if (words != 0) begin
        fail($sformatf("%sframes.hex ends inside a frame (no frm_last on the last word)", dir));
        return;
      end
    end

    if (trig_count > 0) begin
      if (!file_exists({dir, "triggers.hex"})) begin
        fail({"case file missing: ", dir, "triggers.hex"});
        return;
      end
      for (int i = 0; i < trig_count; i++)
        trig_mem[i] = '1;
      $readmemh({dir, "triggers.hex"}, trig_mem, 0, int'(trig_count) - 1);
      for (int i = 0; i < trig_count; i++) begin
        if (trig_mem[i][35:32] != 4'h0) begin
          fail($sformatf("%striggers.hex: line %0d missing", dir, i));
          return;
        end
        if (i > 0 && trig_mem[i] <= trig_mem[i-1]) begin
          fail($sformatf("%striggers.hex: sample numbers do not increase at line %0d", dir, i));
          return;
        end
      end
    end

    if (case_flags & 3) begin
      if (!file_exists({dir, "taps.hex"})) begin
        fail({"case file missing: ", dir, "taps.hex"});
        return;
      end
      for (int i = 0; i < ALL_TAPS; i++)
        tap_mem[i] = '1;
      $readmemh({dir, "taps.hex"}, tap_mem);
      for (int i = 0; i < ALL_TAPS; i++) begin
        if (tap_mem[i][19:16] != 4'h0) begin
          fail($sformatf("%staps.hex: line %0d missing", dir, i));
          return;
        end
      end
    end

    counters_known = 1'b0;
    if (file_exists({dir, "counters.hex"})) begin
      for (int i = 0; i < 6; i++)
        counter_mem[i] = '1;
      $readmemh({dir, "counters.hex"}, counter_mem);
      counters_known = 1'b1;
      for (int i = 0; i < 6; i++)
        if (counter_mem[i][35:32] != 4'h0)
          counters_known = 1'b0;
      if (!counters_known)
        fail({dir, "counters.hex has fewer than six lines"});
    end

    instants_known = 1'b0;
    if (trig_count > 0 && file_exists({dir, "instants.hex"})) begin
      for (int i = 0; i < trig_count; i++)
        instant_mem[i] = '1;
      $readmemh({dir, "instants.hex"}, instant_mem, 0, int'(trig_count) - 1);
      instants_known = 1'b1;
      for (int i = 0; i < trig_count; i++)
        if (instant_mem[i][35:32] != 4'h0)
          instants_known = 1'b0;
      if (!instants_known)
        fail($sformatf("%sinstants.hex has fewer than %0d lines", dir, trig_count));
    end
    case_ppm = far_end_ppm_of(name);
    case_front_end = name == "workload_filtered";

    window_count = 0;
    if (file_exists({dir, "resets.hex"})) begin
      for (int i = 0; i < 16; i++)
        window_mem[i] = '1;
      $readmemh({dir, "resets.hex"}, window_mem);
      while (window_count < 8 && window_mem[2 * window_count + 1][35:32] == 4'h0)
        window_count++;
      note($sformatf("case %s: %0d windows for core resets", name, window_count));
    end

    case_name = name;
    ok = 1'b1;
  endtask

  // Far-end offsets of the cases, as the model builds them
  function automatic real far_end_ppm_of(input string name);
    if (name == "ppm_fast")
      return 200.0;
    if (name == "ppm_slow")
      return -200.0;
    return 0.0;
  endfunction

  // Runs that only need traffic take the workload case when they have none of their own.
  task automatic load_case_or_workload(input string name, output bit ok);
    if (file_exists({cases_root, "/", name, "/params.hex"})) begin
      load_case(name, ok);
    end else begin
      note($sformatf("no case %s/%s, the workload case gives the traffic", cases_root, name));
      load_case("workload", ok);
    end
  endtask

  // TIME REFERENCE AND STREAMS
  typedef enum int {SOURCE_CASE, SOURCE_CONST, SOURCE_LINE} source_t;

  bit      started = 1'b0;
  longint  cycle = 0;             // clk_core rising edges since time 0
  bit      ref_valid = 1'b0;      // a clk_adc edge has been seen since the last core reset
  longint  ref_origin;            // cycle in which global cycle 0 ran
  realtime first_edge_ns;         // time of the first clk_adc edge after the last core reset
  bit      clk_adc_was_high;
  bit      first_edge_missing;
  longint  core_assert_cycle;
  longint  core_release_cycle;
  realtime last_core_rise;
  bit      release_near_edge;     // the release may have been taken at that edge
  longint  quiet_until_cycle;
  int      core_resets;

  source_t     fwd_source;
  source_t     adc_source;
  logic [40:0] fwd_const;
  logic [9:0]  adc_const;
  longint      fwd_pos;           // next forward word of the case
  longint      adc_pos;           // ADC sample now driven, sampled at the next clk_adc edge
  logic [9:0]  adc_next;
  longint      adc_edge [0:ADC_MAX-1];
  event        adc_edge_seen;

  bit          frm_ready_hold;
  bit          frm_ready_now;
  bit          ready_scheduled;       // frm_ready low until global cycle ready_from
  longint      ready_from;

  function automatic longint pass_of(input longint at_cycle);
    return (at_cycle - ref_origin) >>> 4;
  endfunction

  function automatic longint pass_now();
    return pass_of(cycle);
  endfunction

  function automatic logic [9:0] adc_value(input longint m);
    if (adc_source == SOURCE_CONST)
      return adc_const;
    if (adc_source == SOURCE_LINE)
      return far_adc_code(last_core_rise + 16.0 * core_period);
    if (m < adc_count)
      return adc_mem[m][9:0];
    return 10'h200;
  endfunction

  function automatic bit streams_done();
    return fwd_pos >= fwd_count && adc_pos >= adc_count;
  endfunction

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    last_core_rise = $realtime;
    #(drive_ns);
    start_core_cycle();
  end

  function automatic void start_core_cycle();
    bit          adc_high;
    bit          adc_rise;
    logic [40:0] word;

    adc_high = (clk_adc === 1'b1);
    adc_rise = adc_high && !clk_adc_was_high;
    clk_adc_was_high = adc_high;

    // With test_mode high clk_core drives clk_adc, so the pass reference is not followed.
    if (test_mode === 1'b1) begin
      adc_rise = 1'b0;
    end else if (rst_core_n !== 1'b1) begin
      ref_valid = 1'b0;
      if (started && cycle > core_assert_cycle && clk_adc !== 1'b0)
        fail("clk_adc is not low during the core reset");
    end else if (!ref_valid) begin
      // Gate-level runs start from random states, so clk_adc may toggle
      // before the first reset has acted.
      if (adc_rise && started) begin
        ref_valid = 1'b1;
        ref_origin = cycle - 8;
        first_edge_ns = last_core_rise;
        fwd_pos = 16 * adc_pos;
        quiet_until_cycle = cycle + 16 * QUIET_PASSES;
        first_edge_missing = 1'b0;
        expect_that(cycle - core_release_cycle == RELEASE_TO_ADC ||
                    (release_near_edge && cycle - core_release_cycle == RELEASE_TO_ADC - 1),
                    $sformatf("first clk_adc edge %0d clk_core edges after the core reset release, expected %0d",
                              cycle - core_release_cycle, RELEASE_TO_ADC));
      end else if (started && !first_edge_missing && cycle - core_release_cycle > 40) begin
        first_edge_missing = 1'b1;
        fail("no clk_adc edge within 40 cycles of the core reset release");
      end
    end else if (adc_high != (((cycle - ref_origin) & 15) >= 8)) begin
      fail($sformatf("clk_adc is %0d in phase %0d", adc_high, (cycle - ref_origin) & 15));
    end

    if (ref_valid && adc_rise) begin
      if (adc_pos < ADC_MAX)
        adc_edge[adc_pos] = cycle;
      adc_pos++;
      adc_next = adc_value(adc_pos);
      -> adc_edge_seen;
    end

    word = '0;
    if (ref_valid) begin
      if (fwd_source == SOURCE_CONST)
        word = fwd_const;
      else if (fwd_pos < fwd_count)
        word = fwd_mem[fwd_pos % fwd_period][40:0];
      fwd_pos++;
    end
    fwd_valid = word[40];
    fwd_word = word[39:0];

    if (ready_scheduled)
      frm_ready_now = ref_valid && cycle - ref_origin >= ready_from;
    else
      frm_ready_now = !frm_ready_hold;
    frm_ready = frm_ready_now;
  endfunction

  // The ADC value for the next sample changes four cycles after the clk_adc edge.
  always begin
    @(adc_edge_seen);
    #(4.0 * core_period - drive_ns);
    adc_data = adc_next;
  end

  // FRAME AND TRIGGER CHECKING
  typedef enum int {EXPECT_NONE, EXPECT_EXACT, EXPECT_MATCH, EXPECT_LINE} expect_t;

  expect_t frame_mode;
  expect_t trig_mode;
  bit      drops_allowed;        // frames may be missing because the FIFO was full

  longint  next_frame_word;      // exact mode
  int      next_frame;           // match mode
  logic [33:0] frame_words [$];
  bit      frame_recovering;     // after a core reset, until the first frame that matches
  int      frames_skipped;
  int      frames_good_since_reset;
  int      frames_bad_since_reset;
  int      frames_seen_total;

  int      next_trig;
  bit      trig_recovering;
  int      triggers_since_reset;
  int      triggers_seen_total;
  int      triggers_matched;
  longint  latency_min;
  longint  latency_max;

  bit          frm_prev_valid;
  bit          frm_prev_ready;
  logic [33:0] frm_prev_word;
  bit          trig_prev;
  bit          reset_word_known;
  logic [33:0] reset_word;         // frame port in the first core reset of the run
  longint      reset_word_reported;

  function automatic void reset_expectations();
    next_frame_word = 0;
    next_frame = 0;
    frame_words.delete();
    frame_recovering = 1'b0;
    frames_skipped = 0;
    next_trig = 0;
    trig_recovering = 1'b0;
    latency_min = 64'h7fff_ffff;
    latency_max = -1;
  endfunction

  function automatic string frame_text(input logic [33:0] word);
    return $sformatf("{error %b, last %b, data %08h}", word[33], word[32], word[31:0]);
  endfunction

  function automatic bit frame_equals(input int index);
    if (frame_length[index] != frame_words.size())
      return 1'b0;
    for (int i = 0; i < frame_words.size(); i++)
      if (frame_mem[frame_begin[index] + i][33:0] !== frame_words[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void take_frame_word(input logic [33:0] word);
    if (frame_mode == EXPECT_NONE) begin
      fail($sformatf("frame word %s delivered where none is expected", frame_text(word)));
    end else if (frame_mode == EXPECT_EXACT) begin
      checks_run++;
      if (next_frame_word >= frame_word_count)
        fail($sformatf("frame word %s beyond the %0d expected", frame_text(word), frame_word_count));
      else if (frame_mem[next_frame_word][33:0] !== word)
        fail($sformatf("frame word %0d: expected %s, seen %s", next_frame_word,
                       frame_text(frame_mem[next_frame_word][33:0]), frame_text(word)));
      next_frame_word++;
    end else begin
      frame_words.push_back(word);
      if (word[32])
        match_frame();
    end

    if (word[32]) begin
      frames_seen_total++;
      if (word[33])
        frames_bad_since_reset++;
      else
        frames_good_since_reset++;
    end
  endfunction

  function automatic void match_frame();
    int found;

    checks_run++;
    found = -1;
    for (int f = next_frame; f < frame_count && found < 0; f++)
      if (frame_equals(f))
        found = f;

    if (found >= 0) begin
      if (found > next_frame) begin
        if (frame_recovering)
          note($sformatf("frames %0d to %0d fell in a core reset and were not delivered", next_frame, found - 1));
        else if (drops_allowed)
          frames_skipped += found - next_frame;
        else
          fail($sformatf("expected frames %0d to %0d were not delivered", next_frame, found - 1));
      end
      next_frame = found + 1;
      frame_recovering = 1'b0;
    end else if (frame_recovering && frame_words[frame_words.size() - 1][33]) begin
      note($sformatf("bad frame of %0d words delivered while recovering from a core reset", frame_words.size()));
    end else begin
      fail($sformatf("delivered frame of %0d words ending %s matches no expected frame after frame %0d",
                     frame_words.size(), frame_text(frame_words[frame_words.size() - 1]), next_frame));
    end
    frame_words.delete();
  endfunction

  // LATENCY BOUNDS
  // On the cases' line the pulse comes REF_CYCLES after the last clk_core edge at or before
  // t_s = t_b + 16 eps, so it follows the bit instant by more than REF_CYCLES - 1 + 16 eps and
  // at most REF_CYCLES + 16 eps cycles, give or take 1/8 cycle, with |eps| bounded per far-end
  // offset. Offsets other than 0 take the bound of +-200 ppm.
  localparam real EPS_AT_ZERO   = 0.3;     // samples, far end at 0 ppm
  localparam real EPS_AT_OFFSET = 0.3;     // samples, far end at +-200 ppm
  localparam real EDGE_MARGIN   = 0.125;   // cycles
  localparam int  REF_CYCLES    = 144;     // K, from the last clk_core edge at or before t_s to the pulse

  function automatic real eps_bound(input real ppm);
    return ppm == 0.0 ? EPS_AT_ZERO : EPS_AT_OFFSET;
  endfunction

  function automatic real latency_low(input real ppm);
    return real'(REF_CYCLES - 1) - 16.0 * eps_bound(ppm) - EDGE_MARGIN;
  endfunction

  function automatic real latency_high(input real ppm);
    return real'(REF_CYCLES) + 16.0 * eps_bound(ppm) + EDGE_MARGIN;
  endfunction

  function automatic bit latency_in_bounds(input real latency, input real ppm);
    return latency > latency_low(ppm) && latency <= latency_high(ppm);
  endfunction

  function automatic string bounds_text(input real ppm);
    return $sformatf("(%0.3f, %0.3f] cycles at %0.0f ppm", latency_low(ppm), latency_high(ppm), ppm);
  endfunction

  // REFERENCE INSTANT ON THE FRONT-END LINE
  // The pulse comes REF_CYCLES after the last clk_core edge at or before the reference instant
  // t_s, and its error e = t_s - (t_b + REF_LOCK) lies within [low, high] cycles for the far
  // end's offset, from the first trigger after a core reset.
  localparam real REF_LOCK       = 33.97;   // cycles, nominal lock point behind the front end
  localparam real REF_LOW_ZERO   = -0.49;
  localparam real REF_HIGH_ZERO  = 0.49;
  localparam real REF_LOW_SLOW   = -0.80;   // -200 ppm
  localparam real REF_HIGH_SLOW  = 0.40;
  localparam real REF_LOW_FAST   = -0.05;   // +200 ppm
  localparam real REF_HIGH_FAST  = 0.80;

  function automatic real ref_low(input real ppm);
    return ppm == 0.0 ? REF_LOW_ZERO : ppm < 0.0 ? REF_LOW_SLOW : REF_LOW_FAST;
  endfunction

  function automatic real ref_high(input real ppm);
    return ppm == 0.0 ? REF_HIGH_ZERO : ppm < 0.0 ? REF_HIGH_SLOW : REF_HIGH_FAST;
  endfunction

  // Edge of a pulse REF_CYCLES after the last clk_core edge at or before reference + error, with
  // the reference instant given in cycles after clk_core edge 0
  function automatic int ref_edge_count(input real reference, input real error);
    return REF_CYCLES + int'($floor(reference + error + 1.0e-6));
  endfunction

  // The same pulse counted from t_b, as the number of edges after t_b up to and including its own
  function automatic int ref_count(input real bit_position, input real error);
    return ref_edge_count(bit_position + REF_LOCK, error) - int'($floor(bit_position + 1.0e-6));
  endfunction

  function automatic string ref_bounds_text(input real ppm);
    return $sformatf("e = t_s - t_b - %0.2f in [%0.2f, %0.2f] cycles at %0.0f ppm", REF_LOCK, ref_low(ppm), ref_high(ppm), ppm);
  endfunction

  int  instants_checked;
  real instant_low;
  real instant_high;

  // Latency of expected trigger index from the middle of its last bit, in clk_core cycles
  function automatic void check_bit_instant(input int index, input longint latency);
    real d;
    real reference;
    int  low;
    int  high;
    if (!instants_known)
      return;
    d = real'(latency) - real'($signed(instant_mem[index][31:0])) / 256.0;
    if (instants_checked == 0 || d < instant_low)
      instant_low = d;
    if (instants_checked == 0 || d > instant_high)
      instant_high = d;
    instants_checked++;
    if (case_front_end) begin
      reference = real'($signed(instant_mem[index][31:0])) / 256.0;
      low = ref_edge_count(reference, ref_low(case_ppm));
      high = ref_edge_count(reference, ref_high(case_ppm));
      expect_that(latency >= low && latency <= high,
                  $sformatf("trigger %0d (sample %0d): latency %0d cycles from its clk_adc edge, accepted %0d..%0d for %s",
                            index, trig_mem[index][31:0], latency, low, high, ref_bounds_text(case_ppm)));
      return;
    end
    expect_that(latency_in_bounds(d, case_ppm),
                $sformatf("trigger %0d (sample %0d): %0.3f cycles after the middle of its last bit, outside %s",
                          index, trig_mem[index][31:0], d, bounds_text(case_ppm)));
  endfunction

  function automatic void take_trigger(input longint at_cycle);
    longint m;
    longint latency;
    int     found;
    int     nearest;
    longint nearest_latency;

    triggers_since_reset++;
    triggers_seen_total++;
    checks_run++;

    if (trig_mode == EXPECT_NONE) begin
      fail("trig_fsync pulse where none is expected");
      return;
    end

    if (trig_mode == EXPECT_LINE) begin
      line_trigger();
      return;
    end

    if (trig_mode == EXPECT_EXACT) begin
      if (next_trig >= trig_count) begin
        fail($sformatf("trigger %0d at cycle %0d beyond the %0d expected", next_trig, at_cycle, trig_count));
      end else begin
        m = trig_mem[next_trig][31:0];
        if (m >= adc_pos || m >= ADC_MAX) begin
          fail($sformatf("trigger %0d arrived before its ADC sample %0d was taken", next_trig, m));
        end else begin
          latency = at_cycle - adc_edge[m];
          record_latency(latency);
          if (latency != expected_latency)
            fail($sformatf("trigger %0d (sample %0d): latency %0d cycles, expected %0d", next_trig, m, latency, expected_latency));
          check_bit_instant(next_trig, latency);
        end
      end
      next_trig++;
      return;
    end

    found = -1;
    nearest = -1;
    nearest_latency = 0;
    for (int k = next_trig; k < trig_count && found < 0; k++) begin
      m = trig_mem[k][31:0];
      if (m < adc_pos && m < ADC_MAX) begin
        latency = at_cycle - adc_edge[m];
        if (latency == expected_latency)
          found = k;
        else if (latency > 0 && (nearest < 0 || latency < nearest_latency)) begin
          nearest = k;
          nearest_latency = latency;
        end
      end
    end

    if (found >= 0) begin
      record_latency(expected_latency);
      check_bit_instant(found, expected_latency);
      triggers_matched++;
      if (found > next_trig) begin
        if (trig_recovering)
          note($sformatf("triggers %0d to %0d fell in a core reset", next_trig, found - 1));
        else
          fail($sformatf("expected triggers %0d to %0d were missed", next_trig, found - 1));
      end
      next_trig = found + 1;
      trig_recovering = 1'b0;
    end else if (nearest >= 0) begin
      record_latency(nearest_latency);
      fail($sformatf("trigger at cycle %0d: latency %0d cycles to expected trigger %0d (sample %0d), expected %0d",
                     at_cycle, nearest_latency, nearest, trig_mem[nearest][31:0], expected_latency));
    end else begin
      fail($sformatf("trigger at cycle %0d matches no expected trigger", at_cycle));
    end
  endfunction

  function automatic void record_latency(input longint latency);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  always @(negedge clk_core) begin
    if (started)
      watch_core_outputs();
  end

  function automatic void watch_core_outputs();
    logic [33:0] word;

    word = {frm_error, frm_last, frm_data};

    if (scan_out !== 8'h00)
      fail($sformatf("scan_out is %h with scan_en low", scan_out));

    if (rst_core_n !== 1'b1) begin
      if (frm_valid !== 1'b0 || trig_fsync !== 1'b0)
        fail($sformatf("frm_valid %b, trig_fsync %b during the core reset", frm_valid, trig_fsync));

      // Every register takes its reset value in a core reset, so the registered frame port
      // must show the same word in each one, whatever the FIFO held before.
      if (!reset_word_known) begin
        reset_word = word;
        reset_word_known = 1'b1;
      end else if (word !== reset_word && reset_word_reported != core_assert_cycle) begin
        fail($sformatf("frame port shows %s in the core reset from cycle %0d, %s in the first core reset",
                       frame_text(word), core_assert_cycle, frame_text(reset_word)));
        reset_word_reported = core_assert_cycle;
      end
      if (frame_words.size() != 0) begin
        note($sformatf("core reset cut a frame after %0d delivered words", frame_words.size()));
        frame_words.delete();
      end
      frm_prev_valid = 1'b0;
      trig_prev = 1'b0;
      return;
    end

    if ($isunknown({frm_valid, trig_fsync, clk_adc}))
      fail($sformatf("unknown control output: frm_valid %b, trig_fsync %b, clk_adc %b", frm_valid, trig_fsync, clk_adc));

    if ((frm_valid === 1'b1 || trig_fsync === 1'b1) && (!ref_valid || cycle < quiet_until_cycle))
      fail($sformatf("frm_valid %b, trig_fsync %b before the receiver can have aligned after the core reset", frm_valid, trig_fsync));

    if (frm_prev_valid && !frm_prev_ready && (frm_valid !== 1'b1 || word !== frm_prev_word))
      fail($sformatf("frame word %s not held while frm_ready was low, now valid %b %s",
                     frame_text(frm_prev_word), frm_valid, frame_text(word)));
    frm_prev_valid = (frm_valid === 1'b1);
    frm_prev_ready = frm_ready_now;
    frm_prev_word = word;

    if (frm_valid === 1'b1 && frm_ready_now) begin
      if ($isunknown(word))
        fail($sformatf("unknown bits in frame word %s", frame_text(word)));
      take_frame_word(word);
    end

    if (trig_fsync === 1'b1) begin
      if (trig_prev)
        fail("trig_fsync high for more than one cycle");
      else
        take_trigger(cycle);
    end
    trig_prev = (trig_fsync === 1'b1);
  endfunction

  function automatic void note_bit_instants();
    if (instants_checked > 0 && case_front_end)
      note($sformatf("case %s: triggers against the nominal reference instant: %0.3f to %0.3f cycles over %0d triggers, each held to %s",
                     case_name, instant_low, instant_high, instants_checked, ref_bounds_text(case_ppm)));
    else if (instants_checked > 0)
      note($sformatf("case %s: triggers against the middle of their last bit: %0.3f to %0.3f cycles over %0d triggers, bounds %s",
                     case_name, instant_low, instant_high, instants_checked, bounds_text(case_ppm)));
    instants_checked = 0;
  endfunction

  task automatic finish_run();
    note_bit_instants();
    $display("SUMMARY run %s: %0d checks, %0d failed, %0d core resets, %0d frames and %0d triggers seen, %0.1f us simulated",
             test_name, checks_run, checks_failed, core_resets, frames_seen_total, triggers_seen_total, $realtime / 1000.0);
    if (checks_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed in run %s", checks_failed, checks_run, test_name);
      $error("%0d checks failed", checks_failed);
    end
    $finish;
  endtask

  // REGISTER PORT
  int          core_reset_reg_edges;   // clk_reg edges since rst_core_n fell
  bit          reg_ack_was_high;
  logic [31:0] reg_rdata_held;
  bit          reg_abort;
  bit          ack_high_reported;
  event        reg_req_raised;
  longint      req_rise_cycle;
  longint      ack_seen_cycle;
  realtime     ack_seen_time;

  always @(posedge clk_reg) begin
    if (rst_core_n !== 1'b1)
      core_reset_reg_edges++;
  end

  always @(negedge clk_reg) begin
    if (started)
      watch_register_port();
  end

  // The core reset reaches the clk_reg side through two flops, so an acknowledge already in its
  // synchronizer may still rise at the first two clk_reg edges of a core reset. From the third
  // edge on reg_ack must be low.
  function automatic void watch_register_port();
    bit ack;

    if (rst_reg_n !== 1'b1) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
        fail($sformatf("reg_ack %b, reg_rdata %h during the register reset", reg_ack, reg_rdata));
      reg_ack_was_high = 1'b0;
      reg_rdata_held = 32'h0;
      return;
    end

    if ($isunknown(reg_ack))
      fail("reg_ack unknown");
    ack = (reg_ack === 1'b1);

    if (ack && !reg_ack_was_high) begin
      if (reg_req !== 1'b1)
        fail("reg_ack rose while reg_req was low");
      if (rst_core_n !== 1'b1 && core_reset_reg_edges >= 3)
        fail($sformatf("reg_ack rose %0d clk_reg edges into a core reset", core_reset_reg_edges));
      reg_rdata_held = reg_rdata;
    end else if (reg_rdata !== reg_rdata_held) begin
      fail($sformatf("reg_rdata changed from %h to %h without an acknowledge", reg_rdata_held, reg_rdata));
      reg_rdata_held = reg_rdata;
    end

    if (ack && rst_core_n !== 1'b1 && core_reset_reg_edges >= 3 && !ack_high_reported) begin
      ack_high_reported = 1'b1;
      fail($sformatf("reg_ack still high %0d clk_reg edges into a core reset", core_reset_reg_edges));
    end
    reg_ack_was_high = ack;
  endfunction

  // One four-phase transfer at a time, run by its own process so that each call stays small.
  // It gives up without a failure when reg_abort is set, as a control block does when its own
  // reset is asserted.
  bit          transfer_pending = 1'b0;
  bit          transfer_write;
  logic [7:0]  transfer_address;
  logic [31:0] transfer_data;
  int          transfer_limit;
  logic [31:0] transfer_rdata;
  bit          transfer_acked;

  always begin
    wait (transfer_pending);
    run_transfer();
    transfer_pending = 1'b0;
  end

  task automatic run_transfer();
    int waited;

    transfer_acked = 1'b0;
    transfer_rdata = 32'h0;
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    reg_we = transfer_write;
    reg_addr = transfer_address;
    reg_wdata = transfer_data;
    reg_req = 1'b1;
    req_rise_cycle = cycle;
    -> reg_req_raised;

    waited = 0;
    while (!transfer_acked && !reg_abort) begin
      @(negedge clk_reg);
      if (reg_abort)
        break;
      if (reg_ack === 1'b1)
        transfer_acked = 1'b1;
      else
        waited++;
      if (waited > transfer_limit)
        break;
    end

    if (!transfer_acked) begin
      if (!reg_abort)
        fail($sformatf("no reg_ack within %0d clk_reg cycles for a %s of address %02h",
                       transfer_limit, transfer_write ? "write" : "read", transfer_address));
      reg_req = 1'b0;
      return;
    end

    transfer_rdata = reg_rdata;
    ack_seen_cycle = cycle;
    ack_seen_time = $realtime;
    if (transfer_write && transfer_rdata !== 32'h0)
      fail($sformatf("write to %02h returned %h, expected zero", transfer_address, transfer_rdata));

    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    if (reg_abort)
      return;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      if (reg_abort)
        return;
      waited++;
    end while (reg_ack === 1'b1 && waited <= transfer_limit);
    if (reg_ack === 1'b1)
      fail($sformatf("reg_ack stayed high %0d clk_reg cycles after reg_req fell", transfer_limit));
  endtask

  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit acked, input int limit = REG_TIMEOUT);
    transfer_write = write;
    transfer_address = address;
    transfer_data = data;
    transfer_limit = limit;
    transfer_pending = 1'b1;
    wait (!transfer_pending);
    rdata = transfer_rdata;
    acked = transfer_acked;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          acked;
    reg_transfer(1'b1, address, data, unused, acked);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit acked;
    reg_transfer(1'b0, address, 32'h0, data, acked);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    expect_that(data === expected, $sformatf("%s: register %02h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Tap access. The bounds give the pass that served the request.
  longint tap_pass_low;
  longint tap_pass_high;

  task automatic tap_wait_idle(input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_TAP_CTRL, value);
      polls++;
    end while (value[TAP_CTRL_BUSY] === 1'b1 && polls < 40);
    if (value[TAP_CTRL_BUSY] !== 1'b0)
      fail($sformatf("TAP_CTRL.BUSY still set after %0d polls (%s)", polls, what));
  endtask

  task automatic tap_read(input int filter, input int index, output logic [15:0] value);
    logic [31:0] data;
    reg_write(ADDR_TAP_CTRL, tap_ctrl_word(filter, index, 1'b0, 1'b1));
    tap_pass_low = pass_of(req_rise_cycle) + 1;
    tap_pass_high = pass_of(ack_seen_cycle) + 1;
    tap_wait_idle($sformatf("read of %s tap %0d", filter_name(filter), index));
    reg_read(ADDR_TAP_DATA, data);
    if (data[31:16] !== {16{data[15]}})
      fail($sformatf("TAP_DATA %h is not sign-extended (%s tap %0d)", data, filter_name(filter), index));
    value = data[15:0];
  endtask

  task automatic tap_write(input int filter, input int index, input logic [15:0] value);
    reg_write(ADDR_TAP_DATA, {16'h0, value});
    reg_write(ADDR_TAP_CTRL, tap_ctrl_word(filter, index, 1'b1, 1'b0));
    tap_pass_low = pass_of(req_rise_cycle) + 1;
    tap_pass_high = pass_of(ack_seen_cycle) + 1;
    tap_wait_idle($sformatf("write of %s tap %0d", filter_name(filter), index));
  endtask

  // Counters: a latch copies both at the next phase 0, which lies in the pass after the request.
  longint latch_pass_low;
  longint latch_pass_high;
  longint latch_offset;
  bit     latch_offset_known;

  task automatic latch_counters(output logic [31:0] samples, output logic [31:0] cycles);
    logic [31:0] status;
    int          polls;
    longint      offset;

    reg_write(ADDR_LATCH, 32'h1);
    latch_pass_low = pass_of(req_rise_cycle) + 1;
    latch_pass_high = pass_of(ack_seen_cycle) + 1;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_LATCH_BUSY] === 1'b1 && polls < 20);
    expect_that(status[STATUS_LATCH_BUSY] === 1'b0, "STATUS.LATCH_BUSY clears after a latch");
    reg_read(ADDR_SAMPLES, samples);
    reg_read(ADDR_CYCLES, cycles);

    // Samples are delivered from e(3) in pass 4, so a latch at the start of pass P holds P - 4.
    expect_that(longint'(samples) + 4 >= latch_pass_low && longint'(samples) + 4 <= latch_pass_high,
                $sformatf("SAMPLES latched as %0d, expected pass - 4 for a pass in %0d..%0d",
                          samples, latch_pass_low, latch_pass_high));
    offset = longint'(cycles) - 16 * (longint'(samples) + 4);
    expect_that(offset >= -16 && offset <= 16,
                $sformatf("CYCLES latched as %0d with SAMPLES %0d, expected 16 per pass since the reset", cycles, samples));
    if (latch_offset_known)
      expect_that(offset == latch_offset, $sformatf("CYCLES - 16 x (SAMPLES + 4) moved from %0d to %0d", latch_offset, offset));
    latch_offset = offset;
    latch_offset_known = 1'b1;
  endtask

  // RESETS
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_assert_cycle = cycle;
    core_reset_reg_edges = 0;
    ack_high_reported = 1'b0;
    core_resets++;
    frame_recovering = 1'b1;
    trig_recovering = 1'b1;
    frames_good_since_reset = 0;
    frames_bad_since_reset = 0;
    triggers_since_reset = 0;
    latch_offset_known = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
    release_near_edge = $realtime - last_core_rise < 0.1 || $realtime - last_core_rise > core_period - 0.1;
    first_edge_missing = 1'b0;
  endtask

  task automatic core_reset_pulse(input real hold_ns);
    assert_core_reset();
    #(hold_ns);
    release_core_reset();
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_reference();
    int waited;
    waited = 0;
    while (!ref_valid && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (!ref_valid)
      fail("no clk_adc edge after the core reset");
  endtask

  task automatic wait_pass(input longint target);
    while (!(ref_valid && pass_now() >= target))
      @(negedge clk_core);
  endtask

  task automatic wait_passes(input longint count);
    longint target;
    target = pass_now() + count;
    wait_pass(target);
  endtask

  task automatic wait_streams_done();
    while (!streams_done())
      @(negedge clk_core);
  endtask

  // Both resets start released and are then asserted, which gives every flop an active reset
  // edge, also those behind clock gates that stay closed during the reset. The register domain
  // is released first.
  task automatic power_up();
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    fwd_valid = 1'b0;
    fwd_word = 40'h0;
    adc_pos = 0;
    fwd_pos = 0;
    adc_data = adc_value(0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    core_release_cycle = 0;
    #(core_period * 453 / 125);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_assert_cycle = cycle;
    #(core_period * 601 / 125);
    started = 1'b1;
    #(core_period * 403 / 125);
    rst_reg_n = 1'b1;
    #(core_period * 217 / 125);
    release_core_reset();
    wait_reference();
  endtask

  // A later part of a run starts from both resets as after power-up. The streams restart
  // inside the reset, after the ADC change of the last clk_adc edge has been driven, so that
  // no edge can move them and the pending change cannot overwrite the first value.
  task automatic start_again();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_assert_cycle = cycle;
    core_reset_reg_edges = 0;
    ack_high_reported = 1'b0;
    frames_good_since_reset = 0;
    frames_bad_since_reset = 0;
    triggers_since_reset = 0;
    latch_offset_known = 1'b0;
    #(core_period * 601 / 125);
    fwd_pos = 0;
    adc_pos = 0;
    adc_next = adc_value(0);
    adc_data = adc_next;
    #(core_period * 403 / 125);
    rst_reg_n = 1'b1;
    #(core_period * 217 / 125);
    release_core_reset();
    wait_reference();
  endtask

  task automatic start_dut();
    if (started)
      start_again();
    else
      power_up();
  endtask

  // CASE RUNS
  task automatic wait_drain();
    longint passes;
    passes = expected_latency / 16 + 64;
    wait_passes(passes);
  endtask

  // Counters against what was seen since the last core reset, and against the model's figures
  // when the run had no core reset after the case started.
  task automatic check_counters(input int dropped, input bit use_model);
    logic [31:0] value [0:5];
    string       names [0:5];

    names = '{"FRAMES_GOOD", "FRAMES_BAD", "FRAMES_DROPPED", "CODE_ERRORS", "ALIGN_LOSSES", "TRIGGERS"};
    for (int i = 0; i < 6; i++)
      reg_read(ADDR_FRAMES_GOOD + 8'(i), value[i]);
    expect_that(value[0] == frames_good_since_reset, $sformatf("FRAMES_GOOD %0d, %0d good frames delivered", value[0], frames_good_since_reset));
    expect_that(value[1] == frames_bad_since_reset, $sformatf("FRAMES_BAD %0d, %0d bad frames delivered", value[1], frames_bad_since_reset));
    expect_that(value[2] == dropped, $sformatf("FRAMES_DROPPED %0d, expected %0d", value[2], dropped));
    expect_that(value[5] == triggers_since_reset, $sformatf("TRIGGERS %0d, %0d pulses seen", value[5], triggers_since_reset));
    if (use_model && counters_known)
      for (int i = 0; i < 6; i++)
        expect_that(value[i] == counter_mem[i][31:0], $sformatf("%s %0d, model %0d", names[i], value[i], counter_mem[i][31:0]));
    note($sformatf("counters: good %0d, bad %0d, dropped %0d, code errors %0d, alignment losses %0d, triggers %0d",
                   value[0], value[1], value[2], value[3], value[4], value[5]));
  endtask

  task automatic check_all_delivered();
    if (frame_mode == EXPECT_EXACT) begin
      expect_that(next_frame_word == frame_word_count,
                  $sformatf("%0d of %0d expected frame words delivered", next_frame_word, frame_word_count));
    end else if (frame_mode == EXPECT_MATCH) begin
      expect_that(next_frame == frame_count || frame_recovering,
                  $sformatf("expected frames from %0d on were not delivered (of %0d)", next_frame, frame_count));
    end
    expect_that(frame_words.size() == 0, $sformatf("a frame stopped after %0d words without frm_last", frame_words.size()));

    if (trig_mode == EXPECT_EXACT) begin
      expect_that(next_trig == trig_count, $sformatf("%0d of %0d expected triggers seen", next_trig, trig_count));
    end else if (trig_mode == EXPECT_MATCH) begin
      expect_that(next_trig == trig_count || trig_recovering,
                  $sformatf("expected triggers from %0d on were missed (of %0d)", next_trig, trig_count));
    end
  endtask

  task automatic wait_freeze();
    logic [31:0] status;
    int          polls;
    wait_pass(freeze_pass + 2);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (status[STATUS_BURST] === 1'b1)
        wait_passes(8);
    end while (status[STATUS_BURST] !== 1'b0 && polls < 400);
    expect_that(status[STATUS_BURST] === 1'b0, "STATUS.BURST falls after the last burst");
  endtask

  task automatic compare_taps();
    logic [15:0] value;
    int          compared;
    int          wrong;

    compared = 0;
    wrong = 0;
    for (int k = 0; k < ALL_TAPS; k++) begin
      if (tap_filter_of(k) == FILTER_EC ? case_flags[0] : case_flags[1]) begin
        tap_read(tap_filter_of(k), tap_index_of(k), value);
        compared++;
        checks_run++;
        if (value !== tap_mem[k][15:0]) begin
          wrong++;
          fail($sformatf("%s tap %0d reads %04h, model %04h", filter_name(tap_filter_of(k)), tap_index_of(k), value, tap_mem[k][15:0]));
        end
      end
    end
    note($sformatf("%0d taps compared with the model, %0d differ", compared, wrong));
  endtask

  task automatic start_case_streams();
    fwd_source = SOURCE_CASE;
    adc_source = SOURCE_CASE;
    reset_expectations();
    watchdog_deadline = $realtime + (adc_count + fwd_count / 16 + freeze_pass + 6000) * 16.0 * core_period * 2.0 + 2.0e6;
  endtask

  task automatic print_figure(input logic [31:0] samples_a, input logic [31:0] cycles_a,
                              input logic [31:0] samples_b, input logic [31:0] cycles_b);
    longint samples;
    longint cycles;
    samples = longint'(samples_b - samples_a);
    cycles = longint'(cycles_b - cycles_a);
    if (samples <= 0) begin
      fail($sformatf("no cancelled samples counted between the latches (%0d, %0d)", samples_a, samples_b));
      return;
    end
    if (cycles % samples == 0)
      $display("FIGURE cycles_per_sample %0d", cycles / samples);
    else
      $display("FIGURE cycles_per_sample %0.6f", real'(cycles) / real'(samples));
    note($sformatf("%0d cycles over %0d cancelled samples between the latches", cycles, samples));
    expect_that(cycles == 16 * samples, $sformatf("cycles per sample is %0.6f, expected exactly 16", real'(cycles) / real'(samples)));
  endtask

  // Restarts the case from its first word and sample with a core reset. The new ADC value is set
  // well after the last clk_adc edge, so the pending change of that edge cannot overwrite it.
  task automatic begin_case_after_reset(input real hold_ns);
    assert_core_reset();
    #(hold_ns / 2.0);
    fwd_source = SOURCE_CASE;
    adc_source = SOURCE_CASE;
    fwd_pos = 0;
    adc_pos = 0;
    adc_data = adc_value(0);
    #(hold_ns / 2.0);
    reset_expectations();
    release_core_reset();
    wait_reference();
  endtask

  // Core reset once the next ADC sample is a given one, some cycles into that pass.
  task automatic core_reset_at_sample(input longint sample, input int cycles_in, input real hold_ns);
    while (adc_pos < sample)
      @(negedge clk_core);
    wait_core_cycles(cycles_in);
    #(core_period * 13 / 125);
    note($sformatf("core reset in mid-traffic before ADC sample %0d, %0d ns long", adc_pos, int'(hold_ns)));
    core_reset_pulse(hold_ns);
    wait_reference();
  endtask

  function automatic longint window_point(input int window, input int choice);
    longint first;
    longint last;
    first = window_mem[2 * window][31:0];
    last = window_mem[2 * window + 1][31:0];
    return first + (last - first) * (choice % 5) / 4;
  endfunction

  // workload, impulse, idle, and the cases of ppm and front_end
  task automatic play_case(input string name, input bit figure, input bit need_ec_taps);
    bit          ok;
    logic [31:0] samples_a;
    logic [31:0] cycles_a;
    logic [31:0] samples_b;
    logic [31:0] cycles_b;
    logic [31:0] value;

    load_case(name, ok);
    if (!ok)
      return;
    if (need_ec_taps)
      expect_that(case_flags[0], $sformatf("case %s asks for no canceller tap comparison", name));
    start_case_streams();
    frame_mode = EXPECT_EXACT;
    trig_mode = EXPECT_EXACT;
    start_dut();

    if (figure) begin
      wait_pass(16);
      latch_counters(samples_a, cycles_a);
    end

    wait_streams_done();
    if (figure) begin
      latch_counters(samples_b, cycles_b);
      print_figure(samples_a, cycles_a, samples_b, cycles_b);
    end

    wait_drain();
    check_all_delivered();
    check_counters(0, 1'b1);
    if (trig_count > 0)
      note($sformatf("trigger latency %0d to %0d cycles over %0d triggers, expected %0d",
                     latency_min, latency_max, next_trig, expected_latency));

    if (name == "idle") begin
      reg_read(ADDR_ALIGN_LOSSES, value);
      expect_that(value >= 1, $sformatf("ALIGN_LOSSES %0d, the case should lose alignment within a burst", value));
      reg_read(ADDR_CODE_ERRORS, value);
      note($sformatf("CODE_ERRORS %0d", value));
    end

    if (case_flags & 3) begin
      wait_freeze();
      compare_taps();
    end

    if (name == "idle")
      run_directed_line();
    note_bit_instants();
  endtask

  task automatic run_case(input string name, input bit figure, input bit need_ec_taps);
    play_case(name, figure, need_ec_taps);
    finish_run();
  endtask

  // Far end at +200 ppm, then at -200 ppm
  task automatic run_ppm();
    play_case("ppm_fast", 1'b0, 1'b0);
    play_case("ppm_slow", 1'b0, 1'b0);
    finish_run();
  endtask

  // DIRECTED LINE
  // The far end's code groups are built here, without the model, and sent as an ideal line:
  // the level of each bit on an odd ADC sample and the mean of two neighbouring bits on the
  // even one. With the offset removal off, timing recovery holds mu at zero, the slicer sees
  // exactly EQ_CFG.REF and nothing adapts, so every bit is received as sent.
  localparam int LINE_FIRST_SAMPLE = 61;   // odd, since odd samples give the on-time interpolants
  localparam int LINE_LEVEL        = 128;  // ADC codes, 4 x 128 = EQ_CFG.REF
  localparam int LINE_SETTLE       = 6;    // K28.5 around a setting change
  localparam int LINE_TAIL         = 40;   // K28.5 at the end, while the counters are read

  typedef enum int {FAULT_NONE, FAULT_SEVEN, FAULT_DISPARITY, FAULT_INSERT} fault_t;

  logic [9:0]  line_codes [$];
  int          line_rd;
  logic [33:0] line_frames [$];
  int          line_good;
  int          line_bad;
  int          line_errors;             // code errors while aligned
  int          line_losses;
  int          line_setting_group [$];
  logic [31:0] line_setting_value [$];

  function automatic void line_send(input logic [7:0] value, input bit control);
    logic [9:0] code;
    code = encode_group(value, control, line_rd);
    line_rd = rd_after_group(code, line_rd);
    line_codes.push_back(code);
  endfunction

  function automatic void line_comma(input int count);
    for (int i = 0; i < count; i++)
      line_send(K28_5, 1'b1);
  endfunction

  function automatic void line_invalid(input int count);
    for (int i = 0; i < count; i++)
      line_codes.push_back(invalid_group(line_rd));
  endfunction

  // FRM_CFG is written while the K28.5 that follow are received.
  function automatic void line_setting(input logic [31:0] value);
    line_setting_group.push_back(line_codes.size());
    line_setting_value.push_back(value);
    line_comma(LINE_SETTLE);
  endfunction

  function automatic logic [63:0] line_payload(input int seed);
    logic [63:0] payload;
    for (int i = 0; i < 8; i++)
      payload[8*i +: 8] = 8'(37 * seed + 11 * i);
    return payload;
  endfunction

  function automatic logic [63:0] with_byte(input logic [63:0] payload, input int index, input logic [7:0] value);
    logic [63:0] result;
    result = payload;
    result[8*index +: 8] = value;
    return result;
  endfunction

  // The framer drops a code group in error, so the expected words come from the bytes it keeps.
  function automatic void expect_line_frame(input logic [7:0] kept [$], input bit error_seen);
    logic [15:0] crc;
    int          words;
    bit          bad;

    crc = 16'hFFFF;
    foreach (kept[i])
      crc = crc16_byte(crc, kept[i]);
    bad = error_seen || crc != 16'h0 || kept.size() % 4 != 2;
    words = kept.size() / 4;
    for (int w = 0; w < words; w++)
      line_frames.push_back({bad && w == words - 1, w == words - 1, kept[4*w+3], kept[4*w+2], kept[4*w+1], kept[4*w]});
    if (bad)
      line_bad++;
    else
      line_good++;
  endfunction

  // A frame of eight payload bytes and its CRC, with one fault at byte index at. Sent while
  // the framer is not aligned, it must not be delivered.
  function automatic void line_frame(input logic [63:0] payload, input fault_t fault, input int at, input bit aligned);
    logic [7:0]  sent [$];
    logic [7:0]  kept [$];
    logic [15:0] crc;
    logic [9:0]  code;

    crc = 16'hFFFF;
    for (int i = 0; i < 8; i++) begin
      sent.push_back(payload[8*i +: 8]);
      crc = crc16_byte(crc, payload[8*i +: 8]);
    end
    sent.push_back(crc[15:8]);
    sent.push_back(crc[7:0]);

    line_send(K27_7, 1'b1);
    foreach (sent[i]) begin
      if (i == at && fault == FAULT_INSERT)
        line_invalid(1);
      if (i == at && fault == FAULT_SEVEN) begin
        code = swap_seven(encode_group(sent[i], 1'b0, line_rd));
        line_rd = rd_after_group(code, line_rd);
        line_codes.push_back(code);
      end else if (i == at && fault == FAULT_DISPARITY) begin
        code = encode_group(sent[i], 1'b0, -line_rd);
        line_rd = rd_after_group(code, line_rd);
        line_codes.push_back(code);
      end else begin
        line_send(sent[i], 1'b0);
        kept.push_back(sent[i]);
      end
    end
    line_send(K29_7, 1'b1);

    if (aligned) begin
      if (fault != FAULT_NONE)
        line_errors++;
      expect_line_frame(kept, fault != FAULT_NONE);
    end
  endfunction

  // SOF and eight payload bytes, then code errors up to LOSS_N. The loss cuts the frame, and a
  // zero word takes the place of the held second word.
  function automatic void line_cut_frame(input logic [63:0] payload, input int errors);
    line_send(K27_7, 1'b1);
    for (int i = 0; i < 8; i++)
      line_send(payload[8*i +: 8], 1'b0);
    line_invalid(errors);
    line_errors += errors;
    line_losses++;
    line_frames.push_back({2'b00, payload[31:0]});
    line_frames.push_back({2'b11, 32'h0});
    line_bad++;
  endfunction

  // After a loss the framer hunts at the boundary it had, so the next K28.5 is the first of
  // ALIGN_N and a frame sent before the last of them is not delivered.
  function automatic void build_line();
    line_codes.delete();
    line_frames.delete();
    line_setting_group.delete();
    line_setting_value.delete();
    line_rd = -1;
    line_good = 0;
    line_bad = 0;
    line_errors = 0;
    line_losses = 0;

    // Alignment, then D.x.7 with the primary and alternate codes exchanged
    line_comma(40);
    line_frame(line_payload(1), FAULT_NONE, 0, 1'b1);
    line_comma(4);
    line_frame(with_byte(line_payload(2), 2, 8'hF1), FAULT_SEVEN, 2, 1'b1);
    line_comma(4);
    line_frame(with_byte(line_payload(3), 5, 8'hEB), FAULT_SEVEN, 5, 1'b1);
    line_comma(4);

    // LOSS_N 2: one error marks the frame bad and keeps the alignment. D.0 has no neutral 6b
    // code, so its other column is a disparity error. An added invalid group leaves the bytes
    // and the CRC whole, so only the error itself can mark that frame bad.
    line_setting(frm_cfg_word(4, 2));
    line_frame(with_byte(line_payload(4), 3, 8'h00), FAULT_DISPARITY, 3, 1'b1);
    line_comma(4);
    line_frame(line_payload(5), FAULT_INSERT, 5, 1'b1);
    line_comma(4);

    // LOSS_N 5, then three K28.5 of ALIGN_N 4
    line_setting(frm_cfg_word(4, 5));
    line_cut_frame(line_payload(6), 5);
    line_comma(3);
    line_frame(line_payload(7), FAULT_NONE, 0, 1'b0);
    line_comma(2);

    // LOSS_N 12: eleven errors keep the alignment and twelve lose it, then six K28.5 of ALIGN_N 7
    line_setting(frm_cfg_word(7, 12));
    line_frame(line_payload(8), FAULT_NONE, 0, 1'b1);
    line_comma(2);
    line_invalid(11);
    line_errors += 11;
    line_comma(2);
    line_invalid(12);
    line_errors += 12;
    line_losses++;
    line_comma(6);
    line_frame(line_payload(9), FAULT_NONE, 0, 1'b0);
    line_comma(8);
    line_frame(line_payload(10), FAULT_NONE, 0, 1'b1);
    line_comma(LINE_TAIL);
  endfunction

  function automatic int line_level(input int b);
    logic [9:0] code;
    if (b < 0 || b >= 10 * line_codes.size())
      return 0;
    code = line_codes[b / 10];
    return code[9 - b % 10] ? LINE_LEVEL : -LINE_LEVEL;
  endfunction

  function automatic int line_sample(input int group);
    return LINE_FIRST_SAMPLE + 20 * group;
  endfunction

  task automatic load_line();
    int bits;
    bits = 10 * line_codes.size();
    adc_count = LINE_FIRST_SAMPLE + 2 * bits + 8;
    for (int m = 0; m < adc_count; m++)
      adc_mem[m] = 12'h200;
    for (int b = -1; b < bits; b++) begin
      if (b >= 0)
        adc_mem[LINE_FIRST_SAMPLE + 2 * b] = 12'(512 + line_level(b));
      adc_mem[LINE_FIRST_SAMPLE + 2 * b + 1] = 12'(512 + (line_level(b) + line_level(b + 1)) / 2);
    end

    fwd_count = 0;
    fwd_period = 1;
    trig_count = 0;
    expected_latency = 0;
    frame_word_count = line_frames.size();
    foreach (line_frames[i])
      frame_mem[i] = {2'b00, line_frames[i]};
  endtask

  task automatic wait_sample(input longint sample);
    while (adc_pos < sample)
      @(negedge clk_core);
  endtask

  // FRAME PORT REPLAY
  // The first play of the directed line records the frame port and trig_fsync in every cycle
  // from the first clk_adc edge, valid or not. Every register takes its reset value in a core
  // reset, so the second play must repeat them exactly, whatever the FIFO held before.
  typedef enum int {TRACE_OFF, TRACE_RECORD, TRACE_COMPARE} trace_t;

  trace_t      trace_mode = TRACE_OFF;
  logic [35:0] trace_word [longint];
  longint      trace_cycles;
  int          trace_compared;
  bit          trace_differs;

  always @(negedge clk_core) begin
    if (trace_mode != TRACE_OFF && ref_valid && rst_core_n === 1'b1)
      trace_port();
  end

  function automatic void trace_port();
    longint      index;
    logic [35:0] word;

    index = cycle - ref_origin;
    if (index >= trace_cycles)
      return;
    word = {trig_fsync, frm_valid, frm_error, frm_last, frm_data};
    if (trace_mode == TRACE_RECORD) begin
      trace_word[index] = word;
    end else if (trace_word.exists(index)) begin
      trace_compared++;
      if (word !== trace_word[index] && !trace_differs) begin
        trace_differs = 1'b1;
        fail($sformatf("replay cycle %0d: trig_fsync %b, frm_valid %b, frame port %s, first play trig_fsync %b, frm_valid %b, frame port %s",
                       index, word[35], word[34], frame_text(word[33:0]), trace_word[index][35], trace_word[index][34],
                       frame_text(trace_word[index][33:0])));
      end
    end
  endfunction

  task automatic run_directed_line();
    build_line();
    load_line();
    note($sformatf("directed line: %0d code groups, %0d ADC samples, %0d frame words, %0d code errors and %0d alignment losses expected",
                   line_codes.size(), adc_count, frame_word_count, line_errors, line_losses));
    trace_word.delete();
    trace_cycles = 16 * longint'(line_sample(line_codes.size() - LINE_TAIL + 4));
    trace_mode = TRACE_RECORD;
    play_directed_line();
    trace_mode = TRACE_COMPARE;
    trace_compared = 0;
    trace_differs = 1'b0;
    play_directed_line();
    trace_mode = TRACE_OFF;
    note($sformatf("directed line played twice, frame port compared in %0d cycles", trace_compared));
    expect_that(trace_compared == trace_word.num() && trace_compared > 0,
                $sformatf("replay compared %0d of the %0d cycles recorded", trace_compared, trace_word.num()));
  endtask

  task automatic play_directed_line();
    logic [31:0] status;
    int          at;

    frame_mode = EXPECT_EXACT;
    trig_mode = EXPECT_EXACT;
    watchdog_deadline = $realtime + 2.0 * adc_count * 16.0 * core_period + 1.0e6;
    begin_case_after_reset(core_period * 1573 / 125);

    reg_write(ADDR_ADC_CFG, ADC_CFG_DEFAULT & ~32'h10);
    expect_that(adc_pos + 8 < LINE_FIRST_SAMPLE, $sformatf("precondition: ADC_CFG written at ADC sample %0d, before the line starts", adc_pos));

    foreach (line_setting_group[i]) begin
      at = line_sample(line_setting_group[i] + 2);
      wait_sample(at);
      reg_write(ADDR_FRM_CFG, line_setting_value[i]);
      expect_that(adc_pos < at + 40, $sformatf("precondition: FRM_CFG %h written at ADC sample %0d, after its K28.5 ended", line_setting_value[i], adc_pos));
    end

    at = line_sample(line_codes.size() - LINE_TAIL + 4);
    wait_sample(at);
    read_status(status);
    expect_that(status[STATUS_ALIGNED] === 1'b1 && status[STATUS_BURST] === 1'b1,
                $sformatf("STATUS %h at the end of the directed line, expected aligned in a burst", status));
    check_counters(0, 1'b0);
    expect_register(ADDR_FRAMES_GOOD, line_good, "FRAMES_GOOD after the directed line");
    expect_register(ADDR_FRAMES_BAD, line_bad, "FRAMES_BAD after the directed line");
    expect_register(ADDR_CODE_ERRORS, line_errors, "CODE_ERRORS after the directed line");
    expect_register(ADDR_ALIGN_LOSSES, line_losses, "ALIGN_LOSSES after the directed line");
    expect_that(adc_pos < line_sample(line_codes.size()), "precondition: the counters were read before the directed line ended");
    check_all_delivered();
  endtask

  // RESET_CORE
  // Reads EC_STEP after setting it to 7 while a core reset falls across the transfer. An answer from
  // before the reset must carry 7 and one from after it the default.
  task automatic core_reset_in_read(input real delay_ns, input real hold_ns, inout int answered_early, inout int answered_in_reset, inout int answered_late);
    logic [31:0] data;
    bit          acked;
    realtime     assert_time;
    realtime     release_time;

    reg_write(ADDR_EC_STEP, 32'h7);
    fork
      reg_transfer(1'b0, ADDR_EC_STEP, 32'h0, data, acked, 400);
      begin
        @(reg_req_raised);
        #(delay_ns);
        assert_time = $realtime;
        assert_core_reset();
        #(hold_ns);
        release_time = $realtime;
        release_core_reset();
      end
    join

    if (!acked)
      return;
    if (ack_seen_time < assert_time) begin
      answered_early++;
      expect_that(data === 32'h7, $sformatf("read answered before a core reset returned %h, expected 7", data));
    end else if (ack_seen_time < release_time) begin
      answered_in_reset++;
      expect_that(data === 32'h7, $sformatf("read answered in the first clk_reg edges of a core reset returned %h, expected 7 (no reset-value data)", data));
    end else begin
      answered_late++;
      expect_that(data === EC_STEP_DEFAULT, $sformatf("read held across a core reset returned %h, expected the default %h", data, EC_STEP_DEFAULT));
    end
    wait_reference();
  endtask

  // Releases the core reset at an offset from a clk_reg edge and starts an access at the next clk_reg edge.
  task automatic access_after_core_release(input real offset_ns);
    logic [31:0] data;
    assert_core_reset();
    #(core_period * 979 / 125);
    @(posedge clk_reg);
    #(offset_ns);
    release_core_reset();
    reg_read(ADDR_CTRL, data);
    expect_that(data === CTRL_DEFAULT, $sformatf("first access after a core release (offset %0.1f ns): CTRL %h, expected %h", offset_ns, data, CTRL_DEFAULT));
    reg_write(ADDR_EC_STEP, 32'h6);
    expect_register(ADDR_EC_STEP, 32'h6, "write after a core release");
    reg_write(ADDR_EC_STEP, EC_STEP_DEFAULT);
    wait_reference();
  endtask

  task automatic run_reset_core();
    bit          ok;
    int          answered_early;
    int          answered_in_reset;
    int          answered_late;
    logic [31:0] data;
    bit          acked;
    logic [31:0] status;
    bit          aligned_seen;
    realtime     release_time;

    load_case_or_workload("reset_core", ok);
    if (!ok) begin
      finish_run();
      return;
    end
    quiet_streams('0, 10'h200);
    power_up();
    expect_register(ADDR_ID, ID_VALUE, "ID after power-up");

    // Core reset in mid-read, swept across the request and acknowledge crossings
    answered_early = 0;
    answered_in_reset = 0;
    answered_late = 0;
    for (int k = 0; k < 16; k++)
      core_reset_in_read(3.3 + 23.0 * k, core_period * 1507 / 125 + core_period * 131 / 125 * k, answered_early, answered_in_reset, answered_late);
    note($sformatf("core reset in mid-read: %0d answered before it, %0d in its first clk_reg edges, %0d held and answered after it",
                   answered_early, answered_in_reset, answered_late));
    expect_that(answered_late > 0 && answered_early > 0, "the mid-read sweep did not reach reads answered both before and after the reset");

    // A request raised during the core reset is answered only after it
    assert_core_reset();
    fork
      reg_transfer(1'b0, ADDR_ID, 32'h0, data, acked, 400);
      begin
        #(core_period * 2331 / 125);
        release_time = $realtime;
        release_core_reset();
      end
    join
    expect_that(acked && ack_seen_time > release_time, "a request raised during a core reset is answered after its release");
    expect_that(data === ID_VALUE, $sformatf("request held over a core reset read ID %h", data));
    wait_reference();

    // Access in the first clk_reg cycle after the release, at several release phases
    for (int k = 0; k < 5; k++)
      access_after_core_release(1.1 + 8.2 * k);

    // The case from its start, with a core reset in mid-traffic
    start_case_streams();
    if (window_count > 0) begin
      frame_mode = EXPECT_EXACT;
      trig_mode = EXPECT_EXACT;
    end else begin
      frame_mode = EXPECT_MATCH;
      trig_mode = EXPECT_MATCH;
      drops_allowed = 1'b0;
    end
    begin_case_after_reset(core_period * 2117 / 125);
    if (window_count > 0) begin
      core_reset_at_sample(window_point(0, 2), 5, core_period * 4313 / 125);
    end else begin
      // Without reset windows the reset falls while a frame word waits, and frames are matched whole
      while (!(frm_valid === 1'b1 && frames_seen_total > 0) && !streams_done())
        @(negedge clk_core);
      expect_that(!streams_done(), "the traffic delivered no frame before it ended, no mid-traffic reset was made");
      #(core_period * 11 / 125);
      core_reset_pulse(core_period * 4313 / 125);
      wait_reference();
    end

    // Recovery: alignment at least, and the frames and triggers the case still holds
    aligned_seen = 1'b0;
    while (!streams_done()) begin
      read_status(status);
      if (status[STATUS_ALIGNED] === 1'b1)
        aligned_seen = 1'b1;
      wait_passes(20);
    end
    wait_drain();
    expect_that(aligned_seen, "the receiver never aligned after the mid-traffic core reset");
    note($sformatf("after the mid-traffic core reset: %0d frames and %0d triggers", frames_good_since_reset + frames_bad_since_reset, triggers_since_reset));
    check_all_delivered();
    check_counters(0, 1'b0);

    // A core reset while a frame waits for frm_ready empties the FIFO at once
    frame_mode = EXPECT_MATCH;
    trig_mode = EXPECT_MATCH;
    frm_ready_hold = 1'b1;
    begin_case_after_reset(core_period * 1579 / 125);
    while (frm_valid !== 1'b1 && !streams_done())
      @(negedge clk_core);
    expect_that(frm_valid === 1'b1, "no frame waited at the port for the reset");
    #(core_period * 29 / 125);
    assert_core_reset();
    #(core_period * 6 / 25);
    expect_that(frm_valid === 1'b0 && trig_fsync === 1'b0, "frm_valid and trig_fsync fall at once with the core reset");
    #(core_period * 24);
    release_core_reset();
    frm_ready_hold = 1'b0;
    wait_reference();
    read_status(status);
    expect_that(status[STATUS_FIFO_EMPTY] === 1'b1, $sformatf("STATUS %h: FIFO not empty after a core reset", status));
    wait_passes(QUIET_PASSES);
    check_test_mode_clock();
    finish_run();
  endtask

  // With test_mode high the clock mux passes clk_core to clk_adc, in phase. The divider keeps
  // counting, so the pass reference holds again once test_mode is low.
  task automatic check_test_mode_clock();
    int wrong;

    quiet_streams('0, 10'h200);
    @(negedge clk_core);
    #(core_period * 11 / 125);
    test_mode = 1'b1;
    wrong = 0;
    for (int i = 0; i < 32; i++) begin
      @(posedge clk_core);
      #(core_period * 11 / 125);
      if (clk_adc !== 1'b1)
        wrong++;
      @(negedge clk_core);
      #(core_period * 11 / 125);
      if (clk_adc !== 1'b0)
        wrong++;
    end
    expect_that(wrong == 0, $sformatf("clk_adc differs from clk_core at %0d of 64 points with test_mode high", wrong));
    test_mode = 1'b0;
    wait_core_cycles(40);
    note("test_mode high for 32 cycles: clk_adc followed clk_core");
  endtask

  // RESET_REG
  // Asserts the register reset a given time after a request rises. The control block drops reg_req
  // with its own reset. The access in the first clk_reg cycle after the release must complete.
  task automatic reg_reset_in_request(input bit write, input logic [7:0] address, input logic [31:0] data,
                                      input real delay_ns, input real hold_ns, output bit acked, output logic [31:0] rdata);
    fork
      reg_transfer(write, address, data, rdata, acked, 400);
      begin
        @(reg_req_raised);
        #(delay_ns);
        rst_reg_n = 1'b0;
        reg_abort = 1'b1;
        reg_req = 1'b0;
        #(1.0);
        expect_that(reg_ack === 1'b0 && reg_rdata === 32'h0, "reg_ack and reg_rdata low at once when the register reset is asserted");
        #(hold_ns);
        reg_abort = 1'b0;
        rst_reg_n = 1'b1;
      end
    join
  endtask

  task automatic run_reset_reg();
    bit          ok;
    bit          acked;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] samples_a;
    logic [31:0] cycles_a;
    int          kept_old;
    int          took_new;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] settings [0:6];
    logic [7:0]  setting_address [0:6];

    load_case_or_workload("reset_reg", ok);
    if (!ok) begin
      finish_run();
      return;
    end
    start_case_streams();
    frame_mode = EXPECT_EXACT;
    trig_mode = EXPECT_EXACT;
    power_up();

    // TAP_CTRL fields without READ or WRITE start nothing, so they serve as a setting that
    // leaves the traffic alone.
    old_word = tap_ctrl_word(FILTER_FFE, 8'h55, 1'b0, 1'b0);
    new_word = tap_ctrl_word(FILTER_DFE, 8'hAA, 1'b0, 1'b0);
    reg_write(ADDR_TAP_CTRL, old_word);
    reg_read(ADDR_TAP_CTRL, value);
    expect_that(value[13:0] === old_word[13:0], $sformatf("TAP_CTRL reads %h after writing %h", value, old_word));
    wait_pass(16);
    latch_counters(samples_a, cycles_a);

    // Register reset in mid-request (reads of ID)
    for (int k = 0; k < 16; k++) begin
      reg_reset_in_request(1'b0, ADDR_ID, 32'h0, 1.3 + 11.0 * k, 61.9 + 7.3 * k, acked, data);
      if (acked)
        expect_that(data === ID_VALUE, $sformatf("read of ID answered before a register reset returned %h", data));
      expect_register(ADDR_ID, ID_VALUE, "first access after a register reset");
    end

    // Register reset in mid-write: the write is carried out whole or not at all
    kept_old = 0;
    took_new = 0;
    for (int k = 0; k < 20; k++) begin
      reg_reset_in_request(1'b1, ADDR_TAP_CTRL, new_word, 0.7 + 9.0 * k, 83.3 + 5.9 * k, acked, data);
      reg_read(ADDR_TAP_CTRL, value);
      if (value[13:0] === old_word[13:0]) begin
        kept_old++;
      end else if (value[13:0] === new_word[13:0]) begin
        took_new++;
        reg_write(ADDR_TAP_CTRL, old_word);
      end else begin
        fail($sformatf("write cut by a register reset left TAP_CTRL at %h, neither %h nor %h", value, old_word, new_word));
        reg_write(ADDR_TAP_CTRL, old_word);
      end
    end
    note($sformatf("register reset in mid-write: %0d writes not carried out, %0d carried out whole", kept_old, took_new));
    expect_that(kept_old > 0 && took_new > 0, "the mid-write sweep did not reach both outcomes");

    // A long register reset in mid-traffic, with the core running on its settings
    wait_passes(20);
    rst_reg_n = 1'b0;
    #(20003.7);
    rst_reg_n = 1'b1;
    reg_read(ADDR_TAP_CTRL, value);
    expect_that(value[13:0] === old_word[13:0], $sformatf("TAP_CTRL %h after register resets, expected %h", value, old_word));
    expect_register(ADDR_SAMPLES, samples_a, "latched SAMPLES kept over register resets");
    expect_register(ADDR_CYCLES, cycles_a, "latched CYCLES kept over register resets");
    reg_read(ADDR_TRIGGERS, value);
    expect_that(value == triggers_since_reset, $sformatf("TRIGGERS %0d after a register reset, %0d pulses seen", value, triggers_since_reset));

    wait_streams_done();
    wait_drain();
    check_all_delivered();
    check_counters(0, 1'b1);

    // Settings survive a register reset. The traffic has ended, so they may now change.
    setting_address = '{ADDR_CTRL, ADDR_EC_STEP, ADDR_ADC_CFG, ADDR_TR_CFG, ADDR_BURST_CFG, ADDR_EQ_CFG, ADDR_FRM_CFG};
    settings = '{32'h5, 32'hB, 32'h05, 32'h000C_0307, 32'h1234, 32'h0034_5678, 32'h23};
    for (int i = 0; i < 7; i++)
      reg_write(setting_address[i], settings[i]);
    rst_reg_n = 1'b0;
    #(311.9);
    rst_reg_n = 1'b1;
    for (int i = 0; i < 7; i++)
      expect_register(setting_address[i], settings[i], "setting after a register reset");

    // Full-width mid-write sweep on BURST_CFG
    kept_old = 0;
    took_new = 0;
    for (int k = 0; k < 12; k++) begin
      reg_reset_in_request(1'b1, ADDR_BURST_CFG, 32'hEDCB, 0.9 + 13.0 * k, 71.1 + 3.7 * k, acked, data);
      reg_read(ADDR_BURST_CFG, value);
      if (value === 32'h1234) begin
        kept_old++;
      end else if (value === 32'hEDCB) begin
        took_new++;
        reg_write(ADDR_BURST_CFG, 32'h1234);
      end else begin
        fail($sformatf("write cut by a register reset left BURST_CFG at %h, neither 1234 nor edcb", value));
        reg_write(ADDR_BURST_CFG, 32'h1234);
      end
    end
    note($sformatf("BURST_CFG mid-write sweep: %0d not carried out, %0d carried out whole", kept_old, took_new));
    expect_that(kept_old > 0 && took_new > 0, "the BURST_CFG mid-write sweep did not reach both outcomes");
    finish_run();
  endtask

  // LATENCY
  // Core resets placed in the case's reset windows, the results exactly as without them. A case
  // without windows gets resets half-way between distant triggers, and its results are matched.
  task automatic run_latency();
    bit          ok;
    int          resets_done;
    real         holds [0:3];
    longint      points [0:3];
    int          planned;
    logic [31:0] value;

    load_case("latency", ok);
    if (!ok) begin
      finish_run();
      return;
    end
    start_case_streams();
    holds = '{core_period * 2113 / 125, core_period * 4579 / 125, core_period * 10133 / 125, core_period * 3331 / 125};

    planned = 0;
    if (window_count > 0) begin
      frame_mode = EXPECT_EXACT;
      trig_mode = EXPECT_EXACT;
      for (int w = 0; w < window_count && planned < 4; w++) begin
        points[planned] = window_point(w, w + 1);
        planned++;
      end
    end else begin
      frame_mode = EXPECT_MATCH;
      trig_mode = EXPECT_MATCH;
      drops_allowed = 1'b0;
      for (int k = 1; k < trig_count && planned < 3; k++) begin
        if (trig_mem[k][31:0] - trig_mem[k-1][31:0] > 1200) begin
          points[planned] = (trig_mem[k][31:0] + trig_mem[k-1][31:0]) / 2;
          planned++;
        end
      end
    end
    power_up();

    resets_done = 0;
    for (int k = 0; k < planned; k++) begin
      core_reset_at_sample(points[k], 3 + 4 * k, holds[k]);
      resets_done++;
    end
    wait_streams_done();
    wait_drain();

    expect_that(resets_done >= 2, $sformatf("only %0d core resets placed between triggers", resets_done));
    expect_that(triggers_since_reset > 0, "no trigger after the last core reset");
    reg_read(ADDR_ALIGN_LOSSES, value);
    note($sformatf("latency: %0d triggers, seen at %0d to %0d cycles against %0d, across %0d core resets; %0d alignment losses since the last",
                   trig_mode == EXPECT_EXACT ? next_trig : triggers_matched, latency_min, latency_max, expected_latency, resets_done, value));
    check_all_delivered();
    check_counters(0, 1'b0);
    finish_run();
  endtask

  // COLLISIONS
  task automatic quiet_streams(input logic [40:0] word, input logic [9:0] adc);
    fwd_source = SOURCE_CONST;
    adc_source = SOURCE_CONST;
    fwd_const = word;
    adc_const = adc;
    frame_mode = EXPECT_NONE;
    trig_mode = EXPECT_NONE;
  endtask

  task automatic fresh_core(input logic [40:0] word, input logic [9:0] adc);
    quiet_streams(word, adc);
    core_reset_pulse(core_period * 1573 / 125);
    wait_reference();
  endtask

  task automatic expect_last_error(input int expected, input string what);
    logic [31:0] value;
    reg_read(ADDR_LAST_ERROR, value);
    expect_that($signed(value) == expected, $sformatf("%s: LAST_ERROR %0d, expected %0d", what, $signed(value), expected));
  endtask

  // Back-pressure. The collisions case holds frm_ready low from the reset until global cycle
  // 16 x (ADC samples) + 8, as the model does. With the workload case instead, frm_ready is
  // released once a frame has been dropped and frames are matched whole.
  task automatic collisions_back_pressure();
    bit          ok;
    logic [31:0] dropped;
    logic [31:0] status;
    bit          own_case;

    load_case_or_workload("collisions", ok);
    if (!ok) begin
      quiet_streams('0, 10'h200);
      power_up();
      return;
    end
    own_case = (case_name == "collisions");
    start_case_streams();
    trig_mode = EXPECT_EXACT;
    if (own_case) begin
      frame_mode = EXPECT_EXACT;
      ready_scheduled = 1'b1;
      ready_from = 16 * adc_count + 8;
    end else begin
      frame_mode = EXPECT_MATCH;
      drops_allowed = 1'b1;
      frm_ready_hold = 1'b1;
    end
    power_up();

    dropped = 0;
    while (dropped == 0 && !streams_done()) begin
      wait_passes(10);
      reg_read(ADDR_FRAMES_DROPPED, dropped);
    end
    expect_that(dropped > 0, "the FIFO never filled while frm_ready was low");
    read_status(status);
    expect_that(status[STATUS_FIFO_EMPTY] === 1'b0, "STATUS.FIFO_EMPTY set while frames wait");
    if (!own_case) begin
      note($sformatf("frm_ready released after %0d frames were dropped", dropped));
      frm_ready_hold = 1'b0;
    end

    wait_streams_done();
    wait_drain();
    ready_scheduled = 1'b0;
    reg_read(ADDR_FRAMES_DROPPED, dropped);
    if (!own_case)
      expect_that(frames_skipped == dropped, $sformatf("%0d expected frames missing, FRAMES_DROPPED %0d", frames_skipped, dropped));
    check_all_delivered();
    check_counters(dropped, own_case);
    note($sformatf("back-pressure: %0d frames delivered, %0d dropped", frames_good_since_reset + frames_bad_since_reset, dropped));
  endtask

  // Right after a core reset a tap request waits for the canceller to be ready in pass 4, which
  // keeps TAP_CTRL.BUSY set for about five passes. The first access is raised during the reset,
  // so it is held and carried out at the release.
  task automatic restart_with_held_write(input logic [7:0] address, input logic [31:0] data);
    quiet_streams('0, 10'h200);
    assert_core_reset();
    fork
      reg_write(address, data);
      begin
        #(core_period * 1573 / 125);
        release_core_reset();
      end
    join
  endtask

  // Three transfers from the release would put the first poll of a write request in pass 5 at
  // 10 ns. A register reset 8 cycles after the release ends the held write's handshake after the
  // core has carried it out (cycle 7) and before its acknowledge can rise (cycle 14 at the earliest).
  task automatic restart_with_carried_write(input logic [7:0] address, input logic [31:0] data);
    quiet_streams('0, 10'h200);
    assert_core_reset();
    fork
      reg_write(address, data);
      begin
        #(core_period * 1573 / 125);
        release_core_reset();
        #(core_period * 8);
        rst_reg_n = 1'b0;
        reg_abort = 1'b1;
        reg_req = 1'b0;
        #(REG_PERIOD_NS);
        reg_abort = 1'b0;
        rst_reg_n = 1'b1;
      end
    join
  endtask

  task automatic collisions_tap_busy();
    logic [31:0] value;
    logic [15:0] tap;
    logic [31:0] read_word;

    read_word = tap_ctrl_word(FILTER_EC, 5, 1'b0, 1'b1);

    // BUSY is seen while a read waits
    restart_with_held_write(ADDR_TAP_CTRL, read_word);
    reg_read(ADDR_TAP_CTRL, value);
    if (ref_valid && pass_of(ack_seen_cycle) <= 4) begin
      expect_that(value[TAP_CTRL_BUSY] === 1'b1, $sformatf("TAP_CTRL %h: BUSY not set while a read waits for the canceller", value));
      expect_that(value[13:0] === read_word[13:0], $sformatf("TAP_CTRL %h while a read of tap 5 waits, expected fields %h", value, read_word));
    end else begin
      fail($sformatf("precondition: TAP_CTRL read answered in pass %0d, after the request was served", pass_of(ack_seen_cycle)));
    end
    tap_wait_idle("read of canceller tap 5 after reset");
    reg_read(ADDR_TAP_DATA, value);
    expect_that(value === 32'h0, $sformatf("canceller tap 5 after reset reads %h, expected zero", value));
    wait_reference();

    // A TAP_CTRL write while BUSY is ignored and the running request completes. Had the FFE read
    // been carried out, TAP_DATA would hold f_2 (16384) in place of the zero of canceller tap 5.
    restart_with_held_write(ADDR_TAP_CTRL, read_word);
    reg_write(ADDR_TAP_CTRL, tap_ctrl_word(FILTER_FFE, 2, 1'b0, 1'b1));
    expect_that(ref_valid && pass_of(ack_seen_cycle) <= 4,
                $sformatf("precondition: the second TAP_CTRL write was answered in pass %0d, while the first waited for pass 4",
                          pass_of(ack_seen_cycle)));
    tap_wait_idle("read of canceller tap 5 after reset");
    reg_read(ADDR_TAP_CTRL, value);
    expect_that(value[13:0] === read_word[13:0], $sformatf("TAP_CTRL %h after a write while BUSY, expected the fields %h of the request for tap 5", value, read_word));
    reg_read(ADDR_TAP_DATA, value);
    expect_that(value === 32'h0, $sformatf("TAP_DATA %h after a TAP_CTRL write while BUSY, expected canceller tap 5 (zero)", value));
    tap_read(FILTER_FFE, 2, tap);
    expect_that(tap === 16'h4000, $sformatf("FFE tap 2 reads %h after reset, expected 4000", tap));
  endtask

  // Tap requests made right after a core reset wait for the ready flag of pass 4. The core
  // carries out a register access two or three clk_core edges after reg_req rises, so a poll
  // raised at least 4 cycles before pass 5 must see TAP_CTRL.BUSY, and one raised in pass 5 or
  // later must not.
  task automatic poll_busy_across_ready(input string what);
    logic [31:0] value;
    int          polls;
    int          early;
    longint      busy_pass;
    longint      clear_pass;

    polls = 0;
    early = 0;
    busy_pass = -1;
    clear_pass = -1;
    do begin
      reg_read(ADDR_TAP_CTRL, value);
      polls++;
      if (value[TAP_CTRL_BUSY] === 1'b1)
        busy_pass = pass_of(req_rise_cycle);
      else if (clear_pass < 0)
        clear_pass = pass_of(req_rise_cycle);
      if (!ref_valid || pass_of(req_rise_cycle + 4) < 5) begin
        early++;
        expect_that(value[TAP_CTRL_BUSY] === 1'b1,
                    $sformatf("%s: TAP_CTRL %h read in pass %0d, BUSY clear before the canceller is ready", what, value, pass_of(req_rise_cycle)));
      end else if (pass_of(req_rise_cycle) >= 5) begin
        expect_that(value[TAP_CTRL_BUSY] === 1'b0,
                    $sformatf("%s: TAP_CTRL %h read in pass %0d, BUSY still set after pass 4", what, value, pass_of(req_rise_cycle)));
      end
    end while ((value[TAP_CTRL_BUSY] === 1'b1 || pass_of(req_rise_cycle) < 5) && polls < 40);
    note($sformatf("%s: %0d polls of TAP_CTRL, %0d before pass 5, BUSY last seen in pass %0d, clear first in pass %0d",
                   what, polls, early, busy_pass, clear_pass));
    expect_that(early > 0, $sformatf("precondition: no poll of TAP_CTRL before pass 5 (%s)", what));
  endtask

  // The bank keeps a written tap over a core reset until the zeroing passes, so a read served
  // too early would return the old value, and a write served too early would be zeroed.
  task automatic collisions_tap_after_reset();
    logic [15:0] tap;
    logic [31:0] value;

    restart_with_carried_write(ADDR_TAP_DATA, 32'h1234);
    reg_write(ADDR_TAP_CTRL, tap_ctrl_word(FILTER_EC, 77, 1'b1, 1'b0));
    poll_busy_across_ready("write of canceller tap 77");
    tap_read(FILTER_EC, 77, tap);
    expect_that(tap === 16'h1234, $sformatf("canceller tap 77 written right after a core reset reads %h, expected 1234", tap));

    restart_with_held_write(ADDR_TAP_CTRL, tap_ctrl_word(FILTER_EC, 77, 1'b0, 1'b1));
    poll_busy_across_ready("read of canceller tap 77");
    reg_read(ADDR_TAP_DATA, value);
    expect_that(value === 32'h0, $sformatf("canceller tap 77 read right after a core reset returns %h, expected zero from the zeroed bank", value));
    note("canceller tap requests raised right after a core reset were served in pass 4");
  endtask

  task automatic collisions_register_map();
    logic [7:0]  rw_address [0:6];
    logic [31:0] rw_default [0:6];
    logic [31:0] rw_mask [0:6];
    logic [31:0] value;
    logic [31:0] pattern;
    int          unmapped_wrong;
    logic [7:0]  address;

    rw_address = '{ADDR_CTRL, ADDR_EC_STEP, ADDR_ADC_CFG, ADDR_TR_CFG, ADDR_BURST_CFG, ADDR_EQ_CFG, ADDR_FRM_CFG};
    rw_default = '{CTRL_DEFAULT, EC_STEP_DEFAULT, ADC_CFG_DEFAULT, TR_CFG_DEFAULT, BURST_CFG_DEFAULT, EQ_CFG_DEFAULT, FRM_CFG_DEFAULT};
    rw_mask = '{CTRL_MASK, EC_STEP_MASK, ADC_CFG_MASK, TR_CFG_MASK, BURST_CFG_MASK, EQ_CFG_MASK, FRM_CFG_MASK};

    fresh_core('0, 10'h200);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    for (int i = 0; i < 7; i++)
      expect_register(rw_address[i], rw_default[i], "default after a core reset");
    reg_read(ADDR_TAP_CTRL, value);
    expect_that(value === 32'h0, $sformatf("TAP_CTRL %h after a core reset, expected zero", value));

    // Read-write registers keep their fields and read zero elsewhere
    for (int i = 0; i < 7; i++) begin
      pattern = 32'hFFFF_FFFF;
      reg_write(rw_address[i], pattern);
      expect_register(rw_address[i], pattern & rw_mask[i], "all ones written");
      pattern = 32'hA5A5_5A5A;
      reg_write(rw_address[i], pattern);
      expect_register(rw_address[i], pattern & rw_mask[i], "pattern written");
      reg_write(rw_address[i], rw_default[i]);
    end

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'hDEAD_BEEF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    for (int a = ADDR_FRAMES_GOOD; a <= ADDR_TRIGGERS; a++) begin
      reg_write(a[7:0], 32'hDEAD_BEEF);
      expect_register(a[7:0], 32'h0, "event counter of a quiet line after a write");
    end
    reg_write(ADDR_SAMPLES, 32'hDEAD_BEEF);
    reg_read(ADDR_SAMPLES, value);
    expect_that(value !== 32'hDEAD_BEEF, "SAMPLES took a written value");

    // Unmapped addresses read zero and ignore writes, including aliases of mapped ones
    for (int i = 0; i < 7; i++) begin
      address = rw_address[i] | 8'h80;
      reg_write(address, 32'h0000_0000);
      reg_write(rw_address[i] | 8'h20, 32'h0000_0000);
    end
    reg_write(8'hFF, 32'hFFFF_FFFF);
    reg_write(ADDR_FIRST_UNMAPPED, 32'hFFFF_FFFF);
    for (int i = 0; i < 7; i++)
      expect_register(rw_address[i], rw_default[i], "mapped register after writes to unmapped addresses");
    unmapped_wrong = 0;
    for (int a = ADDR_FIRST_UNMAPPED; a <= 8'hFF; a++) begin
      reg_read(a[7:0], value);
      checks_run++;
      if (value !== 32'h0) begin
        unmapped_wrong++;
        fail($sformatf("unmapped address %02h reads %h", a, value));
      end
    end
    note($sformatf("%0d unmapped addresses read, %0d not zero", 256 - ADDR_FIRST_UNMAPPED, unmapped_wrong));
  endtask

  task automatic collisions_latch();
    logic [31:0] samples_a;
    logic [31:0] cycles_a;
    logic [31:0] samples_b;
    logic [31:0] cycles_b;
    logic [31:0] value;

    wait_pass(10);
    latch_counters(samples_a, cycles_a);
    wait_passes(30);
    expect_register(ADDR_SAMPLES, samples_a, "latched SAMPLES while counting");
    expect_register(ADDR_CYCLES, cycles_a, "latched CYCLES while counting");

    // Two latch commands in a row
    reg_write(ADDR_LATCH, 32'h1);
    latch_counters(samples_b, cycles_b);
    expect_that(samples_b > samples_a, "SAMPLES grew between latches");
    expect_that(cycles_b - cycles_a == 16 * (samples_b - samples_a),
                $sformatf("latches differ by %0d cycles and %0d samples", cycles_b - cycles_a, samples_b - samples_a));
    reg_read(ADDR_LATCH, value);
    note($sformatf("LATCH reads %h", value));
  endtask

  // Canceller saturation and tap access while adapting. The ADC is held at code 0 with the
  // offset removal off, so a(p) = -2048. With all-ones forward words x = +127, and every tap
  // steps down by one a pass (MU = 15, negative error). With all-zero words x = -128 and every
  // tap steps up. The error stays negative for about 170 passes.
  task automatic collisions_canceller(input bit upward);
    logic [40:0] word;
    logic [15:0] tap;
    longint      enable_low;
    longint      enable_high;
    longint      write_low;
    longint      write_high;
    longint      steps_low;
    longint      steps_high;
    int          step;
    int          rail;
    int          start;
    logic [31:0] value;
    string       direction;

    word = upward ? {1'b1, 40'h0} : {1'b1, {40{1'b1}}};
    step = upward ? 1 : -1;
    rail = upward ? 32767 : -32768;
    start = upward ? 32766 : -32767;

    fresh_core({1'b1, {40{1'b1}}}, 10'h000);
    reg_write(ADDR_CTRL, CTRL_DEFAULT & ~(32'h1 << CTRL_EC_ADAPT));
    reg_write(ADDR_ADC_CFG, ADC_CFG_DEFAULT & ~32'h10);
    reg_write(ADDR_EC_STEP, 32'hF);
    wait_pass(10);
    expect_last_error(-2048, "taps zero, ADC code 0, offset removal off");

    // Reference saturation, seen through a single tap of 1.0 (4096)
    if (!upward) begin
      tap_write(FILTER_EC, 0, 16'd4096);
      wait_passes(4);
      expect_last_error(-2048 - 127, "all-ones forward words (x saturates at +127)");
      fwd_const = {1'b1, 40'h0};
      wait_passes(6);
      expect_last_error(-2048 + 128, "all-zero forward words (x saturates at -128)");
      fwd_const = '0;
      wait_passes(6);
      expect_last_error(-2048, "no forward data (x = 0)");
      tap_write(FILTER_EC, 0, 16'd0);
    end

    // Fill the whole history with one reference value
    fwd_const = word;
    wait_passes(200);

    tap_write(FILTER_EC, 0, start[15:0]);
    tap_read(FILTER_EC, 0, tap);
    expect_that($signed(tap) == start, $sformatf("tap 0 written %0d reads %0d with adaptation off", start, $signed(tap)));
    tap_write(FILTER_EC, 100, 16'd1000);
    tap_read(FILTER_EC, 100, tap);
    expect_that($signed(tap) == 1000, $sformatf("tap 100 written 1000 reads %0d with adaptation off", $signed(tap)));

    reg_write(ADDR_CTRL, CTRL_DEFAULT);
    enable_low = pass_of(req_rise_cycle);
    enable_high = pass_of(ack_seen_cycle) + 1;
    wait_passes(3);

    tap_read(FILTER_EC, 0, tap);
    expect_that($signed(tap) == rail, $sformatf("tap 0 from %0d: reads %0d, expected to saturate at %0d", start, $signed(tap), rail));

    tap_read(FILTER_EC, 100, tap);
    steps_low = tap_pass_low - enable_high;
    steps_high = tap_pass_high - enable_low;
    expect_that(step * ($signed(tap) - 1000) >= steps_low && step * ($signed(tap) - 1000) <= steps_high,
                $sformatf("tap 100 from 1000 reads %0d after %0d to %0d updates of %0d", $signed(tap), steps_low, steps_high, step));

    tap_read(FILTER_EC, 37, tap);
    steps_low = tap_pass_low - enable_high;
    steps_high = tap_pass_high - enable_low;
    expect_that(step * $signed(tap) >= steps_low && step * $signed(tap) <= steps_high,
                $sformatf("tap 37 from 0 reads %0d after %0d to %0d updates of %0d", $signed(tap), steps_low, steps_high, step));

    // Write while adapting: the written value replaces the update, later passes adapt from it
    tap_write(FILTER_EC, 60, 16'd500);
    write_low = tap_pass_low;
    write_high = tap_pass_high;
    tap_read(FILTER_EC, 60, tap);
    steps_low = tap_pass_low - write_high - 1;
    steps_high = tap_pass_high - write_low - 1;
    if (steps_low < 0)
      steps_low = 0;
    expect_that(step * ($signed(tap) - 500) >= steps_low && step * ($signed(tap) - 500) <= steps_high,
                $sformatf("tap 60 written 500 while adapting reads %0d, expected %0d to %0d updates of %0d from 500",
                          $signed(tap), steps_low, steps_high, step));

    tap_read(FILTER_EC, 0, tap);
    expect_that($signed(tap) == rail, $sformatf("tap 0 left its rail: %0d", $signed(tap)));
    reg_read(ADDR_LAST_ERROR, value);
    expect_that($signed(value) < 0, $sformatf("error %0d turned positive before the checks ended", $signed(value)));
    direction = upward ? "upward" : "downward";
    note($sformatf("canceller %s: tap 0 held at %0d, tap 60 written 500 while adapting and moved with the others, error now %0d",
                   direction, rail, $signed(value)));
    reg_write(ADDR_CTRL, CTRL_DEFAULT & ~(32'h1 << CTRL_EC_ADAPT));
  endtask

  // Equalizer saturation. The canceller is idle (no forward data) and the ADC is held at code 0x300
  // with the offset removal off, so every interpolant is +1024 and the burst detector stays on.
  //   0: REF 32767, FFE step 0: every FFE tap climbs to +32767
  //   1: as 0 with f_2 written -16384: decisions are -1 and every FFE tap falls to -32768
  //   2: REF 32767, slow steps, b_1 = -32767 and b_2 = +32767: b_1 falls to -32768 and stays
  //   3: REF 0, DFE step 8, b_1 = +32767 and b_2 = -32767: b_1 would climb past +32767
  task automatic collisions_equalizer(input int scenario);
    logic [31:0] settings;
    logic [31:0] status;
    logic [15:0] tap;

    case (scenario)
      0, 1:    settings = 32'h00F0_7FFF;
      2:       settings = 32'h00FF_7FFF;
      default: settings = 32'h008F_0000;
    endcase

    fresh_core('0, 10'h300);
    reg_write(ADDR_ADC_CFG, ADC_CFG_DEFAULT & ~32'h10);
    reg_write(ADDR_CTRL, CTRL_DEFAULT & ~((32'h1 << CTRL_EC_ADAPT) | (32'h1 << CTRL_EQ_ADAPT)));
    reg_write(ADDR_EQ_CFG, settings);
    wait_pass(60);
    expect_last_error(1024, "ADC code 0x300 with no echo");
    read_status(status);
    expect_that(status[STATUS_BURST] === 1'b1, $sformatf("STATUS %h: no burst on a constant +1024 input", status));

    case (scenario)
      1: tap_write(FILTER_FFE, 2, -16'sd16384);
      2: begin
        tap_write(FILTER_DFE, 0, -16'sd32767);
        tap_write(FILTER_DFE, 1, 16'sd32767);
      end
      3: begin
        tap_write(FILTER_DFE, 1, -16'sd32767);
        tap_write(FILTER_DFE, 0, 16'sd32767);
      end
      default: ;
    endcase
    wait_passes(4);
    reg_write(ADDR_CTRL, CTRL_DEFAULT & ~(32'h1 << CTRL_EC_ADAPT));
    wait_passes(16);

    case (scenario)
      0, 1: begin
        for (int i = 0; i < FFE_TAPS; i++) begin
          tap_read(FILTER_FFE, i, tap);
          expect_that($signed(tap) == (scenario == 0 ? 32767 : -32768),
                      $sformatf("FFE tap %0d reads %0d, expected to saturate at %0d", i, $signed(tap), scenario == 0 ? 32767 : -32768));
        end
      end
      2: begin
        tap_read(FILTER_DFE, 0, tap);
        expect_that($signed(tap) == -32768, $sformatf("DFE b_1 from -32767 reads %0d, expected -32768", $signed(tap)));
        tap_read(FILTER_DFE, 2, tap);
        expect_that($signed(tap) < 0, $sformatf("DFE b_3 reads %0d, expected to fall from zero", $signed(tap)));
      end
      default: begin
        tap_read(FILTER_DFE, 0, tap);
        expect_that($signed(tap) == 32767, $sformatf("DFE b_1 from +32767 reads %0d, expected +32767", $signed(tap)));
        tap_read(FILTER_DFE, 2, tap);
        expect_that($signed(tap) > 0, $sformatf("DFE b_3 reads %0d, expected to climb from zero", $signed(tap)));
      end
    endcase
    note_equalizer_taps(scenario);
  endtask

  task automatic note_equalizer_taps(input int scenario);
    logic [15:0] tap;
    string       text;
    text = "";
    for (int i = 0; i < FFE_TAPS; i++) begin
      tap_read(FILTER_FFE, i, tap);
      text = {text, $sformatf(" %0d", $signed(tap))};
    end
    text = {text, " |"};
    for (int i = 0; i < DFE_TAPS; i++) begin
      tap_read(FILTER_DFE, i, tap);
      text = {text, $sformatf(" %0d", $signed(tap))};
    end
    note($sformatf("equalizer scenario %0d, FFE | DFE:%s", scenario, text));
  endtask

  task automatic run_collisions();
    collisions_back_pressure();
    watchdog_deadline = $realtime + 3.0e6;
    collisions_tap_busy();
    collisions_tap_after_reset();
    collisions_register_map();
    collisions_latch();
    collisions_canceller(1'b0);
    collisions_canceller(1'b1);
    for (int scenario = 0; scenario < 4; scenario++)
      collisions_equalizer(scenario);
    finish_run();
  endtask

  // FAR END
  // The far end sends on its own bit clock in continuous time, so a core reset moves clk_adc
  // against it. The ADC is ideal: the code taken at a clk_adc edge is the line at that edge.
  // Bits are queued ahead of time in a ring of slots, and a slot never queued is silence.
  localparam int  FAR_RING       = 1 << 16;
  localparam real FAR_AMPLITUDE  = 128.0;     // ADC codes
  localparam real FAR_OFFSET     = 12.0;      // ADC codes
  localparam real FAR_NOISE      = 2.0;       // ADC codes rms
  localparam int  FAR_LEAD       = 24;        // slots between the present and the first one queued
  localparam int  TRIGGER_WINDOW = 640;       // cycles within which a pulse must follow its K28.1
  localparam int  GROUP_PASSES   = 20;        // one code group is 10 bits of two samples
  localparam int  ROW_MAX        = 256;

  real         far_nominal_bit_ns = core_period * 32;   // 2.5 Mb/s at 12.5 ns
  real         far_fill_step_ns   = core_period * 80;   // the idle filler's step
  real         far_bit_ns;
  real         far_ppm;
  real         far_anchor_ns;      // centre of slot far_anchor_slot
  longint      far_anchor_slot;
  longint      far_end_slot;       // first slot not yet queued
  int          far_rd;
  bit          far_idle;           // K28.5 are queued while this is set
  longint      far_tag [FAR_RING];
  byte         far_level [FAR_RING];
  int unsigned far_noise_state;

  // Each K28.1 queued, with the middle of its last bit and the table row it counts in
  real    far_last_trigger_ns;
  real    sent_trigger_ns [$];
  int     sent_trigger_row [$];

  int     row_count;
  int     row;
  string  row_label [ROW_MAX];
  int     row_triggers [ROW_MAX];
  real    row_sum [ROW_MAX];
  real    row_low [ROW_MAX];
  real    row_high [ROW_MAX];
  int     row_count_low [ROW_MAX];
  int     row_count_high [ROW_MAX];
  int     row_edge_low [ROW_MAX];
  int     row_edge_high [ROW_MAX];
  bit     row_bounded [ROW_MAX];    // every trigger held to the latency bounds
  real    row_ppm [ROW_MAX];
  bit     row_ruled [ROW_MAX];      // every count held to the reference-instant rule
  int     row_accept_low [ROW_MAX];
  int     row_accept_high [ROW_MAX];
  real    row_error_low [ROW_MAX];  // e = t_s - t_b - REF_LOCK that the counts allow
  real    row_error_high [ROW_MAX];
  bit     ruled_table;
  int     zero_ppm_seen [int];      // ruled triggers at 0 ppm seen at each whole count
  int     latency_seen [int];       // triggers seen at each whole count

  // Latency of each trigger of the present row, for the tracking figures
  real    fit_time [$];
  real    fit_latency [$];

  // Continuous latency over every trigger of the run
  int     line_triggers;
  real    line_low;
  real    line_high;

  function automatic real far_centre(input longint slot);
    return far_anchor_ns + real'(slot - far_anchor_slot) * far_bit_ns;
  endfunction

  function automatic longint far_slot_at(input real t);
    return far_anchor_slot + longint'($floor((t - far_anchor_ns) / far_bit_ns + 0.5));
  endfunction

  function automatic void far_reset(input real first_centre_ns);
    far_bit_ns = far_nominal_bit_ns;
    far_ppm = 0.0;
    far_anchor_ns = first_centre_ns;
    far_anchor_slot = 0;
    far_end_slot = 0;
    far_rd = -1;
    far_idle = 1'b0;
    far_noise_state = 32'h2545_F491;
    for (int i = 0; i < FAR_RING; i++)
      far_tag[i] = -1;
    sent_trigger_ns.delete();
    sent_trigger_row.delete();
    row_count = 0;
    row = -1;
    line_triggers = 0;
  endfunction

  // A new offset takes effect at the first slot not yet queued, so the bits already sent keep their times.
  function automatic void far_set_ppm(input real ppm);
    far_anchor_ns = far_centre(far_end_slot);
    far_anchor_slot = far_end_slot;
    far_bit_ns = far_nominal_bit_ns / (1.0 + ppm * 1.0e-6);
    far_ppm = ppm;
    if (far_front_end)
      build_pulse_table();
  endfunction

  function automatic int far_level_at(input longint slot);
    if (slot < 0 || far_tag[slot % FAR_RING] != slot)
      return 0;
    return far_level[slot % FAR_RING];
  endfunction

  function automatic real far_gauss();
    real u1;
    real u2;
    far_noise_state ^= far_noise_state << 13;
    far_noise_state ^= far_noise_state >> 17;
    far_noise_state ^= far_noise_state << 5;
    u1 = (real'(far_noise_state) + 1.0) / 4294967296.0;
    far_noise_state ^= far_noise_state << 13;
    far_noise_state ^= far_noise_state >> 17;
    far_noise_state ^= far_noise_state << 5;
    u2 = real'(far_noise_state) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  // FRONT END
  // Bessel low-pass ahead of the ADC, delay-normalized, so that its group delay at DC is 1 / w0.
  // Its state equations take time in units of 1 / w0, with the coefficients a_k of the Bessel
  // polynomial: x_i' = x_(i+1), x_(n-1)' = u - sum(a_k x_k), and y = a_0 x_0.
  localparam int  FRONT_END_ORDER   = 6;
  localparam real FRONT_STOP_DB     = 20.5;     // least attenuation at front_stop_mhz
  localparam int  PULSE_STEPS       = 512;      // table points per bit
  localparam real PULSE_FROM        = -2.0;     // bits from the centre, ahead of the precursor's edge
  localparam int  PULSE_BITS        = 12;       // 10 bits after the centre the response is below 1e-8
  localparam int  HOLD_STEPS        = 64;       // integration steps per sample period

  typedef struct { real x [FRONT_END_ORDER]; } front_state_t;

  // The band limit follows the sample rate, so every figure of the filter and its checks
  // scales with the core period.
  real front_corner_mhz        = 1000.0 / (core_period * 80);   // -3 dB point, 1 MHz at 12.5 ns
  real front_band_mhz          = 1000.0 / (core_period * 64);   // a quarter of the sample rate
  real front_stop_mhz          = 1000.0 / (core_period * 32);   // half the sample rate
  real front_delay_dc_ns       = core_period * 1721 / 50;       // group delay at DC, 34.42 cycles
  real front_delay_margin_ns   = core_period * 2 / 25;
  real front_spread_ns         = core_period * 6 / 25;          // largest change of group delay up to front_band_mhz
  real front_crossing_margin_ns = core_period * 4 / 5;          // step's 50% point against the group delay
  real front_centroid_margin_ns = core_period / 25;
  real front_check_step_ns     = core_period / 50;              // integration step of the checks

  bit           far_front_end;      // the far end's line passes the front end
  real          bessel [0:FRONT_END_ORDER];
  real          front_w0;           // rad/ns
  real          pulse_table [0:PULSE_STEPS*PULSE_BITS];
  real          sample_ns;
  front_state_t half_zero [FRONT_END_ORDER];   // half a sample period from each unit state, input at zero
  front_state_t half_one;           // half a sample period from rest, input at one
  front_state_t noise_state;
  real          noise_time;         // instant of the last sample through the front end
  real          noise_last;         // its noise value, held until half a sample after it

  function automatic front_state_t front_rest();
    front_state_t s;
    for (int i = 0; i < FRONT_END_ORDER; i++)
      s.x[i] = 0.0;
    return s;
  endfunction

  function automatic front_state_t front_slope(input front_state_t s, input real u);
    front_state_t d;
    for (int i = 0; i < FRONT_END_ORDER - 1; i++)
      d.x[i] = s.x[i + 1];
    d.x[FRONT_END_ORDER - 1] = u;
    for (int k = 0; k < FRONT_END_ORDER; k++)
      d.x[FRONT_END_ORDER - 1] -= bessel[k] * s.x[k];
    return d;
  endfunction

  function automatic front_state_t front_add(input front_state_t s, input front_state_t d, input real h);
    front_state_t r;
    for (int i = 0; i < FRONT_END_ORDER; i++)
      r.x[i] = s.x[i] + h * d.x[i];
    return r;
  endfunction

  // Runge-Kutta step of h / w0 with the input at the start, middle and end of the step
  function automatic front_state_t front_step(input front_state_t s, input real u_start, input real u_middle,
                                              input real u_end, input real h);
    front_state_t k1;
    front_state_t k2;
    front_state_t k3;
    front_state_t k4;
    front_state_t r;
    k1 = front_slope(s, u_start);
    k2 = front_slope(front_add(s, k1, h / 2.0), u_middle);
    k3 = front_slope(front_add(s, k2, h / 2.0), u_middle);
    k4 = front_slope(front_add(s, k3, h), u_end);
    for (int i = 0; i < FRONT_END_ORDER; i++)
      r.x[i] = s.x[i] + h / 6.0 * (k1.x[i] + 2.0 * k2.x[i] + 2.0 * k3.x[i] + k4.x[i]);
    return r;
  endfunction

  function automatic real front_output(input front_state_t s);
    return bessel[0] * s.x[0];
  endfunction

  function automatic front_state_t front_hold(input front_state_t s, input real u, input real span_ns);
    int  steps;
    real h;
    steps = int'($ceil(span_ns / sample_ns * HOLD_STEPS));
    if (steps < 1)
      steps = 1;
    h = front_w0 * span_ns / steps;
    for (int i = 0; i < steps; i++)
      s = front_step(s, u, u, u, h);
    return s;
  endfunction

  function automatic front_state_t front_half(input front_state_t s, input real u);
    front_state_t r;
    for (int i = 0; i < FRONT_END_ORDER; i++) begin
      r.x[i] = u * half_one.x[i];
      for (int j = 0; j < FRONT_END_ORDER; j++)
        r.x[i] += s.x[j] * half_zero[j].x[i];
    end
    return r;
  endfunction

  // Denominator at s = jx, normalized frequency x, and its derivative in x
  function automatic void bessel_at(input real x, output real re, output real im, output real re_slope, output real im_slope);
    re = 0.0;
    im = 0.0;
    re_slope = 0.0;
    im_slope = 0.0;
    for (int k = 0; k <= FRONT_END_ORDER; k++) begin
      case (k % 4)
        0: re += bessel[k] * x ** k;
        1: im += bessel[k] * x ** k;
        2: re -= bessel[k] * x ** k;
        default: im -= bessel[k] * x ** k;
      endcase
      if (k > 0) begin
        case (k % 4)
          0: re_slope += k * bessel[k] * x ** (k - 1);
          1: im_slope += k * bessel[k] * x ** (k - 1);
          2: re_slope -= k * bessel[k] * x ** (k - 1);
          default: im_slope -= k * bessel[k] * x ** (k - 1);
        endcase
      end
    end
  endfunction

  function automatic real bessel_gain(input real x);
    real re;
    real im;
    real re_slope;
    real im_slope;
    bessel_at(x, re, im, re_slope, im_slope);
    return bessel[0] / $sqrt(re * re + im * im);
  endfunction

  // Group delay of the transfer function at f_mhz, from the phase of its denominator
  function automatic real front_delay_ns(input real f_mhz);
    real re;
    real im;
    real re_slope;
    real im_slope;
    bessel_at(2.0 * PI * f_mhz * 1.0e-3 / front_w0, re, im, re_slope, im_slope);
    return (re * im_slope - im * re_slope) / (re * re + im * im) / front_w0;
  endfunction

  // Response to one bit's pulse, from PULSE_FROM bits, at the far end's present bit rate
  function automatic void build_pulse_table();
    front_state_t s;
    real          h;
    real          t;
    s = front_rest();
    h = front_w0 * far_bit_ns / PULSE_STEPS;
    for (int i = 0; i <= PULSE_STEPS * PULSE_BITS; i++) begin
      pulse_table[i] = front_output(s);
      t = PULSE_FROM + real'(i) / PULSE_STEPS;
      s = front_step(s, line_pulse(t), line_pulse(t + 0.5 / PULSE_STEPS), line_pulse(t + 1.0 / PULSE_STEPS), h);
    end
  endfunction

  // Bessel polynomial, and w0 from the -3 dB point of the normalized filter found by bisection
  function automatic void build_front_end();
    front_state_t unit;
    real          low;
    real          high;
    real          middle;
    real          factorial [0:2*FRONT_END_ORDER];

    factorial[0] = 1.0;
    for (int i = 1; i <= 2 * FRONT_END_ORDER; i++)
      factorial[i] = factorial[i - 1] * i;
    for (int k = 0; k <= FRONT_END_ORDER; k++)
      bessel[k] = factorial[2 * FRONT_END_ORDER - k] / (2.0 ** (FRONT_END_ORDER - k) * factorial[k] * factorial[FRONT_END_ORDER - k]);
    low = 0.01;
    high = 10.0;
    for (int i = 0; i < 60; i++) begin
      middle = (low + high) / 2.0;
      if (bessel_gain(middle) > $sqrt(0.5))
        low = middle;
      else
        high = middle;
    end
    front_w0 = 2.0 * PI * front_corner_mhz * 1.0e-3 / low;

    sample_ns = 16.0 * core_period;
    for (int j = 0; j < FRONT_END_ORDER; j++) begin
      unit = front_rest();
      unit.x[j] = 1.0;
      half_zero[j] = front_hold(unit, 0.0, sample_ns / 2.0);
    end
    half_one = front_hold(front_rest(), 1.0, sample_ns / 2.0);
    noise_state = front_rest();
    noise_time = -1.0;
    noise_last = 0.0;
    build_pulse_table();
  endfunction

  // Each noise value is held from half a sample before its own sample to half a sample after.
  // While clk_adc stops in a core reset, the last value is held until the next one begins.
  function automatic real front_end_noise(input real t, input real value);
    real span;
    span = t - noise_time;
    if (noise_time >= 0.0) begin
      if (span > sample_ns - 1.0e-3 && span < sample_ns + 1.0e-3)
        noise_state = front_half(noise_state, noise_last);
      else if (span > sample_ns / 2.0)
        noise_state = front_hold(noise_state, noise_last, span - sample_ns / 2.0);
    end
    noise_state = front_half(noise_state, value);
    noise_time = t;
    noise_last = value;
    return front_output(noise_state);
  endfunction

  function automatic real front_end_line(input real t);
    longint nearest;
    real    line;
    real    position;
    int     index;
    int     level;

    nearest = far_slot_at(t);
    line = 0.0;
    for (longint slot = nearest + int'(PULSE_FROM) - PULSE_BITS; slot <= nearest - int'(PULSE_FROM); slot++) begin
      level = far_level_at(slot);
      if (level != 0) begin
        position = ((t - far_centre(slot)) / far_bit_ns - PULSE_FROM) * PULSE_STEPS;
        index = int'($floor(position));
        if (index >= 0 && index < PULSE_STEPS * PULSE_BITS)
          line += real'(level) * (pulse_table[index] + (position - index) * (pulse_table[index + 1] - pulse_table[index]));
      end
    end
    return line;
  endfunction

  // Gain of a sine through the filter as integrated, from whole periods after 8000 steps
  function automatic real front_sine_db(input real f_mhz);
    front_state_t s;
    real          h_ns;
    real          t;
    real          in_phase;
    real          quadrature;
    int           settle;
    int           steps;

    h_ns = front_check_step_ns;
    settle = 8000;
    steps = int'($floor(10.0 / (f_mhz * 1.0e-3) / h_ns + 0.5));
    s = front_rest();
    in_phase = 0.0;
    quadrature = 0.0;
    for (int i = 0; i < settle + steps; i++) begin
      t = h_ns * i;
      s = front_step(s, $sin(2.0 * PI * f_mhz * 1.0e-3 * t), $sin(2.0 * PI * f_mhz * 1.0e-3 * (t + h_ns / 2.0)),
                     $sin(2.0 * PI * f_mhz * 1.0e-3 * (t + h_ns)), front_w0 * h_ns);
      if (i >= settle) begin
        in_phase += front_output(s) * $sin(2.0 * PI * f_mhz * 1.0e-3 * (t + h_ns));
        quadrature += front_output(s) * $cos(2.0 * PI * f_mhz * 1.0e-3 * (t + h_ns));
      end
    end
    return 20.0 * $log10(2.0 / steps * $sqrt(in_phase * in_phase + quadrature * quadrature));
  endfunction

  // The filter as integrated: DC gain and 50% point of the step, a sine at the -3 dB point and
  // at half the sample rate, and the pulse's area and centroid against the line's. The group
  // delay comes from the transfer function itself.
  function automatic void check_front_end();
    front_state_t s;
    real h_ns;
    real y;
    real y_last;
    real half_ns;
    real corner_db;
    real stop_db;
    real stop_expected;
    real spread;
    real change;
    real area_line;
    real area_pulse;
    real centre_line;
    real centre_pulse;
    real t;
    real shift_ns;
    real noise_gain;

    h_ns = front_check_step_ns;
    s = front_rest();
    y_last = 0.0;
    half_ns = -1.0;
    for (int i = 1; i <= 16000; i++) begin
      s = front_step(s, 1.0, 1.0, 1.0, front_w0 * h_ns);
      y = front_output(s);
      if (half_ns < 0.0 && y >= 0.5)
        half_ns = h_ns * (i - 1 + (0.5 - y_last) / (y - y_last));
      y_last = y;
    end
    expect_that(y > 0.999 && y < 1.001, $sformatf("front end: step settles at %0.5f, expected a DC gain of 1", y));
    expect_that(half_ns > front_delay_ns(0.0) - front_crossing_margin_ns && half_ns < front_delay_ns(0.0) + front_crossing_margin_ns,
                $sformatf("front end: step crosses 50%% at %0.1f ns, expected within %0.0f ns of the group delay, %0.1f ns",
                          half_ns, front_crossing_margin_ns, front_delay_ns(0.0)));

    corner_db = front_sine_db(front_corner_mhz);
    expect_that(corner_db > -3.11 && corner_db < -2.91,
                $sformatf("front end: %0.2f dB at %0.2f MHz, expected -3.0", corner_db, front_corner_mhz));
    stop_db = -front_sine_db(front_stop_mhz);
    stop_expected = -20.0 * $log10(bessel_gain(2.0 * PI * (front_stop_mhz / 1000.0) / front_w0));
    expect_that(stop_db >= FRONT_STOP_DB && stop_db > stop_expected - 0.1 && stop_db < stop_expected + 0.1,
                $sformatf("front end: %0.2f dB down at %0g MHz, expected %0.2f from the transfer function and %0.1f or more",
                          stop_db, front_stop_mhz, stop_expected, FRONT_STOP_DB));

    spread = 0.0;
    for (int i = 1; i <= 50; i++) begin
      change = front_delay_ns(front_band_mhz * i / 50.0) - front_delay_ns(0.0);
      if (change < 0.0)
        change = -change;
      if (change > spread)
        spread = change;
    end
    expect_that(front_delay_ns(0.0) > front_delay_dc_ns - front_delay_margin_ns && front_delay_ns(0.0) < front_delay_dc_ns + front_delay_margin_ns,
                $sformatf("front end: group delay %0.1f ns at DC, expected %0.1f", front_delay_ns(0.0), front_delay_dc_ns));
    expect_that(spread <= front_spread_ns,
                $sformatf("front end: group delay moves by %0.2f ns from DC to %0g MHz, expected %0.1f at most", spread, front_band_mhz, front_spread_ns));

    area_line = 0.0;
    area_pulse = 0.0;
    centre_line = 0.0;
    centre_pulse = 0.0;
    for (int i = 0; i <= PULSE_STEPS * PULSE_BITS; i++) begin
      t = PULSE_FROM + real'(i) / PULSE_STEPS;
      area_line += line_pulse(t) / PULSE_STEPS;
      area_pulse += pulse_table[i] / PULSE_STEPS;
      centre_line += t * line_pulse(t) / PULSE_STEPS;
      centre_pulse += t * pulse_table[i] / PULSE_STEPS;
    end
    shift_ns = (centre_pulse / area_pulse - centre_line / area_line) * far_bit_ns;
    expect_that(area_pulse / area_line > 0.999 && area_pulse / area_line < 1.001,
                $sformatf("front end: pulse area %0.4f bits against %0.4f on the line", area_pulse, area_line));
    expect_that(shift_ns > front_delay_ns(0.0) - front_centroid_margin_ns && shift_ns < front_delay_ns(0.0) + front_centroid_margin_ns,
                $sformatf("front end: pulse centroid %0.1f ns after the line's, group delay %0.1f ns", shift_ns, front_delay_ns(0.0)));

    // Response at each sample to one held value of one code
    s = front_half(front_rest(), 1.0);
    noise_gain = front_output(s) ** 2;
    for (int k = 1; k < 64; k++) begin
      s = front_half(front_half(s, k == 1 ? 1.0 : 0.0), 0.0);
      noise_gain += front_output(s) ** 2;
    end
    note($sformatf("front end: order %0d, step settles at %0.4f and crosses 50%% at %0.1f ns, %0.2f dB at %0.2f MHz, %0.2f dB down at %0g MHz",
                   FRONT_END_ORDER, y, half_ns, corner_db, front_corner_mhz, stop_db, front_stop_mhz));
    note($sformatf("front end: group delay %0.2f ns at DC, moving by %0.2f ns up to %0g MHz; held noise %0.2f codes rms",
                   front_delay_ns(0.0), spread, front_band_mhz, FAR_NOISE * $sqrt(noise_gain)));
    note($sformatf("front end: pulse area %0.4f bits (line %0.4f), centroid %0.1f ns after the line's, level %0.6f at the bit centre and %0.6f one bit later",
                   area_pulse, area_line, shift_ns, pulse_table[int'(-PULSE_FROM) * PULSE_STEPS],
                   pulse_table[(int'(-PULSE_FROM) + 1) * PULSE_STEPS]));
  endfunction

  // The pulse reaches from one bit before its centre to four after.
  function automatic logic [9:0] far_adc_code(input real t);
    longint nearest;
    real    line;
    real    noise;
    int     level;
    int     code;

    if (far_front_end) begin
      line = front_end_line(t);
      noise = front_end_noise(t, FAR_NOISE * far_gauss());
    end else begin
      nearest = far_slot_at(t);
      line = 0.0;
      for (longint slot = nearest - 5; slot <= nearest + 3; slot++) begin
        level = far_level_at(slot);
        if (level != 0)
          line += real'(level) * line_pulse((t - far_centre(slot)) / far_bit_ns);
      end
      noise = FAR_NOISE * far_gauss();
    end
    code = int'($floor(512.0 + FAR_OFFSET + FAR_AMPLITUDE * line + noise + 0.5));
    if (code < 0)
      code = 0;
    if (code > 1023)
      code = 1023;
    return 10'(code);
  endfunction

  function automatic void far_push(input logic [9:0] code);
    if (far_end_slot < far_slot_at($realtime) + 6)
      fail($sformatf("far end: slot %0d queued after its time", far_end_slot));
    for (int i = 9; i >= 0; i--) begin
      far_tag[far_end_slot % FAR_RING] = far_end_slot;
      far_level[far_end_slot % FAR_RING] = code[i] ? 8'sd1 : -8'sd1;
      far_end_slot++;
    end
  endfunction

  function automatic void far_send(input logic [7:0] value, input bit control);
    logic [9:0] code;
    code = encode_group(value, control, far_rd);
    far_rd = rd_after_group(code, far_rd);
    far_push(code);
  endfunction

  function automatic void far_comma(input int count);
    for (int i = 0; i < count; i++)
      far_send(K28_5, 1'b1);
  endfunction

  function automatic void far_invalid(input int count);
    for (int i = 0; i < count; i++)
      far_push(invalid_group(far_rd));
  endfunction

  // Bits outside any code group move the word boundary, so the framer has to slide again.
  function automatic void far_slip(input int bits);
    for (int i = 0; i < bits; i++) begin
      far_tag[far_end_slot % FAR_RING] = far_end_slot;
      far_level[far_end_slot % FAR_RING] = (i % 2 == 0) ? 8'sd1 : -8'sd1;
      far_end_slot++;
    end
  endfunction

  function automatic void far_trigger();
    far_last_trigger_ns = far_centre(far_end_slot + 9);
    sent_trigger_ns.push_back(far_centre(far_end_slot + 9));
    sent_trigger_row.push_back(row);
    far_send(K28_1, 1'b1);
  endfunction

  // A burst starts a little ahead of the present, plus a shift in bits.
  function automatic void far_begin_burst(input int shift);
    longint first;
    first = far_slot_at($realtime) + FAR_LEAD;
    if (far_end_slot < first)
      far_end_slot = first;
    far_end_slot += shift;
    far_idle = 1'b1;
  endfunction

  always begin
    #(far_fill_step_ns);
    if (far_idle)
      while (far_end_slot < far_slot_at($realtime) + FAR_LEAD + 40)
        far_comma(1);
  end

  // Payload bytes, CRC and EOF. The frame's words are expected when it is to be delivered.
  function automatic void far_frame(input int seed, input int words, input bit delivered);
    logic [7:0]  bytes [$];
    logic [15:0] crc;

    crc = 16'hFFFF;
    for (int i = 0; i < 4 * words; i++) begin
      bytes.push_back(8'(29 * seed + 7 * i + 3));
      crc = crc16_byte(crc, bytes[i]);
    end
    far_send(K27_7, 1'b1);
    foreach (bytes[i])
      far_send(bytes[i], 1'b0);
    far_send(crc[15:8], 1'b0);
    far_send(crc[7:0], 1'b0);
    far_send(K29_7, 1'b1);
    if (delivered)
      for (int w = 0; w < words; w++)
        expect_frame_word({1'b0, w == words - 1, bytes[4*w+3], bytes[4*w+2], bytes[4*w+1], bytes[4*w]});
  endfunction

  // SOF and some payload bytes, cut by what the caller sends next. Every whole word but the
  // last held one is delivered, then a zero word with frm_last and frm_error.
  function automatic void far_open_frame(input int seed, input int count);
    logic [7:0] bytes [$];
    int         words;

    far_send(K27_7, 1'b1);
    for (int i = 0; i < count; i++) begin
      bytes.push_back(8'(29 * seed + 7 * i + 3));
      far_send(bytes[i], 1'b0);
    end
    words = count / 4;
    for (int w = 0; w < words - 1; w++)
      expect_frame_word({2'b00, bytes[4*w+3], bytes[4*w+2], bytes[4*w+1], bytes[4*w]});
    expect_frame_word({2'b11, 32'h0});
  endfunction

  // More D bytes than 32 payload bytes and the CRC. The frame cannot be delivered whole in the
  // 8 entries that its SOF found free, so it is closed as a frame without an EOF: its first seven
  // words, then a zero word with frm_last and frm_error. The CRC is right, so only the length is
  // wrong, and the EOF that follows closes nothing.
  function automatic void far_long_frame(input int seed, input int words);
    logic [7:0]  bytes [$];
    logic [15:0] crc;

    crc = 16'hFFFF;
    for (int i = 0; i < 4 * words; i++) begin
      bytes.push_back(8'(29 * seed + 7 * i + 3));
      crc = crc16_byte(crc, bytes[i]);
    end
    far_send(K27_7, 1'b1);
    foreach (bytes[i])
      far_send(bytes[i], 1'b0);
    far_send(crc[15:8], 1'b0);
    far_send(crc[7:0], 1'b0);
    far_send(K29_7, 1'b1);
    for (int w = 0; w < 7; w++)
      expect_frame_word({2'b00, bytes[4*w+3], bytes[4*w+2], bytes[4*w+1], bytes[4*w]});
    expect_frame_word({2'b11, 32'h0});
  endfunction

  function automatic void expect_frame_word(input logic [33:0] word);
    if (frame_word_count < FRAME_WORDS_MAX)
      frame_mem[frame_word_count] = {2'b00, word};
    frame_word_count++;
  endfunction

  task automatic wait_until_ns(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_groups(input int count);
    wait_until_ns($realtime + count * 10.0 * far_bit_ns);
  endtask

  // Waits until every K28.1 queued so far has had its window
  task automatic wait_triggers_due();
    if (sent_trigger_ns.size() > 0)
      wait_until_ns(sent_trigger_ns[sent_trigger_ns.size() - 1] + (TRIGGER_WINDOW + 16) * core_period);
    drop_missed_triggers($realtime);
  endtask

  function automatic void drop_missed_triggers(input real now);
    while (sent_trigger_ns.size() > 0 && now - sent_trigger_ns[0] > TRIGGER_WINDOW * core_period) begin
      fail($sformatf("K28.1 with its last bit at %0.1f ns (row %0d) gave no trig_fsync pulse", sent_trigger_ns[0], sent_trigger_row[0]));
      void'(sent_trigger_ns.pop_front());
      void'(sent_trigger_row.pop_front());
    end
  endfunction

  function automatic void new_row(input string label);
    if (row_count >= ROW_MAX) begin
      fail("latency table full");
      return;
    end
    row = row_count;
    row_count++;
    row_label[row] = label;
    row_triggers[row] = 0;
    row_sum[row] = 0.0;
    row_bounded[row] = 1'b0;
    row_ppm[row] = far_ppm;
    row_ruled[row] = 1'b0;
    row_accept_low[row] = 1 << 30;
    row_accept_high[row] = -(1 << 30);
    row_error_low[row] = 1.0e9;
    row_error_high[row] = -1.0e9;
    fit_time.delete();
    fit_latency.delete();
  endfunction

  // Latency from the middle of the K28.1's last bit as sent to the clk_core edge that raised
  // trig_fsync. The whole count is the number of clk_core edges after that middle, up to and
  // including the edge of the pulse. For comparison, the count from the clk_adc edge nearest
  // that middle is kept too.
  function automatic void line_trigger();
    real    t_trig;
    real    centre;
    real    nearest_edge;
    real    latency;
    int     count;
    int     from_edge;
    int     r;
    real    position;
    int     accept_low;
    int     accept_high;
    real    error_low;

    t_trig = last_core_rise;
    drop_missed_triggers(t_trig);
    if (sent_trigger_ns.size() == 0 || sent_trigger_ns[0] >= t_trig) begin
      fail($sformatf("trig_fsync pulse at %0.1f ns follows no K28.1 sent", t_trig));
      return;
    end
    centre = sent_trigger_ns.pop_front();
    r = sent_trigger_row.pop_front();

    latency = (t_trig - centre) / core_period;
    count = int'($ceil(latency - 1.0e-6));
    nearest_edge = first_edge_ns + 16.0 * core_period * $floor((centre - first_edge_ns) / (16.0 * core_period) + 0.5);
    from_edge = int'($floor((t_trig - nearest_edge) / core_period + 0.5));
    if (latency_seen.exists(count))
      latency_seen[count]++;
    else
      latency_seen[count] = 1;
    triggers_matched++;
    record_latency(count);
    if (line_triggers == 0 || latency < line_low)
      line_low = latency;
    if (line_triggers == 0 || latency > line_high)
      line_high = latency;
    line_triggers++;

    if (r < 0)
      return;
    if (row_bounded[r])
      expect_that(latency_in_bounds(latency, row_ppm[r]),
                  $sformatf("trigger of row %s %0.3f cycles after the middle of its last bit, outside %s",
                            row_label[r], latency, bounds_text(row_ppm[r])));

    // The count also places t_s within one cycle, which the table prints as a range of e.
    if (row_ruled[r]) begin
      position = (centre - t_trig) / core_period;
      accept_low = ref_count(position, ref_low(row_ppm[r]));
      accept_high = ref_count(position, ref_high(row_ppm[r]));
      expect_that(count >= accept_low && count <= accept_high,
                  $sformatf("trigger of row %s: count %0d (%0.3f cycles) from the middle of its last bit, accepted %0d..%0d for %s",
                            row_label[r], count, latency, accept_low, accept_high, ref_bounds_text(row_ppm[r])));
      error_low = real'(count - REF_CYCLES + int'($floor(position + 1.0e-6))) - position - REF_LOCK;
      if (accept_low < row_accept_low[r]) row_accept_low[r] = accept_low;
      if (accept_high > row_accept_high[r]) row_accept_high[r] = accept_high;
      if (error_low < row_error_low[r]) row_error_low[r] = error_low;
      if (error_low + 1.0 > row_error_high[r]) row_error_high[r] = error_low + 1.0;
      if (row_ppm[r] == 0.0)
        zero_ppm_seen[count] = zero_ppm_seen.exists(count) ? zero_ppm_seen[count] + 1 : 1;
    end
    if (row_triggers[r] == 0) begin
      row_low[r] = latency;
      row_high[r] = latency;
      row_count_low[r] = count;
      row_count_high[r] = count;
      row_edge_low[r] = from_edge;
      row_edge_high[r] = from_edge;
    end
    row_triggers[r]++;
    row_sum[r] += latency;
    if (latency < row_low[r]) row_low[r] = latency;
    if (latency > row_high[r]) row_high[r] = latency;
    if (count < row_count_low[r]) row_count_low[r] = count;
    if (count > row_count_high[r]) row_count_high[r] = count;
    if (from_edge < row_edge_low[r]) row_edge_low[r] = from_edge;
    if (from_edge > row_edge_high[r]) row_edge_high[r] = from_edge;
    if (r == row) begin
      fit_time.push_back(centre);
      fit_latency.push_back(latency);
    end
  endfunction

  function automatic string range_text(input int low, input int high);
    if (low == high)
      return $sformatf("%0d", low);
    return $sformatf("%0d..%0d", low, high);
  endfunction

  function automatic void print_latency_table();
    if (ruled_table) begin
      print_ruled_table();
      return;
    end
    $display("LATENCY %-40s %8s  %-22s %-9s %s", "row", "triggers", "(t_trig - t_bit) / T", "count", "from clk_adc edge");
    for (int r = 0; r < row_count; r++) begin
      if (row_triggers[r] == 0)
        $display("LATENCY %-40s %8d  %-22s %-9s %s", row_label[r], 0, "-", "-", "-");
      else
        $display("LATENCY %-40s %8d  %-22s %-9s %s", row_label[r], row_triggers[r],
                 $sformatf("%0.2f..%0.2f", row_low[r], row_high[r]),
                 range_text(row_count_low[r], row_count_high[r]), range_text(row_edge_low[r], row_edge_high[r]));
    end
  endfunction

  function automatic void print_ruled_table();
    $display("LATENCY %-36s %8s  %-16s %-9s %-9s %-10s %s", "row", "triggers", "(t_trig - t_b) / T", "count", "accepted",
             "from edge", "e = t_s - t_b - L");
    for (int r = 0; r < row_count; r++) begin
      if (row_triggers[r] == 0)
        $display("LATENCY %-36s %8d  %-16s %-9s %-9s %-10s %s", row_label[r], 0, "-", "-", "-", "-", "-");
      else if (!row_ruled[r])
        $display("LATENCY %-36s %8d  %-16s %-9s %-9s %-10s %s", row_label[r], row_triggers[r],
                 $sformatf("%0.2f..%0.2f", row_low[r], row_high[r]), range_text(row_count_low[r], row_count_high[r]),
                 "-", range_text(row_edge_low[r], row_edge_high[r]), "-");
      else
        $display("LATENCY %-36s %8d  %-16s %-9s %-9s %-10s %s", row_label[r], row_triggers[r],
                 $sformatf("%0.2f..%0.2f", row_low[r], row_high[r]), range_text(row_count_low[r], row_count_high[r]),
                 range_text(row_accept_low[r], row_accept_high[r]), range_text(row_edge_low[r], row_edge_high[r]),
                 $sformatf("%0.2f..%0.2f", row_error_low[r], row_error_high[r]));
    end
  endfunction

  // The line runs take no forward data, so the canceller stays out.
  task automatic start_line(input real first_centre_ns);
    far_reset(first_centre_ns);
    fwd_source = SOURCE_CONST;
    fwd_const = '0;
    adc_source = SOURCE_LINE;
    reset_expectations();
    frame_word_count = 0;
    frame_mode = EXPECT_EXACT;
    trig_mode = EXPECT_LINE;
    latency_seen.delete();
    zero_ppm_seen.delete();
    triggers_matched = 0;
    watchdog_deadline = $realtime + 10.0e6;
  endtask

  task automatic start_filtered_line(input real first_centre_ns);
    start_line(first_centre_ns);
    far_front_end = 1'b1;
    ruled_table = 1'b1;
    build_front_end();
    check_front_end();
  endtask

  // LATENCY SWEEP
  // The far end's bit middles fall halfway between clk_core edges. Each core reset is released
  // so that the first clk_adc edge lies a chosen number of cycles before a bit middle: k + 0.5
  // puts the middle (k + 0.5) / 16 of a sample after a clk_adc edge, and 16 more puts it after
  // the other sample of the bit.
  localparam int SWEEP_PHASES     = 16;
  localparam int SWEEP_RESETS     = 2;
  localparam int PREAMBLE         = 164;   // 160 K28.5 and the passes before the ready flag
  localparam int SLIDE_PREAMBLE   = 36;
  localparam int SEGMENT_TRIGGERS = 3;

  // Cycles from a clk_adc edge at edge_ns to the next bit middle, modulo one bit
  function automatic real bit_phase(input real edge_ns);
    real cycles;
    cycles = (far_centre(far_slot_at(edge_ns) + 1) - edge_ns) / core_period;
    return cycles - 32.0 * $floor(cycles / 32.0);
  endfunction

  function automatic bit same_phase(input real a, input real b);
    real difference;
    difference = a - b;
    difference -= 32.0 * $floor(difference / 32.0 + 0.5);
    return difference > -0.25 && difference < 0.25;
  endfunction

  task automatic wait_queue_received();
    wait_until_ns(far_centre(far_end_slot) + TRIGGER_WINDOW * core_period);
    drop_missed_triggers($realtime);
  endtask

  task automatic latency_segment(input string label);
    new_row(label);
    row_bounded[row] = 1'b1;
    for (int i = 0; i < SEGMENT_TRIGGERS; i++) begin
      far_trigger();
      far_comma(3);
    end
    far_frame(row, 1 + row % 3, 1'b1);
    far_comma(2);
    wait_queue_received();
  endtask

  task automatic sweep_point(input int k, input int r);
    real    target;
    real    measured;
    string  name;
    longint start;

    target = k + 0.5 + 16.0 * (r % 2);
    name = $sformatf("phase %2d.5/16 side %0d reset %0d", k, r % 2, r);

    // Core reset while the far end sends K28.5, released at the chosen phase
    assert_core_reset();
    #(core_period * 1573 / 125 + core_period * 611 / 125 * r + core_period * 37 / 125 * k);
    do
      @(posedge clk_core);
    while (!same_phase(bit_phase($realtime + RELEASE_TO_ADC * core_period), target));
    #(core_period * 13 / 125);
    release_core_reset();
    wait_reference();
    measured = bit_phase(first_edge_ns);
    expect_that(same_phase(measured, target),
                $sformatf("precondition: bit middle %0.2f cycles after the first clk_adc edge, expected %0.1f", measured, target));

    wait_passes(PREAMBLE * GROUP_PASSES);
    latency_segment({name, " reset"});

    // Alignment lost on code errors, then found again at a boundary some bits away
    far_invalid(4);
    far_slip(1 + (k + 2 * r) % 9);
    start = far_end_slot;
    wait_until_ns(far_centre(start) + SLIDE_PREAMBLE * 10.0 * far_bit_ns);
    latency_segment({name, " slide"});
    check_counters(0, 1'b0);
    expect_register(ADDR_CODE_ERRORS, 32'd4, "CODE_ERRORS after one loss of alignment");
    expect_register(ADDR_ALIGN_LOSSES, 32'd1, "ALIGN_LOSSES after one loss of alignment");
  endtask

  task automatic run_latency_sweep();
    string text;
    int    expected_triggers;

    start_line(0.0);
    power_up();
    far_begin_burst(0);
    for (int k = 0; k < SWEEP_PHASES; k++) begin
      for (int r = 0; r < SWEEP_RESETS; r++) begin
        watchdog_deadline = $realtime + 4.0e6;
        sweep_point(k, r);
      end
    end

    print_latency_table();
    $display("LATENCY %-40s %8d  %-22s bounds %s", "all rows", line_triggers,
             $sformatf("%0.2f..%0.2f", line_low, line_high), bounds_text(0.0));
    text = "";
    foreach (latency_seen[count])
      text = {text, $sformatf(" %0d (%0d triggers)", count, latency_seen[count])};
    note($sformatf("trigger latency over %0d far-end phases, %0d core resets and %0d re-alignments:%s",
                   SWEEP_PHASES, SWEEP_PHASES * SWEEP_RESETS, SWEEP_PHASES * SWEEP_RESETS, text));
    expected_triggers = row_count * SEGMENT_TRIGGERS;
    expect_that(triggers_matched == expected_triggers, $sformatf("%0d of %0d triggers seen", triggers_matched, expected_triggers));
    expect_that(latency_seen.num() == 1, $sformatf("trigger latency takes %0d different counts:%s", latency_seen.num(), text));
    check_all_delivered();
    finish_run();
  endtask

  // TRACKING
  // Each offset runs a burst of TRACK_BITS from a core reset, and every trigger after the
  // preamble is held to the latency bounds, which is how the phase error shows from outside.
  // With TR_ENABLE low the loop then holds v = I >>> 8, and the drift of the latency against
  // the far end's bit instants gives the integrator's frequency.
  localparam int  TRACK_BITS      = 30000;   // bits in the burst before the hold
  localparam int  TRACK_SETTLE    = 300;     // code groups after the preamble
  localparam int  TRACK_SPACING   = 20;      // code groups between triggers in the long burst
  localparam int  TRACK_HOLD      = 625;     // code groups, 200,000 cycles
  localparam int  TRACK_RELOCK    = 60;
  localparam real TRACK_DRIFT     = 6.0;     // cycles of drift that end a hold early
  localparam real TRACK_LOOP_PPM  = 20.0;    // bound on I after the burst
  localparam real TRACK_ERROR_PPM = 10.0;    // largest measurement error that still tests that bound
  localparam real HOLD_MARGIN     = 1.0 / 64.0;   // cycles, covers the 16-bit mu of an interpolant

  // Queues a K28.1 every spacing code groups. The queue is kept short so that a hold can end early.
  task automatic send_triggers(input int count, input int spacing, input bit stop_on_drift);
    for (int i = 0; i < count; i++) begin
      far_trigger();
      far_comma(spacing - 1);
      wait_until_ns(far_centre(far_end_slot - FAR_LEAD - 60));
      if (stop_on_drift && fit_latency.size() > 1)
        if (fit_latency[fit_latency.size() - 1] - fit_latency[0] > TRACK_DRIFT ||
            fit_latency[0] - fit_latency[fit_latency.size() - 1] > TRACK_DRIFT)
          break;
    end
    wait_triggers_due();
  endtask

  // Held loop frequency from the triggers of the present row. A pulse comes 144 cycles after
  // the last clk_core edge at or before the trigger reference t_s, so a latency L puts t_s
  // within [L - 144, L - 143) cycles of the bit. While the loop holds, that
  // phase moves linearly, and each pair of triggers bounds its slope. The slope s per cycle
  // gives the loop at (1 + ppm) / (1 + s) - 1.
  function automatic void held_frequency(input real ppm, output real low, output real high);
    real slope_low;
    real slope_high;
    real span;
    real change;

    slope_low = -1.0;
    slope_high = 1.0;
    for (int i = 0; i < fit_time.size(); i++) begin
      for (int j = i + 1; j < fit_time.size(); j++) begin
        span = (fit_time[j] - fit_time[i]) / core_period;
        change = fit_latency[j] - fit_latency[i];
        if ((change + 1.0 + HOLD_MARGIN) / span < slope_high)
          slope_high = (change + 1.0 + HOLD_MARGIN) / span;
        if ((change - 1.0 - HOLD_MARGIN) / span > slope_low)
          slope_low = (change - 1.0 - HOLD_MARGIN) / span;
      end
    end
    low = ((1.0 + ppm * 1.0e-6) / (1.0 + slope_high) - 1.0) * 1.0e6;
    high = ((1.0 + ppm * 1.0e-6) / (1.0 + slope_low) - 1.0) * 1.0e6;
  endfunction

  function automatic string signed_text(input real value, input int digits);
    string text;
    case (digits)
      0:       text = $sformatf("%0.0f", value);
      1:       text = $sformatf("%0.1f", value);
      default: text = $sformatf("%0.3f", value);
    endcase
    return value >= 0.0 ? {"+", text} : text;
  endfunction

  task automatic run_tracking();
    real ppm_list [0:2];
    real burst_start;
    int  count;
    real eps_low [0:2];
    real eps_high [0:2];
    real eps_mean [0:2];
    int  bounded_triggers [0:2];
    real held_low [0:2];
    real held_high [0:2];
    real held_span [0:2];
    int  held_triggers [0:2];
    int  settling;
    int  locked;
    real sum;

    ppm_list = '{-200.0, 0.0, 200.0};
    start_line(0.0);
    power_up();
    far_begin_burst(0);

    for (int i = 0; i < 3; i++) begin
      watchdog_deadline = $realtime + 20.0e6;

      // The offset changes while the core is in reset, and the far end keeps sending
      assert_core_reset();
      far_set_ppm(ppm_list[i]);
      #(core_period * 2113 / 125 + core_period * 179 / 125 * i);
      release_core_reset();
      burst_start = $realtime;
      wait_reference();
      wait_until_ns(far_centre(far_anchor_slot) + PREAMBLE * 10.0 * far_bit_ns);

      new_row({signed_text(ppm_list[i], 0), " ppm settling"});
      settling = row;
      row_bounded[row] = 1'b1;
      send_triggers(TRACK_SETTLE / 10, 10, 1'b0);

      new_row({signed_text(ppm_list[i], 0), " ppm locked"});
      locked = row;
      row_bounded[row] = 1'b1;
      count = int'($ceil((burst_start + TRACK_BITS * far_bit_ns - far_centre(far_end_slot)) / (TRACK_SPACING * 10.0 * far_bit_ns)));
      send_triggers(count, TRACK_SPACING, 1'b0);
      expect_that($realtime - burst_start >= TRACK_BITS * far_bit_ns,
                  $sformatf("precondition: %0.0f bits in the burst before the hold, expected %0d",
                            ($realtime - burst_start) / far_bit_ns, TRACK_BITS));

      // Latency bounds as phase error. The edge count hides up to one cycle of it.
      bounded_triggers[i] = row_triggers[settling] + row_triggers[locked];
      eps_low[i] = ((row_low[settling] < row_low[locked] ? row_low[settling] : row_low[locked]) - real'(REF_CYCLES) - EDGE_MARGIN) / 16.0;
      eps_high[i] = ((row_high[settling] > row_high[locked] ? row_high[settling] : row_high[locked]) - real'(REF_CYCLES - 1) + EDGE_MARGIN) / 16.0;
      sum = row_sum[settling] + row_sum[locked];
      eps_mean[i] = (sum / bounded_triggers[i] - real'(REF_CYCLES) + 0.5) / 16.0;

      new_row({signed_text(ppm_list[i], 0), " ppm held"});
      reg_write(ADDR_CTRL, CTRL_DEFAULT & ~(32'h1 << CTRL_TR_ENABLE));
      send_triggers(TRACK_HOLD / 4, 4, 1'b1);
      reg_write(ADDR_CTRL, CTRL_DEFAULT);
      held_frequency(ppm_list[i], held_low[i], held_high[i]);
      held_triggers[i] = fit_time.size();
      held_span[i] = fit_time.size() > 1 ? (fit_time[fit_time.size() - 1] - fit_time[0]) / 1000.0 : 0.0;
      expect_that(held_high[i] - held_low[i] <= 2.0 * TRACK_ERROR_PPM,
                  $sformatf("far end %s ppm: held loop known only to %0.1f..%0.1f ppm from %0d triggers over %0.1f us",
                            signed_text(ppm_list[i], 0), held_low[i], held_high[i], held_triggers[i], held_span[i]));
      expect_that(held_high[i] >= ppm_list[i] - TRACK_LOOP_PPM && held_low[i] <= ppm_list[i] + TRACK_LOOP_PPM,
                  $sformatf("far end %s ppm: held loop at %0.1f..%0.1f ppm, outside %s +- %0.0f ppm",
                            signed_text(ppm_list[i], 0), held_low[i], held_high[i], signed_text(ppm_list[i], 0), TRACK_LOOP_PPM));

      new_row({signed_text(ppm_list[i], 0), " ppm relocked"});
      send_triggers(TRACK_RELOCK / 4, 4, 1'b0);
      check_counters(0, 1'b0);
    end

    print_latency_table();
    for (int i = 0; i < 3; i++) begin
      $display("TRACKING far end %s ppm: held loop %s ppm +- %0.1f (I about %0d) from %0d triggers over %0.1f us, bound %s +- %0.0f ppm",
               signed_text(ppm_list[i], 0), signed_text((held_low[i] + held_high[i]) / 2.0, 1), (held_high[i] - held_low[i]) / 2.0,
               longint'((held_low[i] + held_high[i]) / 2.0 * 1.0e-6 * 4294967296.0), held_triggers[i], held_span[i],
               signed_text(ppm_list[i], 0), TRACK_LOOP_PPM);
      $display("TRACKING far end %s ppm: eps within %s..%s sample (mean %s) over %0d triggers after the preamble, bound %0.2f",
               signed_text(ppm_list[i], 0), signed_text(eps_low[i], 3), signed_text(eps_high[i], 3), signed_text(eps_mean[i], 3),
               bounded_triggers[i], eps_bound(ppm_list[i]));
    end
    check_all_delivered();
    finish_run();
  endtask

  // LATENCY ON THE FRONT-END LINE
  // The sweep again, with the far end through the front end and each phase placed so that
  // t_b + REF_LOCK lies half a cycle after a clk_core edge. Then a row pair at each of -200 and
  // +200 ppm from a core reset, in which the far end's instant drifts across clk_core edges.
  localparam int  FILTERED_SLIDE       = 20;    // K28.5 after a slip, for nine slides and ALIGN_N
  localparam int  FILTERED_TRIGGERS    = 3;
  localparam int  DRIFT_TRIGGERS       = 16;    // one every 4 code groups, 4 cycles of drift at 200 ppm
  localparam int  DRIFT_SLIDE_TRIGGERS = 8;
  localparam real DRIFT_LEAST          = 4.0;   // cycles that t_b must cross in a row pair

  int filtered_sent;

  function automatic void filtered_segment(input string label, input bit with_frame);
    new_row(label);
    row_ruled[row] = 1'b1;
    for (int i = 0; i < FILTERED_TRIGGERS; i++) begin
      far_trigger();
      far_comma(1);
    end
    filtered_sent += FILTERED_TRIGGERS;
    if (with_frame) begin
      far_frame(row, 1, 1'b1);
      far_comma(2);
    end
  endfunction

  task automatic note_silent_rows(input int first);
    logic [31:0] status;
    for (int r = first; r < row_count; r++) begin
      if (row_triggers[r] == 0) begin
        read_status(status);
        note($sformatf("no trigger in row %s, STATUS %h (burst %b, aligned %b)", row_label[r], status,
                       status[STATUS_BURST], status[STATUS_ALIGNED]));
      end
    end
  endtask

  task automatic filtered_point(input int k, input int r);
    real    target;
    real    measured;
    real    lock_phase;
    string  name;
    longint start;
    int     first;

    target = k + 0.5 - REF_LOCK + 16.0 * (r % 2);
    target -= 32.0 * $floor(target / 32.0);
    name = $sformatf("phase %4.1f/16 side %0d reset %0d", target - 16.0 * $floor(target / 16.0), r % 2, r);

    assert_core_reset();
    #(core_period * 1573 / 125 + core_period * 611 / 125 * r + core_period * 37 / 125 * k);
    do
      @(posedge clk_core);
    while (!same_phase(bit_phase($realtime + RELEASE_TO_ADC * core_period), target));
    #(core_period * 13 / 125);
    release_core_reset();
    wait_reference();
    measured = bit_phase(first_edge_ns);
    lock_phase = measured + REF_LOCK - $floor(measured + REF_LOCK);
    expect_that(same_phase(measured, target) && lock_phase > 0.49 && lock_phase < 0.51,
                $sformatf("precondition: bit middle %0.3f cycles after the first clk_adc edge, expected %0.3f, with t_b + %0.2f at %0.3f of a cycle",
                          measured, target, REF_LOCK, lock_phase));

    wait_passes(PREAMBLE * GROUP_PASSES);
    first = row_count;
    filtered_segment({name, " reset"}, 1'b0);

    // The code errors follow the triggers in the queue, so the triggers pass while aligned.
    far_invalid(4);
    far_slip(1 + (k + 2 * r) % 9);
    start = far_end_slot;
    wait_until_ns(far_centre(start) + FILTERED_SLIDE * 10.0 * far_bit_ns);
    filtered_segment({name, " slide"}, r % 2 == 1);
    wait_queue_received();
    note_silent_rows(first);
    check_counters(0, 1'b0);
    expect_register(ADDR_CODE_ERRORS, 32'd4, "CODE_ERRORS after one loss of alignment");
    expect_register(ADDR_ALIGN_LOSSES, 32'd1, "ALIGN_LOSSES after one loss of alignment");
  endtask

  // The burst format asks for at least 160 K28.5 ahead of the first K28.1 after a core reset.
  // The offset rows queue exactly that many, counted from the first code group that starts after
  // the ready flag of pass 4, so their first trigger is the first that can leave the block.
  localparam int FIRST_PREAMBLE = 160;
  localparam int READY_PASS     = 4;

  task automatic queue_first_preamble();
    real    ready_ns;
    longint first_slot;
    longint group_slot;
    longint target;

    ready_ns = first_edge_ns + real'(16 * READY_PASS - 8) * core_period;
    first_slot = far_slot_at(ready_ns);
    if (far_centre(first_slot) - far_bit_ns / 2.0 < ready_ns)
      first_slot++;
    group_slot = far_end_slot + 10 * longint'($ceil(real'(first_slot - far_end_slot) / 10.0));
    target = group_slot + 10 * FIRST_PREAMBLE;

    // The idle filler would run past the target, so the K28.5 are queued here.
    far_idle = 1'b0;
    while (far_end_slot < target) begin
      while (far_end_slot < target && far_end_slot < far_slot_at($realtime) + FAR_LEAD + 40)
        far_comma(1);
      if (far_end_slot < target)
        #(far_fill_step_ns);
    end
    far_idle = 1'b1;
  endtask

  // The offset changes while the core is in reset, and the far end keeps sending.
  task automatic drift_rows(input real ppm, input int i, output real settle_bits, output real drift);
    real    release_ns;
    real    first_ns;
    real    span;
    longint start;
    int     first;

    assert_core_reset();
    far_set_ppm(ppm);
    #(core_period * 2113 / 125 + core_period * 179 / 125 * i);
    release_core_reset();
    release_ns = $realtime;
    wait_reference();
    queue_first_preamble();

    first = row_count;
    new_row({signed_text(ppm, 0), " ppm reset"});
    row_ruled[row] = 1'b1;
    first_ns = far_centre(far_end_slot + 9);
    settle_bits = (first_ns - release_ns) / far_bit_ns;
    send_triggers(DRIFT_TRIGGERS, 4, 1'b0);

    far_invalid(4);
    far_slip(3 + i);
    start = far_end_slot;
    wait_until_ns(far_centre(start) + FILTERED_SLIDE * 10.0 * far_bit_ns);
    new_row({signed_text(ppm, 0), " ppm slide"});
    row_ruled[row] = 1'b1;
    send_triggers(DRIFT_SLIDE_TRIGGERS, 4, 1'b0);
    filtered_sent += DRIFT_TRIGGERS + DRIFT_SLIDE_TRIGGERS;
    note_silent_rows(first);

    // Drift of t_b against the clk_core edges between the first and last trigger
    span = far_last_trigger_ns - first_ns;
    drift = span / core_period - 32.0 * $floor(span / far_bit_ns + 0.5);
    expect_that(drift >= DRIFT_LEAST || drift <= -DRIFT_LEAST,
                $sformatf("precondition: far end at %s ppm drifted %0.2f cycles against clk_core, expected %0.1f or more",
                          signed_text(ppm, 0), drift, DRIFT_LEAST));
    check_counters(0, 1'b0);
    expect_register(ADDR_CODE_ERRORS, 32'd4, "CODE_ERRORS after one loss of alignment");
    expect_register(ADDR_ALIGN_LOSSES, 32'd1, "ALIGN_LOSSES after one loss of alignment");
  endtask

  // ACQUISITION CUT BY THE BURST END
  // A core reset leaves RESTART_BITS of the burst, so the acquisition has passed 512 interpolants
  // and is still running when the burst ends, which must clear its count and the integrator. A
  // later burst with the short preamble must then give every trigger a count in the 0 ppm set
  // from its first K28.1 on. A second cut is followed by a burst with TR_ENABLE low, where the
  // loop runs at the cleared integrator and the latency must not drift.
  localparam int RESTART_BITS     = 800;   // bits of the burst after the core reset
  localparam int RESTART_GAP      = 150;   // bits of silence between the bursts
  localparam int RESTART_PREAMBLE = 32;
  localparam int RESTART_FRAMES   = 3;

  // Back to 0 ppm with t_b + REF_LOCK half a cycle after a clk_core edge, as in the sweep.
  // The bits already queued keep their times, so only the first new bit is cut short.
  task automatic cut_acquisition(input real centre_ns);
    real    shift;
    real    release_ns;
    real    measured;
    real    lock_phase;
    longint last_slot;

    assert_core_reset();
    far_set_ppm(0.0);
    shift = (centre_ns - far_anchor_ns) / core_period;
    far_anchor_ns += core_period * (shift - $floor(shift + 0.5));
    #(core_period * 2339 / 125);
    release_core_reset();
    release_ns = $realtime;
    wait_reference();
    measured = bit_phase(first_edge_ns);
    lock_phase = measured + REF_LOCK - $floor(measured + REF_LOCK);
    expect_that(lock_phase > 0.49 && lock_phase < 0.51,
                $sformatf("precondition: t_b + %0.2f at %0.3f of a cycle after the core reset", REF_LOCK, lock_phase));

    // The rest of the burst, then silence
    last_slot = far_slot_at(release_ns) + RESTART_BITS;
    far_idle = 1'b0;
    while (far_end_slot < last_slot) begin
      while (far_end_slot < last_slot && far_end_slot < far_slot_at($realtime) + FAR_LEAD + 40)
        far_comma(1);
      if (far_end_slot < last_slot)
        #(far_fill_step_ns);
    end
    expect_that(far_end_slot - far_slot_at(release_ns) < RESTART_BITS + 10,
                $sformatf("precondition: %0d bits of the burst after the core reset, expected about %0d",
                          far_end_slot - far_slot_at(release_ns), RESTART_BITS));
    far_end_slot += RESTART_GAP;
  endtask

  task automatic restart_rows(input real centre_ns, output real held_low, output real held_high);
    logic [31:0] status;
    int          first;

    // Later burst with the short preamble, its K28.1 at code group 32
    cut_acquisition(centre_ns);
    first = row_count;
    new_row("0 ppm restart");
    row_ruled[row] = 1'b1;
    far_comma(RESTART_PREAMBLE);
    far_trigger();
    for (int i = 0; i < RESTART_FRAMES; i++) begin
      far_comma(2);
      far_frame(row + i, 1 + i, 1'b1);
      far_comma(1);
      far_trigger();
      far_comma(3);
      far_trigger();
    end
    far_comma(4);
    filtered_sent += 1 + 2 * RESTART_FRAMES;
    far_idle = 1'b1;
    wait_queue_received();
    note_silent_rows(first);
    check_counters(0, 1'b0);

    // Later burst with the loop held at the cleared integrator
    cut_acquisition(centre_ns);
    wait_until_ns(far_centre(far_end_slot - RESTART_GAP) + TRIGGER_WINDOW * core_period);
    read_status(status);
    expect_that(status[STATUS_BURST] === 1'b0,
                $sformatf("precondition: STATUS %h, expected the burst to have ended before TR_ENABLE is cleared", status));
    reg_write(ADDR_CTRL, CTRL_DEFAULT & ~(32'h1 << CTRL_TR_ENABLE));
    first = row_count;
    new_row("0 ppm restart held");
    far_comma(RESTART_PREAMBLE);
    send_triggers(TRACK_HOLD / 4, 4, 1'b1);
    filtered_sent += fit_time.size();
    far_idle = 1'b1;
    reg_write(ADDR_CTRL, CTRL_DEFAULT);
    note_silent_rows(first);
    held_frequency(0.0, held_low, held_high);
    expect_that(held_high - held_low <= 2.0 * TRACK_ERROR_PPM,
                $sformatf("loop held after a restart known only to %0.1f..%0.1f ppm from %0d triggers",
                          held_low, held_high, fit_time.size()));
    expect_that(held_high >= -TRACK_LOOP_PPM && held_low <= TRACK_LOOP_PPM,
                $sformatf("loop held after a restart at %0.1f..%0.1f ppm from %0d triggers, outside 0 +- %0.0f ppm",
                          held_low, held_high, fit_time.size(), TRACK_LOOP_PPM));
  endtask

  task automatic filtered_latency();
    real   lock_offset;
    real   ppm_list [0:1];
    real   settle_bits [0:1];
    real   drift [0:1];
    real   error_low;
    real   error_high;
    real   held_low;
    real   held_high;
    int    triggers;
    string zero_text;
    int    accept_low;
    int    accept_high;
    string text;

    lock_offset = 0.5 - REF_LOCK;
    start_filtered_line(core_period * (0.5 + lock_offset - $floor(lock_offset)));
    filtered_sent = 0;
    start_dut();
    far_begin_burst(0);
    for (int k = 0; k < SWEEP_PHASES; k++) begin
      for (int r = 0; r < SWEEP_RESETS; r++) begin
        watchdog_deadline = $realtime + 4.0e6;
        filtered_point(k, r);
      end
    end

    ppm_list = '{-200.0, 200.0};
    for (int i = 0; i < 2; i++) begin
      watchdog_deadline = $realtime + 8.0e6;
      drift_rows(ppm_list[i], i, settle_bits[i], drift[i]);
    end
    watchdog_deadline = $realtime + 8.0e6;
    restart_rows(core_period * (0.5 + lock_offset - $floor(lock_offset)), held_low, held_high);

    print_latency_table();
    accept_low = 1 << 30;
    accept_high = -(1 << 30);
    for (int r = 0; r < row_count; r++) begin
      if (row_accept_low[r] < accept_low) accept_low = row_accept_low[r];
      if (row_accept_high[r] > accept_high) accept_high = row_accept_high[r];
    end
    text = "";
    foreach (latency_seen[count])
      text = {text, $sformatf(" %0d (%0d triggers)", count, latency_seen[count])};
    $display("LATENCY %-36s %8d  %-16s %-9s %-9s", "all rows", line_triggers,
             $sformatf("%0.2f..%0.2f", line_low, line_high), range_text(latency_min, latency_max), range_text(accept_low, accept_high));
    $display("LATENCY %-36s %8s  counts%s", "all rows", "", text);
    zero_text = "";
    foreach (zero_ppm_seen[count])
      zero_text = {zero_text, $sformatf(" %0d (%0d triggers)", count, zero_ppm_seen[count])};
    $display("LATENCY %-36s %8s  counts%s", "0 ppm rows", "", zero_text);

    for (int i = 0; i < 2; i++) begin
      error_low = 1.0e9;
      error_high = -1.0e9;
      triggers = 0;
      for (int r = 0; r < row_count; r++) begin
        if (row_triggers[r] > 0 && row_ppm[r] == ppm_list[i]) begin
          if (row_error_low[r] < error_low) error_low = row_error_low[r];
          if (row_error_high[r] > error_high) error_high = row_error_high[r];
          triggers += row_triggers[r];
        end
      end
      $display("TRACKING front-end line, far end %s ppm: e = t_s - t_b - %0.2f within %s..%s cycles over %0d triggers, bounds %s..%s, first trigger %0.0f bits after the core reset, t_b drifted %s cycles",
               signed_text(ppm_list[i], 0), REF_LOCK, signed_text(error_low, 2), signed_text(error_high, 2), triggers,
               signed_text(ref_low(ppm_list[i]), 2), signed_text(ref_high(ppm_list[i]), 2), settle_bits[i], signed_text(drift[i], 2));
    end

    $display("TRACKING front-end line, far end 0 ppm: loop held after a restart at %s..%s ppm, bound 0 +- %0.0f ppm",
             signed_text(held_low, 1), signed_text(held_high, 1), TRACK_LOOP_PPM);
    note($sformatf("%0d of %0d triggers seen", triggers_matched, filtered_sent));
    expect_that(triggers_matched == filtered_sent, $sformatf("%0d of %0d triggers seen", triggers_matched, filtered_sent));
    expect_that(zero_ppm_seen.num() == 1, $sformatf("trigger latency at 0 ppm takes %0d counts:%s", zero_ppm_seen.num(), zero_text));
    check_all_delivered();
  endtask

  // The workload case behind the front end, then the sweep on the front-end line
  task automatic run_front_end();
    play_case("workload_filtered", 1'b1, 1'b1);
    filtered_latency();
    finish_run();
  endtask

  // FRAME PORT
  localparam int BURST_END_CUTS = 4;

  task automatic poll_status(input int field, input bit level, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[field] !== level && polls < 200);
  endtask

  task automatic run_frame_port();
    logic [31:0] status;
    longint      start;
    longint      first;

    start_line(0.0);
    power_up();
    far_begin_burst(0);
    wait_passes(PREAMBLE * GROUP_PASSES);
    new_row("frame port");
    far_frame(1, 2, 1'b1);
    far_comma(4);
    wait_queue_received();

    // The burst ends while a frame waits at the port
    frm_ready_hold = 1'b1;
    far_frame(2, 2, 1'b1);
    far_comma(2);
    far_idle = 1'b0;
    wait_queue_received();
    poll_status(STATUS_BURST, 1'b0, status);
    expect_that(status[STATUS_BURST] === 1'b0 && frm_valid === 1'b1,
                $sformatf("precondition: STATUS %h with frm_valid %b, expected a frame waiting after the burst ended", status, frm_valid));
    wait_passes(20);
    frm_ready_hold = 1'b0;

    // Alignment lost while one frame waits and the next is open. The open frame is cut.
    far_begin_burst(3);
    start = far_end_slot;
    wait_until_ns(far_centre(start) + SLIDE_PREAMBLE * 10.0 * far_bit_ns);
    frm_ready_hold = 1'b1;
    far_frame(3, 1, 1'b1);
    far_comma(2);
    far_open_frame(4, 6);
    far_invalid(4);
    far_slip(5);
    start = far_end_slot;
    wait_until_ns(far_centre(start) + TRIGGER_WINDOW * core_period);
    read_status(status);
    expect_that(status[STATUS_ALIGNED] === 1'b0 && frm_valid === 1'b1,
                $sformatf("precondition: STATUS %h with frm_valid %b, expected a frame waiting after the alignment was lost", status, frm_valid));
    wait_until_ns(far_centre(start) + SLIDE_PREAMBLE * 10.0 * far_bit_ns);
    frm_ready_hold = 1'b0;
    far_frame(5, 3, 1'b1);
    far_comma(4);
    wait_queue_received();

    // Full FIFO. A frame whose SOF finds fewer than 8 free entries is dropped whole and counted,
    // one that finds exactly 8 is taken. A trigger does not wait for the FIFO.
    frm_ready_hold = 1'b1;
    far_frame(6, 8, 1'b1);
    far_comma(2);
    far_frame(7, 8, 1'b1);
    far_comma(2);
    far_frame(8, 1, 1'b0);
    far_comma(2);
    far_trigger();
    far_comma(2);
    wait_queue_received();
    read_status(status);
    expect_that(status[STATUS_FIFO_EMPTY] === 1'b0 && frm_valid === 1'b1,
                $sformatf("precondition: STATUS %h with frm_valid %b, expected a full FIFO", status, frm_valid));
    frm_ready_hold = 1'b0;
    wait_passes(40);
    frm_ready_hold = 1'b1;
    far_frame(9, 8, 1'b1);
    far_comma(2);
    far_frame(10, 1, 1'b1);
    far_comma(2);
    far_frame(11, 1, 1'b0);
    far_comma(2);
    far_frame(12, 2, 1'b0);
    far_comma(2);
    wait_queue_received();
    frm_ready_hold = 1'b0;
    wait_passes(40);
    check_counters(3, 1'b0);

    // An over-long frame behind eight waiting words takes the last eight entries. Every word
    // ahead of it must stay in place until taken, and the next frame must be received.
    frm_ready_hold = 1'b1;
    far_frame(15, 8, 1'b1);
    far_comma(2);
    far_long_frame(16, 10);
    far_comma(2);
    wait_queue_received();
    read_status(status);
    expect_that(status[STATUS_ALIGNED] === 1'b1 && frm_valid === 1'b1,
                $sformatf("precondition: STATUS %h with frm_valid %b, expected the framer aligned with words waiting", status, frm_valid));
    frm_ready_hold = 1'b0;
    wait_passes(40);
    far_frame(17, 2, 1'b1);
    far_comma(4);
    wait_queue_received();
    check_counters(3, 1'b0);

    // Core reset in the middle of a long frame, then a frame in the first burst after the reset
    frm_ready_hold = 1'b1;
    first = far_end_slot;
    far_frame(13, 8, 1'b0);
    far_idle = 1'b0;
    wait_until_ns(far_centre(first + 160) + TRIGGER_WINDOW * core_period);
    read_status(status);
    expect_that(status[STATUS_FIFO_EMPTY] === 1'b0 && status[STATUS_ALIGNED] === 1'b1,
                $sformatf("precondition: STATUS %h, expected words of the open frame in the FIFO", status));
    assert_core_reset();
    #(core_period * 3007 / 125);
    frm_ready_hold = 1'b0;
    release_core_reset();
    wait_reference();
    wait_until_ns(far_centre(far_end_slot) + 20 * 10.0 * far_bit_ns);
    far_begin_burst(7);
    start = far_end_slot;
    wait_until_ns(far_centre(start) + PREAMBLE * 10.0 * far_bit_ns);
    far_frame(14, 3, 1'b1);
    far_comma(4);
    wait_queue_received();
    check_counters(0, 1'b0);

    // Frames cut by the end of their burst. The stray bits ahead of the silence move the bit at
    // which the burst ends, so the cut falls an odd and an even number of bits after the SOF.
    far_idle = 1'b0;
    wait_queue_received();
    poll_status(STATUS_BURST, 1'b0, status);
    for (int i = 0; i < BURST_END_CUTS; i++) begin
      far_begin_burst(3 + i);
      start = far_end_slot;
      wait_until_ns(far_centre(start) + SLIDE_PREAMBLE * 10.0 * far_bit_ns);
      far_open_frame(18 + i, 9);
      far_slip(i);
      far_idle = 1'b0;
      wait_queue_received();
      poll_status(STATUS_BURST, 1'b0, status);
      expect_that(status[STATUS_BURST] === 1'b0,
                  $sformatf("precondition: STATUS %h, expected the burst to end after the silence", status));
    end
    check_counters(0, 1'b0);

    check_all_delivered();
    finish_run();
  endtask

  // RUN SELECTION
  bit run_selected = 1'b0;

  initial begin
    run_selected = 1'b0;
    started = 1'b0;
    cycle = 0;
    checks_run = 0;
    checks_failed = 0;
    core_resets = 0;
    ref_valid = 1'b0;
    ref_origin = 0;
    clk_adc_was_high = 1'b0;
    first_edge_missing = 1'b0;
    quiet_until_cycle = 0;
    last_core_rise = 0.0;
    release_near_edge = 1'b0;
    fwd_source = SOURCE_CONST;
    adc_source = SOURCE_CONST;
    fwd_const = '0;
    adc_const = 10'h200;
    fwd_count = 0;
    adc_count = 0;
    frame_word_count = 0;
    trig_count = 0;
    expected_latency = 0;
    freeze_pass = 0;
    case_flags = 0;
    frame_count = 0;
    frm_ready_hold = 1'b0;
    ready_scheduled = 1'b0;
    ready_from = 0;
    frm_ready_now = 1'b1;
    frm_ready = 1'b1;
    frame_mode = EXPECT_NONE;
    trig_mode = EXPECT_NONE;
    drops_allowed = 1'b0;
    frames_seen_total = 0;
    triggers_seen_total = 0;
    triggers_matched = 0;
    frames_good_since_reset = 0;
    frames_bad_since_reset = 0;
    triggers_since_reset = 0;
    frm_prev_valid = 1'b0;
    frm_prev_ready = 1'b1;
    trig_prev = 1'b0;
    reset_word_known = 1'b0;
    reset_word_reported = -1;
    reg_ack_was_high = 1'b0;
    reg_rdata_held = 32'h0;
    reg_abort = 1'b0;
    transfer_pending = 1'b0;
    ack_high_reported = 1'b0;
    core_reset_reg_edges = 0;
    latch_offset_known = 1'b0;
    reset_expectations();
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    fwd_valid = 1'b0;
    fwd_word = 40'h0;
    adc_data = 10'h200;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = `CASE_DIR;
    #(0.1);
    $display("NOTE: run %s, clk_core %0.3f ns, clk_reg %0.3f ns", test_name, core_period, REG_PERIOD_NS);

    case (test_name)
      "workload", "impulse", "ppm", "idle", "reset_core", "reset_reg", "latency", "collisions", "latency_sweep",
      "tracking", "frame_port", "front_end":
        run_selected = 1'b1;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each run has its own process, which keeps the simulator's build small.
  initial begin
    wait (run_selected);
    if (test_name == "workload" || test_name == "impulse" || test_name == "idle")
      run_case(test_name, test_name == "workload", test_name == "workload" || test_name == "impulse");
  end

  initial begin
    wait (run_selected);
    if (test_name == "ppm")
      run_ppm();
  end

  initial begin
    wait (run_selected);
    if (test_name == "reset_core")
      run_reset_core();
  end

  initial begin
    wait (run_selected);
    if (test_name == "reset_reg")
      run_reset_reg();
  end

  initial begin
    wait (run_selected);
    if (test_name == "latency")
      run_latency();
  end

  initial begin
    wait (run_selected);
    if (test_name == "collisions")
      run_collisions();
  end

  initial begin
    wait (run_selected);
    if (test_name == "latency_sweep")
      run_latency_sweep();
  end

  initial begin
    wait (run_selected);
    if (test_name == "tracking")
      run_tracking();
  end

  initial begin
    wait (run_selected);
    if (test_name == "frame_port")
      run_frame_port();
  end

  initial begin
    wait (run_selected);
    if (test_name == "front_end")
      run_front_end();
  end

endmodule
