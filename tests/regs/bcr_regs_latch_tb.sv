// Register map's latch command, copied at the end of phase 15 only.
`timescale 1ns/1ps
module bcr_regs_latch_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real REG_PERIOD = 40.0;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_LATCH = 8'h0B;
  localparam logic [7:0] ADDR_CYCLES = 8'h0D;
  localparam int LATCHES = 12;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [3:0]  phase = '0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      phase <= '0;
    else
      phase <= phase + 4'd1;
  end

  bcr_regs u_regs (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .reg_in_reset_core (!reg_rst_n),
    .clk_reg           (clk_reg),
    .reg_rst_n         (reg_rst_n),
    .core_in_reset_reg (!core_rst_n),
    .phase             (phase),
    .scan_en           (1'b0),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .ec_adapt          (),
    .ec_mu             (),
    .adc_leak          (),
    .adc_offset_enable (),
    .tr_enable         (),
    .tr_ted_shift      (),
    .tr_kp             (),
    .tr_ki             (),
    .burst_threshold   (),
    .eq_adapt          (),
    .eq_ref_level      (),
    .eq_ffe_step       (),
    .eq_dfe_step       (),
    .frm_enable        (),
    .frm_align_n       (),
    .frm_loss_n        (),
    .ec_ready          (1'b1),
    .sample_valid      (phase == 4'd11),
    .sample            (16'h0123),
    .burst             (1'b0),
    .aligned           (1'b0),
    .fifo_empty        (1'b1),
    .trig_fsync        (1'b0),
    .ev_frame_good     (1'b0),
    .ev_frame_bad      (1'b0),
    .ev_frame_dropped  (1'b0),
    .ev_code_error     (1'b0),
    .ev_align_loss     (1'b0),
    .ec_tap_request    (),
    .eq_tap_request    (),
    .tap_write         (),
    .tap_index         (),
    .tap_filter        (),
    .tap_wdata         (),
    .ec_tap_busy       (1'b0),
    .ec_tap_rdata      (16'd0),
    .eq_tap_busy       (1'b0),
    .eq_tap_rdata      (16'd0)
  );

  // REGISTER ACCESS
  // Four-phase handshake on clk_reg: the request is held until the
  // acknowledge rises, and the next waits for it to fall.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge clk_reg);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge clk_reg); while (!reg_ack);
    value = reg_rdata;
    @(negedge clk_reg);
    reg_req <= 1'b0;
    do @(posedge clk_reg); while (reg_ack);
  endtask

  // CHECK
  // The copy is taken at the edge that ends phase 15, so every copy of the
  // cycle count leaves the same remainder by 16, and the pending flag is
  // clear again once the copy can be read.
  int          errors = 0;
  int          residue = -1;
  logic [31:0] value;
  logic [31:0] previous = '0;

  initial begin
    repeat (4) @(posedge clk_reg);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk_reg);
    for (int latch = 0; latch < LATCHES; latch++) begin
      repeat (3 + 7 * latch % 11) @(posedge clk_core);
      access(1'b1, ADDR_LATCH, 32'd1, value);
      repeat (40) @(posedge clk_core);
      access(1'b0, ADDR_STATUS, 32'd0, value);
      if (value[5]) begin
        errors++;
        $display("REGS MISMATCH latch %0d still pending 40 cycles after the command", latch);
      end
      access(1'b0, ADDR_CYCLES, 32'd0, value);
      if (residue < 0)
        residue = value % 16;
      if (value % 16 != residue || value <= previous) begin
        errors++;
        $display("REGS MISMATCH latch %0d: cycle copy %0d, remainder %0d by 16, expected %0d after %0d",
                 latch, value, value % 16, residue, previous);
      end
      previous = value;
    end
    if (errors != 0)
      $fatal(1, "REGS FAIL: %0d of %0d latch copies wrong", errors, LATCHES);
    $display("REGS PASS: %0d latch copies at the end of phase 15", LATCHES);
    $finish;
  end

endmodule
