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

endpackage
