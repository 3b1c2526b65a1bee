module kaval_pipe_counters
  import kaval_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 capture,

  input  logic [2:0]           stat_keys_a,
  input  logic [2:0]           stat_keys_b,
  input  logic [1:0]           stat_results,
  input  logic                 stat_jobs,
  input  logic                 stat_stall,
  input  logic [3:0]           stat_refill_max,
  input  logic [ERR_W-1:0]     stat_err,

  output logic [5:0][31:0]     snapshot_counters,
  output logic [ERR_W-1:0]     snapshot_errors
);

  logic [2:0]       keys_a_q;
  logic [2:0]       keys_b_q;
  logic [1:0]       results_q;
  logic             jobs_q;
  logic             stall_q;
  logic [3:0]       refill_max_q;
  logic [ERR_W-1:0] errors_q;

  logic [ERR_W-1:0] errors_sticky;
  logic [3:0]       refill_max_snapshot;

  // events from the pipe
  always_ff @(posedge clk) begin
    if (rst) begin
      keys_a_q <= '0;
      keys_b_q <= '0;
      results_q <= '0;
      jobs_q <= 1'b0;
      stall_q <= 1'b0;
      refill_max_q <= '0;
      errors_q <= '0;
    end else begin
      keys_a_q <= stat_keys_a;
      keys_b_q <= stat_keys_b;
      results_q <= stat_results;
      jobs_q <= stat_jobs;
      stall_q <= stat_stall;
      refill_max_q <= stat_refill_max;
      errors_q <= stat_err;
    end
  end

  // counters since the core reset
  kaval_event_counter #(
    .INCREMENT_W(3)
  ) u_keys_a (
    .clk(clk),
    .rst(rst),
    .increment(keys_a_q),
    .capture(capture),
    .snapshot(snapshot_counters[0])
  );

  kaval_event_counter #(
    .INCREMENT_W(3)
  ) u_keys_b (
    .clk(clk),
    .rst(rst),
    .increment(keys_b_q),
    .capture(capture),
    .snapshot(snapshot_counters[1])
  );

  kaval_event_counter #(
    .INCREMENT_W(2)
  ) u_results (
    .clk(clk),
    .rst(rst),
    .increment(results_q),
    .capture(capture),
    .snapshot(snapshot_counters[2])
  );

  kaval_event_counter u_stalls (
    .clk(clk),
    .rst(rst),
    .increment(stall_q),
    .capture(capture),
    .snapshot(snapshot_counters[3])
  );

  kaval_event_counter u_jobs (
    .clk(clk),
    .rst(rst),
    .increment(jobs_q),
    .capture(capture),
    .snapshot(snapshot_counters[5])
  );

  // sticky errors and the refill level
  always_ff @(posedge clk) begin
    if (rst) begin
      errors_sticky <= '0;
    end else begin
      errors_sticky <= errors_sticky | errors_q;
    end
  end

  // snapshot words change only at a capture
  always_ff @(posedge clk) begin
    if (capture) begin
      refill_max_snapshot <= refill_max_q;
      snapshot_errors <= errors_sticky;
    end
  end

  assign snapshot_counters[4] = 32'(refill_max_snapshot);

endmodule
