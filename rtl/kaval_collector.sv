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
  logic [PIPES-1:0]                pop_q1;
  logic [PIPES-1:0]                pop_q2;
  logic [PIPES-1:0]                pop_q3;
  logic [PIPES-1:0][2:0]           earlier_pops;
  logic [PIPES-1:0]                eligible_after_pop;
  logic [PIPES-1:0]                eligible_without_pop;
  logic [PIPES-1:0]                eligible;
  logic [PIPES-1:0]                grant;
  logic [1:0]                      last_grant;
  logic [1:0]                      candidate;
  logic [1:0]                      granted;
  logic                            found;
  logic                            popped;
  logic [ROW_COUNT_W-1:0]          reserved;
  logic [ROW_COUNT_W-1:0]          reserved_up;
  logic [ROW_COUNT_W-1:0]          reserved_down;
  logic                            reserve;
  logic                            release_row;
  logic                            room_after_pop;
  logic                            room_without_pop;
  logic                            room;
  logic [PIPES-1:0][RES_SLOTS-1:0] result_valid_q;
  logic [PIPES-1:0][RES_SLOTS-1:0] result_end_q;
  logic [PIPES-1:0][AXIS_W-1:0]    result_data_q;
  logic                            merged_valid;
  logic                            merged_second;
  logic                            merged_end;
  logic [1:0]                      merged_pipe;
  logic [AXIS_W-1:0]               merged_data;

  // available entries as seen by the pipes
  always_ff @(posedge clk) begin
    if (rst) begin
      avail_q <= '0;
    end else begin
      avail_q <= pipe_res_avail;
    end
  end

  // eligibility a cycle ahead: when it is used, avail_q misses four pops, the three counted here and the
  // one granted in between
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      earlier_pops[p] = 3'(pop_q1[p]) + 3'(pop_q2[p]) + 3'(pop_q3[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible_after_pop <= '0;
      eligible_without_pop <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        eligible_after_pop[p] <= avail_q[p] > {1'b0, earlier_pops[p] + 3'd1, 1'b0};
        eligible_without_pop[p] <= avail_q[p] > {1'b0, earlier_pops[p], 1'b0};
      end
    end
  end

  assign eligible = (pop_q1 & eligible_after_pop) | (~pop_q1 & eligible_without_pop);

  // rows reserved from a pop on the pipe pins until a cycle after the row's read; the pop being driven is
  // not yet counted, and the room flags are those of the next count, compared on the present one
  assign popped = |pop_q1;
  assign reserve = popped && !row_released;
  assign release_row = row_released && !popped;
  assign reserved_up = reserved + ROW_COUNT_W'(1);
  assign reserved_down = reserved - ROW_COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      room_after_pop <= 1'b1;
      room_without_pop <= 1'b1;
    end else if (reserve) begin
      reserved <= reserved_up;
      room_after_pop <= reserved < ROW_COUNT_W'(ROWS - 2);
      room_without_pop <= reserved < ROW_COUNT_W'(ROWS - 1);
    end else if (release_row) begin
      reserved <= reserved_down;
      room_after_pop <= reserved < ROW_COUNT_W'(ROWS);
      room_without_pop <= reserved < ROW_COUNT_W'(ROWS + 1);
    end else begin
      room_after_pop <= reserved < ROW_COUNT_W'(ROWS - 1);
      room_without_pop <= reserved < ROW_COUNT_W'(ROWS);
    end
  end

  assign room = popped ? room_after_pop : room_without_pop;

  // round-robin pop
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

  // pipe_res_pop sits at the pipes' pins; pop_q1 is its copy beside the arbiter
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_res_pop <= '0;
      pop_q1 <= '0;
      pop_q2 <= '0;
      pop_q3 <= '0;
      last_grant <= 2'd3;
    end else begin
      pipe_res_pop <= grant;
      pop_q1 <= grant;
      pop_q2 <= pop_q1;
      pop_q3 <= pop_q2;
      if (found) begin
        last_grant <= granted;
      end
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
    merged_valid = 1'b0;
    merged_second = 1'b0;
    merged_end = 1'b0;
    merged_data = '0;
    for (int p = 0; p < PIPES; p++) begin
      merged_valid = merged_valid | result_valid_q[p][0];
      merged_second = merged_second | result_valid_q[p][1];
      merged_end = merged_end | (|result_end_q[p]);
      merged_data = merged_data | result_data_q[p];
    end
  end

  assign merged_pipe[0] = result_valid_q[1][0] | result_valid_q[3][0];
  assign merged_pipe[1] = result_valid_q[2][0] | result_valid_q[3][0];

  // row register between the pipes and the result memories
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= merged_data;
    row_pipe <= merged_pipe;
    row_second <= merged_second;
    row_end <= merged_end;
  end

  logic checks_armed;

  kaval_check_arm u_check_arm (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  // every pop returns an entry two cycles after it reaches the pipe
  for (genvar p = 0; p < PIPES; p++) begin : g_check
    no_lost_pop: assert property (@(posedge clk) disable iff (rst || !checks_armed) pipe_res_valid[p][0] == pop_q3[p]);
    slot_order: assert property (@(posedge clk) disable iff (rst || !checks_armed) pipe_res_valid[p][1] |-> pipe_res_valid[p][0]);
    end_in_entry: assert property (@(posedge clk) disable iff (rst || !checks_armed) (pipe_res_end[p] & ~pipe_res_valid[p]) == '0);
    end_is_last: assert property (@(posedge clk) disable iff (rst || !checks_armed) pipe_res_end[p][0] |-> !pipe_res_valid[p][1]);
    idle_is_zero: assert property (@(posedge clk) disable iff (rst || !checks_armed) !pipe_res_valid[p][0] |-> pipe_res_data[p] == '0);
    empty_slot_is_zero: assert property (@(posedge clk) disable iff (rst || !checks_armed) !pipe_res_valid[p][1] |-> pipe_res_data[p][AXIS_W-1:TUPLE_W] == '0);
  end

  reservation_bound: assert property (@(posedge clk) disable iff (rst || !checks_armed) reserved + ROW_COUNT_W'(popped) <= ROW_COUNT_W'(ROWS));

endmodule
