// Burst framer with bit-slide alignment, 8b/10b decoding, CRC check, frame FIFO and triggers.
module bcr_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic        burst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [3:0]  align_n,
  input  logic [3:0]  loss_n,
  input  logic        frm_ready,
  input  logic [3:0]  trigger_delay,
  output logic [31:0] frm_data,
  output logic        frm_valid,
  output logic        frm_last,
  output logic        frm_error,
  output logic        trig_fsync,
  output logic        aligned,
  output logic        fifo_empty,
  output logic        ev_frame_good,
  output logic        ev_frame_bad,
  output logic        ev_frame_dropped,
  output logic        ev_code_error,
  output logic        ev_align_loss
);

  localparam logic [7:0] K28_1 = 8'h3c;
  localparam logic [7:0] K28_5 = 8'hbc;
  localparam logic [7:0] K27_7 = 8'hfb;
  localparam logic [7:0] K29_7 = 8'hfd;

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    CHECK   = 2'd1,
    ALIGNED = 2'd2
  } align_state_t;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    RECEIVE = 2'd1,
    DROP    = 2'd2
  } frame_state_t;

  // CLOCK GATE
  // Each bit takes three gated cycles: window, decode, then state and FIFO request.
  // The fourth edge clears the request strobes.

  logic       gate_enable;
  logic       gated_clk;
  logic [2:0] stage;          // one-hot, cycles 1 to 3 after bit_valid

  bcr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign gate_enable = bit_valid || (stage != 3'b000);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], bit_valid};
    end
  end

  // BIT WINDOW AND BOUNDARY

  logic [9:0] window;          // first bit of the group in bit 9
  logic [3:0] bit_count;
  logic       boundary;
  logic       in_burst;
  logic       slide;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      bit_count <= '0;
      boundary <= 1'b0;
      in_burst <= 1'b0;
    end else if (bit_valid) begin
      window <= {window[8:0], bit_value};
      boundary <= (bit_count == 4'd9);
      in_burst <= burst && enable;
      if (bit_count == 4'd9) begin
        bit_count <= '0;
      end else begin
        bit_count <= bit_count + 4'd1;
      end
    end else if (slide) begin
      // 15 wraps to 0 on the next bit, so the next boundary comes 11 bits later.
      bit_count <= 4'd15;
    end
  end

  // DECODE

  logic [7:0] decoded_data;
  logic       decoded_control;
  logic       decoded_error;
  logic       decoded_rd;
  logic       running_disparity;

  logic [7:0] group_data;
  logic       group_control;
  logic       group_error;
  logic       group_rd;
  logic       group_comma;    // K28.5 in either disparity
  logic       group_boundary;
  logic       group_in_burst;

  bcr_dec8b10b u_decoder (
    .code    (window),
    .rd_in   (running_disparity),
    .data    (decoded_data),
    .control (decoded_control),
    .error   (decoded_error),
    .rd_out  (decoded_rd)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_data <= '0;
      group_control <= 1'b0;
      group_error <= 1'b0;
      group_rd <= 1'b0;
      group_comma <= 1'b0;
      group_boundary <= 1'b0;
      group_in_burst <= 1'b0;
    end else if (stage[0]) begin
      group_data <= decoded_data;
      group_control <= decoded_control;
      group_error <= decoded_error;
      group_rd <= decoded_rd;
      group_comma <= (window == 10'b0011111010) || (window == 10'b1100000101);
      group_boundary <= boundary;
      group_in_burst <= in_burst;
    end
  end

  // ALIGNMENT

  align_state_t align_state;
  logic [3:0]   align_count;
  logic [3:0]   error_count;
  logic         evaluate;
  logic         loss;
  logic         frame_group;   // decoded group handed to the frame logic
  logic         trigger_next;

  align_state_t align_state_next;
  logic [3:0]   align_count_next;
  logic [3:0]   error_count_next;
  logic         rd_next;
  logic         code_error_next;

  assign evaluate = stage[1];

  always_comb begin
    align_state_next = align_state;
    align_count_next = align_count;
    error_count_next = error_count;
    rd_next = running_disparity;
    slide = 1'b0;
    loss = 1'b0;
    code_error_next = 1'b0;
    frame_group = 1'b0;

    if (!group_in_burst) begin
      align_state_next = HUNT;
      align_count_next = '0;
      error_count_next = '0;
      slide = evaluate && group_boundary;
    end else if (group_boundary) begin
      case (align_state)
        HUNT: begin
          if (group_comma) begin
            rd_next = group_rd;
            align_count_next = 4'd1;
            error_count_next = '0;
            if (align_n <= 4'd1) begin
              align_state_next = ALIGNED;
            end else begin
              align_state_next = CHECK;
            end
          end else begin
            slide = evaluate;
          end
        end
        CHECK: begin
          if (group_comma) begin
            rd_next = group_rd;
            align_count_next = align_count + 4'd1;
            if (align_count + 4'd1 >= align_n) begin
              align_state_next = ALIGNED;
            end
          end else if (group_error) begin
            align_state_next = HUNT;
            align_count_next = '0;
          end else begin
            rd_next = group_rd;
          end
        end
        default: begin
          rd_next = group_rd;
          if (group_error) begin
            code_error_next = 1'b1;
            error_count_next = error_count + 4'd1;
            if (error_count + 4'd1 >= loss_n) begin
              align_state_next = HUNT;
              align_count_next = '0;
              error_count_next = '0;
              loss = 1'b1;
            end
          end else begin
            frame_group = 1'b1;
            if (group_control && (group_data == K28_5)) begin
              error_count_next = '0;
            end
          end
        end
      endcase
    end
  end

  assign trigger_next = frame_group && group_control && (group_data == K28_1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_state <= HUNT;
      align_count <= '0;
      error_count <= '0;
      running_disparity <= 1'b0;
    end else if (evaluate) begin
      align_state <= align_state_next;
      align_count <= align_count_next;
      error_count <= error_count_next;
      running_disparity <= rd_next;
    end
  end

  assign aligned = (align_state == ALIGNED);

  // FRAME ASSEMBLY
  // Every D byte of a frame, the CRC bytes too, goes into the word being assembled, so
  // a frame of whole words ends with two bytes left over. A complete word is held until
  // the next word or the EOF, which gives it its sidebands. A cut frame ends with a zero
  // word in place of the held one, so an accepted frame never writes more than 8 entries.

  frame_state_t frame_state;
  logic [15:0]  crc;
  logic [15:0]  crc_next;
  logic [23:0]  word_bytes;
  logic [1:0]   byte_count;
  logic [31:0]  held_word;
  logic         held_valid;
  logic [3:0]   word_count;
  logic         frame_bad;
  logic [4:0]   fifo_count;

  frame_state_t frame_state_next;
  logic [15:0]  crc_state_next;
  logic [23:0]  word_bytes_next;
  logic [1:0]   byte_count_next;
  logic [31:0]  held_word_next;
  logic         held_valid_next;
  logic [3:0]   word_count_next;
  logic         frame_bad_next;
  logic         write_next;
  logic [33:0]  write_data_next;
  logic         good_next;
  logic         bad_next;
  logic         dropped_next;
  logic         cut;
  logic [4:0]   free_entries;
  logic         eof_bad;

  bcr_crc16 u_crc (
    .crc_in  (crc),
    .data    (group_data),
    .crc_out (crc_next)
  );

  always_comb begin
    frame_state_next = frame_state;
    crc_state_next = crc;
    word_bytes_next = word_bytes;
    byte_count_next = byte_count;
    held_word_next = held_word;
    held_valid_next = held_valid;
    word_count_next = word_count;
    frame_bad_next = frame_bad;
    write_next = 1'b0;
    write_data_next = '0;
    good_next = 1'b0;
    bad_next = 1'b0;
    dropped_next = 1'b0;
    cut = 1'b0;
    eof_bad = 1'b0;

    // Burst end, alignment loss and every K group other than EOF close an open frame.
    if (!group_in_burst || loss || (frame_group && group_control && (group_data != K29_7))) begin
      if (frame_state == RECEIVE) begin
        cut = 1'b1;
      end
      frame_state_next = IDLE;
    end

    if (code_error_next && !loss) begin
      frame_bad_next = 1'b1;
    end

    if (frame_group && group_control && (group_data == K29_7)) begin
      if (frame_state == RECEIVE) begin
        eof_bad = frame_bad || (crc != 16'h0000) || (byte_count != 2'd2) || !held_valid;
        write_next = 1'b1;
        write_data_next = {eof_bad, 1'b1, held_valid ? held_word : 32'h0};
        good_next = !eof_bad;
        bad_next = eof_bad;
      end
      frame_state_next = IDLE;
    end

    // A 35th D byte means more than 32 payload bytes, so the frame is cut.
    if (frame_group && !group_control && (frame_state == RECEIVE)) begin
      crc_state_next = crc_next;
      if ((word_count == 4'd8) && (byte_count == 2'd2)) begin
        cut = 1'b1;
        frame_state_next = IDLE;
      end else if (byte_count == 2'd3) begin
        held_word_next = {group_data, word_bytes};
        held_valid_next = 1'b1;
        word_count_next = word_count + 4'd1;
        byte_count_next = '0;
        if (held_valid) begin
          write_next = 1'b1;
          write_data_next = {2'b00, held_word};
        end
      end else begin
        case (byte_count)
          2'd0: word_bytes_next[7:0] = group_data;
          2'd1: word_bytes_next[15:8] = group_data;
          default: word_bytes_next[23:16] = group_data;
        endcase
        byte_count_next = byte_count + 2'd1;
      end
    end

    if (cut) begin
      write_next = 1'b1;
      write_data_next = {2'b11, 32'h0};
      bad_next = 1'b1;
    end

    // SOF: a cut in the same group has already taken one entry.
    free_entries = 5'd16 - fifo_count - 5'(cut);
    if (frame_group && group_control && (group_data == K27_7)) begin
      crc_state_next = 16'hffff;
      byte_count_next = '0;
      held_valid_next = 1'b0;
      word_count_next = '0;
      frame_bad_next = 1'b0;
      if (free_entries >= 5'd8) begin
        frame_state_next = RECEIVE;
      end else begin
        frame_state_next = DROP;
        dropped_next = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= IDLE;
      crc <= 16'hffff;
      word_bytes <= '0;
      byte_count <= '0;
      held_word <= '0;
      held_valid <= 1'b0;
      word_count <= '0;
      frame_bad <= 1'b0;
    end else if (evaluate) begin
      frame_state <= frame_state_next;
      crc <= crc_state_next;
      word_bytes <= word_bytes_next;
      byte_count <= byte_count_next;
      held_word <= held_word_next;
      held_valid <= held_valid_next;
      word_count <= word_count_next;
      frame_bad <= frame_bad_next;
    end
  end

  // REQUEST STROBES
  // Loaded in the third cycle after bit_valid and cleared in the fourth.

  logic        write_request;
  logic [33:0] write_data;
  logic        trigger_request;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_data <= '0;
      trigger_request <= 1'b0;
      ev_frame_good <= 1'b0;
      ev_frame_bad <= 1'b0;
      ev_frame_dropped <= 1'b0;
      ev_code_error <= 1'b0;
      ev_align_loss <= 1'b0;
    end else begin
      write_request <= evaluate && write_next;
      trigger_request <= evaluate && trigger_next;
      ev_frame_good <= evaluate && good_next;
      ev_frame_bad <= evaluate && bad_next;
      ev_frame_dropped <= evaluate && dropped_next;
      ev_code_error <= evaluate && code_error_next;
      ev_align_loss <= evaluate && loss;
      if (evaluate) begin
        write_data <= write_data_next;
      end
    end
  end

  // FIFO AND OUTPUTS, FREE-RUNNING CLOCK

  logic [33:0] fifo_head;

  bcr_frame_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (write_request),
    .push_data (write_data),
    .pop       (frm_ready),
    .head      (fifo_head),
    .count     (fifo_count)
  );

  assign frm_valid = (fifo_count != 5'd0);
  assign frm_data = fifo_head[31:0];
  assign frm_last = fifo_head[32];
  assign frm_error = fifo_head[33];
  assign fifo_empty = !frm_valid;

  // TRIGGER DELAY
  // trigger_delay belongs to the deciding bit's on-time strobe, the last one before the request.

  logic [3:0] trigger_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_count <= '0;
      trig_fsync <= 1'b0;
    end else begin
      trig_fsync <= (trigger_request && (trigger_delay == 4'd0)) || (trigger_count == 4'd1);
      if (trigger_request) begin
        trigger_count <= trigger_delay;
      end else if (trigger_count != 4'd0) begin
        trigger_count <= trigger_count - 4'd1;
      end
    end
  end

endmodule
