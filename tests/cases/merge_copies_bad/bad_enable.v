// Bad case of the gate copy folding: copy 1 takes its enable from another
// net than its gate does, so it is not the same gated clock and folding
// must fail. Written for the project's own check.
module txe (clk_tx, en, scan_en, d, q);
 input clk_tx;
 input en;
 input scan_en;
 input [2:0] d;
 output [2:0] q;
 wire gclk;
 wire \u_x.gclk_copy1 ;
 wire \u_x.gclk_copy2 ;
 wire clk_b;
 wire clk_n;
 wire clk_nn;
 wire en_b;

 sky130_fd_sc_hd__clkbuf_4 cb1 (.A(clk_tx), .X(clk_b));
 sky130_fd_sc_hd__clkinv_2 ci1 (.A(clk_tx), .Y(clk_n));
 sky130_fd_sc_hd__clkinv_2 ci2 (.A(clk_n), .Y(clk_nn));
 sky130_fd_sc_hd__buf_2 eb (.A(en), .X(en_b));
 sky130_fd_sc_hd__sdlclkp_1 \u_x.u_cg.u_cell  (.CLK(clk_tx), .GATE(en), .SCE(scan_en), .GCLK(gclk));
 sky130_fd_sc_hd__sdlclkp_2 \u_x.u_cg.u_cell_copy1  (.CLK(clk_b), .GATE(d[1]), .SCE(scan_en), .GCLK(\u_x.gclk_copy1 ));
 sky130_fd_sc_hd__sdlclkp_1 \u_x.u_cg.u_cell_copy2  (.CLK(clk_nn), .GATE(en), .SCE(scan_en), .GCLK(\u_x.gclk_copy2 ));
 sky130_fd_sc_hd__dfxtp_1 \u_x.r[0]  (.CLK(gclk), .D(d[0]), .Q(q[0]));
 sky130_fd_sc_hd__dfxtp_1 \u_x.r[1]  (.CLK(\u_x.gclk_copy1 ), .D(d[1]), .Q(q[1]));
 sky130_fd_sc_hd__dfxtp_1 \u_x.r[2]  (.CLK(\u_x.gclk_copy2 ), .D(d[2]), .Q(q[2]));
endmodule
