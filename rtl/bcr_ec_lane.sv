// Echo-canceller lane with sixteen taps, one handled per phase.
module bcr_ec_lane (
  input  logic               clk,
  input  logic               step_clk,           // clk gated by phase_zero
  input  logic [15:0]        coefficient_data,   // this lane's half of the coefficient word
  input  logic [7:0]         history_data,       // this lane's byte of the history word
  input  logic [7:0]         previous_sample,    // phase-0 sample, from the lane before
  input  logic               phase_zero,         // high in the cycle with phase 0
  input  logic               accumulate_start,
  input  logic               zeroing,
  input  logic               adapt_enable,
  input  logic signed [16:0] step_next,          // e(p - 2) >>> mu
  input  logic               tap_override,
  input  logic [15:0]        tap_override_data,
  output logic [15:0]        write_data,         // to the bank's write pins
  output logic signed [15:0] tap,
  output logic signed [7:0]  sample,
  output logic signed [27:0] lane_sum
);

  // TAP AND SAMPLE
  always_ff @(posedge clk) begin
    tap <= coefficient_data;
    if (phase_zero)
      sample <= previous_sample;
    else
      sample <= history_data;
  end

  // SIGN DELAY
  // Thirty-two stages are two passes, so the last stage holds the sign of the
  // sample this tap used two passes earlier.
  logic [31:0] sign_delay;
  logic [31:0] nonzero_delay;

  always_ff @(posedge clk) begin
    sign_delay <= {sign_delay[30:0], sample[7]};
    nonzero_delay <= {nonzero_delay[30:0], |sample};
  end

  // STEP
  // Each lane keeps its own copy for the pass, to keep the broadcast out of
  // the one-cycle update loop.
  logic               update_enable;
  logic signed [16:0] step;

  always_ff @(posedge step_clk) begin
    if (phase_zero) begin
      update_enable <= adapt_enable;
      step <= step_next;
    end
  end

  // TAP UPDATE
  logic               apply;
  logic               subtract;
  logic signed [16:0] delta;
  logic signed [16:0] updated;
  logic signed [15:0] saturated;

  always_comb begin
    apply = update_enable && nonzero_delay[31];
    subtract = apply && sign_delay[31];
    if (apply)
      delta = step ^ {17{subtract}};
    else
      delta = '0;

    updated = 17'(tap) + delta + 17'(subtract);

    if (updated[16] != updated[15])
      saturated = {updated[16], {15{~updated[16]}}};
    else
      saturated = updated[15:0];

    if (zeroing)
      write_data = '0;
    else if (tap_override)
      write_data = tap_override_data;
    else
      write_data = saturated;
  end

  // PRODUCT AND ACCUMULATOR
  logic signed [23:0] product;

  always_ff @(posedge clk) begin
    product <= tap * sample;
    if (accumulate_start)
      lane_sum <= 28'(product);
    else
      lane_sum <= lane_sum + 28'(product);
  end

endmodule
