// One 256 x 32 SRAM bank with a write port and a read port.
module bcr_bank (
  input  logic        clk,
  input  logic        write_enable,   // port 0 write strobe
  input  logic [3:0]  write_mask,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,    // port 1 read strobe
  input  logic [7:0]  read_address,
  output logic [31:0] read_data       // valid after the falling edge
);

  logic [31:0] unused_port0_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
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
