module kaval_snapshot (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  output logic        acknowledge,
  output logic        capture,

  input  logic [9:0]  high_water,
  output logic [31:0] snapshot_cycles,
  output logic [9:0]  snapshot_high_water
);

  logic        request_sync;

  kaval_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // four-phase handshake: capture once per request, acknowledge follows the request
  assign capture = request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // cycles since the core reset
  kaval_event_counter u_cycles (
    .clk(clk),
    .rst(rst),
    .increment(1'b1),
    .capture(capture),
    .snapshot(snapshot_cycles)
  );

  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot_high_water <= high_water;
    end
  end

endmodule
