// Register map, counters and tap access, with the clk_reg port in front.
module bcr_regs #(
  parameter int LANES = 12
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        reg_in_reset_core,   // register reset seen in clk_core
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        core_in_reset_reg,   // core reset seen in clk_reg
  input  logic [3:0]  phase,
  input  logic        scan_en,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Settings
  output logic        ec_adapt,
  output logic [3:0]  ec_mu,
  output logic [3:0]  adc_leak,
  output logic        adc_offset_enable,
  output logic        tr_enable,
  output logic [4:0]  tr_ted_shift,
  output logic [3:0]  tr_kp,
  output logic [3:0]  tr_ki,
  output logic [15:0] burst_threshold,
  output logic        eq_adapt,
  output logic [15:0] eq_ref_level,
  output logic [3:0]  eq_ffe_step,
  output logic [3:0]  eq_dfe_step,
  output logic        frm_enable,
  output logic [3:0]  frm_align_n,
  output logic [3:0]  frm_loss_n,

  // Status and events
  input  logic        ec_ready,
  input  logic        sample_valid,
  input  logic [15:0] sample,
  input  logic        burst,
  input  logic        aligned,
  input  logic        fifo_empty,
  input  logic        trig_fsync,
  input  logic        ev_frame_good,
  input  logic        ev_frame_bad,
  input  logic        ev_frame_dropped,
  input  logic        ev_code_error,
  input  logic        ev_align_loss,

  // Tap access
  output logic        ec_tap_request,
  output logic        eq_tap_request,
  output logic        tap_write,
  output logic [7:0]  tap_index,
  output logic        tap_filter,          // to the equalizer: 0 FFE, 1 DFE
  output logic [15:0] tap_wdata,
  input  logic        ec_tap_busy,
  input  logic [15:0] ec_tap_rdata,
  input  logic        eq_tap_busy,
  input  logic [15:0] eq_tap_rdata
);

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CTRL           = 8'h01;
  localparam logic [7:0] ADDR_EC_STEP        = 8'h02;
  localparam logic [7:0] ADDR_ADC_CFG        = 8'h03;
  localparam logic [7:0] ADDR_TR_CFG         = 8'h04;
  localparam logic [7:0] ADDR_BURST_CFG      = 8'h05;
  localparam logic [7:0] ADDR_EQ_CFG         = 8'h06;
  localparam logic [7:0] ADDR_FRM_CFG        = 8'h07;
  localparam logic [7:0] ADDR_STATUS         = 8'h08;
  localparam logic [7:0] ADDR_TAP_CTRL       = 8'h09;
  localparam logic [7:0] ADDR_TAP_DATA       = 8'h0A;
  localparam logic [7:0] ADDR_LATCH          = 8'h0B;
  localparam logic [7:0] ADDR_SAMPLES        = 8'h0C;
  localparam logic [7:0] ADDR_CYCLES         = 8'h0D;
  localparam logic [7:0] ADDR_FRAMES_GOOD    = 8'h0E;
  localparam logic [7:0] ADDR_FRAMES_BAD     = 8'h0F;
  localparam logic [7:0] ADDR_FRAMES_DROPPED = 8'h10;
  localparam logic [7:0] ADDR_CODE_ERRORS    = 8'h11;
  localparam logic [7:0] ADDR_ALIGN_LOSSES   = 8'h12;
  localparam logic [7:0] ADDR_TRIGGERS       = 8'h13;
  localparam logic [7:0] ADDR_LAST_ERROR     = 8'h14;

  localparam logic [31:0] ID_VALUE = 32'h4243_5231;
  localparam int EC_TAPS = 16 * LANES;
  localparam int FFE_TAPS = 8;
  localparam int DFE_TAPS = 12;

  localparam logic [1:0] FILTER_EC  = 2'd0;
  localparam logic [1:0] FILTER_FFE = 2'd1;
  localparam logic [1:0] FILTER_DFE = 2'd2;

  // Handshake
  logic        request_level;
  logic        request_write;
  logic [7:0]  request_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_data;           // no register holds bits 31:24
  /* verilator lint_on UNUSEDSIGNAL */
  logic        request_sync;
  logic        acknowledge_level;
  logic [31:0] read_data;
  logic        access;
  logic        write_access;
  logic [31:0] register_value;

  // Settings as written
  logic [3:0]  adc_leak_field;
  logic        adc_offset_field;

  // Tap access
  logic        tap_waiting;
  logic        tap_serving;
  logic [1:0]  tap_filter_field;
  logic        tap_write_field;
  logic        tap_read_field;
  logic [15:0] tap_data_write;
  logic [15:0] tap_data_read;
  logic        tap_command;
  logic        tap_in_range;
  logic        tap_busy;
  logic        unit_busy;
  logic [15:0] unit_rdata;

  // Counters
  logic        latch_pending;
  logic [31:0] cycle_count;
  logic [31:0] sample_count;
  logic [31:0] latched_cycles;
  logic [31:0] latched_samples;
  logic [31:0] frames_good;
  logic [31:0] frames_bad;
  logic [31:0] frames_dropped;
  logic [31:0] code_errors;
  logic [31:0] align_losses;
  logic [31:0] triggers;
  logic [15:0] last_error;

  // CLK_REG SIDE
  bcr_reg_port u_port (
    .clk_reg           (clk_reg),
    .reg_rst_n         (reg_rst_n),
    .core_in_reset_reg (core_in_reset_reg),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data)
  );

  // CORE SIDE OF THE HANDSHAKE
  bcr_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .clear    (reg_in_reset_core),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_level <= 1'b0;
    end else begin
      acknowledge_level <= request_sync;
    end
  end

  assign access = request_sync & ~acknowledge_level;
  assign write_access = access & request_write;

  // CLOCK GATES
  // Each group of registers below loads only on its own events, so each
  // runs on a clock that is gated by exactly those events.
  logic read_clk;
  logic settings_clk;
  logic tap_clk;
  logic counter_clk;
  logic latch_clk;
  logic tap_active;
  logic counter_event;
  logic latch_event;

  assign tap_active = tap_command || tap_waiting || tap_serving || ec_tap_request || eq_tap_request;
  assign counter_event = sample_valid || ev_frame_good || ev_frame_bad || ev_frame_dropped ||
                         ev_code_error || ev_align_loss || trig_fsync;
  assign latch_event = (latch_pending && phase == 4'd15) || (write_access && request_address == ADDR_LATCH);

  bcr_clock_gate u_read_clock_gate (
    .clk       (clk_core),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  bcr_clock_gate u_settings_clock_gate (
    .clk       (clk_core),
    .enable    (write_access),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  bcr_clock_gate u_tap_clock_gate (
    .clk       (clk_core),
    .enable    (tap_active),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  bcr_clock_gate u_counter_clock_gate (
    .clk       (clk_core),
    .enable    (counter_event),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  bcr_clock_gate u_latch_clock_gate (
    .clk       (clk_core),
    .enable    (latch_event),
    .scan_en   (scan_en),
    .gated_clk (latch_clk)
  );

  // Not reset, so that an acknowledge caught by clk_reg as the core reset
  // falls still carries the data of the access that was carried out.
  always_ff @(posedge read_clk) begin
    if (access) begin
      read_data <= request_write ? 32'd0 : register_value;
    end
  end

  // SETTINGS
  always_ff @(posedge settings_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ec_adapt <= 1'b1;
      eq_adapt <= 1'b1;
      tr_enable <= 1'b1;
      frm_enable <= 1'b1;
      ec_mu <= 4'd3;
      adc_leak_field <= 4'd10;
      adc_offset_field <= 1'b1;
      tr_ted_shift <= 5'd0;
      tr_kp <= 4'd0;
      tr_ki <= 4'd5;
      burst_threshold <= 16'd256;
      eq_ref_level <= 16'd512;
      eq_ffe_step <= 4'd8;
      eq_dfe_step <= 4'd9;
      frm_align_n <= 4'd4;
      frm_loss_n <= 4'd4;
      tap_data_write <= 16'd0;
    end else if (write_access) begin
      case (request_address)
        ADDR_CTRL: begin
          ec_adapt <= request_data[0];
          eq_adapt <= request_data[1];
          tr_enable <= request_data[2];
          frm_enable <= request_data[3];
        end
        ADDR_EC_STEP: begin
          ec_mu <= request_data[3:0];
        end
        ADDR_ADC_CFG: begin
          adc_leak_field <= request_data[3:0];
          adc_offset_field <= request_data[4];
        end
        ADDR_TR_CFG: begin
          tr_ted_shift <= request_data[4:0];
          tr_kp <= request_data[11:8];
          tr_ki <= request_data[19:16];
        end
        ADDR_BURST_CFG: begin
          burst_threshold <= request_data[15:0];
        end
        ADDR_EQ_CFG: begin
          eq_ref_level <= request_data[15:0];
          eq_ffe_step <= request_data[19:16];
          eq_dfe_step <= request_data[23:20];
        end
        ADDR_FRM_CFG: begin
          frm_align_n <= request_data[3:0];
          frm_loss_n <= request_data[7:4];
        end
        ADDR_TAP_DATA: begin
          tap_data_write <= request_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ADC SETTINGS
  // A change is passed on at the end of phase 0, far from the edge that
  // starts phase 8, where clk_adc rises. A change at that edge would reach the
  // clk_adc flops in simulation, where the divided clock rises a step late,
  // but not in silicon after hold repair.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adc_leak <= 4'd10;
      adc_offset_enable <= 1'b1;
    end else if (phase == 4'd0) begin
      adc_leak <= adc_leak_field;
      adc_offset_enable <= adc_offset_field;
    end
  end

  // TAP ACCESS
  assign tap_command = write_access && request_address == ADDR_TAP_CTRL && !tap_busy;

  always_comb begin
    case (request_data[9:8])
      FILTER_EC:  tap_in_range = 32'(request_data[7:0]) < EC_TAPS;
      FILTER_FFE: tap_in_range = 32'(request_data[7:0]) < FFE_TAPS;
      FILTER_DFE: tap_in_range = 32'(request_data[7:0]) < DFE_TAPS;
      default:    tap_in_range = 1'b0;
    endcase
  end

  assign unit_busy = tap_filter_field == FILTER_EC ? ec_tap_busy : eq_tap_busy;
  assign unit_rdata = tap_filter_field == FILTER_EC ? ec_tap_rdata : eq_tap_rdata;
  assign tap_busy = tap_waiting | tap_serving;
  assign tap_filter = tap_filter_field == FILTER_DFE;
  assign tap_write = tap_write_field;

  // A request waits for the unit's busy to rise and then fall, whatever the
  // unit's own latency. An index out of range never reaches a unit.
  always_ff @(posedge tap_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_waiting <= 1'b0;
      tap_serving <= 1'b0;
      tap_index <= 8'd0;
      tap_filter_field <= FILTER_EC;
      tap_write_field <= 1'b0;
      tap_read_field <= 1'b0;
      tap_wdata <= 16'd0;
      tap_data_read <= 16'd0;
      ec_tap_request <= 1'b0;
      eq_tap_request <= 1'b0;
    end else begin
      ec_tap_request <= 1'b0;
      eq_tap_request <= 1'b0;
      if (tap_command) begin
        tap_index <= request_data[7:0];
        tap_filter_field <= request_data[9:8];
        tap_write_field <= request_data[12];
        tap_read_field <= request_data[13];
        tap_wdata <= tap_data_write;
        if (request_data[12] || request_data[13]) begin
          if (tap_in_range) begin
            ec_tap_request <= request_data[9:8] == FILTER_EC;
            eq_tap_request <= request_data[9:8] != FILTER_EC;
            tap_waiting <= 1'b1;
          end else if (!request_data[12]) begin
            tap_data_read <= 16'd0;
          end
        end
      end else if (tap_waiting && unit_busy) begin
        tap_waiting <= 1'b0;
        tap_serving <= 1'b1;
      end else if (tap_serving && !unit_busy) begin
        tap_serving <= 1'b0;
        if (!tap_write_field) begin
          tap_data_read <= unit_rdata;
        end
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_count <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  always_ff @(posedge counter_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_count <= 32'd0;
      frames_good <= 32'd0;
      frames_bad <= 32'd0;
      frames_dropped <= 32'd0;
      code_errors <= 32'd0;
      align_losses <= 32'd0;
      triggers <= 32'd0;
      last_error <= 16'd0;
    end else begin
      sample_count <= sample_count + 32'(sample_valid);
      frames_good <= frames_good + 32'(ev_frame_good);
      frames_bad <= frames_bad + 32'(ev_frame_bad);
      frames_dropped <= frames_dropped + 32'(ev_frame_dropped);
      code_errors <= code_errors + 32'(ev_code_error);
      align_losses <= align_losses + 32'(ev_align_loss);
      triggers <= triggers + 32'(trig_fsync);
      if (sample_valid) begin
        last_error <= sample;
      end
    end
  end

  // LATCH
  // Copied at the edge that starts phase 0, with the events of the cycle
  // that it ends, so that both copies count up to the same edge.
  always_ff @(posedge latch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      latch_pending <= 1'b0;
      latched_cycles <= 32'd0;
      latched_samples <= 32'd0;
    end else begin
      if (latch_pending && phase == 4'd15) begin
        latch_pending <= 1'b0;
        latched_cycles <= cycle_count + 32'd1;
        latched_samples <= sample_count + 32'(sample_valid);
      end else if (write_access && request_address == ADDR_LATCH) begin
        latch_pending <= 1'b1;
      end
    end
  end

  // READ MUX
  always_comb begin
    case (request_address)
      ADDR_ID:             register_value = ID_VALUE;
      ADDR_CTRL:           register_value = {28'd0, frm_enable, tr_enable, eq_adapt, ec_adapt};
      ADDR_EC_STEP:        register_value = {28'd0, ec_mu};
      ADDR_ADC_CFG:        register_value = {27'd0, adc_offset_field, adc_leak_field};
      ADDR_TR_CFG:         register_value = {12'd0, tr_ki, 4'd0, tr_kp, 3'd0, tr_ted_shift};
      ADDR_BURST_CFG:      register_value = {16'd0, burst_threshold};
      ADDR_EQ_CFG:         register_value = {8'd0, eq_dfe_step, eq_ffe_step, eq_ref_level};
      ADDR_FRM_CFG:        register_value = {24'd0, frm_loss_n, frm_align_n};
      ADDR_STATUS:         register_value = {26'd0, latch_pending, tap_busy, fifo_empty, aligned, burst, ec_ready};
      ADDR_TAP_CTRL:       register_value = {15'd0, tap_busy, 2'd0, tap_read_field, tap_write_field, 2'd0, tap_filter_field, tap_index};
      ADDR_TAP_DATA:       register_value = {{16{tap_data_read[15]}}, tap_data_read};
      ADDR_SAMPLES:        register_value = latched_samples;
      ADDR_CYCLES:         register_value = latched_cycles;
      ADDR_FRAMES_GOOD:    register_value = frames_good;
      ADDR_FRAMES_BAD:     register_value = frames_bad;
      ADDR_FRAMES_DROPPED: register_value = frames_dropped;
      ADDR_CODE_ERRORS:    register_value = code_errors;
      ADDR_ALIGN_LOSSES:   register_value = align_losses;
      ADDR_TRIGGERS:       register_value = triggers;
      ADDR_LAST_ERROR:     register_value = {{16{last_error[15]}}, last_error};
      default:             register_value = 32'd0;
    endcase
  end

endmodule
