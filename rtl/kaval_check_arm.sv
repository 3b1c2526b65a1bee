module kaval_check_arm (
  input  logic clk,
  input  logic rst,
  output logic armed
);

  // assertions start after two cycles of reset, so a random start state is never judged
  logic reset_seen = 1'b0;
  logic armed_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= rst;
    if (rst && reset_seen) begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

endmodule
