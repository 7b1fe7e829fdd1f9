// Register-file bank beside the macro wrapper on the same traffic, compared in four states.
`timescale 1ns/1ps
module bcr_register_file_tb;

  localparam real PERIOD = 12.5;
  localparam real SAMPLE_AHEAD = 1.0;     // ns before the rising edge
  localparam int  WORDS = 16;
  localparam int  MIN_READS = 4000;       // per write clock
  localparam int  SHOWN = 8;
  localparam time WATCHDOG = 3ms;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        write_enable = 1'b0;
  logic [3:0]  write_mask = '0;
  logic [7:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [7:0]  read_address = '0;
  logic        planted_address = 1'b0;  // +planted_address

  always #(PERIOD / 2) clk = !clk;

  // WRAPPERS
  // One pair for each write clock, both pairs on the same inputs.
  logic [1:0][31:0] bank_data;
  logic [1:0][31:0] file_data;

  for (genvar gated = 0; gated < 2; gated++) begin : g_pair
    bcr_bank #(
      .GATE_WRITE_CLOCK (1'(gated))
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .write_enable  (write_enable),
      .write_mask    (write_mask),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (bank_data[gated])
    );

    bcr_register_file #(
      .GATE_WRITE_CLOCK (1'(gated))
    ) u_register_file (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .write_enable  (write_enable),
      .write_mask    (write_mask),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (file_data[gated])
    );
  end

  // REQUESTS AT EACH EDGE
  // A read and a write of one word at the same edge leave the macro's
  // read data unknown, so that read is not compared. Between reads the
  // macro holds its data, and the held word is compared until the word
  // is written again.
  int               edge_count = 0;
  int               written_at [WORDS];
  logic [3:0]       last_mask [WORDS];
  logic [WORDS-1:0] ever_written = '0;
  logic             compare_read = 1'b0;
  logic             compare_held = 1'b0;
  logic             held_valid = 1'b0;
  logic [3:0]       held_word = '0;
  int               collisions = 0;

  // Coverage of compared reads
  logic [WORDS-1:0] words_written = '0;
  logic [WORDS-1:0] words_read = '0;
  logic [15:0]      masks_written = '0;
  logic [15:0]      masks_read = '0;
  int               unwritten_reads = 0;
  int               reads_one_after = 0;
  int               reads_two_after = 0;
  int               resets = 0;

  always @(posedge clk) begin
    edge_count++;
    compare_read = 1'b0;
    compare_held = 1'b0;

    if (read_enable) begin
      held_word = read_address[3:0];
      held_valid = !(write_enable && write_address == read_address);
      compare_read = held_valid;
      if (!held_valid)
        collisions++;
    end else begin
      if (write_enable && write_address[3:0] == held_word)
        held_valid = 1'b0;
      compare_held = held_valid;
    end

    if (compare_read) begin
      words_read[held_word] = 1'b1;
      if (!ever_written[held_word]) begin
        unwritten_reads++;
      end else begin
        masks_read[last_mask[held_word]] = 1'b1;
        if (edge_count - written_at[held_word] == 1)
          reads_one_after++;
        if (edge_count - written_at[held_word] == 2)
          reads_two_after++;
      end
    end

    if (write_enable) begin
      written_at[write_address[3:0]] = edge_count;
      last_mask[write_address[3:0]] = write_mask;
      ever_written[write_address[3:0]] = 1'b1;
      words_written[write_address[3:0]] = 1'b1;
      masks_written[write_mask] = 1'b1;
    end
  end

  // COMPARE
  // Both wrappers' read data are sampled just before the rising edge that
  // would load them.
  int reads [2] = '{0, 0};
  int known_reads [2] = '{0, 0};         // macro's data free of unknown bits
  int holds [2] = '{0, 0};
  int mismatches = 0;

  always @(negedge clk) begin
    #(PERIOD / 2 - SAMPLE_AHEAD);
    if (!planted_address && (compare_read || compare_held)) begin
      for (int gated = 0; gated < 2; gated++) begin
        if (compare_read)
          reads[gated]++;
        if (compare_read && !$isunknown(bank_data[gated]))
          known_reads[gated]++;
        if (compare_held)
          holds[gated]++;
        if (file_data[gated] !== bank_data[gated]) begin
          mismatches++;
          if (mismatches <= SHOWN)
            $display("REGFILE MISMATCH at %0t, GATE_WRITE_CLOCK %0d, %s word %0d: bank %h, register file %h",
                     $realtime, gated, compare_read ? "read of" : "held", held_word,
                     bank_data[gated], file_data[gated]);
        end
      end
    end
  end

  // STIMULUS
  // Inputs change 1 ns after the rising edge, as from the design's
  // registers, and are taken at the next one.
  task automatic step(input logic write, input logic [3:0] write_word, input logic [3:0] mask,
                      input logic [31:0] data, input logic read, input logic [3:0] read_word);
    @(posedge clk);
    #1;
    write_enable = write;
    write_address = {4'd0, write_word};
    write_mask = mask;
    write_data = data;
    read_enable = read;
    read_address = {4'd0, read_word};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      step(1'b0, 4'd0, 4'd0, 32'd0, 1'b0, 4'd0);
  endtask

  // The design's own registers drop the requests as the reset falls, at
  // whatever point of the cycle that is. The delay counts from the write's
  // request, whose edge comes 11.5 ns later. With the drop before that
  // edge the write never happens, after it the write is complete.
  task automatic reset_in_write(input logic [3:0] word, input logic [31:0] data, input real delay);
    step(1'b1, word, 4'hf, data, 1'b1, 4'(word + 1));
    #(delay);
    rst_n = 1'b0;
    write_enable = 1'b0;
    read_enable = 1'b0;
    resets++;
    repeat (3)
      @(posedge clk);

    // Access at the first edge after the release
    step(1'b1, 4'(word + 2), 4'hf, ~data, 1'b1, word);
    rst_n = 1'b1;
    step(1'b0, 4'd0, 4'd0, 32'd0, 1'b1, 4'(word + 2));
    step(1'b0, 4'd0, 4'd0, 32'd0, 1'b1, word);
  endtask

  // Reads favour the words written one and two edges before. A read and a
  // write of one word at the same edge are left in, so that the skip is
  // exercised.
  task automatic random_traffic(input int cycles, input int write_percent, input int read_percent,
                                input int full_mask_percent);
    logic [3:0] recent [2] = '{4'd0, 4'd0};

    for (int cycle = 0; cycle < cycles; cycle++) begin
      automatic logic       write = $urandom_range(99) < write_percent;
      automatic logic       read = $urandom_range(99) < read_percent;
      automatic logic [3:0] word = 4'($urandom);
      automatic logic [3:0] mask = $urandom_range(99) < full_mask_percent ? 4'hf : 4'($urandom);
      automatic int         choice = $urandom_range(7);
      automatic logic [3:0] read_word = choice == 0 ? recent[0] : choice == 1 ? recent[1] : 4'($urandom);

      step(write, word, mask, $urandom, read, read_word);
      recent[1] = recent[0];
      recent[0] = write ? word : recent[0];
    end
  endtask

  initial begin
    #(WATCHDOG);
    $fatal(1, "REGFILE FAIL watchdog at %0t, the run did not finish", $time);
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    rst_n = 1'b0;

    // PLANTED ADDRESS
    // One enabled write and one enabled read above word 15, which the
    // register file's address assertions must flag. The simulator then
    // exits with 1, and nothing is compared.
    if ($test$plusargs("planted_address")) begin
      planted_address = 1'b1;
      rst_n = 1'b1;
      step(1'b1, 4'd2, 4'hf, 32'h0bad0012, 1'b0, 4'd0);
      write_address[7:4] = 4'd1;
      step(1'b0, 4'd0, 4'd0, 32'd0, 1'b1, 4'd5);
      read_address[7:4] = 4'd2;
      idle(2);
      $display("REGFILE PLANTED write of word 18 and read of word 37 driven");
      $finish;
    end

    // READS BEFORE ANY WRITE
    // Both power up unknown, and unknown against unknown counts as equal.
    for (int word = 0; word < WORDS; word++)
      step(1'b0, 4'd0, 4'd0, 32'd0, 1'b1, 4'(word));
    rst_n = 1'b1;
    for (int word = 0; word < WORDS; word++)
      step(1'b0, 4'd0, 4'd0, 32'd0, 1'b1, 4'(WORDS - 1 - word));

    // EVERY WORD
    for (int word = 0; word < WORDS; word++)
      step(1'b1, 4'(word), 4'hf, {4'(word), 28'h5a0c3e1} ^ {8{4'(word)}}, 1'b0, 4'd0);
    for (int word = 0; word < WORDS; word++)
      step(1'b0, 4'd0, 4'd0, 32'd0, 1'b1, 4'(word));

    // EVERY MASK ON EVERY WORD
    // Each masked write is read back one edge later on even masks and two
    // edges later on odd ones, while the next words are written.
    for (int mask = 0; mask < 16; mask++) begin
      for (int word = 0; word < WORDS + 1 + mask % 2; word++)
        step(word < WORDS, 4'(word), 4'(mask), $urandom, word > mask % 2, 4'(word - 1 - mask % 2));
    end

    // WRITE THEN READ
    // One word written on two successive edges and read one and two edges
    // later, then written while its read data are held, and read again.
    for (int word = 0; word < WORDS; word++) begin
      step(1'b1, 4'(word), 4'hf, $urandom, 1'b1, 4'(word + 5));
      step(1'b1, 4'(word), 4'h3, $urandom, 1'b1, 4'(word + 6));
      step(1'b1, 4'(word + 1), 4'hc, $urandom, 1'b1, 4'(word));
      step(1'b0, 4'd0, 4'd0, 32'd0, 1'b1, 4'(word));
      step(1'b1, 4'(word), 4'hf, $urandom, 1'b0, 4'(word));
      step(1'b0, 4'd0, 4'd0, 32'd0, 1'b0, 4'(word));
      step(1'b0, 4'd0, 4'd0, 32'd0, 1'b1, 4'(word));
      step(1'b0, 4'd0, 4'd0, 32'd0, 1'b0, 4'(word + 3));
    end

    // RESET IN A WRITE CYCLE
    // Before the write's edge with the clock high and low, and after it.
    reset_in_write(4'd5, 32'hcafe0005, 2.0);
    reset_in_write(4'd9, 32'hbeef0009, 8.0);
    reset_in_write(4'd15, 32'hf00d000f, 13.5);
    idle(4);

    // RANDOM TRAFFIC
    // Dense, then sparse reads whose data are held between them, then
    // write-heavy with partial masks, each ended by a reset in a write.
    random_traffic(12000, 50, 90, 50);
    reset_in_write(4'($urandom), $urandom, 8.0);
    random_traffic(6000, 30, 20, 50);
    reset_in_write(4'($urandom), $urandom, 13.5);
    random_traffic(12000, 90, 60, 10);
    idle(4);

    // SUMMARY
    begin
      automatic int    compared = reads[0] + reads[1] + holds[0] + holds[1];
      automatic string shortfall = "";

      if (known_reads[0] < MIN_READS || known_reads[1] < MIN_READS)
        shortfall = {shortfall, $sformatf(", only %0d and %0d reads of known data, fewer than %0d for one write clock",
                                          known_reads[0], known_reads[1], MIN_READS)};
      if (words_written != '1 || words_read != '1)
        shortfall = {shortfall, $sformatf(", words written %b and read %b", words_written, words_read)};
      if (masks_written != '1 || masks_read != '1)
        shortfall = {shortfall, $sformatf(", masks written %b and read back %b", masks_written, masks_read)};
      if (unwritten_reads == 0 || reads_one_after == 0 || reads_two_after == 0 || resets == 0)
        shortfall = {shortfall, $sformatf(", %0d reads before a write, %0d one and %0d two edges after one, %0d resets",
                                          unwritten_reads, reads_one_after, reads_two_after, resets)};

      $display("REGFILE reads %0d and %0d, %0d and %0d of known data, held words %0d and %0d (GATE_WRITE_CLOCK 0 and 1), %0d collisions skipped",
               reads[0], reads[1], known_reads[0], known_reads[1], holds[0], holds[1], collisions);
      $display("REGFILE coverage %0d words, %0d masks, %0d reads before a write, %0d and %0d reads one and two edges after a write, %0d resets",
               $countones(words_read & words_written), $countones(masks_read & masks_written),
               unwritten_reads, reads_one_after, reads_two_after, resets);
      if (mismatches != 0 || shortfall != "")
        $fatal(1, "REGFILE FAIL %0d mismatches of %0d%s", mismatches, compared, shortfall);
      $display("REGFILE PASS %0d reads compared, %0d held words, %0d words, %0d masks, both write clocks",
               reads[0] + reads[1], holds[0] + holds[1], $countones(words_read), $countones(masks_read));
    end
    $finish;
  end

endmodule
