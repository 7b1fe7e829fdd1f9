// Echo canceller with its coefficient and history banks, adder tree and tap access.
module bcr_ec #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  phase,
  input  logic [7:0]  ref_sample,
  input  logic [11:0] adc_sample,
  input  logic        adapt,
  input  logic [3:0]  mu,
  input  logic        tap_request,
  input  logic        tap_write,
  input  logic [7:0]  tap_index,
  input  logic [15:0] tap_wdata,
  output logic        ready,
  output logic        sample_valid,
  output logic [15:0] sample,
  output logic        tap_busy,
  output logic [15:0] tap_rdata
);

  localparam int COEFFICIENT_BANKS = LANES / 2;
  localparam int HISTORY_BANKS = (LANES + 3) / 4;
  localparam int LEVEL1 = (LANES + 1) / 2;
  localparam int LEVEL2 = (LEVEL1 + 1) / 2;
  localparam int LEVEL3 = (LEVEL2 + 1) / 2;

  // PASS COUNT AND READY
  logic [1:0] pass_count;
  logic       zeroing_now;
  logic       zeroing_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
      ready <= 1'b0;
    end else if (phase == 4'd15 && !ready) begin
      pass_count <= pass_count + 2'd1;
      if (pass_count == 2'd3)
        ready <= 1'b1;
    end
  end

  // Zeroing in this cycle and the next
  always_comb begin
    zeroing_now = !ready && pass_count <= 2'd1;
    if (phase == 4'd15)
      zeroing_next = !ready && pass_count == 2'd0;
    else
      zeroing_next = zeroing_now;
  end

  // LANE CONTROL
  logic               phase_zero;
  logic               accumulate_start;
  logic               coefficient_zeroing;
  logic               adapt_enable;
  logic signed [15:0] error;
  logic signed [16:0] error_shifted;

  // The lanes take the step from e(p - 2) at the end of cycle 0, for the
  // updates in cycles 1 to 16.
  assign adapt_enable = ready && adapt;
  assign error_shifted = 17'(error) >>> mu;

  // A coefficient word is zeroed in the cycle after its read, so its zeroing
  // follows the pass of the cycle before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_zero <= 1'b1;
      accumulate_start <= 1'b0;
      coefficient_zeroing <= 1'b1;
    end else begin
      phase_zero <= phase == 4'd15;
      accumulate_start <= phase == 4'd1;
      coefficient_zeroing <= zeroing_now;
    end
  end

  // STEP CLOCK
  // The lanes load their step once a pass, in cycle 0.
  logic step_clk;

  bcr_clock_gate u_step_clock_gate (
    .clk       (clk),
    .enable    (phase_zero),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // TAP ACCESS
  logic               tap_pending;
  logic               tap_serving;
  logic               tap_serving_next;
  logic               tap_is_write;
  logic [7:0]         tap_target;
  logic [15:0]        tap_data;
  logic [LANES-1:0]   tap_match;
  logic [15:0]        tap_read_value;
  logic signed [15:0] lane_tap [LANES];

  assign tap_busy = tap_pending || tap_serving;

  always_comb begin
    if (phase == 4'd0)
      tap_serving_next = tap_pending && ready;
    else
      tap_serving_next = tap_serving;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_pending <= 1'b0;
      tap_serving <= 1'b0;
      tap_is_write <= 1'b0;
      tap_target <= '0;
      tap_data <= '0;
    end else begin
      tap_serving <= tap_serving_next;
      if (tap_request && !tap_busy) begin
        tap_pending <= 1'b1;
        tap_is_write <= tap_write;
        tap_target <= tap_index;
        tap_data <= tap_wdata;
      end else if (phase == 4'd0 && ready) begin
        tap_pending <= 1'b0;
      end
    end
  end

  // Tap 16L + j passes lane L in cycle j + 1 of the serving pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_match <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        tap_match[lane] <= tap_serving_next && tap_target[3:0] == phase && 32'(tap_target[7:4]) == lane;
    end
  end

  always_comb begin
    tap_read_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (tap_match[lane])
        tap_read_value = tap_read_value | lane_tap[lane];
    end
  end

  // An index past the last lane matches no lane and reads zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap_rdata <= '0;
    else if (phase == 4'd0 && tap_pending && ready && !tap_is_write)
      tap_rdata <= '0;
    else if (|tap_match && !tap_is_write)
      tap_rdata <= tap_read_value;
  end

  // LANES
  logic [31:0]        coefficient_read_data [COEFFICIENT_BANKS];
  logic [31:0]        history_read_data [HISTORY_BANKS];
  logic [15:0]        lane_write_data [LANES];
  logic signed [7:0]  lane_sample [LANES];
  logic signed [27:0] lane_sum [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] previous_sample;

    if (lane == 0) begin : g_first
      assign previous_sample = ref_sample;
    end else begin : g_next
      assign previous_sample = lane_sample[lane-1];
    end

    bcr_ec_lane u_lane (
      .clk               (clk),
      .step_clk          (step_clk),
      .coefficient_data  (coefficient_read_data[lane/2][16*(lane%2) +: 16]),
      .history_data      (history_read_data[lane/4][8*(lane%4) +: 8]),
      .previous_sample   (previous_sample),
      .phase_zero        (phase_zero),
      .accumulate_start  (accumulate_start),
      .zeroing           (coefficient_zeroing),
      .adapt_enable      (adapt_enable),
      .step_next         (error_shifted),
      .tap_override      (tap_match[lane] && tap_is_write),
      .tap_override_data (tap_data),
      .write_data        (lane_write_data[lane]),
      .tap               (lane_tap[lane]),
      .sample            (lane_sample[lane]),
      .lane_sum          (lane_sum[lane])
    );
  end

  // COEFFICIENT BANKS
  // Address registers are kept per bank, to be placed beside it in the outer
  // channel. Do not share them between banks.
  for (genvar bank = 0; bank < COEFFICIENT_BANKS; bank++) begin : g_coefficient
    logic [3:0] read_address;
    logic [3:0] write_address;
    logic       write_enable;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_address <= 4'd1;
        write_address <= 4'd15;
        write_enable <= 1'b0;
      end else begin
        read_address <= phase + 4'd2;
        write_address <= phase;
        write_enable <= 1'b1;
      end
    end

    bcr_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (write_enable),
      .write_mask    (4'b1111),
      .write_address ({4'd0, write_address}),
      .write_data    ({lane_write_data[2*bank+1], lane_write_data[2*bank]}),
      .read_enable   (1'b1),
      .read_address  ({4'd0, read_address}),
      .read_data     (coefficient_read_data[bank])
    );
  end

  // HISTORY BANKS
  // The base address steps down by one each pass, so the read address holds
  // over the phase-15 edge and the write address over the phase-0 edge. The
  // new word is written in cycle 0 from the lane sample registers, shifted by
  // one lane, and the lanes load their phase-0 sample from the same registers
  // because that word is not in the bank until cycle 1.
  for (genvar bank = 0; bank < HISTORY_BANKS; bank++) begin : g_history
    logic [3:0]  read_address;
    logic        read_enable;
    logic [3:0]  write_address;
    logic        write_enable;
    logic        new_word;
    logic [31:0] write_data;
    logic [3:0]  write_mask;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_address <= 4'd1;
        read_enable <= 1'b1;
        write_address <= 4'd0;
        write_enable <= 1'b0;
        new_word <= 1'b0;
      end else begin
        if (phase != 4'd15)
          read_address <= read_address + 4'd1;
        read_enable <= phase != 4'd14;
        if (phase != 4'd0)
          write_address <= write_address + 4'd1;
        write_enable <= phase == 4'd15 || zeroing_next;
        new_word <= phase == 4'd15 && !zeroing_next;
      end
    end

    for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : g_byte
      localparam int LANE = 4 * bank + byte_lane;

      if (LANE == 0) begin : g_reference
        assign write_data[7:0] = ref_sample & {8{new_word}};
        assign write_mask[0] = 1'b1;
      end else if (LANE < LANES) begin : g_shift
        assign write_data[8*byte_lane +: 8] = lane_sample[LANE-1] & {8{new_word}};
        assign write_mask[byte_lane] = 1'b1;
      end else begin : g_unused
        assign write_data[8*byte_lane +: 8] = '0;
        assign write_mask[byte_lane] = 1'b0;
      end
    end

    // A history word is written once a pass, so the write port's clock
    // is gated.
    bcr_bank #(
      .GATE_WRITE_CLOCK (1'b1)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (write_enable),
      .write_mask    (write_mask),
      .write_address ({4'd0, write_address}),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  ({4'd0, read_address}),
      .read_data     (history_read_data[bank])
    );
  end

  // ADDER TREE
  // The first level loads in cycle 2 and the rest in cycles 3 to 5, each on
  // its own gated clock. The lane sums change every cycle, so they reach
  // the first adders only in cycle 2, to keep the adders still otherwise.
  logic signed [28:0] level1 [LEVEL1];
  logic signed [29:0] level2 [LEVEL2];
  logic signed [30:0] level3 [LEVEL3];
  logic signed [20:0] echo_sum;    // bits 31:11 of S(p)
  logic signed [27:0] sum_operand [LANES];
  logic               sum_phase;
  logic               tree_phase;
  logic               sum_clk;
  logic               tree_clk;

  assign sum_phase = phase == 4'd2;
  assign tree_phase = phase == 4'd3 || phase == 4'd4 || phase == 4'd5;

  bcr_clock_gate u_sum_clock_gate (
    .clk       (clk),
    .enable    (sum_phase),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  bcr_clock_gate u_tree_clock_gate (
    .clk       (clk),
    .enable    (tree_phase),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      sum_operand[lane] = lane_sum[lane] & {28{sum_phase}};
  end

  always_ff @(posedge sum_clk) begin
    if (sum_phase) begin
      for (int i = 0; i < LEVEL1; i++) begin
        if (2 * i + 1 < LANES)
          level1[i] <= 29'(sum_operand[2*i]) + 29'(sum_operand[2*i+1]);
        else
          level1[i] <= 29'(sum_operand[2*i]);
      end
    end
  end

  always_ff @(posedge tree_clk) begin
    if (phase == 4'd3) begin
      for (int i = 0; i < LEVEL2; i++) begin
        if (2 * i + 1 < LEVEL1)
          level2[i] <= 30'(level1[2*i]) + 30'(level1[2*i+1]);
        else
          level2[i] <= 30'(level1[2*i]);
      end
    end

    if (phase == 4'd4) begin
      for (int i = 0; i < LEVEL3; i++) begin
        if (2 * i + 1 < LEVEL2)
          level3[i] <= 31'(level2[2*i]) + 31'(level2[2*i+1]);
        else
          level3[i] <= 31'(level2[2*i]);
      end
    end
  end

  if (LEVEL3 == 2) begin : g_last_pair
    always_ff @(posedge tree_clk) begin
      if (phase == 4'd5)
        echo_sum <= 21'((32'(level3[0]) + 32'(level3[1])) >>> 11);
    end
  end else begin : g_last_single
    always_ff @(posedge tree_clk) begin
      if (phase == 4'd5)
        echo_sum <= 21'(32'(level3[0]) >>> 11);
    end
  end

  // ERROR
  logic signed [11:0] adc_aligned;
  logic signed [19:0] echo_estimate;
  logic signed [20:0] difference;
  logic signed [15:0] error_next;

  always_comb begin
    echo_estimate = echo_sum[20:1] + 20'(echo_sum[0]);
    difference = 21'(adc_aligned) - 21'(echo_estimate);
    if (difference[20:15] != {6{difference[20]}})
      error_next = {difference[20], {15{~difference[20]}}};
    else
      error_next = difference[15:0];
  end

  // The errors of passes 0 and 1 come from unknown bank words and are never
  // loaded, so sample and the step stay at zero until e(2).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_aligned <= '0;
      error <= '0;
      sample_valid <= 1'b0;
    end else begin
      if (phase == 4'd11)
        adc_aligned <= adc_sample;
      if (phase == 4'd6 && (ready || pass_count == 2'd3))
        error <= error_next;
      sample_valid <= phase == 4'd6 && ready;
    end
  end

  assign sample = error;

endmodule
