// Bank wrapper of the register-file derivative, in place of the macro wrapper.
module bcr_bank #(
  parameter bit GATE_WRITE_CLOCK = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  bcr_register_file #(
    .GATE_WRITE_CLOCK (GATE_WRITE_CLOCK)
  ) u_register_file (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
