// Timing recovery with a 6-point cubic Farrow interpolator, Gardner detector, PI loop, burst detector and trigger reference.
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
  output logic [3:0]  trigger_delay,
  output logic        burst
);

  localparam logic [25:0] PHASE_ONE = 26'h100_0000;
  localparam logic [15:0] FARROW_SCALE = 16'd256;
  localparam int          REFERENCE_GAIN = 5;
  localparam logic [10:0] ACQUIRE_COUNT = 11'd1536;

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

  logic signed [15:0] r_m1;
  logic signed [15:0] r_0;     // r[0], interpolants lie between r[0] and r[1]
  logic signed [15:0] r_1;
  logic signed [15:0] r_2;
  logic signed [15:0] r_3;     // newest
  logic signed [27:0] c3;
  logic signed [27:0] c2;
  logic signed [27:0] c1;

  logic               sample_take;
  logic               partial_load;
  logic               partial_add;
  logic signed [27:0] line_m1;
  logic signed [27:0] line_0;
  logic signed [27:0] line_1;
  logic signed [27:0] line_2;
  logic signed [27:0] line_3;
  logic signed [27:0] new_sample;
  logic signed [27:0] partial_c3;
  logic signed [27:0] partial_c2;
  logic signed [27:0] partial_c1;
  logic signed [27:0] early_c3;     // terms of r[-1] to r[1]
  logic signed [27:0] early_c2;
  logic signed [27:0] early_c1;

  assign sample_take = sample_valid && (phase == 4'd7);

  // The coefficients must be ready at phase 8, when slot A starts its first multiply.
  // The weights of the five older samples are summed in the two cycles after each shift,
  // so the shift itself adds only the new sample's term. Weights are in 1/256, and each
  // product is written as the shifts of its signed digits (52 = 64 - 16 + 4, and so on):
  // the equivalence proof of the netlist did not finish on the products as multiplies.
  always_comb begin
    line_m1 = 28'(r_m1);
    line_0 = 28'(r_0);
    line_1 = 28'(r_1);
    line_2 = 28'(r_2);
    line_3 = 28'(r_3);
    new_sample = 28'(signed'(sample));
  end

  // The sample line, the Farrow coefficients and the loop filter load on a
  // few of the cycles that the unit's gate passes, so they have gates of
  // their own on the free clock. Each enable implies gate_enable.
  logic sample_clk;
  logic partial_clk;

  bcr_clock_gate u_sample_clock_gate (
    .clk       (clk),
    .enable    (sample_take),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  bcr_clock_gate u_partial_clock_gate (
    .clk       (clk),
    .enable    (partial_load || partial_add),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_load <= 1'b0;
      partial_add <= 1'b0;
    end else begin
      partial_load <= sample_take;
      partial_add <= partial_load;
    end
  end

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_c3 <= '0;
      early_c2 <= '0;
      early_c1 <= '0;
      partial_c3 <= '0;
      partial_c2 <= '0;
      partial_c1 <= '0;
    end else begin
      if (partial_load) begin
        early_c1 <= ((line_m1 <<< 6) - (line_m1 <<< 4) + (line_m1 <<< 2))
                  - ((line_0 <<< 8) - (line_0 <<< 6) + (line_0 <<< 4) - line_0)
                  - ((line_1 <<< 5) - (line_1 <<< 2) + line_1);
        early_c2 <= ((line_0 <<< 8) + (line_0 <<< 5) + (line_0 <<< 4))
                  - ((line_m1 <<< 6) + (line_m1 <<< 1) + line_m1)
                  - ((line_1 <<< 9) - (line_1 <<< 6) + (line_1 <<< 2));
        early_c3 <= ((line_m1 <<< 4) - line_m1)
                  - ((line_0 <<< 6) + (line_0 <<< 5) + line_0)
                  + ((line_1 <<< 8) - (line_1 <<< 5) + line_1);
      end
      if (partial_add) begin
        partial_c1 <= early_c1 + ((line_2 <<< 8) + (line_2 <<< 1))
                    - ((line_3 <<< 7) - (line_3 <<< 4) - (line_3 <<< 1));
        partial_c2 <= early_c2 + ((line_2 <<< 8) - (line_2 <<< 5) - line_2)
                    + ((line_3 <<< 4) - (line_3 <<< 2) + line_3);
        partial_c3 <= early_c3 - ((line_2 <<< 8) - (line_2 <<< 5) + line_2)
                    + ((line_3 <<< 6) + (line_3 <<< 5) + line_3);
      end
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_m1 <= '0;
      r_0 <= '0;
      r_1 <= '0;
      r_2 <= '0;
      r_3 <= '0;
      c3 <= '0;
      c2 <= '0;
      c1 <= '0;
    end else if (sample_take) begin
      r_m1 <= r_0;
      r_0 <= r_1;
      r_1 <= r_2;
      r_2 <= r_3;
      r_3 <= signed'(sample);
      c3 <= partial_c3 - ((new_sample <<< 4) - new_sample);
      c2 <= partial_c2 - ((new_sample <<< 4) + (new_sample <<< 2) + new_sample);
      c1 <= partial_c1 + ((new_sample <<< 5) + (new_sample <<< 2));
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
  logic signed [27:0] accumulator;
  logic signed [17:0] ted_operand;    // +/-(y_on(k) - y_on(k-1))
  logic [15:0]        mid_magnitude;  // |y_mid|
  logic               multiply_load;
  logic signed [27:0] multiplicand;
  logic [15:0]        multiplier;
  logic signed [36:0] product_low;
  logic signed [36:0] product_high;

  assign multiply_load = (slot_running && !step[0]) || loop_stage[0];

  always_comb begin
    multiplicand = accumulator;
    multiplier = mu;
    if (loop_stage[0]) begin
      multiplicand = 28'(ted_operand);
      multiplier = mid_magnitude;
    end else if (step == 3'd0) begin
      multiplicand = c3;
    end else if (step == 3'd6) begin
      multiplier = FARROW_SCALE;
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

  logic signed [44:0] product;
  logic signed [27:0] horner_addend;
  logic signed [23:0] interp_offset;
  logic signed [23:0] interp_wide;
  logic signed [15:0] interp_next;

  always_comb begin
    product = 45'(product_low) + (45'(product_high) <<< 8);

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
      accumulator <= horner_addend + product[43:16];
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
  // so that it always comes 88 cycles after the last clk_core edge at or before the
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

  // INTEGRATOR ACQUISITION
  // The first 1,536 on-time interpolants in a burst after the core reset update the
  // integrator with a shift of 0 in place of ki, so that it holds the far end's offset
  // before the end of the first preamble, where the first trigger can come. A burst that
  // ends after 512 of them and before the last clears the count and the integrator,
  // because a fast integrator takes an unfinished pull-in for frequency and would hold it
  // into the next burst. The burst detector drops for a moment during some pull-ins, so
  // the first 512 restart nothing.

  logic [10:0] acquire_count;   // on-time interpolants in a burst since the core reset
  logic        acquiring;
  logic        acquire_restart;
  logic [3:0]  integral_shift;

  assign acquiring = (acquire_count != ACQUIRE_COUNT);
  assign acquire_restart = acquiring && !burst && (acquire_count[10:9] != 2'b00);
  assign integral_shift = acquiring ? 4'd0 : ki;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_count <= '0;
    end else if (loop_stage[3]) begin
      if (acquire_restart) begin
        acquire_count <= '0;
      end else if (acquiring && burst && enable) begin
        acquire_count <= acquire_count + 11'd1;
      end
    end
  end

  // LOOP FILTER
  // The integrator takes the proportional step that the clamp of v let through, not ted,
  // so that it settles at the far end's offset while ted is clipped.

  logic signed [44:0] ted_shifted;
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
    end else if (ted_shifted > 45'sd8388607) begin
      ted_next = 24'sh7f_ffff;
    end else if (ted_shifted < -45'sd8388608) begin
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
    integrator_sum = 33'(integrator) + 33'(applied_step >>> integral_shift);
    if (integrator_sum > 33'sh0_7fff_ffff) begin
      integrator_next = 32'sh7fff_ffff;
    end else if (integrator_sum < -33'sh0_8000_0000) begin
      integrator_next = -32'sh8000_0000;
    end else begin
      integrator_next = integrator_sum[31:0];
    end
  end

  logic loop_clk;

  bcr_clock_gate u_loop_clock_gate (
    .clk       (clk),
    .enable    (loop_stage[1] || loop_stage[2] || loop_stage[3]),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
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
        integrator <= acquire_restart ? '0 : integrator_next;
      end
    end
  end

  // TRIGGER REFERENCE
  // Each on-time instant is predicted from the last reference by two steps of the period
  // that the integrator holds, and the reference moves 2^-5 of the way from the prediction
  // to the instant. The offset of the reference from the instant is kept instead of the
  // reference itself, so the sum of the loop outputs applied since the last on-time slot
  // gives the error. The reference then sets the trigger's delay, 4 cycles when it lies in
  // the same clk_core cycle as the instant.

  logic signed [17:0] step_sum;           // loop outputs of the steps since the last on-time slot
  logic signed [25:0] reference_offset;   // reference less instant, 2^20 a cycle
  logic signed [26:0] reference_error;
  logic signed [26:0] offset_wide;
  logic signed [25:0] offset_next;
  logic signed [26:0] reference_instant;
  logic [3:0]         delay_next;
  logic [3:0]         delay_pending;

  always_comb begin
    reference_error = 27'(integrator_held) * 27'sd2 - 27'(step_sum) - 27'(reference_offset);
    offset_wide = (reference_error >>> REFERENCE_GAIN) - reference_error;
    if (offset_wide > 27'sd4194303) begin
      offset_next = 26'sd4194303;
    end else if (offset_wide < -27'sd4194304) begin
      offset_next = -26'sd4194304;
    end else begin
      offset_next = offset_wide[25:0];
    end
    reference_instant = 27'({1'b0, d_phase[19:0]}) + 27'(offset_next);
    delay_next = 4'(reference_instant[23:20] + 4'd4);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_sum <= '0;
      reference_offset <= '0;
      delay_pending <= 4'd4;
      trigger_delay <= 4'd4;
    end else begin
      if (slot_end) begin
        if (next_on_time) begin
          step_sum <= 18'(loop_v);
          reference_offset <= offset_next;
          delay_pending <= delay_next;
        end else begin
          step_sum <= step_sum + 18'(loop_v);
        end
      end
      if (interp_valid && interp_on_time) begin
        trigger_delay <= delay_pending;
      end
    end
  end

  // The gate opens for the sample shift and the partial sums after it, every slot, the
  // strobe release, the clearing edges of both strobes and the loop filter's four cycles.
  assign gate_enable = sample_take || partial_load || partial_add || slot_running || interp_done || (release_count != 4'd0) ||
                       interp_valid || (loop_stage != 4'b0000);

endmodule
