// ADC sample capture and offset removal by a leaky integrator.
module bcr_adc (
  input  logic              clk_adc,
  input  logic              adc_rst_n,
  input  logic [9:0]        adc_data,        // offset binary
  input  logic [3:0]        leak,            // quasi-static, from clk_core
  input  logic              offset_enable,   // quasi-static, from clk_core
  output logic signed [11:0] adc_sample
);

  localparam logic signed [27:0] SAMPLE_MAX = 28'sd2047;
  localparam logic signed [27:0] SAMPLE_MIN = -28'sd2048;

  logic        [3:0]  leak_setting;
  logic               offset_setting;
  logic        [9:0]  captured;
  logic signed [9:0]  centred;
  logic signed [27:0] accumulator;
  logic signed [27:0] leakage;
  logic signed [27:0] difference;
  logic signed [11:0] corrected;

  // CAPTURE
  // The reset value is mid-scale, so the samples lost while the domain
  // leaves reset read as zero.
  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      captured <= 10'h200;
    end else begin
      captured <= adc_data;
    end
  end

  assign centred = {~captured[9], captured[8:0]};

  // SETTINGS
  // The settings are registered in this domain first, so that the only
  // paths from clk_core are single wires and the arithmetic below has a
  // whole clk_adc period.
  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      leak_setting <= 4'd10;
      offset_setting <= 1'b1;
    end else begin
      leak_setting <= leak;
      offset_setting <= offset_enable;
    end
  end

  // OFFSET REMOVAL
  assign leakage = accumulator >>> leak_setting;
  assign difference = (28'(centred) <<< 2) - leakage;

  always_comb begin
    if (!offset_setting) begin
      corrected = 12'(centred) <<< 2;
    end else if (difference > SAMPLE_MAX) begin
      corrected = 12'sd2047;
    end else if (difference < SAMPLE_MIN) begin
      corrected = -12'sd2048;
    end else begin
      corrected = difference[11:0];
    end
  end

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      accumulator <= 28'sd0;
      adc_sample <= 12'sd0;
    end else begin
      adc_sample <= corrected;
      if (offset_setting) begin
        accumulator <= accumulator + 28'(corrected);
      end else begin
        accumulator <= 28'sd0;
      end
    end
  end

endmodule
