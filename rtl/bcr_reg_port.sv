// The clk_reg side of the register port handshake.
module bcr_reg_port (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        core_in_reset_reg,   // synchronous clear
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,       // to the core's synchronizer
  output logic        request_write,       // qualified by request_level
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,   // from the core
  input  logic [31:0] read_data            // qualified by acknowledge_level
);

  logic       acknowledge_sync;
  logic [1:0] request_history;
  logic       take;

  bcr_sync u_acknowledge_sync (
    .clk      (clk_reg),
    .rst_n    (reg_rst_n),
    .clear    (core_in_reset_reg),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  // REQUEST
  // A request is withdrawn as soon as reg_req falls, even before its
  // acknowledge (reg_req falling during a core reset). A new request then
  // waits three edges, so that an acknowledge still on its way from the core
  // is never taken for it.
  assign take = reg_req & ~request_level & ~reg_ack & ~acknowledge_sync & (request_history == 2'b00);

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      request_history <= 2'b00;
    end else begin
      request_history <= {request_history[0], request_level};
      if (take) begin
        request_level <= 1'b1;
      end else if (!reg_req) begin
        request_level <= 1'b0;
      end
    end
  end

  // Not reset, so that a write already started in the core sees stable data
  // through a register reset.
  always_ff @(posedge clk_reg) begin
    if (take) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (core_in_reset_reg) begin
      reg_ack <= 1'b0;
    end else if (acknowledge_sync && request_level && reg_req && !reg_ack) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_data;
    end else if (!acknowledge_sync) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
