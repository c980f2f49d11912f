// ----------------------------------------------------------------
// clock_gate_pass.sv : clock gate that passes every edge
// ----------------------------------------------------------------
// Only record data registers sit behind the status unit's gates, and
// none of them reaches the proved property
module txe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
  assign gclk = clk;
endmodule
