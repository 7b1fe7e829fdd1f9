// Frame FIFO of 16 words with the last and error sidebands.
module bcr_frame_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [33:0] push_data,   // {error, last, data}
  input  logic        pop,
  output logic [33:0] head,
  output logic [4:0]  count
);

  localparam int DEPTH = 16;

  logic [33:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        take;

  assign take = pop && (count != 5'd0);
  assign head = entry[read_pointer];

  // The entries load only on a push, so their clock is gated by it.
  logic entry_clk;

  bcr_clock_gate u_entry_clock_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !take) begin
        count <= count + 5'd1;
      end else if (take && !push) begin
        count <= count - 5'd1;
      end
    end
  end

endmodule
