// Equalizer with an 8-tap half-symbol FFE, a 12-tap DFE, the slicer and sign-data LMS.
module bcr_eq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        interp_valid,
  input  logic [15:0] interp,
  input  logic        interp_on_time,
  input  logic        burst,
  input  logic        scan_en,
  input  logic        adapt,
  input  logic [15:0] ref_level,
  input  logic [3:0]  ffe_step,
  input  logic [3:0]  dfe_step,
  input  logic        tap_request,
  input  logic        tap_write,
  input  logic        tap_filter,
  input  logic [3:0]  tap_index,
  input  logic [15:0] tap_wdata,
  output logic        bit_valid,
  output logic        bit_value,
  output logic        tap_busy,
  output logic [15:0] tap_rdata
);

  localparam int FFE_TAPS = 8;
  localparam int DFE_TAPS = 12;

  // CLOCK GATE

  logic gate_enable;
  logic gated_clk;

  bcr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // DECISION SEQUENCE
  // Step k is the k-th cycle after the on-time strobe, and bit_valid follows step 15.

  logic [3:0] step;
  logic       decision_start;

  assign decision_start = interp_valid && interp_on_time;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (decision_start) begin
      step <= 4'd1;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
    end
  end

  // INTERPOLANT LINE
  // The line shifts on an interpolant only, so it has a gate of its own on
  // the free clock, as have both filters' taps below.

  logic signed [15:0] line [FFE_TAPS];   // u[0] newest
  logic               line_clk;

  bcr_clock_gate u_line_clock_gate (
    .clk       (clk),
    .enable    (interp_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FFE_TAPS; i++) begin
        line[i] <= '0;
      end
    end else if (interp_valid) begin
      line[0] <= signed'(interp);
      for (int i = 1; i < FFE_TAPS; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // FFE PRODUCTS, ONE TAP A CYCLE
  // Tap i is multiplied at step i + 1. A mid interpolant can shift the line at the end
  // of step 8 at the earliest, after tap 7 has been taken.

  logic signed [15:0] ffe_tap [FFE_TAPS];
  logic [3:0]         sum_index;
  logic signed [15:0] product_sample;
  logic signed [15:0] product_tap;
  logic signed [24:0] product_low;
  logic signed [23:0] product_high;
  logic signed [34:0] ffe_sum;

  assign sum_index = step - 4'd1;
  assign product_sample = line[sum_index[2:0]];
  assign product_tap = ffe_tap[sum_index[2:0]];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else if ((step >= 4'd1) && (step <= 4'd8)) begin
      product_low <= product_sample * signed'({1'b0, product_tap[7:0]});
      product_high <= product_sample * signed'(product_tap[15:8]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe_sum <= '0;
    end else if (step == 4'd2) begin
      ffe_sum <= 35'(product_low) + (35'(product_high) <<< 8);
    end else if ((step >= 4'd3) && (step <= 4'd9)) begin
      ffe_sum <= ffe_sum + 35'(product_low) + (35'(product_high) <<< 8);
    end
  end

  // Sign and non-zero flag of every u[i], taken while the line holds this decision's
  // interpolants and kept apart for the update, which overlaps the next decision.
  logic [FFE_TAPS-1:0] line_negative;
  logic [FFE_TAPS-1:0] line_nonzero;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_negative <= '0;
      line_nonzero <= '0;
    end else if (step == 4'd1) begin
      for (int i = 0; i < FFE_TAPS; i++) begin
        line_negative[i] <= line[i][15];
        line_nonzero[i] <= (line[i] != 16'sd0);
      end
    end
  end

  // DFE SUM, ONE TAP A CYCLE

  logic signed [15:0] dfe_tap [DFE_TAPS];   // b_1 first
  logic [DFE_TAPS-1:0] decisions;           // d[1] in bit 0, 1 for +1
  logic signed [15:0] sum_dfe_tap;
  logic signed [19:0] dfe_term;
  logic signed [19:0] dfe_sum;

  logic               sum_decision;

  always_comb begin
    sum_dfe_tap = '0;
    sum_decision = 1'b0;
    for (int i = 0; i < DFE_TAPS; i++) begin
      if (sum_index == 4'(i)) begin
        sum_dfe_tap = dfe_tap[i];
        sum_decision = decisions[i];
      end
    end
  end

  assign dfe_term = sum_decision ? 20'(sum_dfe_tap) : -20'(sum_dfe_tap);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dfe_sum <= '0;
    end else if (step == 4'd1) begin
      dfe_sum <= dfe_term;
    end else if ((step >= 4'd2) && (step <= 4'd12)) begin
      dfe_sum <= dfe_sum + dfe_term;
    end
  end

  // SLICER

  logic signed [34:0] ffe_shifted;
  logic signed [15:0] ffe_output;
  logic signed [20:0] slicer_wide;
  logic signed [15:0] slicer_input;
  logic signed [15:0] slicer_next;
  logic               decision;
  logic signed [17:0] error_wide;
  logic signed [15:0] error_next;
  logic signed [15:0] slicer_error;

  always_comb begin
    ffe_shifted = ffe_sum >>> 14;
    if (ffe_shifted > 35'sd32767) begin
      ffe_output = 16'sh7fff;
    end else if (ffe_shifted < -35'sd32768) begin
      ffe_output = -16'sh8000;
    end else begin
      ffe_output = ffe_shifted[15:0];
    end

    slicer_wide = 21'(slicer_input) - 21'(dfe_sum);
    if (slicer_wide > 21'sd32767) begin
      slicer_next = 16'sh7fff;
    end else if (slicer_wide < -21'sd32768) begin
      slicer_next = -16'sh8000;
    end else begin
      slicer_next = slicer_wide[15:0];
    end

    if (!slicer_input[15]) begin
      error_wide = 18'(slicer_input) - signed'({2'b00, ref_level});
    end else begin
      error_wide = 18'(slicer_input) + signed'({2'b00, ref_level});
    end
    if (error_wide > 18'sd32767) begin
      error_next = 16'sh7fff;
    end else if (error_wide < -18'sd32768) begin
      error_next = -16'sh8000;
    end else begin
      error_next = error_wide[15:0];
    end
  end

  // slicer_input holds zf after step 10 and z after step 13.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slicer_input <= '0;
      decision <= 1'b0;
      slicer_error <= '0;
    end else if (step == 4'd10) begin
      slicer_input <= ffe_output;
    end else if (step == 4'd13) begin
      slicer_input <= slicer_next;
    end else if (step == 4'd14) begin
      decision <= !slicer_input[15];
      slicer_error <= error_next;
    end
  end

  // DECISION HISTORY

  logic decision_oldest;   // d[12] of the decision being updated

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      decisions <= '0;
      decision_oldest <= 1'b0;
    end else if (step == 4'd14) begin
      decisions <= {decisions[DFE_TAPS-2:0], !slicer_input[15]};
      decision_oldest <= decisions[DFE_TAPS-1];
    end
  end

  // BIT OUTPUT

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
    end else if (step == 4'd15) begin
      bit_valid <= 1'b1;
      bit_value <= decision;
    end else begin
      bit_valid <= 1'b0;
    end
  end

  // TAP UPDATE SEQUENCE
  // Tap j of both filters is updated in the j-th cycle after the decision, from step 15
  // on, when the equalizer adapts. The next decision reads tap j two cycles later at
  // the earliest, so the update may run into it.

  logic                updating;
  logic [3:0]          update_index;
  logic [FFE_TAPS-1:0] update_negative;
  logic [FFE_TAPS-1:0] update_nonzero;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      updating <= 1'b0;
      update_index <= '0;
      update_negative <= '0;
      update_nonzero <= '0;
    end else if (step == 4'd14) begin
      updating <= adapt && burst;
      update_index <= '0;
      update_negative <= line_negative;
      update_nonzero <= line_nonzero;
    end else if (updating) begin
      updating <= (update_index != 4'd11);
      update_index <= update_index + 4'd1;
    end
  end

  // TAP ACCESS
  // A request waits while a decision or its update is in flight and is served in an
  // idle cycle, after the latest update and before the next decision reads the taps.

  logic        tap_pending;
  logic        request_write;
  logic        request_filter;
  logic [3:0]  request_index;
  logic [15:0] request_data;
  logic        tap_serve;
  logic        ffe_index_valid;
  logic        dfe_index_valid;

  assign tap_serve = tap_pending && (step == 4'd0) && !updating && !decision_start;
  assign ffe_index_valid = !request_filter && (request_index < 4'd8);
  assign dfe_index_valid = request_filter && (request_index < 4'd12);
  assign tap_busy = tap_pending;

  // SHARED TAP PORT
  // The update and the register access select one tap of each filter through the
  // same multiplexers.

  logic [3:0]         port_index;
  logic signed [15:0] port_ffe_tap;
  logic signed [15:0] port_dfe_tap;
  logic               port_decision;
  logic signed [15:0] ffe_error;
  logic signed [15:0] dfe_error;
  logic signed [16:0] ffe_wide;
  logic signed [16:0] dfe_wide;
  logic signed [15:0] ffe_updated;
  logic signed [15:0] dfe_updated;

  logic [15:0]        history;              // decisions after the shift, the one shifted out above

  assign port_index = updating ? update_index : request_index;
  assign port_ffe_tap = ffe_tap[port_index[2:0]];
  assign history = {3'b000, decision_oldest, decisions};
  assign port_decision = history[update_index + 4'd1];

  always_comb begin
    port_dfe_tap = '0;
    for (int i = 0; i < DFE_TAPS; i++) begin
      if (port_index == 4'(i)) begin
        port_dfe_tap = dfe_tap[i];
      end
    end
  end
  assign ffe_error = slicer_error >>> ffe_step;
  assign dfe_error = slicer_error >>> dfe_step;

  always_comb begin
    if (update_negative[update_index[2:0]]) begin
      ffe_wide = 17'(port_ffe_tap) + 17'(ffe_error);
    end else begin
      ffe_wide = 17'(port_ffe_tap) - 17'(ffe_error);
    end
    if (ffe_wide > 17'sd32767) begin
      ffe_updated = 16'sh7fff;
    end else if (ffe_wide < -17'sd32768) begin
      ffe_updated = -16'sh8000;
    end else begin
      ffe_updated = ffe_wide[15:0];
    end

    if (port_decision) begin
      dfe_wide = 17'(port_dfe_tap) + 17'(dfe_error);
    end else begin
      dfe_wide = 17'(port_dfe_tap) - 17'(dfe_error);
    end
    if (dfe_wide > 17'sd32767) begin
      dfe_updated = 16'sh7fff;
    end else if (dfe_wide < -17'sd32768) begin
      dfe_updated = -16'sh8000;
    end else begin
      dfe_updated = dfe_wide[15:0];
    end
  end

  logic ffe_update;
  logic dfe_update;
  logic ffe_access_write;
  logic dfe_access_write;

  assign ffe_update = updating && !update_index[3] && update_nonzero[update_index[2:0]];
  assign dfe_update = updating;
  assign ffe_access_write = tap_serve && request_write && ffe_index_valid;
  assign dfe_access_write = tap_serve && request_write && dfe_index_valid;

  logic ffe_tap_clk;
  logic dfe_tap_clk;

  bcr_clock_gate u_ffe_clock_gate (
    .clk       (clk),
    .enable    (ffe_update || ffe_access_write),
    .scan_en   (scan_en),
    .gated_clk (ffe_tap_clk)
  );

  bcr_clock_gate u_dfe_clock_gate (
    .clk       (clk),
    .enable    (dfe_update || dfe_access_write),
    .scan_en   (scan_en),
    .gated_clk (dfe_tap_clk)
  );

  always_ff @(posedge ffe_tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FFE_TAPS; i++) begin
        ffe_tap[i] <= (i == 2) ? 16'sd16384 : 16'sd0;
      end
    end else if (ffe_update) begin
      ffe_tap[port_index[2:0]] <= ffe_updated;
    end else if (ffe_access_write) begin
      ffe_tap[port_index[2:0]] <= signed'(request_data);
    end
  end

  always_ff @(posedge dfe_tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DFE_TAPS; i++) begin
        dfe_tap[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DFE_TAPS; i++) begin
        if (port_index == 4'(i)) begin
          if (dfe_update) begin
            dfe_tap[i] <= dfe_updated;
          end else if (dfe_access_write) begin
            dfe_tap[i] <= signed'(request_data);
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_pending <= 1'b0;
      request_write <= 1'b0;
      request_filter <= 1'b0;
      request_index <= '0;
      request_data <= '0;
      tap_rdata <= '0;
    end else if (tap_request && !tap_pending) begin
      tap_pending <= 1'b1;
      request_write <= tap_write;
      request_filter <= tap_filter;
      request_index <= tap_index;
      request_data <= tap_wdata;
    end else if (tap_serve) begin
      tap_pending <= 1'b0;
      if (!request_write) begin
        if (ffe_index_valid) begin
          tap_rdata <= port_ffe_tap;
        end else if (dfe_index_valid) begin
          tap_rdata <= port_dfe_tap;
        end else begin
          tap_rdata <= '0;
        end
      end
    end
  end

  assign gate_enable = interp_valid || (step != 4'd0) || updating || bit_valid || tap_request || tap_pending;

endmodule
