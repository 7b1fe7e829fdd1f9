// Register-file bank of 16 words x 32 bits with the macro wrapper's ports and cycle behaviour.
module bcr_register_file #(
  parameter bit GATE_WRITE_CLOCK = 1'b0   // accepted for the macro wrapper's interface
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [7:0]  write_address,      // bits 7:4 unused, as the design writes 16 words
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,       // bits 7:4 unused
  output logic [31:0] read_data           // valid after the rising edge that read it
);

  localparam int WORDS = 16;

  logic [31:0] words [WORDS];
  logic [3:0]  read_word;

  // READ ADDRESS
  // The address is registered at the read edge, so that word j reaches
  // the lanes in the cycle after the edge that read it, as behind the
  // macro. Between reads the address holds.
  always_ff @(posedge clk) begin
    if (read_enable)
      read_word <= read_address[3:0];
  end

  assign read_data = words[read_word];

  // WORDS
  // A word's clock gate is its only write enable, unlike the registers
  // elsewhere, which keep their own load condition behind a gate. A byte
  // outside the mask keeps its value through the hold multiplexer, which
  // synthesis removes where the mask is constant.
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic        word_clk;
    logic [31:0] data;

    bcr_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_enable && write_address[3:0] == word),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : g_byte
      always_ff @(posedge word_clk) begin
        if (write_mask[byte_lane])
          data[8*byte_lane +: 8] <= write_data[8*byte_lane +: 8];
      end
    end

    assign words[word] = data;
  end

  // ADDRESS RANGE
  // Only bits 3:0 of either address reach the storage, so an access above
  // word 15 would silently land on another word. Synthesis drops these
  // checks.
  write_address_in_range : assert property (@(posedge clk) write_enable |-> write_address[7:4] == 4'd0)
    else $error("REGFILE ADDRESS write of word %0d, above word 15", write_address);

  read_address_in_range : assert property (@(posedge clk) read_enable |-> read_address[7:4] == 4'd0)
    else $error("REGFILE ADDRESS read of word %0d, above word 15", read_address);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = &{1'b0, rst_n, write_address[7:4], read_address[7:4]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
