// 8b/10b decoder with running disparity and code-group check.
module bcr_dec8b10b (
  input  logic [9:0] code,       // abcdei fghj, a in bit 9
  input  logic       rd_in,      // running disparity before the group, 1 for positive
  output logic [7:0] data,       // HGF EDCBA
  output logic       control,    // K code group
  output logic       error,      // code or disparity error
  output logic       rd_out
);

  logic [5:0] six;
  logic [3:0] four;

  assign six = code[9:4];
  assign four = code[3:0];

  // 6B SUB-BLOCK

  logic [4:0] low_value;     // EDCBA
  logic       six_minus;     // legal with negative disparity before it
  logic       six_plus;      // legal with positive disparity before it
  logic       k28;

  logic [7:0] six_entry;     // {EDCBA, legal after RD-, legal after RD+, K28}

  always_comb begin
    case (six)
      6'b100111: six_entry = {5'd0, 3'b100};
      6'b011000: six_entry = {5'd0, 3'b010};
      6'b011101: six_entry = {5'd1, 3'b100};
      6'b100010: six_entry = {5'd1, 3'b010};
      6'b101101: six_entry = {5'd2, 3'b100};
      6'b010010: six_entry = {5'd2, 3'b010};
      6'b110001: six_entry = {5'd3, 3'b110};
      6'b110101: six_entry = {5'd4, 3'b100};
      6'b001010: six_entry = {5'd4, 3'b010};
      6'b101001: six_entry = {5'd5, 3'b110};
      6'b011001: six_entry = {5'd6, 3'b110};
      6'b111000: six_entry = {5'd7, 3'b100};
      6'b000111: six_entry = {5'd7, 3'b010};
      6'b111001: six_entry = {5'd8, 3'b100};
      6'b000110: six_entry = {5'd8, 3'b010};
      6'b100101: six_entry = {5'd9, 3'b110};
      6'b010101: six_entry = {5'd10, 3'b110};
      6'b110100: six_entry = {5'd11, 3'b110};
      6'b001101: six_entry = {5'd12, 3'b110};
      6'b101100: six_entry = {5'd13, 3'b110};
      6'b011100: six_entry = {5'd14, 3'b110};
      6'b010111: six_entry = {5'd15, 3'b100};
      6'b101000: six_entry = {5'd15, 3'b010};
      6'b011011: six_entry = {5'd16, 3'b100};
      6'b100100: six_entry = {5'd16, 3'b010};
      6'b100011: six_entry = {5'd17, 3'b110};
      6'b010011: six_entry = {5'd18, 3'b110};
      6'b110010: six_entry = {5'd19, 3'b110};
      6'b001011: six_entry = {5'd20, 3'b110};
      6'b101010: six_entry = {5'd21, 3'b110};
      6'b011010: six_entry = {5'd22, 3'b110};
      6'b111010: six_entry = {5'd23, 3'b100};
      6'b000101: six_entry = {5'd23, 3'b010};
      6'b110011: six_entry = {5'd24, 3'b100};
      6'b001100: six_entry = {5'd24, 3'b010};
      6'b100110: six_entry = {5'd25, 3'b110};
      6'b010110: six_entry = {5'd26, 3'b110};
      6'b110110: six_entry = {5'd27, 3'b100};
      6'b001001: six_entry = {5'd27, 3'b010};
      6'b001110: six_entry = {5'd28, 3'b110};
      6'b101110: six_entry = {5'd29, 3'b100};
      6'b010001: six_entry = {5'd29, 3'b010};
      6'b011110: six_entry = {5'd30, 3'b100};
      6'b100001: six_entry = {5'd30, 3'b010};
      6'b101011: six_entry = {5'd31, 3'b100};
      6'b010100: six_entry = {5'd31, 3'b010};
      6'b001111: six_entry = {5'd28, 3'b101};
      6'b110000: six_entry = {5'd28, 3'b011};
      default: six_entry = '0;
    endcase
  end

  assign {low_value, six_minus, six_plus, k28} = six_entry;

  // RUNNING DISPARITY
  // A sub-block with more ones than zeros, or 000111 and 0011, leaves it positive.
  // One with more zeros, or 111000 and 1100, leaves it negative. Others keep it.

  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       rd_middle;

  always_comb begin
    six_ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
    four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

    if ((six_ones > 3'd3) || (six == 6'b000111)) begin
      rd_middle = 1'b1;
    end else if ((six_ones < 3'd3) || (six == 6'b111000)) begin
      rd_middle = 1'b0;
    end else begin
      rd_middle = rd_in;
    end

    if ((four_ones > 3'd2) || (four == 4'b0011)) begin
      rd_out = 1'b1;
    end else if ((four_ones < 3'd2) || (four == 4'b1100)) begin
      rd_out = 1'b0;
    end else begin
      rd_out = rd_middle;
    end
  end

  // 4B SUB-BLOCK
  // K28 after 110000 carries the neutral 4b codes of 1, 2, 5 and 6 complemented.

  logic [3:0] four_lookup;
  logic [2:0] high_value;
  logic       four_minus;
  logic       four_plus;
  logic       alternate_seven;   // 0111 or 1000
  logic       four_neutral;
  logic [5:0] four_entry;    // {HGF, legal after RD-, legal after RD+, alternate 7}

  always_comb begin
    four_neutral = (four == 4'b1001) || (four == 4'b0110) || (four == 4'b0101) || (four == 4'b1010);
    four_lookup = ((six == 6'b110000) && four_neutral) ? ~four : four;

    case (four_lookup)
      4'b1011: four_entry = {3'd0, 3'b100};
      4'b0100: four_entry = {3'd0, 3'b010};
      4'b1001: four_entry = {3'd1, 3'b110};
      4'b0101: four_entry = {3'd2, 3'b110};
      4'b1100: four_entry = {3'd3, 3'b100};
      4'b0011: four_entry = {3'd3, 3'b010};
      4'b1101: four_entry = {3'd4, 3'b100};
      4'b0010: four_entry = {3'd4, 3'b010};
      4'b1010: four_entry = {3'd5, 3'b110};
      4'b0110: four_entry = {3'd6, 3'b110};
      4'b1110: four_entry = {3'd7, 3'b100};
      4'b0001: four_entry = {3'd7, 3'b010};
      4'b0111: four_entry = {3'd7, 3'b101};
      4'b1000: four_entry = {3'd7, 3'b011};
      default: four_entry = '0;
    endcase
  end

  assign {high_value, four_minus, four_plus, alternate_seven} = four_entry;

  // CODE-GROUP CHECK

  logic k_seven;
  logic alternate_needed;
  logic six_legal;
  logic four_legal;
  logic seven_legal;

  always_comb begin
    k_seven = alternate_seven && ((low_value == 5'd23) || (low_value == 5'd27) ||
                                  (low_value == 5'd29) || (low_value == 5'd30));
    control = k28 || k_seven;

    alternate_needed = control ||
                       (!rd_middle && ((low_value == 5'd17) || (low_value == 5'd18) || (low_value == 5'd20))) ||
                       (rd_middle && ((low_value == 5'd11) || (low_value == 5'd13) || (low_value == 5'd14)));

    six_legal = rd_in ? six_plus : six_minus;
    four_legal = rd_middle ? four_plus : four_minus;
    seven_legal = (high_value != 3'd7) || (alternate_seven == alternate_needed);
    error = !six_legal || !four_legal || !seven_legal;
    data = {high_value, low_value};
  end

endmodule
