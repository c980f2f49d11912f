// Bad case for the open copy folding: the second open copy takes its
// enable from a port, not from a tie cell, so it must not be folded.
// Written for the project's own check.
module txe (clk_tx, en, d, q);
 input clk_tx;
 input en;
 input [1:0] d;
 output [1:0] q;
 wire clk_b;
 wire high0;
 wire low0;
 wire high1;
 wire low1;
 wire clk_tx_open0;
 wire clk_tx_open1;

 sky130_fd_sc_hd__clkbuf_4 cb1 (.A(clk_tx), .X(clk_b));
 sky130_fd_sc_hd__conb_1 clk_tx_open_tie0 (.HI(high0), .LO(low0));
 sky130_fd_sc_hd__conb_1 clk_tx_open_tie1 (.HI(high1), .LO(low1));
 sky130_fd_sc_hd__sdlclkp_4 clk_tx_open_gate0 (.CLK(clk_tx), .GATE(high0), .SCE(low0), .GCLK(clk_tx_open0));
 sky130_fd_sc_hd__sdlclkp_4 clk_tx_open_gate1 (.CLK(clk_b), .GATE(en), .SCE(low1), .GCLK(clk_tx_open1));
 sky130_fd_sc_hd__dfxtp_1 \u_x.r[0]  (.CLK(clk_tx_open0), .D(d[0]), .Q(q[0]));
 sky130_fd_sc_hd__dfxtp_1 \u_x.r[1]  (.CLK(clk_tx_open1), .D(d[1]), .Q(q[1]));
endmodule
