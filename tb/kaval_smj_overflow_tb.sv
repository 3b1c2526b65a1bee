`timescale 1ns/1ps

module kaval_smj_overflow_tb;

  localparam logic [3:0] NODE_ID = 4'd9;
  localparam logic [131:0] END_WORD = {132{1'b1}};
  localparam logic [31:0] KEY = 32'd5;
  // 2^24 + 4 equal keys on A of pipe 0, four to a beat
  localparam int LONG_BEATS = (1 << 22) + 1;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_SNAPSHOT = 16'h0002;
  localparam logic [15:0] REG_ERRORS = 16'h0003;
  localparam logic [15:0] REG_KEYS_A = 16'h0008;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    clk = 1'b0;
    forever #0.4545 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  logic [3:0]   a_valid;
  logic [3:0]   a_last;
  logic [11:0]  a_cnt;
  logic [511:0] a_data;
  logic [3:0]   a_credit;
  logic [3:0]   a_ready;
  logic [3:0]   b_valid;
  logic [3:0]   b_last;
  logic [11:0]  b_cnt;
  logic [511:0] b_data;
  logic [3:0]   b_credit;
  logic [3:0]   b_ready;
  logic [255:0] res_tdata;
  logic         res_tvalid;
  logic [31:0]  res_tkeep;
  logic         res_tlast;
  logic [7:0]   res_tuser;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [56:0]  scan_out;

  kaval_smj dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .a_valid(a_valid),
    .a_last(a_last),
    .a_cnt(a_cnt),
    .a_data(a_data),
    .a_credit(a_credit),
    .a_ready(a_ready),
    .b_valid(b_valid),
    .b_last(b_last),
    .b_cnt(b_cnt),
    .b_data(b_data),
    .b_credit(b_credit),
    .b_ready(b_ready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(1'b1),
    .res_tkeep(res_tkeep),
    .res_tlast(res_tlast),
    .res_tuser(res_tuser),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(NODE_ID),
    .scan_en(1'b0),
    .scan_in(57'd0),
    .scan_out(scan_out)
  );

  // beats made from the beat number: the long column, then a short job
  logic [31:0]  index_a;
  logic [31:0]  index_b;
  logic [131:0] beat_a;
  logic [131:0] beat_b;
  logic [31:0]  credits_a;
  logic [31:0]  credits_b;
  logic [31:0]  pulses_a;
  logic [31:0]  pulses_b;
  logic [31:0]  failures_a;
  logic [31:0]  failures_b;
  logic [127:0] data_a;

  always_comb begin
    if (int'(index_a) < LONG_BEATS) beat_a = {int'(index_a) == LONG_BEATS - 1, 3'd4, {4{KEY}}};
    else if (int'(index_a) == LONG_BEATS) beat_a = {1'b1, 3'd2, 64'd0, 32'd2, 32'd1};
    else beat_a = END_WORD;
    if (index_b == 32'd0) beat_b = {1'b1, 3'd1, 96'd0, KEY};
    else if (index_b == 32'd1) beat_b = {1'b1, 3'd1, 96'd0, 32'd2};
    else beat_b = END_WORD;
  end

  kaval_smj_sender u_send_a (
    .clk(clk),
    .ready(a_ready[0]),
    .credit(a_credit[0]),
    .hold(1'b0),
    .restart(1'b0),
    .junk(1'b0),
    .beat(beat_a),
    .index(index_a),
    .done(),
    .valid(a_valid[0]),
    .last(a_last[0]),
    .cnt(a_cnt[2:0]),
    .data(data_a),
    .credits(credits_a),
    .credit_pulses(pulses_a),
    .failures(failures_a)
  );

  kaval_smj_sender u_send_b (
    .clk(clk),
    .ready(b_ready[0]),
    .credit(b_credit[0]),
    .hold(1'b0),
    .restart(1'b0),
    .junk(1'b0),
    .beat(beat_b),
    .index(index_b),
    .done(),
    .valid(b_valid[0]),
    .last(b_last[0]),
    .cnt(b_cnt[2:0]),
    .data(b_data[127:0]),
    .credits(credits_b),
    .credit_pulses(pulses_b),
    .failures(failures_b)
  );

  assign a_data = {384'd0, data_a};
  assign a_valid[3:1] = 3'd0;
  assign a_last[3:1] = 3'd0;
  assign a_cnt[11:3] = 9'd0;
  assign b_valid[3:1] = 3'd0;
  assign b_last[3:1] = 3'd0;
  assign b_cnt[11:3] = 9'd0;
  assign b_data[511:128] = 384'd0;

  // expected entries of pipe 0: the wrapped range, its job end, the short job
  logic [128:0] expected [0:3];
  int received;
  int failures;

  initial begin
    expected[0] = {1'b0, KEY, 24'd0, 24'd3, 24'd0, 24'd0};
    expected[1] = {1'b1, 128'd0};
    expected[2] = {1'b0, 32'd2, 24'd1, 24'd1, 24'd0, 24'd0};
    expected[3] = {1'b1, 128'd0};
  end

  function automatic void take(logic [1:0] pipe, bit is_end, logic [127:0] tuple);
    if (pipe != 2'd0) begin
      $display("FAIL result from pipe %0d, which had no job", pipe);
      failures++;
    end else if (received >= 4) begin
      $display("FAIL extra entry %033h", {is_end, tuple});
      failures++;
    end else if ({is_end, tuple} != expected[received]) begin
      $display("FAIL entry %0d expected %033h seen %033h", received, expected[received], {is_end, tuple});
      failures++;
    end
    received++;
  endfunction

  always @(posedge clk) begin
    if (res_tvalid) begin
      take(res_tuser[1:0], res_tuser[2], res_tdata[127:0]);
      if (res_tkeep[31:16] != 16'd0 || res_tuser[6]) take(res_tuser[5:4], res_tuser[6], res_tdata[255:128]);
    end
  end

  // register ring
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] value, output logic [31:0] data);
    int waited;
    @(posedge ring_clk);
    #0.2;
    ring_in_valid = 1'b1;
    ring_in_data = {NODE_ID, write ? 2'd1 : 2'd0, 2'b00, 8'h00, address, value};
    @(posedge ring_clk);
    #0.2;
    ring_in_valid = 1'b0;
    waited = 0;
    data = 32'd0;
    while (waited < 8) begin
      @(posedge ring_clk);
      if (ring_out_valid && ring_out_data[63:60] == NODE_ID && ring_out_data[59:58] >= 2'd2) begin
        data = ring_out_data[31:0];
        if (ring_out_data[57]) begin
          $display("FAIL ring access of %04h answered with an error", address);
          failures++;
        end
        waited = 100;
      end
      waited++;
    end
    if (waited < 100) begin
      $display("FAIL no ring response for %04h", address);
      failures++;
    end
  endtask

  task automatic snapshot(output logic [31:0] errors, output logic [31:0] keys);
    logic [31:0] status;
    ring_access(1'b1, REG_SNAPSHOT, 32'd1, status);
    status = 32'd0;
    for (int polls = 0; polls < 20 && !status[1]; polls++) ring_access(1'b0, REG_SNAPSHOT, 32'd0, status);
    ring_access(1'b0, REG_ERRORS, 32'd0, errors);
    ring_access(1'b0, REG_KEYS_A, 32'd0, keys);
  endtask

  initial begin
    logic [31:0] errors;
    logic [31:0] keys;
    logic [31:0] unused;
    failures = 0;
    received = 0;
    ring_in_valid = 1'b0;
    ring_in_data = 64'd0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #0.17;
    ring_rst_n = 1'b1;
    #0.23;
    rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    ring_access(1'b1, REG_CONTROL, 32'h0000_0001, unused);

    // no index error a little before the 2^24-th key
    wait (int'(index_a) >= LONG_BEATS - 3000);
    snapshot(errors, keys);
    $display("overflow: %0d keys accepted, errors %06h", keys, errors);
    if (errors != 32'd0) begin
      $display("FAIL index error before the column reached 2^24 keys");
      failures++;
    end

    wait (received >= 4);
    repeat (200) @(posedge clk);
    snapshot(errors, keys);
    $display("overflow: %0d keys accepted, errors %06h", keys, errors);
    if (errors != 32'h0000_0004) begin
      $display("FAIL errors %08h, expected the index error of A on pipe 0 alone (00000004)", errors);
      failures++;
    end
    if (keys != 32'((1 << 24) + 6)) begin
      $display("FAIL KEYS_A %0d, expected %0d", keys, (1 << 24) + 6);
      failures++;
    end
    failures += int'(failures_a + failures_b);
    if (received != 4) failures++;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("index overflow run failed");
    end
    $finish;
  end

  initial begin
    #6_000_000;
    $display("FAIL watchdog: %0d of 4 entries, A beat %0d of %0d", received, index_a, LONG_BEATS + 1);
    $display("BENCH FAIL");
    $error("index overflow run did not finish");
    $finish;
  end

endmodule
