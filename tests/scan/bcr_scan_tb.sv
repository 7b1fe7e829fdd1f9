// Scan shift through every chain of a bcr netlist, checked against the chain lengths of the flow's listing.
module bcr_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int EXTRA = 192;          // shifts beyond the longest chain
  localparam int MAX_SHIFTS = 8192;
  localparam int MIN_MATCH = 64;       // bits that a measured length must explain
  localparam realtime PERIOD = 50ns;   // 20 MHz shift clock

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
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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

  // Both clock ports take one shift clock, so they run in phase.
  logic shift_clock;
  assign clk_core = shift_clock;
  assign clk_reg = shift_clock;

  // CHAIN LENGTHS
  // Word 0 of the file is the number of chains, then one length a chain.
  int unsigned chain_data [CHAINS+1];
  int          length [CHAINS];
  int          shifts;

  // PATTERNS
  bit [MAX_SHIFTS-1:0] pattern [CHAINS];
  bit [MAX_SHIFTS:0]   observed [CHAINS];

  function automatic bit [MAX_SHIFTS-1:0] prbs31(input bit [30:0] seed);
    bit [30:0] state;
    bit [MAX_SHIFTS-1:0] bits;
    state = seed;
    for (int index = 0; index < MAX_SHIFTS; index++) begin
      bits[index] = state[30];
      state = {state[29:0], state[30] ^ state[27]};
    end
    return bits;
  endfunction

  // The pattern must come out of chain i after exactly length[i] shifts.
  // Otherwise the shift count that does explain it is looked for, to tell
  // a short or long chain from a broken one.
  function automatic int errors_at(input int chain, input int offset);
    int errors = 0;
    for (int t = offset; t <= shifts; t++) begin
      if (observed[chain][t] != pattern[chain][t - offset]) begin
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic int measured_length(input int chain);
    for (int offset = 1; offset <= shifts - MIN_MATCH; offset++) begin
      if (errors_at(chain, offset) == 0) begin
        return offset;
      end
    end
    return -1;
  endfunction

  string chain_file;
  int    failed;
  int    flops;

  initial begin
    // SETUP
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL: no chain file, run with +chains=FILE");
    end
    foreach (chain_data[index]) begin
      chain_data[index] = 0;
    end
    $readmemh(chain_file, chain_data);
    if (chain_data[0] != CHAINS) begin
      $fatal(1, "SCAN FAIL: %s lists %0d chains, the bench drives %0d", chain_file, chain_data[0], CHAINS);
    end
    shifts = 0;
    flops = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_data[chain+1]);
      if (length[chain] < 1 || length[chain] > MAX_SHIFTS - EXTRA) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d in %s", chain, length[chain], chain_file);
      end
      shifts = length[chain] > shifts ? length[chain] : shifts;
      flops += length[chain];
      pattern[chain] = prbs31(31'h1234567 + 31'(chain) * 31'h9e3779b);
    end
    shifts += EXTRA;

    // SHIFT MODE
    // Resets stay released and test_mode bypasses the reset synchronizers,
    // so no flop is held while the chains shift.
    shift_clock = 0;
    rst_core_n = 1;
    rst_reg_n = 1;
    test_mode = 1;
    scan_en = 1;
    scan_in = '0;
    fwd_word = '0;
    fwd_valid = 0;
    adc_data = '0;
    frm_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    #(2 * PERIOD);

    // FLUSH
    // Inputs change and outputs are sampled a quarter period after the
    // falling edge. Sample t is taken after t shift clocks.
    for (int t = 0; t <= shifts; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
      end
      if (t == shifts) begin
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][t];
      end
      #(PERIOD / 4) shift_clock = 1;
      #(PERIOD / 2) shift_clock = 0;
      #(PERIOD / 4);
    end

    // SCAN_OUT GATE
    scan_en = 0;
    #(PERIOD / 4);
    if (scan_out !== '0) begin
      $display("SCAN scan_out is %b with scan_en at 0, expected all zero", scan_out);
      failed++;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found;
      errors = errors_at(chain, length[chain]);
      if (errors == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits checked, pass", chain, length[chain], shifts - length[chain] + 1);
      end else begin
        failed++;
        found = measured_length(chain);
        if (found > 0) begin
          $display("SCAN chain %0d: FAIL, %0d of %0d bits wrong, the pattern comes out after %0d shifts against %0d flops listed",
                   chain, errors, shifts - length[chain] + 1, found, length[chain]);
        end else begin
          $display("SCAN chain %0d: FAIL, %0d of %0d bits wrong, no shift count from 1 to %0d explains scan_out[%0d]",
                   chain, errors, shifts - length[chain] + 1, shifts - MIN_MATCH, chain);
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift clocks", CHAINS, flops, shifts);
    end else begin
      $fatal(1, "SCAN FAIL: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
