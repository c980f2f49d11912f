// ----------------------------------------------------------------
// sky130_cells.v : behaviour of the kit cells in the RTL
// ----------------------------------------------------------------

module sky130_fd_sc_hd__mux2_8 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  reg enable;

  // enable latch, open while CLK is low
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlxtn_1 (
  input  wire D,
  input  wire GATE_N,
  output reg  Q
);
  always @(D or GATE_N)
    if (!GATE_N) Q = D;
endmodule

module sky130_fd_sc_hd__nand2_4 (
  input  wire A,
  input  wire B,
  output wire Y
);
  assign Y = !(A & B);
endmodule

module sky130_fd_sc_hd__nand2_8 (
  input  wire A,
  input  wire B,
  output wire Y
);
  assign Y = !(A & B);
endmodule
