// ----------------------------------------------------------------
// txe_clock_latch.sv : clock enable latch cell wrapper
// ----------------------------------------------------------------
module txe_clock_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Open while clk is low
  sky130_fd_sc_hd__dlxtn_1 u_cell (
    .D      (d),
    .GATE_N (clk),
    .Q      (q)
  );

endmodule
