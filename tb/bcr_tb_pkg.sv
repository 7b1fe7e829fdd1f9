package bcr_tb_pkg;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CTRL           = 8'h01;
  localparam logic [7:0] ADDR_EC_STEP        = 8'h02;
  localparam logic [7:0] ADDR_ADC_CFG        = 8'h03;
  localparam logic [7:0] ADDR_TR_CFG         = 8'h04;
  localparam logic [7:0] ADDR_BURST_CFG      = 8'h05;
  localparam logic [7:0] ADDR_EQ_CFG         = 8'h06;
  localparam logic [7:0] ADDR_FRM_CFG        = 8'h07;
  localparam logic [7:0] ADDR_STATUS         = 8'h08;
  localparam logic [7:0] ADDR_TAP_CTRL       = 8'h09;
  localparam logic [7:0] ADDR_TAP_DATA       = 8'h0A;
  localparam logic [7:0] ADDR_LATCH          = 8'h0B;
  localparam logic [7:0] ADDR_SAMPLES        = 8'h0C;
  localparam logic [7:0] ADDR_CYCLES         = 8'h0D;
  localparam logic [7:0] ADDR_FRAMES_GOOD    = 8'h0E;
  localparam logic [7:0] ADDR_FRAMES_BAD     = 8'h0F;
  localparam logic [7:0] ADDR_FRAMES_DROPPED = 8'h10;
  localparam logic [7:0] ADDR_CODE_ERRORS    = 8'h11;
  localparam logic [7:0] ADDR_ALIGN_LOSSES   = 8'h12;
  localparam logic [7:0] ADDR_TRIGGERS       = 8'h13;
  localparam logic [7:0] ADDR_LAST_ERROR     = 8'h14;
  localparam logic [7:0] ADDR_FIRST_UNMAPPED = 8'h15;

  localparam logic [31:0] ID_VALUE = 32'h4243_5231;

  // Register fields that do not exist are taken to read zero.
  localparam logic [31:0] CTRL_DEFAULT      = 32'h0000_000F;
  localparam logic [31:0] CTRL_MASK         = 32'h0000_000F;
  localparam logic [31:0] EC_STEP_DEFAULT   = 32'h0000_0003;
  localparam logic [31:0] EC_STEP_MASK      = 32'h0000_000F;
  localparam logic [31:0] ADC_CFG_DEFAULT   = 32'h0000_001A;
  localparam logic [31:0] ADC_CFG_MASK      = 32'h0000_001F;
  localparam logic [31:0] TR_CFG_DEFAULT    = 32'h0005_0000;
  localparam logic [31:0] TR_CFG_MASK       = 32'h000F_0F1F;
  localparam logic [31:0] BURST_CFG_DEFAULT = 32'h0000_0100;
  localparam logic [31:0] BURST_CFG_MASK    = 32'h0000_FFFF;
  localparam logic [31:0] EQ_CFG_DEFAULT    = 32'h0098_0200;
  localparam logic [31:0] EQ_CFG_MASK       = 32'h00FF_FFFF;
  localparam logic [31:0] FRM_CFG_DEFAULT   = 32'h0000_0044;
  localparam logic [31:0] FRM_CFG_MASK      = 32'h0000_00FF;

  // CTRL bits
  localparam int CTRL_EC_ADAPT   = 0;
  localparam int CTRL_EQ_ADAPT   = 1;
  localparam int CTRL_TR_ENABLE  = 2;
  localparam int CTRL_FRM_ENABLE = 3;

  // STATUS bits
  localparam int STATUS_EC_READY   = 0;
  localparam int STATUS_BURST      = 1;
  localparam int STATUS_ALIGNED    = 2;
  localparam int STATUS_FIFO_EMPTY = 3;
  localparam int STATUS_TAP_BUSY   = 4;
  localparam int STATUS_LATCH_BUSY = 5;

  // TAP_CTRL
  localparam int TAP_CTRL_WRITE = 12;
  localparam int TAP_CTRL_READ  = 13;
  localparam int TAP_CTRL_BUSY  = 16;

  localparam int FILTER_EC  = 0;
  localparam int FILTER_FFE = 1;
  localparam int FILTER_DFE = 2;

  localparam int EC_TAPS  = 192;
  localparam int FFE_TAPS = 8;
  localparam int DFE_TAPS = 12;
  localparam int ALL_TAPS = EC_TAPS + FFE_TAPS + DFE_TAPS;

  function automatic logic [31:0] tap_ctrl_word(input int filter, input int index, input bit write, input bit read);
    logic [31:0] word;
    word = 32'h0;
    word[7:0] = index[7:0];
    word[9:8] = filter[1:0];
    word[TAP_CTRL_WRITE] = write;
    word[TAP_CTRL_READ] = read;
    return word;
  endfunction

  function automatic string filter_name(input int filter);
    case (filter)
      FILTER_EC:  return "canceller";
      FILTER_FFE: return "FFE";
      FILTER_DFE: return "DFE";
      default:    return "unknown filter";
    endcase
  endfunction

  // Tap k of taps.hex: canceller 0..191, FFE 0..7, DFE b_1..b_12
  function automatic int tap_filter_of(input int k);
    if (k < EC_TAPS) return FILTER_EC;
    if (k < EC_TAPS + FFE_TAPS) return FILTER_FFE;
    return FILTER_DFE;
  endfunction

  function automatic int tap_index_of(input int k);
    if (k < EC_TAPS) return k;
    if (k < EC_TAPS + FFE_TAPS) return k - EC_TAPS;
    return k - EC_TAPS - FFE_TAPS;
  endfunction

  // FRAME FIELDS
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;   // start of frame
  localparam logic [7:0] K29_7 = 8'hFD;   // end of frame
  localparam logic [7:0] K28_1 = 8'h3C;   // frame-sync trigger

  function automatic logic [31:0] frm_cfg_word(input int align_n, input int loss_n);
    return {24'h0, loss_n[3:0], align_n[3:0]};
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] result;
    result = crc ^ {value, 8'h00};
    for (int i = 0; i < 8; i++)
      result = result[15] ? {result[14:0], 1'b0} ^ 16'h1021 : {result[14:0], 1'b0};
    return result;
  endfunction

  // 8B/10B ENCODER
  // Code groups are held with bit a, the first sent, in bit 9. Each table gives {RD-, RD+}.
  function automatic logic [11:0] six_codes(input logic [4:0] low);
    case (low)
      5'd0:    return {6'b100111, 6'b011000};
      5'd1:    return {6'b011101, 6'b100010};
      5'd2:    return {6'b101101, 6'b010010};
      5'd3:    return {6'b110001, 6'b110001};
      5'd4:    return {6'b110101, 6'b001010};
      5'd5:    return {6'b101001, 6'b101001};
      5'd6:    return {6'b011001, 6'b011001};
      5'd7:    return {6'b111000, 6'b000111};
      5'd8:    return {6'b111001, 6'b000110};
      5'd9:    return {6'b100101, 6'b100101};
      5'd10:   return {6'b010101, 6'b010101};
      5'd11:   return {6'b110100, 6'b110100};
      5'd12:   return {6'b001101, 6'b001101};
      5'd13:   return {6'b101100, 6'b101100};
      5'd14:   return {6'b011100, 6'b011100};
      5'd15:   return {6'b010111, 6'b101000};
      5'd16:   return {6'b011011, 6'b100100};
      5'd17:   return {6'b100011, 6'b100011};
      5'd18:   return {6'b010011, 6'b010011};
      5'd19:   return {6'b110010, 6'b110010};
      5'd20:   return {6'b001011, 6'b001011};
      5'd21:   return {6'b101010, 6'b101010};
      5'd22:   return {6'b011010, 6'b011010};
      5'd23:   return {6'b111010, 6'b000101};
      5'd24:   return {6'b110011, 6'b001100};
      5'd25:   return {6'b100110, 6'b100110};
      5'd26:   return {6'b010110, 6'b010110};
      5'd27:   return {6'b110110, 6'b001001};
      5'd28:   return {6'b001110, 6'b001110};
      5'd29:   return {6'b101110, 6'b010001};
      5'd30:   return {6'b011110, 6'b100001};
      default: return {6'b101011, 6'b010100};
    endcase
  endfunction

  function automatic logic [7:0] four_codes(input logic [2:0] high, input bit control);
    if (control) begin
      case (high)
        3'd0:    return {4'b1011, 4'b0100};
        3'd1:    return {4'b0110, 4'b1001};
        3'd2:    return {4'b1010, 4'b0101};
        3'd3:    return {4'b1100, 4'b0011};
        3'd4:    return {4'b1101, 4'b0010};
        3'd5:    return {4'b0101, 4'b1010};
        3'd6:    return {4'b1001, 4'b0110};
        default: return {4'b0111, 4'b1000};
      endcase
    end
    case (high)
      3'd0:    return {4'b1011, 4'b0100};
      3'd1:    return {4'b1001, 4'b1001};
      3'd2:    return {4'b0101, 4'b0101};
      3'd3:    return {4'b1100, 4'b0011};
      3'd4:    return {4'b1101, 4'b0010};
      3'd5:    return {4'b1010, 4'b1010};
      3'd6:    return {4'b0110, 4'b0110};
      default: return {4'b1110, 4'b0001};
    endcase
  endfunction

  localparam logic [7:0] FOUR_ALTERNATE_SEVEN = {4'b0111, 4'b1000};

  function automatic int ones(input logic [5:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 6; i++)
      count += int'(bits[i]);
    return count;
  endfunction

  // Running disparity (-1 or +1) after a sub-block
  function automatic int rd_after_six(input logic [5:0] bits, input int rd);
    if (ones(bits) > 3 || bits == 6'b000111)
      return 1;
    if (ones(bits) < 3 || bits == 6'b111000)
      return -1;
    return rd;
  endfunction

  function automatic int rd_after_four(input logic [3:0] bits, input int rd);
    if (ones({2'b00, bits}) > 2 || bits == 4'b0011)
      return 1;
    if (ones({2'b00, bits}) < 2 || bits == 4'b1100)
      return -1;
    return rd;
  endfunction

  function automatic int rd_after_group(input logic [9:0] code, input int rd);
    return rd_after_four(code[3:0], rd_after_six(code[9:4], rd));
  endfunction

  // D.x.7 takes the alternate 4b code where the primary would give a run of five.
  function automatic logic [9:0] encode_group(input logic [7:0] value, input bit control, input int rd);
    logic [11:0] six_pair;
    logic [7:0]  four_pair;
    logic [5:0]  six;
    logic [4:0]  low;
    logic [2:0]  high;
    int          middle;
    bit          alternate;

    low = value[4:0];
    high = value[7:5];
    six_pair = (control && low == 5'd28) ? {6'b001111, 6'b110000} : six_codes(low);
    six = (rd < 0) ? six_pair[11:6] : six_pair[5:0];
    middle = rd_after_six(six, rd);
    alternate = !control && high == 3'd7 &&
                ((middle < 0 && (low == 5'd17 || low == 5'd18 || low == 5'd20)) ||
                 (middle > 0 && (low == 5'd11 || low == 5'd13 || low == 5'd14)));
    four_pair = alternate ? FOUR_ALTERNATE_SEVEN : four_codes(high, control);
    return {six, (middle < 0) ? four_pair[7:4] : four_pair[3:0]};
  endfunction

  // Invalid at either disparity, with sub-blocks that cancel, so the running disparity is kept
  function automatic logic [9:0] invalid_group(input int rd);
    return (rd < 0) ? 10'b1111100001 : 10'b0000011110;
  endfunction

  // D.x.7 with the primary and alternate 4b codes exchanged
  function automatic logic [9:0] swap_seven(input logic [9:0] code);
    case (code[3:0])
      4'b0111: return {code[9:4], 4'b1110};
      4'b1110: return {code[9:4], 4'b0111};
      4'b1000: return {code[9:4], 4'b0001};
      default: return {code[9:4], 4'b1000};
    endcase
  endfunction

  // LINE PULSE
  // Bit-long rectangle with raised-sine edges 0.7 bit wide, one precursor and three
  // postcursors. Time in bits from the bit centre.
  localparam real PI         = 3.141592653589793;
  localparam real PULSE_EDGE = 0.7;

  function automatic real edge_step(input real t);
    real x;
    x = t / PULSE_EDGE;
    if (x < -0.5)
      x = -0.5;
    if (x > 0.5)
      x = 0.5;
    return 0.5 * (1.0 + $sin(PI * x));
  endfunction

  function automatic real rectangle(input real t);
    return edge_step(t + 0.5) - edge_step(t - 0.5);
  endfunction

  function automatic real line_pulse(input real t);
    return rectangle(t) + 0.04 * rectangle(t + 1.0) + 0.20 * rectangle(t - 1.0) +
           0.08 * rectangle(t - 2.0) + 0.03 * rectangle(t - 3.0);
  endfunction

endpackage
