// Behavioural model of the kit's 256 x 32 SRAM macro with one read-write and one read port.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [7:0]  addr1_reg;
  logic        port0_write;
  logic        port0_read;
  logic        port0_unknown;
  logic        collision;

  // INPUT REGISTERS
  always_ff @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  assign port0_write = !csb0_reg && !web0_reg;
  assign port0_read = !csb0_reg && web0_reg;
  assign port0_unknown = $isunknown({csb0_reg, web0_reg});
  assign collision = port0_write && addr0_reg == addr1_reg;

  // PORT 0
  // A write or read with an unknown select or write enable leaves the word
  // and the output unknown, as the macro would leave them undefined.
  always_ff @(negedge clk0) begin
    if (port0_unknown) begin
      memory[addr0_reg] <= 'x;
      dout0 <= 'x;
    end else if (port0_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_reg[lane]) begin
          memory[addr0_reg][8*lane +: 8] <= din0_reg[8*lane +: 8];
        end
      end
    end else if (port0_read) begin
      dout0 <= memory[addr0_reg];
    end
  end

  // PORT 1
  // A read of the word that port 0 writes in the same cycle gives unknown data.
  always_ff @(negedge clk1) begin
    if ($isunknown(csb1_reg)) begin
      dout1 <= 'x;
    end else if (!csb1_reg) begin
      if (collision || port0_unknown) begin
        dout1 <= 'x;
      end else begin
        dout1 <= memory[addr1_reg];
      end
    end
  end

endmodule
