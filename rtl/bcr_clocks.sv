// Pass phase, the divided ADC clock and the reset synchronizers of all three domains.
module bcr_clocks (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       clk_reg,
  input  logic       rst_reg_n,
  input  logic       test_mode,
  output logic [3:0] phase,
  output logic       clk_adc,             // clock mux output
  output logic       core_rst_n,
  output logic       adc_rst_n,
  output logic       reg_rst_n,
  output logic       core_in_reset_reg,   // core reset seen in clk_reg
  output logic       reg_in_reset_core    // register reset seen in clk_core
);

  logic [3:0] divider_count;

  // RESET SYNCHRONIZERS
  bcr_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  bcr_reset_sync u_adc_reset (
    .clk       (clk_adc),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_n)
  );

  bcr_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // RESET LEVELS ACROSS DOMAINS
  // Both levels reset to 1, so each side takes the other as in reset until
  // it has seen the release through its own two flops.
  bcr_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_in_reset_reg (
    .clk      (clk_reg),
    .rst_n    (reg_rst_n),
    .clear    (1'b0),
    .data_in  (~core_rst_n),
    .data_out (core_in_reset_reg)
  );

  bcr_sync #(
    .RESET_VALUE (1'b1)
  ) u_reg_in_reset_core (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .clear    (1'b0),
    .data_in  (~reg_rst_n),
    .data_out (reg_in_reset_core)
  );

  // PHASE COUNTER
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // DIVIDER
  // A copy of the phase count placed by the ADC pins. Bit 3 is the clock
  // register, so clk_adc rises at the edge that starts phase 8.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divider_count <= 4'd0;
    end else begin
      divider_count <= divider_count + 4'd1;
    end
  end

  bcr_clock_mux u_adc_clock_mux (
    .divided_clk (divider_count[3]),
    .test_clk    (clk_core),
    .test_mode   (test_mode),
    .clk_out     (clk_adc)
  );

endmodule
