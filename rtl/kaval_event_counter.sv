module kaval_event_counter #(
  parameter int INCREMENT_W = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [INCREMENT_W-1:0] increment,
  input  logic                   capture,
  output logic [31:0]            snapshot
);

  logic [15:0] low;
  logic [15:0] high;
  logic        carry;
  logic [16:0] low_sum;

  // the carry out of the low half reaches the high half one cycle later
  assign low_sum = {1'b0, low} + 17'(increment);

  always_ff @(posedge clk) begin
    if (rst) begin
      low <= '0;
      high <= '0;
      carry <= 1'b0;
    end else begin
      low <= low_sum[15:0];
      carry <= low_sum[16];
      high <= high + 16'(carry);
    end
  end

  // a capture adds the carry still on its way
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= {high + 16'(carry), low};
    end
  end

endmodule
