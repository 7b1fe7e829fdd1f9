// Bank wrapper with a gated write clock, read back in four states.
`timescale 1ns/1ps
module bcr_bank_tb;

  localparam real PERIOD = 12.5;
  localparam int PASSES = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write_enable = 1'b0;
  logic [7:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [7:0]  read_address = '0;
  logic [31:0] read_data;

  always #(PERIOD / 2) clk = !clk;

  bcr_bank #(
    .GATE_WRITE_CLOCK (1'b1)
  ) u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .write_enable  (write_enable),
    .write_mask    (4'b1111),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // REFERENCE
  logic [31:0] expected [16];
  logic [15:0] written = '0;
  int          reads = 0;
  int          errors = 0;

  // Read data come after the falling edge of the cycle that follows the
  // address, and are checked before the next rising edge.
  task automatic check_read(input logic [3:0] address);
    @(posedge clk);
    @(negedge clk);
    #1;
    if (written[address]) begin
      reads++;
      if ($isunknown(read_data) || read_data !== expected[address]) begin
        errors++;
        if (errors <= 5)
          $display("BANK MISMATCH address %0d: read %h, expected %h at %0t", address, read_data, expected[address], $time);
      end
    end
  endtask

  // STIMULUS
  // As the history banks work: one word written in cycle 15 of each pass of
  // 16 cycles, at an address that steps down by one a pass, and a read on
  // every other cycle, never of the address being written.
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int phase = 0; phase < 16; phase++) begin
        automatic logic [3:0]  base = 4'(15 - pass);
        automatic logic [3:0]  address = 4'(base + phase + 1);
        automatic logic [31:0] word = {pass[15:0], 12'h0a5, base};

        @(negedge clk);
        write_enable <= phase == 15;
        write_address <= {4'd0, base};
        write_data <= word;
        read_enable <= phase != 14;
        read_address <= {4'd0, address};
        if (phase == 15) begin
          fork
            begin
              @(posedge clk);
              expected[base] = word;
              written[base] = 1'b1;
            end
          join_none
        end
        if (phase != 14 && address != base)
          fork
            check_read(address);
          join_none
      end
    end
    // A reset that falls right after a write, and a read of that word
    // before any other write.
    @(negedge clk);
    write_enable <= 1'b1;
    write_address <= 8'd5;
    write_data <= 32'hcafe0005;
    read_enable <= 1'b0;
    @(posedge clk);
    expected[5] = 32'hcafe0005;
    written[5] = 1'b1;
    #2 rst_n = 1'b0;
    @(negedge clk);
    write_enable <= 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge clk);
      read_enable <= 1'b1;
      read_address <= 8'd5;
      fork
        check_read(4'd5);
      join_none
    end

    repeat (4) @(posedge clk);
    if (reads < 200)
      $fatal(1, "BANK FAIL: only %0d reads of written words were checked", reads);
    else if (errors != 0)
      $fatal(1, "BANK FAIL: %0d of %0d reads differ", errors, reads);
    $display("BANK PASS: %0d reads of written words", reads);
    $finish;
  end

endmodule
