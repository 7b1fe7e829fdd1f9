// One 256 x 32 SRAM bank with a write port and a read port.
module bcr_bank #(
  parameter bit GATE_WRITE_CLOCK = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,   // port 0 write strobe
  input  logic [3:0]  write_mask,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,    // port 1 read strobe
  input  logic [7:0]  read_address,
  output logic [31:0] read_data       // valid after the falling edge
);

  logic [31:0] unused_port0_data;

  // WRITE CLOCK
  // A gated write port sees the clock for a write and for the cycle after
  // it, and throughout a reset. The macro holds the chip select of its last
  // clock edge, so those edges are what deselect the port again.
  logic write_clock;

  if (GATE_WRITE_CLOCK) begin : g_gated
    logic write_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        write_last <= 1'b1;
      else
        write_last <= write_enable;
    end

    bcr_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_enable || write_last),
      .scan_en   (scan_en),
      .gated_clk (write_clock)
    );
  end else begin : g_free
    assign write_clock = clk;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clock),
    .csb0   (~write_enable),
    .web0   (~write_enable),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
