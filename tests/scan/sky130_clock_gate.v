// Functional model of the kit's scan clock gate, which the cell library's Liberty describes only as a state table.
module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);
  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);
  sky130_fd_sc_hd__sdlclkp_1 gate (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);
  sky130_fd_sc_hd__sdlclkp_1 gate (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));
endmodule
