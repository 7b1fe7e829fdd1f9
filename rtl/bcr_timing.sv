// Timing recovery with a cubic Farrow interpolator, Gardner detector, PI loop and burst detector.
module bcr_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  phase,
  input  logic        sample_valid,
  input  logic [15:0] sample,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [4:0]  ted_shift,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [15:0] threshold,
  output logic        interp_valid,
  output logic [15:0] interp,
  output logic        interp_on_time,
  output logic        burst
);

  localparam logic [25:0] PHASE_ONE = 26'h100_0000;
  localparam logic [15:0] ONE_SIXTH = 16'd10923;

  // CLOCK GATE

  logic gate_enable;
  logic gated_clk;

  bcr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // SAMPLE LINE AND FARROW COEFFICIENTS

  logic signed [15:0] r_0;     // r[0], interpolants lie between r[0] and r[1]
  logic signed [15:0] r_1;
  logic signed [15:0] r_2;     // newest
  logic signed [23:0] c3;
  logic signed [23:0] c2;
  logic signed [23:0] c1;

  logic               sample_take;
  logic signed [23:0] new_sample;
  logic signed [23:0] old_r0;
  logic signed [23:0] old_r1;
  logic signed [23:0] old_r2;
  logic signed [23:0] next_c3;
  logic signed [23:0] next_c2;
  logic signed [23:0] next_c1;

  assign sample_take = sample_valid && (phase == 4'd7);

  // The coefficients are formed from the shifted line in the same cycle as the shift,
  // so that slot A can start its first multiply at phase 8. The old r[0] becomes r[-1]
  // and is needed only here.
  always_comb begin
    new_sample = 24'(signed'(sample));
    old_r0 = 24'(r_0);
    old_r1 = 24'(r_1);
    old_r2 = 24'(r_2);
    next_c3 = (new_sample - old_r0) + 24'sd3 * (old_r1 - old_r2);
    next_c2 = 24'sd3 * (old_r2 + old_r0) - 24'sd6 * old_r1;
    next_c1 = 24'sd6 * old_r2 - 24'sd2 * old_r0 - 24'sd3 * old_r1 - new_sample;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_0 <= '0;
      r_1 <= '0;
      r_2 <= '0;
      c3 <= '0;
      c2 <= '0;
      c1 <= '0;
    end else if (sample_take) begin
      r_0 <= r_1;
      r_1 <= r_2;
      r_2 <= signed'(sample);
      c3 <= next_c3;
      c2 <= next_c2;
      c1 <= next_c1;
    end
  end

  // SLOT CONTROL

  logic [25:0] d_phase;         // NCO phase D, 2.24 unsigned
  logic [2:0]  step;
  logic        slot_start;
  logic        slot_active;
  logic        slot_running;
  logic        slot_end;
  logic [15:0] mu;

  assign step = phase[2:0];
  assign mu = d_phase[23:8];
  assign slot_start = (step == 3'd0) && (d_phase[25:24] == 2'b00);
  assign slot_running = slot_start || slot_active;
  assign slot_end = slot_active && (step == 3'd7);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
    end else if (slot_start) begin
      slot_active <= 1'b1;
    end else if (step == 3'd7) begin
      slot_active <= 1'b0;
    end
  end

  // NCO

  logic signed [16:0] loop_v;   // loop output v
  logic [25:0] step_size;
  logic [25:0] next_phase;

  always_comb begin
    step_size = PHASE_ONE - 26'(loop_v);
    next_phase = d_phase;
    if (slot_end) begin
      next_phase = next_phase + step_size;
    end
    if (sample_take) begin
      next_phase = next_phase - PHASE_ONE;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_phase <= PHASE_ONE;
    end else begin
      d_phase <= next_phase;
    end
  end

  // SHARED MULTIPLIER, STAGE 1
  // Interpolant steps 0, 2, 4 and 6 use stage 1 and steps 1, 3, 5 and 7 use stage 2.
  // The detector's product runs in the cycles between, one and two cycles after the
  // on-time strobe, which are always odd and even steps.

  logic [3:0]         loop_stage;     // one-hot, cycles 1 to 4 after an on-time interpolant
  logic signed [23:0] accumulator;
  logic signed [17:0] ted_operand;    // +/-(y_on(k) - y_on(k-1))
  logic [15:0]        mid_magnitude;  // |y_mid|
  logic               multiply_load;
  logic signed [23:0] multiplicand;
  logic [15:0]        multiplier;
  logic signed [32:0] product_low;
  logic signed [32:0] product_high;

  assign multiply_load = (slot_running && !step[0]) || loop_stage[0];

  always_comb begin
    multiplicand = accumulator;
    multiplier = mu;
    if (loop_stage[0]) begin
      multiplicand = 24'(ted_operand);
      multiplier = mid_magnitude;
    end else if (step == 3'd0) begin
      multiplicand = c3;
    end else if (step == 3'd6) begin
      multiplier = ONE_SIXTH;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else if (multiply_load) begin
      product_low <= multiplicand * signed'({1'b0, multiplier[7:0]});
      product_high <= multiplicand * signed'({1'b0, multiplier[15:8]});
    end
  end

  // SHARED MULTIPLIER, STAGE 2

  logic signed [40:0] product;
  logic signed [23:0] horner_addend;
  logic signed [23:0] interp_offset;
  logic signed [23:0] interp_wide;
  logic signed [15:0] interp_next;

  always_comb begin
    product = 41'(product_low) + (41'(product_high) <<< 8);

    case (step)
      3'd1:    horner_addend = c2;
      3'd3:    horner_addend = c1;
      default: horner_addend = '0;
    endcase

    interp_offset = product[39:16] + 24'(product[15]);
    interp_wide = 24'(r_0) + interp_offset;
    if (interp_wide > 24'sd32767) begin
      interp_next = 16'sh7fff;
    end else if (interp_wide < -24'sd32768) begin
      interp_next = -16'sh8000;
    end else begin
      interp_next = interp_wide[15:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (slot_active && step[0] && (step != 3'd7)) begin
      accumulator <= horner_addend + product[39:16];
    end
  end

  // INTERPOLANT OUTPUT

  logic next_on_time;
  logic interp_done;            // the slot's own strobe, used inside this unit

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp <= '0;
      interp_done <= 1'b0;
      interp_on_time <= 1'b0;
      next_on_time <= 1'b0;
    end else if (slot_end) begin
      interp <= interp_next;
      interp_done <= 1'b1;
      interp_on_time <= next_on_time;
      next_on_time <= !next_on_time;
    end else begin
      interp_done <= 1'b0;
    end
  end

  // STROBE RELEASE
  // interp_valid is held back by the instant's offset inside its sample, mu[15:12] cycles,
  // so that it always comes 72 cycles after the last clk_core edge at or before the
  // instant. Slot B ends 8 cycles after slot A would, and its mu is always above 15/16,
  // so its count is mu[15:12] - 8. The count ends before the next slot does, and the
  // interpolant stays in its register until then.

  logic [3:0] release_delay;
  logic [3:0] release_count;

  assign release_delay = {mu[15] ^ !phase[3], mu[14:12]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= (slot_end && (release_delay == 4'd0)) || (release_count == 4'd1);
      if (slot_end) begin
        release_count <= release_delay;
      end else if (release_count != 4'd0) begin
        release_count <= release_count - 4'd1;
      end
    end
  end

  // BURST DETECTOR

  logic        on_time_strobe;
  logic [16:0] interp_magnitude;
  logic signed [17:0] level_error;
  logic signed [15:0] level_step;
  logic [15:0] level;
  logic [15:0] next_level;

  assign on_time_strobe = interp_done && interp_on_time;

  always_comb begin
    interp_magnitude = interp[15] ? 17'(-18'(signed'(interp))) : 17'(interp);
    level_error = signed'({1'b0, interp_magnitude}) - signed'({2'b00, level});
    level_step = 16'(level_error >>> 4);
    next_level = level + level_step;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      burst <= 1'b0;
    end else if (on_time_strobe) begin
      level <= next_level;
      burst <= (next_level >= threshold);
    end
  end

  // GARDNER DETECTOR OPERANDS
  // The detector forms y_mid * (y_on(k) - y_on(k-1)). With T = 1.0 - v this sign pulls
  // the on-time interpolants to the symbol centres, and v is positive for a fast far end.
  // The product is taken as (+/-difference) * |y_mid| to suit the unsigned multiplier port.

  logic signed [15:0] on_time_previous;
  logic               mid_negative;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      on_time_previous <= '0;
      mid_magnitude <= '0;
      mid_negative <= 1'b0;
      ted_operand <= '0;
    end else if (interp_done) begin
      if (interp_on_time) begin
        on_time_previous <= signed'(interp);
        if (mid_negative) begin
          ted_operand <= 18'(on_time_previous) - 18'(signed'(interp));
        end else begin
          ted_operand <= 18'(signed'(interp)) - 18'(on_time_previous);
        end
      end else begin
        mid_magnitude <= interp_magnitude[15:0];
        mid_negative <= interp[15];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_stage <= '0;
    end else begin
      loop_stage <= {loop_stage[2:0], on_time_strobe};
    end
  end

  // LOOP FILTER
  // The integrator takes the proportional step that the clamp of v let through, not ted,
  // so that it settles at the far end's offset while ted is clipped.

  logic signed [40:0] ted_shifted;
  logic signed [23:0] ted_next;
  logic signed [23:0] ted;
  logic signed [31:0] integrator;
  logic signed [23:0] integrator_held;
  logic signed [24:0] loop_sum;
  logic signed [16:0] loop_next;
  logic signed [24:0] applied_step;
  logic signed [32:0] integrator_sum;
  logic signed [31:0] integrator_next;

  always_comb begin
    ted_shifted = product >>> ted_shift;
    if (!burst || !enable) begin
      ted_next = '0;
    end else if (ted_shifted > 41'sd8388607) begin
      ted_next = 24'sh7f_ffff;
    end else if (ted_shifted < -41'sd8388608) begin
      ted_next = -24'sh80_0000;
    end else begin
      ted_next = ted_shifted[23:0];
    end

    integrator_held = 24'(integrator >>> 8);
    loop_sum = 25'(ted >>> kp) + 25'(integrator_held);
    if (loop_sum > 25'sd65535) begin
      loop_next = 17'sd65535;
    end else if (loop_sum < -25'sd65536) begin
      loop_next = -17'sd65536;
    end else begin
      loop_next = loop_sum[16:0];
    end

    applied_step = 25'(loop_v) - 25'(integrator_held);
    integrator_sum = 33'(integrator) + 33'(applied_step >>> ki);
    if (integrator_sum > 33'sh0_7fff_ffff) begin
      integrator_next = 32'sh7fff_ffff;
    end else if (integrator_sum < -33'sh0_8000_0000) begin
      integrator_next = -32'sh8000_0000;
    end else begin
      integrator_next = integrator_sum[31:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ted <= '0;
      integrator <= '0;
      loop_v <= '0;
    end else begin
      if (loop_stage[1]) begin
        ted <= ted_next;
      end
      if (loop_stage[2]) begin
        loop_v <= loop_next;
      end
      if (loop_stage[3]) begin
        integrator <= integrator_next;
      end
    end
  end

  // The gate opens for the sample shift, every slot, the strobe release, the clearing
  // edges of both strobes and the loop filter's four cycles.
  assign gate_enable = sample_take || slot_running || interp_done || (release_count != 4'd0) ||
                       interp_valid || (loop_stage != 4'b0000);

endmodule
