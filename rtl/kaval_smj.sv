module kaval_smj
  import kaval_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  input  logic [PIPES-1:0]         a_valid,
  input  logic [PIPES-1:0]         a_last,
  input  logic [PIPES*CNT_W-1:0]   a_cnt,
  input  logic [STREAM_W-1:0]      a_data,
  output logic [PIPES-1:0]         a_credit,
  output logic [PIPES-1:0]         a_ready,

  input  logic [PIPES-1:0]         b_valid,
  input  logic [PIPES-1:0]         b_last,
  input  logic [PIPES*CNT_W-1:0]   b_cnt,
  input  logic [STREAM_W-1:0]      b_data,
  output logic [PIPES-1:0]         b_credit,
  output logic [PIPES-1:0]         b_ready,

  output logic [AXIS_W-1:0]        res_tdata,
  output logic                     res_tvalid,
  input  logic                     res_tready,
  output logic [AXIS_W/8-1:0]      res_tkeep,
  output logic                     res_tlast,
  output logic [RES_SLOTS*4-1:0]   res_tuser,

  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,
  input  logic [3:0]               ring_node_id,

  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic                            core_rst_n;
  logic                            rst_settle;
  logic                            rst;
  logic [PIPES-1:0]                pipe_rst;
  logic                            ring_rst_n_sync;
  logic                            ring_rst_settle;
  logic                            ring_rst;
  logic [PIPES-1:0]                control;
  logic [PIPES-1:0]                pipe_enable;

  logic [PIPES-1:0]                a_pipe_valid;
  logic [PIPES-1:0]                a_pipe_last;
  logic [PIPES-1:0][CNT_W-1:0]     a_pipe_cnt;
  logic [PIPES-1:0][LANE_W-1:0]    a_pipe_data;
  logic [PIPES-1:0]                a_pipe_credit;
  logic [PIPES-1:0]                b_pipe_valid;
  logic [PIPES-1:0]                b_pipe_last;
  logic [PIPES-1:0][CNT_W-1:0]     b_pipe_cnt;
  logic [PIPES-1:0][LANE_W-1:0]    b_pipe_data;
  logic [PIPES-1:0]                b_pipe_credit;

  logic [PIPES-1:0][AVAIL_W-1:0]   pipe_res_avail;
  logic [PIPES-1:0]                pipe_res_pop;
  logic [PIPES-1:0][RES_SLOTS-1:0] pipe_res_valid;
  logic [PIPES-1:0][AXIS_W-1:0]    pipe_res_data;
  logic [PIPES-1:0][RES_SLOTS-1:0] pipe_res_end;

  logic [PIPES-1:0][2:0]           stat_keys_a;
  logic [PIPES-1:0][2:0]           stat_keys_b;
  logic [PIPES-1:0][1:0]           stat_results;
  logic [PIPES-1:0]                stat_jobs;
  logic [PIPES-1:0]                stat_stall;
  logic [PIPES-1:0][3:0]           stat_refill_max;
  logic [PIPES-1:0][ERR_W-1:0]     stat_err;

  logic                            write_valid;
  logic [AXIS_W-1:0]               write_data;
  logic [1:0]                      write_pipe;
  logic                            write_second;
  logic                            write_end;
  logic                            read_ready;
  logic                            row_pending;
  logic                            row_valid;
  logic [AXIS_W-1:0]               row_data;
  logic [1:0]                      row_pipe;
  logic                            row_second;
  logic                            row_end;
  logic [9:0]                      high_water;

  logic                            snapshot_request;
  logic                            snapshot_acknowledge;
  logic                            capture;
  logic [PIPES-1:0][5:0][31:0]     snapshot_counters;
  logic [PIPES-1:0][ERR_W-1:0]     snapshot_errors;
  logic [31:0]                     snapshot_cycles;
  logic [9:0]                      snapshot_high_water;

  // core reset
  kaval_reset_sync u_core_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n_sync(core_rst_n)
  );

  // the synchronizer's output falls at any phase of clk, so it reaches one plain flop only; every
  // synchronous reset, the pipes' included, comes from the second plain flop or a register after it
  always_ff @(posedge clk) begin
    rst_settle <= !core_rst_n;
  end

  always_ff @(posedge clk) begin
    rst <= rst_settle;
    pipe_rst <= {PIPES{rst}};
  end

  // ring reset
  kaval_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .rst_n_sync(ring_rst_n_sync)
  );

  // the same two plain flops on ring_clk
  always_ff @(posedge ring_clk) begin
    ring_rst_settle <= !ring_rst_n_sync;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_rst_settle;
  end

  // pipe enables from the ring
  kaval_sync #(
    .WIDTH(PIPES)
  ) u_enable_sync (
    .clk(clk),
    .d(control),
    .q(pipe_enable)
  );

  // input lanes
  kaval_input_stage u_input_a (
    .clk(clk),
    .rst(rst),
    .port_valid(a_valid),
    .port_last(a_last),
    .port_cnt(a_cnt),
    .port_data(a_data),
    .port_credit(a_credit),
    .port_ready(a_ready),
    .pipe_valid(a_pipe_valid),
    .pipe_last(a_pipe_last),
    .pipe_cnt(a_pipe_cnt),
    .pipe_data(a_pipe_data),
    .pipe_credit(a_pipe_credit)
  );

  kaval_input_stage u_input_b (
    .clk(clk),
    .rst(rst),
    .port_valid(b_valid),
    .port_last(b_last),
    .port_cnt(b_cnt),
    .port_data(b_data),
    .port_credit(b_credit),
    .port_ready(b_ready),
    .pipe_valid(b_pipe_valid),
    .pipe_last(b_pipe_last),
    .pipe_cnt(b_pipe_cnt),
    .pipe_data(b_pipe_data),
    .pipe_credit(b_pipe_credit)
  );

  // join pipes
  smj_pipe u_pipe0 (
    .clk(clk),
    .rst(pipe_rst[0]),
    .en(pipe_enable[0]),
    .a_valid(a_pipe_valid[0]),
    .a_last(a_pipe_last[0]),
    .a_cnt(a_pipe_cnt[0]),
    .a_data(a_pipe_data[0]),
    .a_credit(a_pipe_credit[0]),
    .b_valid(b_pipe_valid[0]),
    .b_last(b_pipe_last[0]),
    .b_cnt(b_pipe_cnt[0]),
    .b_data(b_pipe_data[0]),
    .b_credit(b_pipe_credit[0]),
    .res_avail(pipe_res_avail[0]),
    .res_pop(pipe_res_pop[0]),
    .res_valid(pipe_res_valid[0]),
    .res_data(pipe_res_data[0]),
    .res_end(pipe_res_end[0]),
    .stat_keys_a(stat_keys_a[0]),
    .stat_keys_b(stat_keys_b[0]),
    .stat_results(stat_results[0]),
    .stat_jobs(stat_jobs[0]),
    .stat_stall(stat_stall[0]),
    .stat_refill_max(stat_refill_max[0]),
    .stat_err(stat_err[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0+:PIPE_SCAN_CHAINS]),
    .scan_out(scan_out[0+:PIPE_SCAN_CHAINS])
  );

  smj_pipe u_pipe1 (
    .clk(clk),
    .rst(pipe_rst[1]),
    .en(pipe_enable[1]),
    .a_valid(a_pipe_valid[1]),
    .a_last(a_pipe_last[1]),
    .a_cnt(a_pipe_cnt[1]),
    .a_data(a_pipe_data[1]),
    .a_credit(a_pipe_credit[1]),
    .b_valid(b_pipe_valid[1]),
    .b_last(b_pipe_last[1]),
    .b_cnt(b_pipe_cnt[1]),
    .b_data(b_pipe_data[1]),
    .b_credit(b_pipe_credit[1]),
    .res_avail(pipe_res_avail[1]),
    .res_pop(pipe_res_pop[1]),
    .res_valid(pipe_res_valid[1]),
    .res_data(pipe_res_data[1]),
    .res_end(pipe_res_end[1]),
    .stat_keys_a(stat_keys_a[1]),
    .stat_keys_b(stat_keys_b[1]),
    .stat_results(stat_results[1]),
    .stat_jobs(stat_jobs[1]),
    .stat_stall(stat_stall[1]),
    .stat_refill_max(stat_refill_max[1]),
    .stat_err(stat_err[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[12+:PIPE_SCAN_CHAINS]),
    .scan_out(scan_out[12+:PIPE_SCAN_CHAINS])
  );

  smj_pipe u_pipe2 (
    .clk(clk),
    .rst(pipe_rst[2]),
    .en(pipe_enable[2]),
    .a_valid(a_pipe_valid[2]),
    .a_last(a_pipe_last[2]),
    .a_cnt(a_pipe_cnt[2]),
    .a_data(a_pipe_data[2]),
    .a_credit(a_pipe_credit[2]),
    .b_valid(b_pipe_valid[2]),
    .b_last(b_pipe_last[2]),
    .b_cnt(b_pipe_cnt[2]),
    .b_data(b_pipe_data[2]),
    .b_credit(b_pipe_credit[2]),
    .res_avail(pipe_res_avail[2]),
    .res_pop(pipe_res_pop[2]),
    .res_valid(pipe_res_valid[2]),
    .res_data(pipe_res_data[2]),
    .res_end(pipe_res_end[2]),
    .stat_keys_a(stat_keys_a[2]),
    .stat_keys_b(stat_keys_b[2]),
    .stat_results(stat_results[2]),
    .stat_jobs(stat_jobs[2]),
    .stat_stall(stat_stall[2]),
    .stat_refill_max(stat_refill_max[2]),
    .stat_err(stat_err[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[24+:PIPE_SCAN_CHAINS]),
    .scan_out(scan_out[24+:PIPE_SCAN_CHAINS])
  );

  smj_pipe u_pipe3 (
    .clk(clk),
    .rst(pipe_rst[3]),
    .en(pipe_enable[3]),
    .a_valid(a_pipe_valid[3]),
    .a_last(a_pipe_last[3]),
    .a_cnt(a_pipe_cnt[3]),
    .a_data(a_pipe_data[3]),
    .a_credit(a_pipe_credit[3]),
    .b_valid(b_pipe_valid[3]),
    .b_last(b_pipe_last[3]),
    .b_cnt(b_pipe_cnt[3]),
    .b_data(b_pipe_data[3]),
    .b_credit(b_pipe_credit[3]),
    .res_avail(pipe_res_avail[3]),
    .res_pop(pipe_res_pop[3]),
    .res_valid(pipe_res_valid[3]),
    .res_data(pipe_res_data[3]),
    .res_end(pipe_res_end[3]),
    .stat_keys_a(stat_keys_a[3]),
    .stat_keys_b(stat_keys_b[3]),
    .stat_results(stat_results[3]),
    .stat_jobs(stat_jobs[3]),
    .stat_stall(stat_stall[3]),
    .stat_refill_max(stat_refill_max[3]),
    .stat_err(stat_err[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[36+:PIPE_SCAN_CHAINS]),
    .scan_out(scan_out[36+:PIPE_SCAN_CHAINS])
  );

  assign scan_out[SCAN_CHAINS-1:PIPES*PIPE_SCAN_CHAINS] = '0;

  // result collection
  kaval_collector u_collector (
    .clk(clk),
    .rst(rst),
    .pipe_res_avail(pipe_res_avail),
    .pipe_res_pop(pipe_res_pop),
    .pipe_res_valid(pipe_res_valid),
    .pipe_res_data(pipe_res_data),
    .pipe_res_end(pipe_res_end),
    .row_released(row_pending),
    .row_valid(write_valid),
    .row_data(write_data),
    .row_pipe(write_pipe),
    .row_second(write_second),
    .row_end(write_end)
  );

  kaval_result_buffer u_result_buffer (
    .clk(clk),
    .rst(rst),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_pipe(write_pipe),
    .write_second(write_second),
    .write_end(write_end),
    .read_ready(read_ready),
    .row_pending(row_pending),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_pipe(row_pipe),
    .row_second(row_second),
    .row_end(row_end),
    .high_water(high_water)
  );

  kaval_axis_out u_axis_out (
    .clk(clk),
    .rst(rst),
    .read_ready(read_ready),
    .row_pending(row_pending),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_pipe(row_pipe),
    .row_second(row_second),
    .row_end(row_end),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tkeep(res_tkeep),
    .res_tlast(res_tlast),
    .res_tuser(res_tuser)
  );

  // counters and snapshot
  for (genvar p = 0; p < PIPES; p++) begin : g_counters
    kaval_pipe_counters u_counters (
      .clk(clk),
      .rst(rst),
      .capture(capture),
      .stat_keys_a(stat_keys_a[p]),
      .stat_keys_b(stat_keys_b[p]),
      .stat_results(stat_results[p]),
      .stat_jobs(stat_jobs[p]),
      .stat_stall(stat_stall[p]),
      .stat_refill_max(stat_refill_max[p]),
      .stat_err(stat_err[p]),
      .snapshot_counters(snapshot_counters[p]),
      .snapshot_errors(snapshot_errors[p])
    );
  end

  kaval_snapshot u_snapshot (
    .clk(clk),
    .rst(rst),
    .request(snapshot_request),
    .acknowledge(snapshot_acknowledge),
    .capture(capture),
    .high_water(high_water),
    .snapshot_cycles(snapshot_cycles),
    .snapshot_high_water(snapshot_high_water)
  );

  // register ring
  kaval_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .control(control),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .core_reset(rst),
    .snapshot_counters(snapshot_counters),
    .snapshot_errors(snapshot_errors),
    .snapshot_high_water(snapshot_high_water),
    .snapshot_cycles(snapshot_cycles)
  );

endmodule
