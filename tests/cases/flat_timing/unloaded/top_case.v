module top_case (clk, rst, scan_en, d, q, scan_in, scan_out);
 input clk;
 input rst;
 input scan_en;
 input d;
 output q;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire root_clk;
 wire middle;
 wire spare_low;
 wire spare_in;
 wire spare_carry_n;

 TIELOx1_ASAP7_75t_R spare_tie (.L(spare_low));
 BUFx2_ASAP7_75t_R spare_buffer (.A(spare_low), .Y(spare_in));
 FAx1_ASAP7_75t_R spare_adder (.A(spare_in), .B(spare_in), .CI(spare_in), .CON(spare_carry_n), .SN());

 BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(root_clk));
 flush_case u_a (.clk(root_clk), .rst(rst), .scan_en(scan_en), .d(d), .q(middle), .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]));
 flush_case u_b (.clk(root_clk), .rst(rst), .scan_en(scan_en), .d(middle), .q(q), .scan_in(scan_in[3:2]), .scan_out(scan_out[3:2]));
endmodule
