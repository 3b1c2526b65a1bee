module flush_case (clk, rst, scan_en, d, q, scan_in, scan_out);
 input clk;
 input rst;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire a0;
 wire cut;
 wire a1;
 wire a1_n;
 wire a2;
 wire b0;
 wire b1;
 wire b2;

 INVx1_ASAP7_75t_R enable_inv (.A(rst), .Y(enable));
 ICGx1_ASAP7_75t_R clock_gate (.GCLK(gated_clk), .ENA(enable), .SE(scan_en), .CLK(clk));

 SDFHx1_ASAP7_75t_R a_reg0 (.QN(a0), .D(d), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
 SDFHx1_ASAP7_75t_L a_reg1 (.QN(a1), .D(a0), .SE(scan_en), .SI(cut), .CLK(clk));
 INVx1_ASAP7_75t_SL a_link (.A(a1), .Y(a1_n));
 SDFHx1_ASAP7_75t_SL a_reg2 (.QN(a2), .D(a1), .SE(scan_en), .SI(a1_n), .CLK(clk));
 BUFx2_ASAP7_75t_R a_out (.A(a2), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R b_reg0 (.QN(b0), .D(a2), .SE(scan_en), .SI(scan_in[1]), .CLK(gated_clk));
 SDFHx1_ASAP7_75t_R b_reg1 (.QN(b1), .D(b0), .SE(scan_en), .SI(b0), .CLK(gated_clk));
 SDFHx1_ASAP7_75t_L b_reg2 (.QN(b2), .D(b1), .SE(scan_en), .SI(b1), .CLK(gated_clk));
 BUFx2_ASAP7_75t_R b_out (.A(b2), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R q_out (.A(b2), .Y(q));
endmodule
