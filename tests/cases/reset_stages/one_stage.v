// written for the reset-stage check: the synchronizer's output goes through one plain flop, which drives the
// synchronous reset of two registers through AND gates; the check must fail on it
module one_stage (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [1:0] d;
  output [1:0] q;
  wire tie;
  wire meta_n;
  wire sync_n;
  wire sync;
  wire rst_n_q;
  wire rst_q;
  wire [1:0] next;
  TIEHIx1_ASAP7_75t_R tie_cell (.H(tie));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.metastable$_DFF_PN0_  (.QN(meta_n), .CLK(clk), .D(tie), .RESETN(rst_n), .SETN(tie));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.rst_n_sync$_DFF_PN0_  (.QN(sync_n), .CLK(clk), .D(meta_n), .RESETN(rst_n), .SETN(tie));
  INVx1_ASAP7_75t_R sync_inv (.A(sync_n), .Y(sync));
  DFFHQNx1_ASAP7_75t_R \rst$_DFF_P_  (.QN(rst_n_q), .CLK(clk), .D(sync_n));
  AND2x2_ASAP7_75t_R gate0 (.A(rst_n_q), .B(d[0]), .Y(next[0]));
  AND2x2_ASAP7_75t_R gate1 (.A(rst_n_q), .B(d[1]), .Y(next[1]));
  DFFHQNx1_ASAP7_75t_R \q0$_SDFF_PP0_  (.QN(q[0]), .CLK(clk), .D(next[0]));
  DFFHQNx1_ASAP7_75t_R \q1$_SDFF_PP0_  (.QN(q[1]), .CLK(clk), .D(next[1]));
endmodule
