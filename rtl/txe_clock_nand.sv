// ----------------------------------------------------------------
// txe_clock_nand.sv : NAND2 clock gate cell wrapper
// ----------------------------------------------------------------
module txe_clock_nand (
  input  logic clk,
  input  logic enable,
  output logic gclk_n
);

  sky130_fd_sc_hd__nand2_4 u_cell (
    .A (clk),
    .B (enable),
    .Y (gclk_n)
  );

endmodule
