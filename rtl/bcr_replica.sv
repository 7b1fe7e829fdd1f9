// Replica front end turning the forward words into the echo reference.
module bcr_replica (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  phase,
  input  logic [39:0] fwd_word,
  input  logic        fwd_valid,
  output logic [7:0]  ref_sample
);

  // WORD LEVEL
  logic [2:0]        group_ones [8];
  logic [2:0]        group_ones_next [8];
  logic              word_valid;
  logic [5:0]        word_ones;
  logic signed [6:0] level;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_ones_next[group] = '0;
      for (int bit_index = 0; bit_index < 5; bit_index++)
        group_ones_next[group] = group_ones_next[group] + 3'(fwd_word[5*group+bit_index]);
    end
  end

  always_comb begin
    word_ones = '0;
    for (int group = 0; group < 8; group++)
      word_ones = word_ones + 6'(group_ones[group]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_ones <= '{default: '0};
      word_valid <= 1'b0;
      level <= '0;
    end else begin
      group_ones <= group_ones_next;
      word_valid <= fwd_valid;
      if (word_valid)
        level <= 7'({word_ones, 1'b0}) - 7'sd40;
      else
        level <= '0;
    end
  end

  // INTEGRATORS
  logic signed [15:0] integrator1;
  logic signed [15:0] integrator2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1 <= '0;
      integrator2 <= '0;
    end else begin
      integrator1 <= integrator1 + 16'(level);
      integrator2 <= integrator2 + integrator1;
    end
  end

  // COMBS
  // The phase-15 word of a pass reaches integrator2 in cycle 3 of the next
  // pass, so the first comb runs at that edge. The second runs as x(p) is
  // loaded at the edge that starts pass p, and ref_sample holds it through
  // that pass.
  logic signed [15:0] integrator2_saved;
  logic signed [15:0] comb1;
  logic signed [15:0] comb1_saved;
  logic signed [15:0] comb2;
  logic signed [17:0] scaled;

  always_comb begin
    comb2 = comb1 - comb1_saved;
    scaled = 18'(comb2) <<< 2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator2_saved <= '0;
      comb1 <= '0;
      comb1_saved <= '0;
      ref_sample <= '0;
    end else begin
      if (phase == 4'd3) begin
        integrator2_saved <= integrator2;
        comb1 <= integrator2 - integrator2_saved;
      end
      if (phase == 4'd15) begin
        comb1_saved <= comb1;
        if (scaled[17:7] != {11{scaled[17]}})
          ref_sample <= {scaled[17], {7{~scaled[17]}}};
        else
          ref_sample <= scaled[7:0];
      end
    end
  end

endmodule
