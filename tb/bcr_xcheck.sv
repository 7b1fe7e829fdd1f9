// Four-state check that no control output of bcr is unknown once its resets have been applied.
module bcr_xcheck (
  input logic        clk_core,
  input logic        clk_reg,
  input logic        rst_core_n,
  input logic        rst_reg_n,
  input logic        clk_adc,
  input logic [31:0] frm_data,
  input logic        frm_valid,
  input logic        frm_last,
  input logic        frm_error,
  input logic        trig_fsync,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic [7:0]  scan_out
);

  bit core_armed = 0;
  bit reg_armed = 0;
  int core_edges = 0;
  int reg_edges = 0;
  int unknowns = 0;

  // CLK_CORE OUTPUTS
  // Each domain is checked from the edge after one that saw its reset low,
  // since the reset reaches the flops through the synchronizer's first edge.
  always @(posedge clk_core) begin
    if (core_armed) begin
      core_edges++;
      if ($isunknown({clk_adc, frm_valid, trig_fsync, scan_out})) begin
        unknowns++;
        $error("XCHECK unknown control output: clk_adc %b frm_valid %b trig_fsync %b scan_out %b",
               clk_adc, frm_valid, trig_fsync, scan_out);
      end
      if (frm_valid === 1'b1 && $isunknown({frm_last, frm_error, frm_data})) begin
        unknowns++;
        $error("XCHECK unknown frame output with frm_valid: frm_last %b frm_error %b frm_data %h",
               frm_last, frm_error, frm_data);
      end
    end
    if (rst_core_n === 1'b0) begin
      core_armed = 1;
    end
  end

  // CLK_REG OUTPUTS
  always @(posedge clk_reg) begin
    if (reg_armed) begin
      reg_edges++;
      if ($isunknown(reg_ack)) begin
        unknowns++;
        $error("XCHECK unknown control output: reg_ack %b", reg_ack);
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        unknowns++;
        $error("XCHECK unknown reg_rdata with reg_ack: %h", reg_rdata);
      end
    end
    if (rst_reg_n === 1'b0) begin
      reg_armed = 1;
    end
  end

  final begin
    $display("XCHECK clk_core edges %0d clk_reg edges %0d unknown %0d", core_edges, reg_edges, unknowns);
  end

endmodule

bind bcr bcr_xcheck u_xcheck (.*);
