module kaval_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] metastable;

  always_ff @(posedge clk) begin
    metastable <= d;
    q <= metastable;
  end

endmodule
