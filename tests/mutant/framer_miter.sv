// Framer and a mutated copy side by side, driven alike, with every output compared after reset.
module framer_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bit_valid,
  input  logic       bit_value,
  input  logic       burst,
  input  logic       scan_en,
  input  logic       enable,
  input  logic [3:0] align_n,
  input  logic [3:0] loss_n,
  input  logic       frm_ready,
  input  logic [3:0] trigger_delay
);

  // OUTPUTS, IN PORT ORDER
  localparam int WIDTH = 32 + 11;

  logic [WIDTH-1:0] original_outputs;
  logic [WIDTH-1:0] mutant_outputs;

  bcr_framer u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .bit_valid        (bit_valid),
    .bit_value        (bit_value),
    .burst            (burst),
    .scan_en          (scan_en),
    .enable           (enable),
    .align_n          (align_n),
    .loss_n           (loss_n),
    .frm_ready        (frm_ready),
    .trigger_delay    (trigger_delay),
    .frm_data         (original_outputs[42:11]),
    .frm_valid        (original_outputs[10]),
    .frm_last         (original_outputs[9]),
    .frm_error        (original_outputs[8]),
    .trig_fsync       (original_outputs[7]),
    .aligned          (original_outputs[6]),
    .fifo_empty       (original_outputs[5]),
    .ev_frame_good    (original_outputs[4]),
    .ev_frame_bad     (original_outputs[3]),
    .ev_frame_dropped (original_outputs[2]),
    .ev_code_error    (original_outputs[1]),
    .ev_align_loss    (original_outputs[0])
  );

  bcr_framer_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .bit_valid        (bit_valid),
    .bit_value        (bit_value),
    .burst            (burst),
    .scan_en          (scan_en),
    .enable           (enable),
    .align_n          (align_n),
    .loss_n           (loss_n),
    .frm_ready        (frm_ready),
    .trigger_delay    (trigger_delay),
    .frm_data         (mutant_outputs[42:11]),
    .frm_valid        (mutant_outputs[10]),
    .frm_last         (mutant_outputs[9]),
    .frm_error        (mutant_outputs[8]),
    .trig_fsync       (mutant_outputs[7]),
    .aligned          (mutant_outputs[6]),
    .fifo_empty       (mutant_outputs[5]),
    .ev_frame_good    (mutant_outputs[4]),
    .ev_frame_bad     (mutant_outputs[3]),
    .ev_frame_dropped (mutant_outputs[2]),
    .ev_code_error    (mutant_outputs[1]),
    .ev_align_loss    (mutant_outputs[0])
  );

  // FRAME BYTE COUNTS ALIKE IN A FRAME
  // The proof script connects these to the registers inside the two copies. Outside RECEIVE the
  // counts may differ, and only this form of their equality holds from one step to the next.
  logic [1:0] original_frame_state;
  logic [1:0] original_byte_count;
  logic [1:0] mutant_frame_state;
  logic [1:0] mutant_byte_count;

  always_comb assert (((original_frame_state == 2'd1) ? original_byte_count : 2'd0)
                      == ((mutant_frame_state == 2'd1) ? mutant_byte_count : 2'd0));

  // OUTPUTS ALIKE AT EVERY STEP
  // Every input, the clock and the reset included, is free at every step.
  always_comb assert (mutant_outputs == original_outputs);

endmodule
