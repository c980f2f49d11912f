// ----------------------------------------------------------------
// txe_clock_merge.sv : NAND2 merge of two inverted clocks
// ----------------------------------------------------------------
module txe_clock_merge (
  input  logic clk0_n,
  input  logic clk1_n,
  output logic clk_out
);

  sky130_fd_sc_hd__nand2_8 u_cell (
    .A (clk0_n),
    .B (clk1_n),
    .Y (clk_out)
  );

endmodule
