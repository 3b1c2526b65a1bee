module smj_pipe
  import kaval_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                en,
  input  logic                                a_valid,
  input  logic                                a_last,
  input  logic [CNT_W-1:0]                    a_cnt,
  input  logic [LANE_W-1:0]                   a_data,
  output logic                                a_credit,
  input  logic                                b_valid,
  input  logic                                b_last,
  input  logic [CNT_W-1:0]                    b_cnt,
  input  logic [LANE_W-1:0]                   b_data,
  output logic                                b_credit,
  output logic [AVAIL_W-1:0]                  res_avail,
  input  logic                                res_pop,
  output logic [RES_SLOTS-1:0]                res_valid,
  output logic [RES_SLOTS*TUPLE_W-1:0]        res_data,
  output logic [RES_SLOTS-1:0]                res_end,
  output logic [CNT_W-1:0]                    stat_keys_a,
  output logic [CNT_W-1:0]                    stat_keys_b,
  output logic [1:0]                          stat_results,
  output logic                                stat_jobs,
  output logic                                stat_stall,
  output logic [3:0]                          stat_refill_max,
  output logic [ERR_W-1:0]                    stat_err,
  input  logic                                scan_en,
  input  logic [PIPE_SCAN_CHAINS-1:0]         scan_in,
  output logic [PIPE_SCAN_CHAINS-1:0]         scan_out
);

  // an advance of the merger reaches the result fifo after its three stages, the match register and the write
  localparam int MERGE_LATENCY = 3;
  localparam int MATCH_LATENCY = 1;
  localparam int RESULT_DEPTH = 24;
  localparam int IN_FLIGHT = MERGE_LATENCY + MATCH_LATENCY + 1;

  // a credit set in the queue's register in cycle c leaves the pipe's output pin in c + 1 and the top's
  // two credit registers in c + 3; the sender counts it at the end of c + 3 and sends from c + 4; the top's
  // port register, its stage towards the pipe and the pipe's input pin put that beat into the pin register
  // in c + 7
  localparam int CREDIT_LOOP = 7;

  logic                                rst_q;
  logic                                en_q;
  logic                                busy_q;
  logic                                gated_clk;

  logic                                a_valid_q;
  logic                                a_last_q;
  logic [CNT_W-1:0]                    a_cnt_q;
  logic [LANE_W-1:0]                   a_data_q;
  logic                                b_valid_q;
  logic                                b_last_q;
  logic [CNT_W-1:0]                    b_cnt_q;
  logic [LANE_W-1:0]                   b_data_q;
  logic                                res_pop_q;

  logic                                a_beat_ok;
  logic                                a_err_credit;
  logic                                a_queue_credit;
  logic [BANKS-1:0][1:0]               a_ent_valid;
  logic [BANKS-1:0][1:0][ENTRY_W-1:0]  a_ent_data;
  logic                                a_col_valid;
  logic [COL_CNT_W-1:0]                a_col_count;
  logic                                a_beat_done;
  logic                                a_err_order;
  logic                                a_err_index;
  logic                                a_frontend_busy;
  logic [BANKS-1:0]                    a_head_valid;
  logic [BANKS-1:0]                    a_head_marker;
  logic [BANKS-1:0][ENTRY_W-1:0]       a_head_data;
  logic [3:0]                          a_refill_max;
  logic                                a_queue_busy;
  logic [BANKS-1:0]                    a_deq;

  logic                                b_beat_ok;
  logic                                b_err_credit;
  logic                                b_queue_credit;
  logic [BANKS-1:0][1:0]               b_ent_valid;
  logic [BANKS-1:0][1:0][ENTRY_W-1:0]  b_ent_data;
  logic                                b_col_valid;
  logic [COL_CNT_W-1:0]                b_col_count;
  logic                                b_beat_done;
  logic                                b_err_order;
  logic                                b_err_index;
  logic                                b_frontend_busy;
  logic [BANKS-1:0]                    b_head_valid;
  logic [BANKS-1:0]                    b_head_marker;
  logic [BANKS-1:0][ENTRY_W-1:0]       b_head_data;
  logic [3:0]                          b_refill_max;
  logic                                b_queue_busy;
  logic [BANKS-1:0]                    b_deq;

  logic                                job_pop;
  logic [BANKS-1:0]                    m_valid;
  logic [BANKS-1:0]                    m_src;
  logic [BANKS-1:0][ENTRY_W-1:0]       m_data;
  logic                                m_job_end;
  logic                                merge_stall;
  logic                                merger_busy;
  logic                                out_room;
  logic [RES_SLOTS-1:0]                write_valid;
  logic [RES_SLOTS-1:0]                write_end;
  logic [RES_SLOTS-1:0][TUPLE_W-1:0]   write_data;
  logic                                match_busy;
  logic                                fifo_busy;
  logic                                event_busy;
  logic                                busy;
  logic                                order_error;

  // reset, enable and beat valid pins on the free-running clock
  // a beat without a credit can arrive while the clock is stopped and must still raise the credit error
  always_ff @(posedge clk) begin
    rst_q <= rst;
    en_q <= en;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      a_valid_q <= a_valid;
      b_valid_q <= b_valid;
    end
  end

  // clock root
  kaval_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (en_q | rst_q | busy_q | a_valid_q | b_valid_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input pins
  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      res_pop_q <= 1'b0;
    end else begin
      res_pop_q <= res_pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    a_last_q <= a_last;
    a_cnt_q <= a_cnt;
    a_data_q <= a_data;
    b_last_q <= b_last;
    b_cnt_q <= b_cnt;
    b_data_q <= b_data;
  end

  // side a
  smj_frontend u_a_frontend (
    .clk        (gated_clk),
    .rst        (rst_q),
    .beat_valid (a_beat_ok),
    .beat_last  (a_last_q),
    .beat_cnt   (a_cnt_q),
    .beat_data  (a_data_q),
    .ent_valid  (a_ent_valid),
    .ent_data   (a_ent_data),
    .col_valid  (a_col_valid),
    .col_count  (a_col_count),
    .beat_done  (a_beat_done),
    .err_order  (a_err_order),
    .err_index  (a_err_index),
    .busy       (a_frontend_busy)
  );

  smj_queue #(
    .CREDIT_LOOP (CREDIT_LOOP)
  ) u_a_queue (
    .clk         (gated_clk),
    .rst         (rst_q),
    .en          (en_q),
    .beat_in     (a_valid_q),
    .beat_ok     (a_beat_ok),
    .err_credit  (a_err_credit),
    .credit      (a_queue_credit),
    .ent_valid   (a_ent_valid),
    .ent_data    (a_ent_data),
    .col_valid   (a_col_valid),
    .col_count   (a_col_count),
    .beat_done   (a_beat_done),
    .deq         (a_deq),
    .job_pop     (job_pop),
    .head_valid  (a_head_valid),
    .head_marker (a_head_marker),
    .head_data   (a_head_data),
    .refill_max  (a_refill_max),
    .busy        (a_queue_busy)
  );

  // side b
  smj_frontend u_b_frontend (
    .clk        (gated_clk),
    .rst        (rst_q),
    .beat_valid (b_beat_ok),
    .beat_last  (b_last_q),
    .beat_cnt   (b_cnt_q),
    .beat_data  (b_data_q),
    .ent_valid  (b_ent_valid),
    .ent_data   (b_ent_data),
    .col_valid  (b_col_valid),
    .col_count  (b_col_count),
    .beat_done  (b_beat_done),
    .err_order  (b_err_order),
    .err_index  (b_err_index),
    .busy       (b_frontend_busy)
  );

  smj_queue #(
    .CREDIT_LOOP (CREDIT_LOOP)
  ) u_b_queue (
    .clk         (gated_clk),
    .rst         (rst_q),
    .en          (en_q),
    .beat_in     (b_valid_q),
    .beat_ok     (b_beat_ok),
    .err_credit  (b_err_credit),
    .credit      (b_queue_credit),
    .ent_valid   (b_ent_valid),
    .ent_data    (b_ent_data),
    .col_valid   (b_col_valid),
    .col_count   (b_col_count),
    .beat_done   (b_beat_done),
    .deq         (b_deq),
    .job_pop     (job_pop),
    .head_valid  (b_head_valid),
    .head_marker (b_head_marker),
    .head_data   (b_head_data),
    .refill_max  (b_refill_max),
    .busy        (b_queue_busy)
  );

  // merge, match and output fifo
  smj_merger u_merger (
    .clk           (gated_clk),
    .rst           (rst_q),
    .a_head_valid  (a_head_valid),
    .a_head_marker (a_head_marker),
    .a_head_data   (a_head_data),
    .b_head_valid  (b_head_valid),
    .b_head_marker (b_head_marker),
    .b_head_data   (b_head_data),
    .out_room      (out_room),
    .order_error   (order_error),
    .a_deq         (a_deq),
    .b_deq         (b_deq),
    .job_pop       (job_pop),
    .m_valid       (m_valid),
    .m_src         (m_src),
    .m_data        (m_data),
    .m_job_end     (m_job_end),
    .stall         (merge_stall),
    .busy          (merger_busy)
  );

  smj_match u_match (
    .clk         (gated_clk),
    .rst         (rst_q),
    .m_valid     (m_valid),
    .m_src       (m_src),
    .m_data      (m_data),
    .m_job_end   (m_job_end),
    .order_error (order_error),
    .write_valid (write_valid),
    .write_end   (write_end),
    .write_data  (write_data),
    .busy        (match_busy)
  );

  smj_result_fifo #(
    .DEPTH     (RESULT_DEPTH),
    .IN_FLIGHT (IN_FLIGHT)
  ) u_result_fifo (
    .clk         (gated_clk),
    .rst         (rst_q),
    .write_valid (write_valid),
    .write_end   (write_end),
    .write_data  (write_data),
    .pop         (res_pop_q),
    .res_valid   (res_valid),
    .res_end     (res_end),
    .res_data    (res_data),
    .res_avail   (res_avail),
    .out_room    (out_room),
    .busy        (fifo_busy)
  );

  // order error seen since reset, read by the checks only
  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      order_error <= 1'b0;
    end else if (a_err_order | b_err_order) begin
      order_error <= 1'b1;
    end
  end

  // output pins
  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      a_credit <= 1'b0;
      b_credit <= 1'b0;
      stat_keys_a <= '0;
      stat_keys_b <= '0;
      stat_results <= '0;
      stat_jobs <= 1'b0;
      stat_stall <= 1'b0;
      stat_refill_max <= '0;
      stat_err <= '0;
    end else begin
      a_credit <= a_queue_credit;
      b_credit <= b_queue_credit;
      stat_keys_a <= a_beat_ok ? a_cnt_q : '0;
      stat_keys_b <= b_beat_ok ? b_cnt_q : '0;
      stat_results <= 2'(write_valid[0] & !write_end[0]) + 2'(write_valid[1] & !write_end[1]);
      stat_jobs <= (write_valid & write_end) != '0;
      stat_stall <= merge_stall;
      stat_refill_max <= (a_refill_max > b_refill_max) ? a_refill_max : b_refill_max;
      stat_err <= {b_err_credit, a_err_credit, b_err_index, a_err_index, b_err_order, a_err_order};
    end
  end

  assign scan_out = '0;

  // clock enable
  // en_q takes part because a credit granted in the last enabled cycle must still be sent and cleared
  assign event_busy = a_credit | b_credit | (stat_keys_a != '0) | (stat_keys_b != '0) | (stat_results != '0)
                    | stat_jobs | stat_stall | (stat_err != '0);
  assign busy = en_q | a_valid_q | b_valid_q | res_pop_q | a_frontend_busy | b_frontend_busy
              | a_queue_busy | b_queue_busy | merger_busy | match_busy | fifo_busy | event_busy;

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

endmodule
