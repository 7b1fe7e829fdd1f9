// Samarskite-BCR back-channel receiver top.
module bcr #(
  parameter int LANES = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // Forward path
  input  logic [39:0] fwd_word,
  input  logic        fwd_valid,

  // ADC
  output logic        clk_adc,
  input  logic [9:0]  adc_data,

  // Frames and triggers
  output logic [31:0] frm_data,
  output logic        frm_valid,
  input  logic        frm_ready,
  output logic        frm_last,
  output logic        frm_error,
  output logic        trig_fsync,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,             // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic [3:0]  phase;
  logic        core_rst_n;
  logic        adc_rst_n;
  logic        reg_rst_n;
  logic        core_in_reset_reg;
  logic        reg_in_reset_core;

  // Data path
  logic [7:0]  ref_sample;
  logic [11:0] adc_sample;
  logic        ec_ready;
  logic        sample_valid;
  logic [15:0] sample;
  logic        interp_valid;
  logic [15:0] interp;
  logic        interp_on_time;
  logic [3:0]  trigger_delay;
  logic        burst;
  logic        bit_valid;
  logic        bit_value;
  logic        aligned;
  logic        fifo_empty;
  logic        ev_frame_good;
  logic        ev_frame_bad;
  logic        ev_frame_dropped;
  logic        ev_code_error;
  logic        ev_align_loss;

  // Settings
  logic        ec_adapt;
  logic [3:0]  ec_mu;
  logic [3:0]  adc_leak;
  logic        adc_offset_enable;
  logic        tr_enable;
  logic [4:0]  tr_ted_shift;
  logic [3:0]  tr_kp;
  logic [3:0]  tr_ki;
  logic [15:0] burst_threshold;
  logic        eq_adapt;
  logic [15:0] eq_ref_level;
  logic [3:0]  eq_ffe_step;
  logic [3:0]  eq_dfe_step;
  logic        frm_enable;
  logic [3:0]  frm_align_n;
  logic [3:0]  frm_loss_n;

  // Tap access
  logic        ec_tap_request;
  logic        eq_tap_request;
  logic        tap_write;
  logic [7:0]  tap_index;
  logic        tap_filter;
  logic [15:0] tap_wdata;
  logic        ec_tap_busy;
  logic [15:0] ec_tap_rdata;
  logic        eq_tap_busy;
  logic [15:0] eq_tap_rdata;

  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  bcr_clocks u_clocks (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_n),
    .test_mode         (test_mode),
    .phase             (phase),
    .clk_adc           (clk_adc),
    .core_rst_n        (core_rst_n),
    .adc_rst_n         (adc_rst_n),
    .reg_rst_n         (reg_rst_n),
    .core_in_reset_reg (core_in_reset_reg),
    .reg_in_reset_core (reg_in_reset_core)
  );

  // REPLICA
  bcr_replica u_replica (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .fwd_word   (fwd_word),
    .fwd_valid  (fwd_valid),
    .ref_sample (ref_sample)
  );

  // ADC CAPTURE
  bcr_adc u_adc (
    .clk_adc       (clk_adc),
    .adc_rst_n     (adc_rst_n),
    .adc_data      (adc_data),
    .leak          (adc_leak),
    .offset_enable (adc_offset_enable),
    .adc_sample    (adc_sample)
  );

  // ECHO CANCELLER
  bcr_ec #(
    .LANES (LANES)
  ) u_ec (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .ref_sample   (ref_sample),
    .adc_sample   (adc_sample),
    .adapt        (ec_adapt),
    .mu           (ec_mu),
    .tap_request  (ec_tap_request),
    .tap_write    (tap_write),
    .tap_index    (tap_index),
    .tap_wdata    (tap_wdata),
    .ready        (ec_ready),
    .sample_valid (sample_valid),
    .sample       (sample),
    .tap_busy     (ec_tap_busy),
    .tap_rdata    (ec_tap_rdata)
  );

  // TIMING RECOVERY
  bcr_timing u_timing (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .phase          (phase),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .scan_en        (scan_en),
    .enable         (tr_enable),
    .ted_shift      (tr_ted_shift),
    .kp             (tr_kp),
    .ki             (tr_ki),
    .threshold      (burst_threshold),
    .interp_valid   (interp_valid),
    .interp         (interp),
    .interp_on_time (interp_on_time),
    .trigger_delay  (trigger_delay),
    .burst          (burst)
  );

  // EQUALIZER
  bcr_eq u_eq (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .interp_valid   (interp_valid),
    .interp         (interp),
    .interp_on_time (interp_on_time),
    .burst          (burst),
    .scan_en        (scan_en),
    .adapt          (eq_adapt),
    .ref_level      (eq_ref_level),
    .ffe_step       (eq_ffe_step),
    .dfe_step       (eq_dfe_step),
    .tap_request    (eq_tap_request),
    .tap_write      (tap_write),
    .tap_filter     (tap_filter),
    .tap_index      (tap_index[3:0]),
    .tap_wdata      (tap_wdata),
    .bit_valid      (bit_valid),
    .bit_value      (bit_value),
    .tap_busy       (eq_tap_busy),
    .tap_rdata      (eq_tap_rdata)
  );

  // FRAMER
  bcr_framer u_framer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .bit_valid        (bit_valid),
    .bit_value        (bit_value),
    .burst            (burst),
    .scan_en          (scan_en),
    .enable           (frm_enable),
    .align_n          (frm_align_n),
    .loss_n           (frm_loss_n),
    .frm_ready        (frm_ready),
    .trigger_delay    (trigger_delay),
    .frm_data         (frm_data),
    .frm_valid        (frm_valid),
    .frm_last         (frm_last),
    .frm_error        (frm_error),
    .trig_fsync       (trig_fsync),
    .aligned          (aligned),
    .fifo_empty       (fifo_empty),
    .ev_frame_good    (ev_frame_good),
    .ev_frame_bad     (ev_frame_bad),
    .ev_frame_dropped (ev_frame_dropped),
    .ev_code_error    (ev_code_error),
    .ev_align_loss    (ev_align_loss)
  );

  // REGISTERS
  bcr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .reg_in_reset_core (reg_in_reset_core),
    .clk_reg           (clk_reg),
    .reg_rst_n         (reg_rst_n),
    .core_in_reset_reg (core_in_reset_reg),
    .phase             (phase),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .ec_adapt          (ec_adapt),
    .ec_mu             (ec_mu),
    .adc_leak          (adc_leak),
    .adc_offset_enable (adc_offset_enable),
    .tr_enable         (tr_enable),
    .tr_ted_shift      (tr_ted_shift),
    .tr_kp             (tr_kp),
    .tr_ki             (tr_ki),
    .burst_threshold   (burst_threshold),
    .eq_adapt          (eq_adapt),
    .eq_ref_level      (eq_ref_level),
    .eq_ffe_step       (eq_ffe_step),
    .eq_dfe_step       (eq_dfe_step),
    .frm_enable        (frm_enable),
    .frm_align_n       (frm_align_n),
    .frm_loss_n        (frm_loss_n),
    .ec_ready          (ec_ready),
    .sample_valid      (sample_valid),
    .sample            (sample),
    .burst             (burst),
    .aligned           (aligned),
    .fifo_empty        (fifo_empty),
    .trig_fsync        (trig_fsync),
    .ev_frame_good     (ev_frame_good),
    .ev_frame_bad      (ev_frame_bad),
    .ev_frame_dropped  (ev_frame_dropped),
    .ev_code_error     (ev_code_error),
    .ev_align_loss     (ev_align_loss),
    .ec_tap_request    (ec_tap_request),
    .eq_tap_request    (eq_tap_request),
    .tap_write         (tap_write),
    .tap_index         (tap_index),
    .tap_filter        (tap_filter),
    .tap_wdata         (tap_wdata),
    .ec_tap_busy       (ec_tap_busy),
    .ec_tap_rdata      (ec_tap_rdata),
    .eq_tap_busy       (eq_tap_busy),
    .eq_tap_rdata      (eq_tap_rdata)
  );

endmodule
