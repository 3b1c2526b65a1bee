module kaval_collector
  import kaval_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic [PIPES-1:0][AVAIL_W-1:0]    pipe_res_avail,
  output logic [PIPES-1:0]                 pipe_res_pop,
  input  logic [PIPES-1:0][RES_SLOTS-1:0]  pipe_res_valid,
  input  logic [PIPES-1:0][AXIS_W-1:0]     pipe_res_data,
  input  logic [PIPES-1:0][RES_SLOTS-1:0]  pipe_res_end,

  input  logic                             row_released,

  output logic                             row_valid,
  output logic [AXIS_W-1:0]                row_data,
  output logic [1:0]                       row_pipe,
  output logic                             row_second,
  output logic                             row_end
);

  localparam int ROWS = 512;
  localparam int ROW_COUNT_W = $clog2(ROWS) + 1;

  logic [PIPES-1:0][AVAIL_W-1:0]   avail_q;
  logic [PIPES-1:0]                pop_q2;
  logic [PIPES-1:0]                pop_q3;
  logic [PIPES-1:0][1:0]           in_flight;
  logic [PIPES-1:0]                eligible;
  logic [PIPES-1:0]                grant;
  logic [1:0]                      last_grant;
  logic [1:0]                      candidate;
  logic [1:0]                      granted;
  logic                            found;
  logic [ROW_COUNT_W-1:0]          reserved;
  logic                            room;
  logic [PIPES-1:0][RES_SLOTS-1:0] result_valid_q;
  logic [PIPES-1:0][RES_SLOTS-1:0] result_end_q;
  logic [PIPES-1:0][AXIS_W-1:0]    result_data_q;

  // available entries as seen by the pipes
  always_ff @(posedge clk) begin
    if (rst) begin
      avail_q <= '0;
    end else begin
      avail_q <= pipe_res_avail;
    end
  end

  // pops not yet reflected in avail_q
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      in_flight[p] = 2'(pipe_res_pop[p]) + 2'(pop_q2[p]) + 2'(pop_q3[p]);
      eligible[p] = avail_q[p] > {2'b00, in_flight[p], 1'b0};
    end
  end

  // round-robin pop with a row reserved for every pop in flight; a row is released one cycle after its read
  assign room = reserved < ROW_COUNT_W'(ROWS);

  always_comb begin
    grant = '0;
    found = 1'b0;
    candidate = last_grant;
    granted = last_grant;
    for (int offset = 1; offset <= PIPES; offset++) begin
      candidate = last_grant + 2'(offset);
      if (!found && room && eligible[candidate]) begin
        grant[candidate] = 1'b1;
        granted = candidate;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_res_pop <= '0;
      pop_q2 <= '0;
      pop_q3 <= '0;
      last_grant <= 2'd3;
      reserved <= '0;
    end else begin
      pipe_res_pop <= grant;
      pop_q2 <= pipe_res_pop;
      pop_q3 <= pop_q2;
      if (found) begin
        last_grant <= granted;
      end
      reserved <= reserved + ROW_COUNT_W'(found) - ROW_COUNT_W'(row_released);
    end
  end

  // popped entries
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= '0;
    end else begin
      result_valid_q <= pipe_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_end_q <= pipe_res_end;
    result_data_q <= pipe_res_data;
  end

  // one row; pipes that were not popped drive zero
  always_comb begin
    row_valid = 1'b0;
    row_second = 1'b0;
    row_end = 1'b0;
    row_data = '0;
    for (int p = 0; p < PIPES; p++) begin
      row_valid = row_valid | result_valid_q[p][0];
      row_second = row_second | result_valid_q[p][1];
      row_end = row_end | (|result_end_q[p]);
      row_data = row_data | result_data_q[p];
    end
  end

  assign row_pipe[0] = result_valid_q[1][0] | result_valid_q[3][0];
  assign row_pipe[1] = result_valid_q[2][0] | result_valid_q[3][0];

  // every pop returns an entry two cycles after it reaches the pipe
  for (genvar p = 0; p < PIPES; p++) begin : g_check
    no_lost_pop: assert property (@(posedge clk) disable iff (rst) pipe_res_valid[p][0] == pop_q3[p]);
    slot_order: assert property (@(posedge clk) disable iff (rst) pipe_res_valid[p][1] |-> pipe_res_valid[p][0]);
    end_in_entry: assert property (@(posedge clk) disable iff (rst) (pipe_res_end[p] & ~pipe_res_valid[p]) == '0);
    end_is_last: assert property (@(posedge clk) disable iff (rst) pipe_res_end[p][0] |-> !pipe_res_valid[p][1]);
  end

  reservation_bound: assert property (@(posedge clk) disable iff (rst) reserved <= ROW_COUNT_W'(ROWS));

endmodule
