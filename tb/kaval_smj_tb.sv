`timescale 1ns/1ps

module kaval_smj_tb;

  localparam int PIPES = 4;
  localparam int LANE_DEPTH = 1 << 16;
  localparam int RESULT_DEPTH = 1 << 16;
  localparam int INITIAL_CREDITS = 16;
  localparam logic [31:0] REFILL_CYCLES = 32'd4;
  localparam logic [131:0] END_WORD = {132{1'b1}};
  localparam logic [3:0] NODE_ID = 4'd9;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_SNAPSHOT = 16'h0002;
  localparam logic [15:0] REG_ERRORS = 16'h0003;
  localparam logic [15:0] REG_RESULT_HWM = 16'h0004;
  localparam logic [15:0] REG_CYCLES = 16'h0005;
  localparam logic [15:0] REG_PIPE_BASE = 16'h0008;
  localparam int KEYS_A = 0;
  localparam int KEYS_B = 1;
  localparam int RESULTS = 2;
  localparam int STALLS = 3;
  localparam int REFILL_MAX = 4;
  localparam int JOBS = 5;
  localparam logic [31:0] ID_VALUE = 32'h4B53_4A01;

  // clocks and resets
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // outputs are judged once the core reset has held for four clock edges
  int reset_edges;
  logic outputs_judged;

  initial begin
    reset_edges = 0;
    outputs_judged = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n && reset_edges < 4) begin
      reset_edges <= reset_edges + 1;
    end
    if (reset_edges == 4) begin
      outputs_judged <= 1'b1;
    end
  end

  // design under test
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
  logic         res_tready;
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
    .res_tready(res_tready),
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

  // case data
  string test_name;
  string case_name;
  string case_dir;
  logic [131:0] beats_a [0:PIPES*LANE_DEPTH-1];
  logic [131:0] beats_b [0:PIPES*LANE_DEPTH-1];
  logic [131:0] expected [0:PIPES*RESULT_DEPTH-1];
  logic [31:0]  figures [0:7];
  int lane_beats_a [PIPES];
  int lane_beats_b [PIPES];
  int keys_a [PIPES];
  int keys_b [PIPES];
  int expected_entries [PIPES];
  int expected_tuples [PIPES];
  int expected_jobs [PIPES];
  logic [5:0] order_errors [PIPES];

  // senders
  logic [3:0]  hold_a;
  logic [3:0]  hold_b;
  logic        restart;
  logic        junk;
  logic [3:0]  rogue_a;
  logic [31:0] index_a [PIPES];
  logic [31:0] index_b [PIPES];
  logic [3:0]  done_a;
  logic [3:0]  done_b;
  logic [31:0] credits_a [PIPES];
  logic [31:0] credits_b [PIPES];
  logic [31:0] pulses_a [PIPES];
  logic [31:0] pulses_b [PIPES];
  logic [31:0] sender_failures [2*PIPES];

  for (genvar k = 0; k < PIPES; k++) begin : gen_lane
    logic         send_valid_a;
    logic         send_last_a;
    logic [2:0]   send_cnt_a;
    logic [127:0] send_data_a;

    kaval_smj_sender u_send_a (
      .clk(clk),
      .judge(outputs_judged),
      .ready(a_ready[k]),
      .credit(a_credit[k]),
      .hold(hold_a[k]),
      .restart(restart),
      .junk(junk),
      .beat(beats_a[k*LANE_DEPTH+int'(index_a[k])]),
      .index(index_a[k]),
      .done(done_a[k]),
      .valid(send_valid_a),
      .last(send_last_a),
      .cnt(send_cnt_a),
      .data(send_data_a),
      .credits(credits_a[k]),
      .credit_pulses(pulses_a[k]),
      .failures(sender_failures[k])
    );

    kaval_smj_sender u_send_b (
      .clk(clk),
      .judge(outputs_judged),
      .ready(b_ready[k]),
      .credit(b_credit[k]),
      .hold(hold_b[k]),
      .restart(restart),
      .junk(junk),
      .beat(beats_b[k*LANE_DEPTH+int'(index_b[k])]),
      .index(index_b[k]),
      .done(done_b[k]),
      .valid(b_valid[k]),
      .last(b_last[k]),
      .cnt(b_cnt[3*k+:3]),
      .data(b_data[128*k+:128]),
      .credits(credits_b[k]),
      .credit_pulses(pulses_b[k]),
      .failures(sender_failures[PIPES+k])
    );

    // a beat without a credit, for the credit error
    assign a_valid[k] = send_valid_a | rogue_a[k];
    assign a_last[k] = rogue_a[k] | send_last_a;
    assign a_cnt[3*k+:3] = rogue_a[k] ? 3'd1 : send_cnt_a;
    assign a_data[128*k+:128] = rogue_a[k] ? 128'h0000_0007 : send_data_a;
  end

  // bookkeeping
  int failures;
  int cycle;
  bit counting;
  int received [PIPES];
  int tuples_seen [PIPES];
  int jobs_seen [PIPES];
  int beats_seen;
  int last_result_cycle;
  int first_result_cycle;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    end
  endfunction

  function automatic int total_failures();
    int sum;
    sum = failures;
    for (int i = 0; i < 2 * PIPES; i++) begin
      sum += int'(sender_failures[i]);
    end
    return sum;
  endfunction

  // case loading
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;
    int count;
    logic [31:0] previous;
    bit first;

    for (int i = 0; i < PIPES * LANE_DEPTH; i++) begin
      beats_a[i] = END_WORD;
      beats_b[i] = END_WORD;
    end
    for (int i = 0; i < PIPES * RESULT_DEPTH; i++) begin
      expected[i] = END_WORD;
    end

    for (int p = 0; p < PIPES; p++) begin
      path = $sformatf("%s/%s/a_p%0d.hex", case_dir, case_name, p);
      if (file_exists(path)) $readmemh(path, beats_a, p * LANE_DEPTH);
      else fail($sformatf("case: %s missing", path));
      path = $sformatf("%s/%s/b_p%0d.hex", case_dir, case_name, p);
      if (file_exists(path)) $readmemh(path, beats_b, p * LANE_DEPTH);
      else fail($sformatf("case: %s missing", path));
      path = $sformatf("%s/%s/r_p%0d.hex", case_dir, case_name, p);
      if (file_exists(path)) $readmemh(path, expected, p * RESULT_DEPTH);
      else fail($sformatf("case: %s missing", path));
    end
    path = $sformatf("%s/%s/figures.hex", case_dir, case_name);
    if (file_exists(path)) $readmemh(path, figures);
    else fail($sformatf("case: %s missing", path));
    // the refill path is four cycles, and a pipe without a counted replacement reports 0
    for (int p = 0; p < PIPES; p++) begin
      if (figures[4+p] != 32'd0 && figures[4+p] != REFILL_CYCLES) fail($sformatf("case: model refill latency %0d for pipe %0d, the specification gives 0 or %0d", figures[4+p], p, REFILL_CYCLES));
      if (figures[4+p] > figures[1]) fail($sformatf("case: pipe %0d refill latency %0d above the case's %0d", p, figures[4+p], figures[1]));
    end

    // totals and expected error bits from the case itself
    for (int p = 0; p < PIPES; p++) begin
      order_errors[p] = 6'd0;
      for (int side = 0; side < 2; side++) begin
        count = 0;
        first = 1'b1;
        previous = 32'd0;
        while (count < LANE_DEPTH && (side == 0 ? beats_a[p*LANE_DEPTH+count] : beats_b[p*LANE_DEPTH+count]) != END_WORD) begin
          logic [131:0] beat;
          beat = side == 0 ? beats_a[p*LANE_DEPTH+count] : beats_b[p*LANE_DEPTH+count];
          for (int j = 0; j < int'(beat[130:128]); j++) begin
            if (!first && beat[32*j+:32] < previous) begin
              order_errors[p][side] = 1'b1;
            end
            previous = beat[32*j+:32];
            first = 1'b0;
          end
          if (side == 0) keys_a[p] += int'(beat[130:128]);
          else keys_b[p] += int'(beat[130:128]);
          if (beat[131]) begin
            first = 1'b1;
          end
          count++;
        end
        if (count == LANE_DEPTH) begin
          fail($sformatf("case: pipe %0d side %0d has no end line within %0d beats", p, side, LANE_DEPTH));
        end
        if (side == 0) lane_beats_a[p] = count;
        else lane_beats_b[p] = count;
      end
      count = 0;
      while (count < RESULT_DEPTH && expected[p*RESULT_DEPTH+count] != END_WORD) begin
        if (expected[p*RESULT_DEPTH+count][128]) expected_jobs[p]++;
        else expected_tuples[p]++;
        count++;
      end
      if (count == RESULT_DEPTH) begin
        fail($sformatf("case: r_p%0d has no end line within %0d entries", p, RESULT_DEPTH));
      end
      expected_entries[p] = count;
      $display("case %s pipe %0d: %0d A beats (%0d keys), %0d B beats (%0d keys), %0d tuples, %0d jobs",
               case_name, p, lane_beats_a[p], keys_a[p], lane_beats_b[p], keys_b[p], expected_tuples[p], expected_jobs[p]);
    end
  endtask

  // result stream checker
  int tready_mode;
  logic [31:0] tready_lfsr;
  int tready_run;
  bit check_stream;
  bit core_quiet;
  bit stalled;
  logic [255:0] held_tdata;
  logic [31:0] held_tkeep;
  logic [7:0] held_tuser;
  logic held_tlast;
  int drain_run;
  int drain_longest;
  bit drain_watch;

  function automatic void take_entry(int pipe, bit is_end, logic [127:0] tuple);
    logic [131:0] want;
    logic [131:0] seen;
    seen = {3'b000, is_end, tuple};
    if (received[pipe] >= expected_entries[pipe]) begin
      fail($sformatf("result: pipe %0d extra entry %033h after its %0d expected", pipe, seen, expected_entries[pipe]));
      received[pipe]++;
      return;
    end
    want = expected[pipe*RESULT_DEPTH+received[pipe]];
    if (seen !== want) begin
      fail($sformatf("result: pipe %0d entry %0d expected %033h seen %033h", pipe, received[pipe], want, seen));
    end
    received[pipe]++;
    if (is_end) jobs_seen[pipe]++;
    else tuples_seen[pipe]++;
  endfunction

  function automatic void check_beat();
    logic [1:0] pipe;
    bit end0;
    bit end1;
    bit full1;
    pipe = res_tuser[1:0];
    end0 = res_tuser[2];
    end1 = res_tuser[6];
    full1 = res_tkeep[31:16] == 16'hffff;
    if (res_tuser[3] || res_tuser[7]) begin
      fail($sformatf("stream: tuser %02h has a reserved bit set", res_tuser));
    end
    if (end0 ? res_tkeep[15:0] != 16'h0000 : res_tkeep[15:0] != 16'hffff) begin
      fail($sformatf("stream: slot 0 tkeep %04h with job_end %0d", res_tkeep[15:0], end0));
    end
    if (res_tkeep[31:16] != 16'h0000 && !full1) begin
      fail($sformatf("stream: slot 1 tkeep %04h is not a whole tuple", res_tkeep[31:16]));
    end
    if (full1 && end1) begin
      fail("stream: slot 1 has tkeep set and job_end set");
    end
    if ((full1 || end1) && res_tuser[5:4] != pipe) begin
      fail($sformatf("stream: slots from pipes %0d and %0d in one beat", pipe, res_tuser[5:4]));
    end
    if (!full1 && !end1 && (res_tuser[7:4] != 4'h0 || res_tdata[255:128] != 128'd0)) begin
      fail($sformatf("stream: empty slot 1 has tuser %01h and data %032h", res_tuser[7:4], res_tdata[255:128]));
    end
    if (end0 && (full1 || end1)) begin
      fail("stream: an entry follows a job-end marker in one beat");
    end
    if (res_tlast != (end0 || end1)) begin
      fail($sformatf("stream: tlast %0d with job_end flags %0d %0d", res_tlast, end0, end1));
    end
    take_entry(int'(pipe), end0, res_tdata[127:0]);
    if (full1 || end1) begin
      take_entry(int'(pipe), end1, res_tdata[255:128]);
    end
    beats_seen++;
  endfunction

  always @(posedge clk) begin
    if (!counting && (|a_valid || |b_valid) && !junk) begin
      counting <= 1'b1;
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end

    if (core_quiet) begin
      if (a_ready != 4'd0 || b_ready != 4'd0) fail($sformatf("reset: ready %h %h while the core is in reset", a_ready, b_ready));
      if (a_credit != 4'd0 || b_credit != 4'd0) fail("reset: credit while the core is in reset");
      if (res_tvalid) fail("reset: res_tvalid while the core is in reset");
    end
    if (check_stream && a_ready == 4'h0 && b_ready == 4'h0 && res_tvalid) fail("reset: res_tvalid before ready rose");
    if (check_stream && (a_ready != b_ready || (a_ready != 4'h0 && a_ready != 4'hf))) fail($sformatf("reset: ready %h %h do not move together", a_ready, b_ready));

    if (check_stream) begin
      if (stalled) begin
        if (!res_tvalid) fail("stream: tvalid dropped before the beat was taken");
        else if (res_tdata != held_tdata || res_tkeep != held_tkeep || res_tuser != held_tuser || res_tlast != held_tlast)
          fail("stream: beat changed before it was taken");
      end
      if (res_tvalid && res_tready) begin
        check_beat();
        if (first_result_cycle < 0) first_result_cycle = cycle;
        last_result_cycle = cycle;
      end
      stalled = res_tvalid && !res_tready;
      held_tdata = res_tdata;
      held_tkeep = res_tkeep;
      held_tuser = res_tuser;
      held_tlast = res_tlast;
    end else begin
      stalled = 1'b0;
    end

    // longest run of back-to-back beats after a stretch with res_tready low
    if (drain_watch && res_tready) begin
      if (res_tvalid) begin
        drain_run++;
        if (drain_run > drain_longest) drain_longest = drain_run;
      end else begin
        drain_run = 0;
      end
    end else begin
      drain_run = 0;
    end

    // res_tready pattern
    tready_lfsr <= {tready_lfsr[30:0], tready_lfsr[31] ^ tready_lfsr[21] ^ tready_lfsr[1] ^ tready_lfsr[0]};
    case (tready_mode)
      1: res_tready <= tready_lfsr[0] | tready_lfsr[5];
      2: begin
        if (tready_run > 0) begin
          tready_run <= tready_run - 1;
        end else begin
          res_tready <= !res_tready;
          tready_run <= res_tready ? 600 + int'(tready_lfsr[7:0]) : 80 + int'(tready_lfsr[5:0]);
        end
      end
      3: res_tready <= 1'b0;
      4: begin
        if (tready_run > 0) begin
          tready_run <= tready_run - 1;
        end else begin
          res_tready <= !res_tready;
          tready_run <= res_tready ? 1300 + int'(tready_lfsr[7:0]) : 4000 + 8 * int'(tready_lfsr[7:0]);
        end
      end
      default: res_tready <= 1'b1;
    endcase
  end

  // register ring
  logic [7:0]  ring_tag;
  int          ring_responses;
  logic [31:0] ring_response_data;
  logic        ring_response_error;
  logic [7:0]  ring_response_tag;
  logic [31:0] ring_log_data [0:63];
  logic        ring_log_error [0:63];
  int          ring_log_clock [0:63];
  bit          ring_extra;
  bit          ring_check;
  logic [64:0] ring_sent [0:1];
  bit          ring_loose [0:1];
  int          ring_reset_edges;
  int          ring_release_edges;
  int          ring_dropped;

  always @(posedge ring_clk) begin
    logic [64:0] flit;
    flit = ring_sent[1];
    if (ring_check) begin
      if (ring_reset_edges >= 2 && ring_out_valid) begin
        fail("ring: ring_out_valid while the ring is in reset");
      end else if (!flit[64]) begin
        if (ring_out_valid && ring_reset_edges == 0) fail("ring: ring_out_valid one cycle after an idle input cycle");
      end else if (!ring_out_valid) begin
        if (ring_loose[1]) ring_dropped++;
        else fail($sformatf("ring: flit %016h was lost", flit[63:0]));
      end else if (flit[63:60] == NODE_ID && flit[59:58] < 2'd2) begin
        if (ring_out_data[63:60] != NODE_ID || ring_out_data[59:58] != flit[59:58] + 2'd2 || ring_out_data[56]
            || ring_out_data[55:32] != flit[55:32] || (flit[58] && ring_out_data[31:0] != 32'd0)) begin
          fail($sformatf("ring: request %016h answered with %016h", flit[63:0], ring_out_data));
        end
        ring_response_data <= ring_out_data[31:0];
        ring_response_error <= ring_out_data[57];
        ring_response_tag <= ring_out_data[55:48];
        ring_log_data[ring_responses % 64] <= ring_out_data[31:0];
        ring_log_error[ring_responses % 64] <= ring_out_data[57];
        ring_log_clock[ring_responses % 64] <= clocks;
        ring_responses <= ring_responses + 1;
      end else if (ring_out_data != flit[63:0]) begin
        fail($sformatf("ring: flit %016h forwarded as %016h", flit[63:0], ring_out_data));
      end
    end

    ring_sent[1] <= ring_sent[0];
    ring_loose[1] <= ring_loose[0];
    ring_sent[0] <= {ring_in_valid, ring_in_data};
    ring_loose[0] <= !ring_rst_n || ring_release_edges < 4;
    if (!ring_rst_n) begin
      ring_reset_edges <= ring_reset_edges + 1;
      ring_release_edges <= 0;
    end else begin
      ring_reset_edges <= 0;
      ring_release_edges <= ring_release_edges + 1;
    end
  end

  // inputs change away from the clock edges
  task automatic ring_edge();
    @(posedge ring_clk);
    #0.2;
  endtask

  task automatic clk_edge();
    @(posedge clk);
    #0.1;
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                             output logic [31:0] data, output logic error);
    logic [7:0] tag;
    int responses_before;
    int waited;
    tag = ring_tag;
    ring_tag = ring_tag + 8'd1;
    responses_before = ring_responses;
    ring_edge();
    ring_in_valid = 1'b1;
    ring_in_data = {NODE_ID, write ? 2'd1 : 2'd0, 2'b00, tag, address, write ? value : 32'd0};
    if (ring_extra) begin
      ring_edge();
      ring_in_data = {NODE_ID + 4'd1, 2'd0, 2'b00, ~tag, REG_CONTROL, 32'hdead_beef};
      ring_edge();
      ring_in_data = {NODE_ID, 2'd2, 2'b00, tag ^ 8'h55, REG_CONTROL, 32'h0bad_cafe};
    end
    ring_edge();
    // an idle cycle carries a write of CONTROL that must be ignored
    ring_in_valid = 1'b0;
    ring_in_data = {NODE_ID, 2'd1, 2'b00, 8'hee, REG_CONTROL, 32'd0};
    waited = 0;
    while (ring_responses == responses_before && waited < 12) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_responses == responses_before) begin
      fail($sformatf("ring: no response to the %s of %04h", write ? "write" : "read", address));
      data = 32'd0;
      error = 1'b1;
    end else begin
      if (ring_response_tag != tag) fail($sformatf("ring: response tag %02h for request tag %02h", ring_response_tag, tag));
      data = ring_response_data;
      error = ring_response_error;
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ring_access(1'b0, address, 32'd0, data, error);
    if (error) fail($sformatf("ring: read of %04h answered with an error", address));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    ring_access(1'b1, address, value, data, error);
    if (error) fail($sformatf("ring: write of %04h answered with an error", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("ring: register %04h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address);
    logic [31:0] data;
    logic error;
    ring_access(write, address, 32'h0000_000f, data, error);
    if (!error) fail($sformatf("ring: %s of %04h answered without the error bit", write ? "write" : "read", address));
    if (data != 32'd0) fail($sformatf("ring: erroneous access of %04h returned data %08h", address, data));
  endtask

  // snapshot words
  logic [31:0] snap_errors;
  logic [31:0] snap_hwm;
  logic [31:0] snap_cycles;
  logic [31:0] snap_pipe [PIPES][6];

  task automatic take_snapshot(input logic [3:0] pipes = 4'hf);
    logic [31:0] status;
    int polls;
    ring_write(REG_SNAPSHOT, 32'd1);
    polls = 0;
    status = 32'd0;
    while (polls < 40 && !(status[1] && !status[0])) begin
      ring_read(REG_SNAPSHOT, status);
      polls++;
    end
    if (!(status[1] && !status[0])) begin
      fail($sformatf("snapshot: not valid after %0d reads (status %08h)", polls, status));
    end
    ring_read(REG_ERRORS, snap_errors);
    ring_read(REG_RESULT_HWM, snap_hwm);
    ring_read(REG_CYCLES, snap_cycles);
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 6; k++) begin
        if (pipes[p]) ring_read(REG_PIPE_BASE + 16'(8 * p + k), snap_pipe[p][k]);
      end
    end
  endtask

  task automatic check_counters(input logic [23:0] errors_expected, input bit keys_exact, input logic [3:0] refill_open = 4'h0);
    take_snapshot();
    if (snap_errors != {8'd0, errors_expected}) begin
      fail($sformatf("counters: ERRORS %08h, expected %08h", snap_errors, errors_expected));
    end
    if (snap_hwm == 32'd0 || snap_hwm > 32'd512) begin
      fail($sformatf("counters: RESULT_HWM %0d outside 1..512", snap_hwm));
    end
    for (int p = 0; p < PIPES; p++) begin
      if (keys_exact && snap_pipe[p][KEYS_A] != 32'(keys_a[p])) fail($sformatf("counters: pipe %0d KEYS_A %0d, expected %0d", p, snap_pipe[p][KEYS_A], keys_a[p]));
      if (keys_exact && snap_pipe[p][KEYS_B] != 32'(keys_b[p])) fail($sformatf("counters: pipe %0d KEYS_B %0d, expected %0d", p, snap_pipe[p][KEYS_B], keys_b[p]));
      if (snap_pipe[p][RESULTS] != 32'(expected_tuples[p])) fail($sformatf("counters: pipe %0d RESULTS %0d, expected %0d", p, snap_pipe[p][RESULTS], expected_tuples[p]));
      if (snap_pipe[p][JOBS] != 32'(expected_jobs[p])) fail($sformatf("counters: pipe %0d JOBS %0d, expected %0d", p, snap_pipe[p][JOBS], expected_jobs[p]));
      if (refill_open[p]) begin
        if (snap_pipe[p][REFILL_MAX] != 32'd0 && snap_pipe[p][REFILL_MAX] != REFILL_CYCLES) fail($sformatf("counters: pipe %0d REFILL_MAX %0d, the specification gives 0 or %0d", p, snap_pipe[p][REFILL_MAX], REFILL_CYCLES));
      end else if (snap_pipe[p][REFILL_MAX] != figures[4+p]) fail($sformatf("counters: pipe %0d REFILL_MAX %0d, the model gives %0d", p, snap_pipe[p][REFILL_MAX], figures[4+p]));
      $display("counters pipe %0d: keys %0d %0d, results %0d, stalls %0d, refill max %0d, jobs %0d", p,
               snap_pipe[p][KEYS_A], snap_pipe[p][KEYS_B], snap_pipe[p][RESULTS], snap_pipe[p][STALLS],
               snap_pipe[p][REFILL_MAX], snap_pipe[p][JOBS]);
    end
    $display("counters: errors %06h, result high-water mark %0d rows, cycles %0d", snap_errors, snap_hwm, snap_cycles);
  endtask

  // back-to-back flits: a write then a read of CONTROL, with forwarded flits between requests
  task automatic ring_burst(input logic [3:0] enable);
    int first;
    int waited;
    first = ring_responses;
    ring_edge();
    ring_in_valid = 1'b1;
    ring_in_data = {NODE_ID, 2'd1, 2'b00, 8'hb0, REG_CONTROL, {28'd0, enable}};
    ring_edge();
    ring_in_data = {NODE_ID, 2'd0, 2'b00, 8'hb1, REG_CONTROL, 32'd0};
    ring_edge();
    ring_in_data = {NODE_ID + 4'd3, 2'd1, 2'b00, 8'hb2, REG_CONTROL, 32'hffff_ffff};
    ring_edge();
    ring_in_data = {NODE_ID, 2'd0, 2'b00, 8'hb3, REG_ID, 32'd0};
    ring_edge();
    ring_in_data = {NODE_ID, 2'd3, 2'b00, 8'hb4, REG_CONTROL, 32'd0};
    ring_edge();
    ring_in_data = {NODE_ID, 2'd0, 2'b00, 8'hb5, REG_SNAPSHOT, 32'd0};
    ring_edge();
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_responses < first + 4 && waited < 12) begin
      ring_edge();
      waited++;
    end
    if (ring_responses != first + 4) begin
      fail($sformatf("ring: %0d responses to a burst of four requests", ring_responses - first));
    end else begin
      if (ring_log_error[first % 64] || ring_log_data[first % 64] != 32'd0) fail("ring: burst write of CONTROL answered with an error or data");
      if (ring_log_data[(first + 1) % 64] != {28'd0, enable}) fail($sformatf("ring: CONTROL read right after its write gives %08h, expected %08h", ring_log_data[(first + 1) % 64], enable));
      if (ring_log_data[(first + 2) % 64] != ID_VALUE) fail($sformatf("ring: ID read in a burst gives %08h", ring_log_data[(first + 2) % 64]));
    end
  endtask

  // register map, with every access also checked by the ring monitor
  task automatic check_register_map();
    expect_read(REG_ID, ID_VALUE, 32'hffff_ffff);
    expect_error(1'b1, REG_ID);
    expect_read(REG_ID, ID_VALUE, 32'hffff_ffff);
    ring_write(REG_CONTROL, 32'hffff_fff5);
    expect_read(REG_CONTROL, 32'h0000_0005, 32'hffff_ffff);
    ring_write(REG_CONTROL, 32'h0000_0000);
    expect_read(REG_CONTROL, 32'h0000_0000, 32'hffff_ffff);
    expect_error(1'b1, REG_ERRORS);
    expect_error(1'b1, REG_CYCLES);
    expect_error(1'b1, REG_PIPE_BASE);
    expect_error(1'b0, 16'h0006);
    expect_error(1'b0, 16'h0007);
    expect_error(1'b0, REG_PIPE_BASE + 16'd6);
    expect_error(1'b0, REG_PIPE_BASE + 16'd31);
    expect_error(1'b0, 16'h0040);
    expect_error(1'b0, 16'h00ff);
    expect_error(1'b0, 16'h0100);
    expect_error(1'b1, 16'h0101);
    expect_error(1'b1, 16'h8002);
    expect_read(REG_CONTROL, 32'h0000_0000, 32'hffff_ffff);
    expect_read(REG_SNAPSHOT, 32'd0, 32'h0000_0003);
    check_words_zero();
    ring_burst(4'ha);
    ring_burst(4'h0);
  endtask

  // snapshot words read 0 until a snapshot is valid
  task automatic check_words_zero();
    expect_read(REG_ERRORS, 32'd0, 32'hffff_ffff);
    expect_read(REG_RESULT_HWM, 32'd0, 32'hffff_ffff);
    expect_read(REG_CYCLES, 32'd0, 32'hffff_ffff);
    expect_read(REG_PIPE_BASE + 16'd24, 32'd0, 32'hffff_ffff);
    expect_read(REG_PIPE_BASE + 16'd29, 32'd0, 32'hffff_ffff);
  endtask

  // sequences
  task automatic wait_cycles(int count);
    repeat (count) clk_edge();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while ((a_ready != 4'hf || b_ready != 4'hf) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (a_ready != 4'hf || b_ready != 4'hf) fail($sformatf("reset: ready %h %h 200 cycles after the core reset ended", a_ready, b_ready));
  endtask

  task automatic start_up(input logic [3:0] enable);
    hold_a = 4'hf;
    hold_b = 4'hf;
    restart = 1'b0;
    junk = 1'b0;
    rogue_a = 4'h0;
    res_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 64'd0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(12);
    #0.17;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_check = 1'b1;
    expect_read(REG_SNAPSHOT, 32'h0000_0004, 32'h0000_0007);
    core_quiet = 1'b1;
    check_register_map();
    #0.23;
    rst_n = 1'b1;
    release_clock = clocks;
    core_quiet = 1'b0;
    wait_ready();
    check_stream = 1'b1;
    repeat (3) @(posedge ring_clk);
    expect_read(REG_SNAPSHOT, 32'h0000_0000, 32'h0000_0007);
    ring_write(REG_CONTROL, {28'd0, enable});
    expect_read(REG_CONTROL, {28'd0, enable}, 32'hffff_ffff);
    wait_cycles(40);
  endtask

  function automatic bit results_complete();
    for (int p = 0; p < PIPES; p++) begin
      if (received[p] < expected_entries[p]) return 1'b0;
    end
    return done_a == 4'hf && done_b == 4'hf;
  endfunction

  task automatic wait_results(int limit);
    int waited;
    waited = 0;
    while (!results_complete() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!results_complete()) begin
      fail($sformatf("results: incomplete after %0d cycles", limit));
      for (int p = 0; p < PIPES; p++) begin
        $display("  pipe %0d: %0d of %0d entries, A beat %0d of %0d (credits %0d), B beat %0d of %0d (credits %0d)", p,
                 received[p], expected_entries[p], index_a[p], lane_beats_a[p], credits_a[p],
                 index_b[p], lane_beats_b[p], credits_b[p]);
      end
    end
    wait_cycles(100);
  endtask

  task automatic summary();
    for (int p = 0; p < PIPES; p++) begin
      $display("summary pipe %0d: %0d tuples and %0d job ends checked of %0d and %0d", p,
               tuples_seen[p], jobs_seen[p], expected_tuples[p], expected_jobs[p]);
    end
    $display("summary: %0d beats, results from cycle %0d to %0d, %0d cycles counted", beats_seen,
             first_result_cycle, last_result_cycle, cycle);
  endtask

  task automatic core_reset(int length);
    #0.31;
    rst_n = 1'b0;
    $display("core reset: rst_n low at cycle %0d (%0t)", cycle, $time);
    restart = 1'b1;
    junk = 1'b1;
    check_stream = 1'b0;
    wait_cycles(4);
    core_quiet = 1'b1;
    restart = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      received[p] = 0;
      tuples_seen[p] = 0;
      jobs_seen[p] = 0;
    end
    wait_cycles(length);
    #0.13;
    rst_n = 1'b1;
    $display("core reset: rst_n high at cycle %0d (%0t)", cycle, $time);
    core_quiet = 1'b0;
    check_stream = 1'b1;
    @(posedge clk);
    #0.05;
    junk = 1'b0;
  endtask

  // runs
  task automatic run_plain();
    hold_a = 4'h0;
    hold_b = 4'h0;
    wait_results(watchdog_cycles);
    check_counters({order_errors[3], order_errors[2], order_errors[1], order_errors[0]}, 1'b1);
  endtask

  task automatic run_workload();
    int window_start;
    int window_end;
    logic [31:0] start_cycles;
    logic [31:0] start_keys [PIPES];
    longint keys;
    longint span;
    int rate;
    int refill;
    window_start = int'(figures[2]);
    window_end = int'(figures[3]);
    hold_a = 4'h0;
    hold_b = 4'h0;
    wait (counting);
    while (cycle < window_start - 14) clk_edge();
    take_snapshot();
    start_cycles = snap_cycles;
    for (int p = 0; p < PIPES; p++) begin
      start_keys[p] = snap_pipe[p][KEYS_A] + snap_pipe[p][KEYS_B];
    end
    if (cycle >= window_end - 14) fail($sformatf("workload: the window start snapshot ended at cycle %0d, past the window's end", cycle));
    while (cycle < window_end - 14) clk_edge();
    take_snapshot();
    keys = 0;
    for (int p = 0; p < PIPES; p++) begin
      keys += longint'(snap_pipe[p][KEYS_A] + snap_pipe[p][KEYS_B] - start_keys[p]);
    end
    span = longint'(snap_cycles - start_cycles);
    refill = 0;
    for (int p = 0; p < PIPES; p++) begin
      if (int'(snap_pipe[p][REFILL_MAX]) > refill) refill = int'(snap_pipe[p][REFILL_MAX]);
    end
    rate = span > 0 ? int'((keys * 1000 + span * PIPES / 2) / (span * PIPES)) : 0;
    $display("workload: window of %0d core cycles (expected %0d), %0d keys over %0d pipes", span, window_end - window_start, keys, PIPES);
    $display("FIGURE pipe_keys_per_cycle %0d.%03d", rate / 1000, rate % 1000);
    $display("FIGURE refill_latency_cycles %0d", refill);
    if (rate != int'(figures[0])) fail($sformatf("workload: pipe_keys_per_cycle x1000 %0d, the model gives %0d", rate, figures[0]));
    if (refill != int'(figures[1])) fail($sformatf("workload: refill_latency_cycles %0d, the model gives %0d", refill, figures[1]));
    wait_results(watchdog_cycles);
    $display("FIGURE cycles %0d", last_result_cycle);
    check_counters(24'd0, 1'b1);
  endtask

  task automatic run_mixed();
    ring_extra = 1'b1;
    tready_mode = 1;
    run_plain();
  endtask

  task automatic run_matchall();
    tready_mode = 2;
    drain_watch = 1'b1;
    run_plain();
    if (snap_hwm != 32'd512) fail($sformatf("matchall: result buffer high-water mark %0d rows, expected it full at 512", snap_hwm));
    $display("matchall: longest run of back-to-back beats %0d", drain_longest);
  endtask

  task automatic run_onepipe();
    int busy;
    // result rate with the buffer full: hold res_tready low, then take one beat a cycle
    tready_mode = 3;
    hold_a = 4'h0;
    hold_b = 4'h0;
    wait_cycles(1500);
    drain_watch = 1'b1;
    tready_mode = 0;
    wait_results(watchdog_cycles);
    check_counters({order_errors[3], order_errors[2], order_errors[1], order_errors[0]}, 1'b1);
    $display("onepipe: %0d beats back to back after res_tready rose, result buffer high-water mark %0d rows", drain_longest, snap_hwm);
    if (drain_longest < int'(snap_hwm) - 2) fail($sformatf("onepipe: only %0d beats back to back from a buffer of %0d rows", drain_longest, snap_hwm));
    busy = 0;
    for (int p = 0; p < PIPES; p++) begin
      if (expected_tuples[p] > 0) busy++;
    end
    if (busy != 1) fail($sformatf("onepipe: the case has results in %0d pipes", busy));
  endtask

  // snapshot words read again while traffic continues must not change
  task automatic reread_snapshot();
    logic [31:0] value;
    ring_read(REG_ERRORS, value);
    if (value != snap_errors) fail($sformatf("snapshot: ERRORS changed from %08h to %08h without a new snapshot", snap_errors, value));
    ring_read(REG_RESULT_HWM, value);
    if (value != snap_hwm) fail($sformatf("snapshot: RESULT_HWM changed from %0d to %0d without a new snapshot", snap_hwm, value));
    ring_read(REG_CYCLES, value);
    if (value != snap_cycles) fail($sformatf("snapshot: CYCLES changed from %0d to %0d without a new snapshot", snap_cycles, value));
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 6; k++) begin
        ring_read(REG_PIPE_BASE + 16'(8 * p + k), value);
        if (value != snap_pipe[p][k]) fail($sformatf("snapshot: word %0d of pipe %0d changed from %0d to %0d without a new snapshot", k, p, snap_pipe[p][k], value));
      end
    end
  endtask

  task automatic run_long();
    tready_mode = 4;
    hold_a = 4'h0;
    hold_b = 4'h0;
    while (int'(index_a[0]) < lane_beats_a[0] / 2 && cycle < watchdog_cycles) clk_edge();
    take_snapshot();
    wait_cycles(300);
    reread_snapshot();
    run_plain();
    for (int p = 0; p < PIPES; p++) begin
      if (snap_pipe[p][KEYS_A] <= 32'd65536 || snap_pipe[p][KEYS_B] <= 32'd65536)
        fail($sformatf("long: pipe %0d took %0d and %0d keys, not more than 65,536 a side", p, snap_pipe[p][KEYS_A], snap_pipe[p][KEYS_B]));
    end
    if (snap_hwm != 32'd512) fail($sformatf("long: result buffer high-water mark %0d rows, expected it full at 512", snap_hwm));
    $display("long: %0d beats taken, result buffer high-water mark %0d rows", beats_seen, snap_hwm);
  endtask

  task automatic run_oneside();
    int idle;
    hold_a = 4'h0;
    hold_b = 4'hf;
    idle = 0;
    // B is held back until A has stopped for lack of credits
    while (idle < 200 && cycle < watchdog_cycles) begin
      clk_edge();
      if (a_credit == 4'h0 && a_valid == 4'h0) idle++;
      else idle = 0;
    end
    for (int p = 0; p < PIPES; p++) begin
      if (done_a[p]) fail($sformatf("oneside: lane %0d of A ran out of beats before the queue filled", p));
      if (credits_a[p] != 0) fail($sformatf("oneside: lane %0d of A holds %0d credits yet sends nothing", p, credits_a[p]));
      $display("oneside: lane %0d of A stopped after %0d of %0d beats with B held back", p, index_a[p], lane_beats_a[p]);
    end
    hold_b = 4'h0;
    wait_results(watchdog_cycles);
    check_counters(24'd0, 1'b1);
  endtask

  // keys and complete columns in the first beats of a lane
  function automatic int sent_keys(int pipe, int side, int beats);
    int sum;
    sum = 0;
    for (int i = 0; i < beats; i++) begin
      sum += int'(side == 0 ? beats_a[pipe*LANE_DEPTH+i][130:128] : beats_b[pipe*LANE_DEPTH+i][130:128]);
    end
    return sum;
  endfunction

  function automatic int sent_columns(int pipe, int side, int beats);
    int sum;
    sum = 0;
    for (int i = 0; i < beats; i++) begin
      sum += int'(side == 0 ? beats_a[pipe*LANE_DEPTH+i][131] : beats_b[pipe*LANE_DEPTH+i][131]);
    end
    return sum;
  endfunction

  // expected entries up to the end of the first jobs of a pipe
  function automatic int entries_through(int pipe, int jobs);
    int count;
    int ended;
    count = 0;
    ended = 0;
    while (count < expected_entries[pipe] && ended < jobs) begin
      if (expected[pipe*RESULT_DEPTH+count][128]) ended++;
      count++;
    end
    return count;
  endfunction

  // pipes disabled mid-job: no new credit, every credited beat taken, every job it completes delivered
  task automatic disable_window(input logic [3:0] off);
    int pulses [PIPES];
    int jobs;
    int seen;
    $display("enable: CONTROL %h at cycle %0d", ~off, cycle);
    for (int p = 0; p < PIPES; p++) begin
      if (off[p] && done_a[p] && done_b[p]) fail($sformatf("enable: pipe %0d had no beats left when disabled", p));
    end
    ring_write(REG_CONTROL, {28'd0, ~off});
    wait_cycles(30);
    for (int p = 0; p < PIPES; p++) pulses[p] = int'(pulses_a[p] + pulses_b[p]);
    wait_cycles(500);
    take_snapshot(off);
    if (snap_errors != 32'd0) fail($sformatf("enable: ERRORS %08h while pipes %h were disabled", snap_errors, off));
    for (int p = 0; p < PIPES; p++) begin
      if (!off[p]) continue;
      if (int'(pulses_a[p] + pulses_b[p]) != pulses[p]) fail($sformatf("enable: pipe %0d returned %0d credits while disabled", p, int'(pulses_a[p] + pulses_b[p]) - pulses[p]));
      if ((credits_a[p] != 0 && !done_a[p]) || (credits_b[p] != 0 && !done_b[p])) fail($sformatf("enable: lane %0d kept credits while disabled", p));
      if (snap_pipe[p][KEYS_A] != 32'(sent_keys(p, 0, int'(index_a[p])))) fail($sformatf("enable: pipe %0d KEYS_A %0d while disabled, %0d keys were sent", p, snap_pipe[p][KEYS_A], sent_keys(p, 0, int'(index_a[p]))));
      if (snap_pipe[p][KEYS_B] != 32'(sent_keys(p, 1, int'(index_b[p])))) fail($sformatf("enable: pipe %0d KEYS_B %0d while disabled, %0d keys were sent", p, snap_pipe[p][KEYS_B], sent_keys(p, 1, int'(index_b[p]))));
      jobs = sent_columns(p, 0, int'(index_a[p]));
      if (sent_columns(p, 1, int'(index_b[p])) < jobs) jobs = sent_columns(p, 1, int'(index_b[p]));
      if (jobs >= expected_jobs[p]) fail($sformatf("enable: pipe %0d had every column sent when disabled", p));
      if (snap_pipe[p][JOBS] != 32'(jobs)) fail($sformatf("enable: pipe %0d JOBS %0d while disabled, %0d jobs were sent complete", p, snap_pipe[p][JOBS], jobs));
      seen = entries_through(p, jobs);
      if (received[p] < seen || received[p] >= entries_through(p, jobs + 1))
        fail($sformatf("enable: pipe %0d delivered %0d entries while disabled, expected the %0d of its %0d complete jobs and no later marker", p, received[p], seen, jobs));
      if (snap_pipe[p][RESULTS] != 32'(tuples_seen[p])) fail($sformatf("enable: pipe %0d RESULTS %0d while disabled, %0d tuples delivered", p, snap_pipe[p][RESULTS], tuples_seen[p]));
      $display("enable: pipe %0d disabled at A beat %0d and B beat %0d, %0d complete jobs, %0d entries delivered", p, index_a[p], index_b[p], jobs, received[p]);
    end
    ring_write(REG_CONTROL, 32'h0000_000f);
  endtask

  task automatic run_enable();
    // every pipe together, then each pipe in turn
    hold_a = 4'h0;
    hold_b = 4'h0;
    while (int'(index_a[0]) < lane_beats_a[0] / 6 && cycle < watchdog_cycles) clk_edge();
    disable_window(4'hf);
    for (int p = 0; p < PIPES; p++) begin
      wait_cycles(60);
      disable_window(4'(1 << p));
    end
    wait_results(watchdog_cycles);
    check_counters(24'd0, 1'b1);

    // every pipe disabled through a core reset, then enabled again
    hold_a = 4'hf;
    hold_b = 4'hf;
    ring_write(REG_CONTROL, 32'h0000_0000);
    wait_cycles(40);
    core_reset(30);
    wait_ready();
    for (int p = 0; p < PIPES; p++) begin
      received[p] = expected_entries[p];
    end
    wait_cycles(100);
    for (int p = 0; p < PIPES; p++) begin
      if (credits_a[p] != 0 || credits_b[p] != 0) fail($sformatf("enable: lane %0d got credits while disabled after a core reset", p));
    end
    ring_write(REG_CONTROL, 32'h0000_000f);
    wait_cycles(150);
    for (int p = 0; p < PIPES; p++) begin
      if (credits_a[p] != INITIAL_CREDITS || credits_b[p] != INITIAL_CREDITS)
        fail($sformatf("enable: lane %0d holds %0d and %0d initial credits, expected %0d", p, credits_a[p], credits_b[p], INITIAL_CREDITS));
    end
  endtask

  // every lane stopped at a job boundary: a sender is held once its side has sent the columns of the given jobs
  task automatic send_columns(input int columns_a [PIPES], input int columns_b [PIPES]);
    bit reached;
    reached = 1'b0;
    while (!reached && cycle < watchdog_cycles) begin
      reached = 1'b1;
      for (int p = 0; p < PIPES; p++) begin
        hold_a[p] = sent_columns(p, 0, int'(index_a[p])) >= columns_a[p] || done_a[p];
        hold_b[p] = sent_columns(p, 1, int'(index_b[p])) >= columns_b[p] || done_b[p];
        if (!hold_a[p] || !hold_b[p]) reached = 1'b0;
      end
      if (!reached) clk_edge();
    end
  endtask

  task automatic send_jobs(input int jobs);
    int columns [PIPES];
    for (int p = 0; p < PIPES; p++) columns[p] = jobs;
    send_columns(columns, columns);
  endtask

  // beats of one column of a lane, counted from the first beat of the column
  function automatic int column_beats(int pipe, int side, int column);
    int beat;
    int seen;
    int count;
    logic [131:0] word;
    beat = 0;
    seen = 0;
    count = 0;
    while (beat < LANE_DEPTH) begin
      word = side == 0 ? beats_a[pipe*LANE_DEPTH+beat] : beats_b[pipe*LANE_DEPTH+beat];
      if (word == END_WORD) break;
      if (seen == column) count++;
      if (word[131]) seen++;
      beat++;
    end
    return count;
  endfunction

  // directed jobs of the plan's second review (design review, findings R10 to R12), sent in rounds: each round
  // stops every sender at a job boundary until its pipe has delivered those jobs and gone idle, then disables the
  // pipes while the senders still hold credits, which they spend back to back (R11). Every entry is checked
  // against the model. The rounds pace the senders, so the refill latencies follow no full-rate timing of the
  // model: each pipe's REFILL_MAX is judged against the specification's 0 or 4 only
  task automatic run_review();
    int jobs;
    int credited_a [PIPES];
    int credited_b [PIPES];
    for (int round = 1; round <= 4; round++) begin
      jobs = 2 * round;
      send_jobs(jobs);
      for (int p = 0; p < PIPES; p++) begin
        while (received[p] < entries_through(p, jobs) && cycle < watchdog_cycles) clk_edge();
      end
      wait_cycles(60);
      ring_write(REG_CONTROL, 32'h0000_0000);
      wait_cycles(40);
      for (int p = 0; p < PIPES; p++) begin
        credited_a[p] = int'(credits_a[p]);
        credited_b[p] = int'(credits_b[p]);
        if (credits_a[p] < 2 || credits_b[p] < 2) fail($sformatf("review: lane %0d holds %0d and %0d credits when its idle pipe is disabled, too few for back-to-back beats", p, credits_a[p], credits_b[p]));
      end
      $display("review: round %0d, pipes idle after %0d jobs and disabled at cycle %0d", round, jobs, cycle);
      send_jobs(jobs + 2);
      wait_cycles(300);
      take_snapshot();
      if (snap_errors != 32'd0) fail($sformatf("review: ERRORS %08h after credited beats reached disabled idle pipes", snap_errors));
      for (int p = 0; p < PIPES; p++) begin
        if (int'(credits_a[p]) >= credited_a[p] && !done_a[p]) fail($sformatf("review: lane %0d sent no A beat while its pipe was disabled", p));
        if (snap_pipe[p][KEYS_A] != 32'(sent_keys(p, 0, int'(index_a[p])))) fail($sformatf("review: pipe %0d KEYS_A %0d, %0d keys were sent", p, snap_pipe[p][KEYS_A], sent_keys(p, 0, int'(index_a[p]))));
        if (snap_pipe[p][KEYS_B] != 32'(sent_keys(p, 1, int'(index_b[p])))) fail($sformatf("review: pipe %0d KEYS_B %0d, %0d keys were sent", p, snap_pipe[p][KEYS_B], sent_keys(p, 1, int'(index_b[p]))));
        $display("review: pipe %0d took %0d A and %0d B beats while disabled", p, credited_a[p] - int'(credits_a[p]), credited_b[p] - int'(credits_b[p]));
      end
      ring_write(REG_CONTROL, 32'h0000_000f);
    end
    review_held_credits();
    hold_a = 4'h0;
    hold_b = 4'h0;
    wait_results(watchdog_cycles);
    check_counters(24'd0, 1'b1, 4'hf);
  endtask

  // fifth round of the review run (R11): the last two jobs of each pipe. The pipe is idle and enabled with 16
  // credits on each side, and is then disabled. In the first job one side (A on even pipes, B on odd ones) sends
  // one beat and keeps 15 credits, the other sends sixteen beats and spends all 16; the job's entries must leave.
  // The lane then stays idle, past two snapshots that must show the same STALLS and REFILL_MAX (no head holds an
  // entry), and the side that kept its credits sends the next job's beat. A snapshot while the pipe is still
  // disabled must count the keys of every beat sent, show no error and no entry of the next job; once the pipe
  // is enabled the other side sends its beat and the run completes with every entry checked
  localparam int REVIEW_SPENT_BEATS = INITIAL_CREDITS;

  task automatic review_held_credits();
    int columns_a [PIPES];
    int columns_b [PIPES];
    int first [PIPES];
    int pulses [PIPES];
    int held [PIPES];
    int waited;
    bit credited;
    logic [31:0] idle_stalls [PIPES];
    logic [31:0] idle_refill [PIPES];
    for (int p = 0; p < PIPES; p++) begin
      first[p] = expected_jobs[p] - 2;
      held[p] = p % 2;
      if (column_beats(p, held[p], first[p]) != 1 || column_beats(p, 1 - held[p], first[p]) != REVIEW_SPENT_BEATS
          || column_beats(p, 0, first[p] + 1) != 1 || column_beats(p, 1, first[p] + 1) != 1)
        fail($sformatf("case: pipe %0d's last two jobs are not one beat on %s against %0d, then one beat a side", p,
                       held[p] == 0 ? "A" : "B", REVIEW_SPENT_BEATS));
      columns_a[p] = first[p];
      columns_b[p] = first[p];
    end

    // the jobs before: delivered, the pipe idle and enabled, and every lane back at 16 credits a side
    send_columns(columns_a, columns_b);
    for (int p = 0; p < PIPES; p++) begin
      while (received[p] < entries_through(p, first[p]) && cycle < watchdog_cycles) clk_edge();
    end
    credited = 1'b0;
    for (waited = 0; waited < 300 && !credited; waited++) begin
      clk_edge();
      credited = 1'b1;
      for (int p = 0; p < PIPES; p++) begin
        if (credits_a[p] != INITIAL_CREDITS || credits_b[p] != INITIAL_CREDITS) credited = 1'b0;
      end
    end
    if (!credited) fail($sformatf("review: the lanes hold fewer than %0d credits a side 300 cycles after their pipes went idle", INITIAL_CREDITS));
    wait_cycles(60);
    ring_write(REG_CONTROL, 32'h0000_0000);
    wait_cycles(40);
    for (int p = 0; p < PIPES; p++) pulses[p] = int'(pulses_a[p] + pulses_b[p]);
    $display("review: round 5, pipes idle after %0d, %0d, %0d and %0d jobs with %0d credits a side, disabled at cycle %0d",
             first[0], first[1], first[2], first[3], INITIAL_CREDITS, cycle);

    // the first job on the credits held: one beat on one side, sixteen on the other
    for (int p = 0; p < PIPES; p++) begin
      columns_a[p] = first[p] + 1;
      columns_b[p] = first[p] + 1;
    end
    send_columns(columns_a, columns_b);
    for (int p = 0; p < PIPES; p++) begin
      waited = 0;
      while (received[p] < entries_through(p, first[p] + 1) && waited < 600) begin
        clk_edge();
        waited++;
      end
      if (received[p] != entries_through(p, first[p] + 1))
        fail($sformatf("review: pipe %0d delivered %0d entries of a disabled pipe's job, expected %0d", p, received[p], entries_through(p, first[p] + 1)));
    end
    wait_cycles(20);
    for (int p = 0; p < PIPES; p++) begin
      if (int'(held[p] == 0 ? credits_a[p] : credits_b[p]) != INITIAL_CREDITS - 1 || int'(held[p] == 0 ? credits_b[p] : credits_a[p]) != 0)
        fail($sformatf("review: lane %0d holds %0d A and %0d B credits after the job, expected %0d on %s and 0 on the other side",
                       p, credits_a[p], credits_b[p], INITIAL_CREDITS - 1, held[p] == 0 ? "A" : "B"));
    end

    // idle spell: no head holds an entry, so neither STALLS nor REFILL_MAX may change
    $display("review: round 5, the job's entries delivered and the idle spell started at cycle %0d", cycle);
    take_snapshot();
    for (int p = 0; p < PIPES; p++) begin
      idle_stalls[p] = snap_pipe[p][STALLS];
      idle_refill[p] = snap_pipe[p][REFILL_MAX];
    end
    wait_cycles(100);
    take_snapshot();
    if (snap_errors != 32'd0) fail($sformatf("review: ERRORS %08h in the idle spell", snap_errors));
    for (int p = 0; p < PIPES; p++) begin
      if (snap_pipe[p][STALLS] != idle_stalls[p]) fail($sformatf("review: pipe %0d STALLS went from %0d to %0d while no head held an entry", p, idle_stalls[p], snap_pipe[p][STALLS]));
      if (snap_pipe[p][REFILL_MAX] != idle_refill[p]) fail($sformatf("review: pipe %0d REFILL_MAX went from %0d to %0d at an idle pipe", p, idle_refill[p], snap_pipe[p][REFILL_MAX]));
      if (snap_pipe[p][JOBS] != 32'(first[p] + 1)) fail($sformatf("review: pipe %0d JOBS %0d in the idle spell, expected %0d", p, snap_pipe[p][JOBS], first[p] + 1));
    end

    // the credited beat of the next job, from the side that kept its credits, while the pipe is still disabled
    $display("review: round 5, the sides that kept their credits send at cycle %0d, the pipes disabled", cycle);
    for (int p = 0; p < PIPES; p++) begin
      if (held[p] == 0) columns_a[p] = first[p] + 2;
      else columns_b[p] = first[p] + 2;
    end
    send_columns(columns_a, columns_b);
    wait_cycles(60);
    take_snapshot();
    if (snap_errors != 32'd0) fail($sformatf("review: ERRORS %08h after a credited beat reached a disabled idle pipe", snap_errors));
    for (int p = 0; p < PIPES; p++) begin
      if (snap_pipe[p][KEYS_A] != 32'(sent_keys(p, 0, int'(index_a[p])))) fail($sformatf("review: pipe %0d KEYS_A %0d after the credited beat, %0d keys were sent", p, snap_pipe[p][KEYS_A], sent_keys(p, 0, int'(index_a[p]))));
      if (snap_pipe[p][KEYS_B] != 32'(sent_keys(p, 1, int'(index_b[p])))) fail($sformatf("review: pipe %0d KEYS_B %0d after the credited beat, %0d keys were sent", p, snap_pipe[p][KEYS_B], sent_keys(p, 1, int'(index_b[p]))));
      if (snap_pipe[p][JOBS] != 32'(first[p] + 1)) fail($sformatf("review: pipe %0d JOBS %0d before the last column, expected %0d", p, snap_pipe[p][JOBS], first[p] + 1));
      if (received[p] != entries_through(p, first[p] + 1)) fail($sformatf("review: pipe %0d delivered %0d entries before the last column, expected %0d", p, received[p], entries_through(p, first[p] + 1)));
      if (int'(pulses_a[p] + pulses_b[p]) != pulses[p]) fail($sformatf("review: pipe %0d returned %0d credits while disabled", p, int'(pulses_a[p] + pulses_b[p]) - pulses[p]));
    end

    // enabled again: the other side gets credits and sends its beat, and the job's entries must leave
    ring_write(REG_CONTROL, 32'h0000_000f);
    $display("review: round 5, pipes enabled at cycle %0d", cycle);
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    int release_cycle;
    hold_a = 4'h0;
    hold_b = 4'h0;
    while (int'(index_a[0]) < lane_beats_a[0] / 2 && cycle < watchdog_cycles) clk_edge();
    // the snapshot request is left pending across the core reset
    fork
      begin
        ring_write(REG_SNAPSHOT, 32'd1);
      end
      begin
        wait_cycles(6);
        core_reset(120);
      end
      begin
        wait_cycles(40);
        expect_read(REG_SNAPSHOT, 32'h0000_0004, 32'h0000_0004);
        ring_write(REG_SNAPSHOT, 32'd1);
      end
      begin
        // ring read in the first ring cycle after the core reset ends
        wait (!rst_n);
        wait (rst_n);
        release_cycle = cycle;
        expect_read(REG_ID, ID_VALUE, 32'hffff_ffff);
      end
      begin
        // a beat on lane 3 of A in the first cycle after ready rises has no credit
        wait (!rst_n);
        wait (rst_n);
        while (a_ready != 4'hf && cycle < release_cycle + 200) clk_edge();
        rogue_a = 4'b1000;
        clk_edge();
        rogue_a = 4'b0000;
      end
    join
    wait_ready();
    status = 32'd0;
    for (int polls = 0; polls < 20 && !status[1]; polls++) begin
      ring_read(REG_SNAPSHOT, status);
    end
    if (status[1:0] != 2'b10) fail($sformatf("core_reset: snapshot requested before the reset reads %08h after it", status));
    wait_results(watchdog_cycles);
    check_counters(24'h40_0000, 1'b1);
    run_refill_walk();
  endtask

  // refill walk: WALK_STEPS cases in refill_walk/ under the case folder, each run from a core reset. In each step
  // every pipe takes one job whose only counted refill, by the cycle model, falls in the prefetch slot of one bank
  // of one side that the step's targets.hex names, so the pipe's REFILL_MAX reads 4 only if that slot's counted
  // flag held, and 0 if it was lost. Over the steps every pipe goes through every (side, bank, slot)
  localparam int WALK_STEPS = 32;
  localparam int WALK_RESET_CYCLES = 16;
  logic [31:0] walk_targets [0:PIPES-1];

  function automatic string walk_label(logic [31:0] slot);
    return $sformatf("%s bank %0d slot %0d", slot[8] ? "B" : "A", slot[5:4], slot[1:0]);
  endfunction

  task automatic run_refill_walk();
    logic [31:0] walked [PIPES];
    string path;
    string slots;
    string reads;
    int waited;
    bit credited;
    for (int p = 0; p < PIPES; p++) walked[p] = 32'd0;
    for (int step = 0; step < WALK_STEPS; step++) begin
      hold_a = 4'hf;
      hold_b = 4'hf;
      core_reset(WALK_RESET_CYCLES);
      case_name = $sformatf("refill_walk/s%02d", step);
      for (int p = 0; p < PIPES; p++) begin
        keys_a[p] = 0;
        keys_b[p] = 0;
        expected_tuples[p] = 0;
        expected_jobs[p] = 0;
        walk_targets[p] = 32'hffff_ffff;
      end
      load_case();
      path = $sformatf("%s/%s/targets.hex", case_dir, case_name);
      if (file_exists(path)) $readmemh(path, walk_targets);
      else fail($sformatf("case: %s missing", path));
      for (int p = 0; p < PIPES; p++) begin
        if (walk_targets[p][31:9] != 23'd0 || walk_targets[p][7:6] != 2'd0 || walk_targets[p][3:2] != 2'd0)
          fail($sformatf("case: %s gives pipe %0d the target %08h", path, p, walk_targets[p]));
        if (figures[4+p] != REFILL_CYCLES)
          fail($sformatf("case: %s gives pipe %0d refill latency %0d for its counted refill in %s", case_name, p, figures[4+p], walk_label(walk_targets[p])));
      end
      // the senders start together with every credit in hand, as in the other runs
      wait_ready();
      credited = 1'b0;
      for (waited = 0; waited < 200 && !credited; waited++) begin
        clk_edge();
        credited = 1'b1;
        for (int p = 0; p < PIPES; p++) begin
          if (credits_a[p] != INITIAL_CREDITS || credits_b[p] != INITIAL_CREDITS) credited = 1'b0;
        end
      end
      if (!credited) fail($sformatf("refill walk step %0d: the lanes hold fewer than %0d credits 200 cycles after ready", step, INITIAL_CREDITS));
      hold_a = 4'h0;
      hold_b = 4'h0;
      wait_results(2000);
      take_snapshot();
      if (snap_errors != 32'd0) fail($sformatf("refill walk step %0d: ERRORS %08h", step, snap_errors));
      slots = "";
      reads = "";
      for (int p = 0; p < PIPES; p++) begin
        if (snap_pipe[p][KEYS_A] != 32'(keys_a[p]) || snap_pipe[p][KEYS_B] != 32'(keys_b[p]))
          fail($sformatf("refill walk step %0d: pipe %0d KEYS_A %0d and KEYS_B %0d, expected %0d and %0d", step, p, snap_pipe[p][KEYS_A], snap_pipe[p][KEYS_B], keys_a[p], keys_b[p]));
        if (snap_pipe[p][RESULTS] != 32'(expected_tuples[p]) || snap_pipe[p][JOBS] != 32'(expected_jobs[p]))
          fail($sformatf("refill walk step %0d: pipe %0d RESULTS %0d and JOBS %0d, expected %0d and %0d", step, p, snap_pipe[p][RESULTS], snap_pipe[p][JOBS], expected_tuples[p], expected_jobs[p]));
        if (snap_pipe[p][REFILL_MAX] != figures[4+p])
          fail($sformatf("refill walk step %0d: pipe %0d REFILL_MAX %0d after a job whose only counted refill is in %s, the model gives %0d",
                         step, p, snap_pipe[p][REFILL_MAX], walk_label(walk_targets[p]), figures[4+p]));
        walked[p][{walk_targets[p][8], walk_targets[p][5:4], walk_targets[p][1:0]}] = 1'b1;
        slots = {slots, p == 0 ? "" : ", ", walk_label(walk_targets[p])};
        reads = {reads, $sformatf(" %0d", snap_pipe[p][REFILL_MAX])};
      end
      $display("refill walk step %0d: only counted refill in %s of pipes 0 to 3, REFILL_MAX%s", step, slots, reads);
    end
    for (int p = 0; p < PIPES; p++) begin
      if (walked[p] != 32'hffff_ffff) fail($sformatf("refill walk: pipe %0d went through the slots %08h, not all %0d", p, walked[p], WALK_STEPS));
    end
  endtask

  task automatic run_ring_reset();
    int pulses;
    int served;
    hold_a = 4'h0;
    hold_b = 4'h0;
    while (int'(index_a[0]) < lane_beats_a[0] / 2 && cycle < watchdog_cycles) clk_edge();
    // ring reset between the snapshot request and its acknowledge
    ring_edge();
    ring_in_valid = 1'b1;
    ring_in_data = {NODE_ID, 2'd1, 2'b00, 8'h77, REG_SNAPSHOT, 32'd1};
    ring_edge();
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    #0.7;
    ring_rst_n = 1'b0;
    wait_cycles(40);
    pulses = 0;
    for (int p = 0; p < PIPES; p++) pulses += int'(pulses_a[p] + pulses_b[p]);
    // requests during the reset are ignored
    for (int i = 0; i < 40; i++) begin
      ring_edge();
      ring_in_valid = 1'b1;
      ring_in_data = {NODE_ID, 2'd1, 2'b00, 8'(i), REG_CONTROL, 32'h0000_000f};
    end
    for (int p = 0; p < PIPES; p++) pulses -= int'(pulses_a[p] + pulses_b[p]);
    if (pulses != 0) fail($sformatf("ring_reset: %0d credits returned while the ring was in reset", -pulses));
    #0.4;
    ring_rst_n = 1'b1;
    // a read of SNAPSHOT in every ring cycle from the first one after the reset
    served = ring_responses;
    for (int i = 0; i < 6; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = {NODE_ID, 2'd0, 2'b00, 8'h80 + 8'(i), REG_SNAPSHOT, 32'd0};
      ring_edge();
      if (ring_responses != served) begin
        if (ring_response_data[2:0] != 3'b000 || ring_response_error)
          fail($sformatf("ring_reset: first SNAPSHOT read after the reset gives %08h", ring_response_data));
        served = -1;
      end
    end
    ring_in_valid = 1'b0;
    repeat (4) ring_edge();
    if (served != -1 && ring_responses == served) fail("ring_reset: no read served in the first six cycles after the reset");
    $display("ring_reset: %0d flits dropped around the reset", ring_dropped);
    expect_read(REG_CONTROL, 32'h0000_0000, 32'hffff_ffff);
    expect_read(REG_SNAPSHOT, 32'h0000_0000, 32'h0000_0007);
    check_words_zero();
    for (int p = 0; p < PIPES; p++) begin
      if ((credits_a[p] != 0 && !done_a[p]) || (credits_b[p] != 0 && !done_b[p]))
        fail($sformatf("ring_reset: lane %0d still holds credits the core did not take", p));
    end
    ring_write(REG_CONTROL, 32'h0000_000f);
    wait_results(watchdog_cycles);
    check_counters(24'd0, 1'b1);
  endtask

  task automatic run_errors();
    logic [23:0] errors;
    // a beat on lane 2 of A before any credit
    take_snapshot();
    if (snap_errors != 32'd0) fail($sformatf("errors: ERRORS %08h before any error", snap_errors));
    clk_edge();
    rogue_a = 4'b0100;
    clk_edge();
    rogue_a = 4'b0000;
    wait_cycles(20);
    ring_write(REG_CONTROL, 32'h0000_000f);
    hold_a = 4'h0;
    hold_b = 4'h0;
    wait_results(watchdog_cycles);
    errors = {order_errors[3], order_errors[2], order_errors[1], order_errors[0]};
    for (int p = 0; p < PIPES; p++) begin
      if (order_errors[p][1:0] != 2'b11) fail($sformatf("errors: pipe %0d of the case lacks an unsorted column on a side", p));
    end
    errors[6*2+4] = 1'b1;
    check_counters(errors, 1'b1);
  endtask

  // pipe 0 carries one-key jobs, one beat a side every PACE_CYCLES cycles
  localparam int PACED_JOBS = 1200;
  localparam int PACE_CYCLES = 3;
  localparam int PACED_SNAPSHOTS = 8;
  // cycles from a last beat's acceptance to its job's end, bounds derived in run_snapshot
  localparam int JOB_LAG_MIN = 7;
  localparam int JOB_LAG_MAX = 24;

  int clocks;
  bit trace_on;
  int sent_at_a [$];
  int sent_at_b [$];
  int offset_low;
  int offset_high;

  always @(posedge clk) begin
    if (trace_on && a_valid[0]) sent_at_a.push_back(clocks);
    if (trace_on && b_valid[0]) sent_at_b.push_back(clocks);
    clocks <= clocks + 1;
  end

  function automatic void paced_lane();
    logic [31:0] key;
    int count;
    count = 0;
    expected_tuples[0] = 0;
    for (int n = 0; n < PACED_JOBS; n++) begin
      key = 32'(7 * n + 3);
      beats_a[n] = {1'b1, 3'd1, 96'd0, key};
      // every third job matches
      beats_b[n] = {1'b1, 3'd1, 96'd0, n % 3 == 0 ? key : key + 32'd1};
      if (n % 3 == 0) begin
        expected[count] = {4'b0000, key, 96'd0};
        expected_tuples[0]++;
        count++;
      end
      expected[count] = {4'b0001, 128'd0};
      count++;
    end
    beats_a[PACED_JOBS] = END_WORD;
    beats_b[PACED_JOBS] = END_WORD;
    expected[count] = END_WORD;
    lane_beats_a[0] = PACED_JOBS;
    lane_beats_b[0] = PACED_JOBS;
    keys_a[0] = PACED_JOBS;
    keys_b[0] = PACED_JOBS;
    expected_jobs[0] = PACED_JOBS;
    expected_entries[0] = count;
    order_errors[0] = 6'd0;
    $display("case pipe 0 replaced: %0d one-key jobs a beat a side every %0d cycles, %0d tuples", PACED_JOBS, PACE_CYCLES, expected_tuples[0]);
  endfunction

  // relate JOBS, KEYS_A, KEYS_B and CYCLES of pipe 0 from one snapshot.
  // a beat sent at the pins in cycle s is counted in KEYS from a fixed cycle s + d. job n ends at
  // least 8 cycles after its last beats are accepted: entries reach the queue 3 cycles after the
  // pin register, are written in that cycle, read from the next, reach the head 3 cycles after
  // the read (p + 7), and the marker follows the dequeued entry (p + 8). JOB_LAG_MIN allows one
  // cycle for where the pipe registers each event. in a pipe that keeps up with the pace the job
  // ends within about 16 cycles (two register decisions, marker, four merger and match stages),
  // and JOB_LAG_MAX adds eight cycles for a job still ahead of it.
  // a snapshot request followed by a read of SNAPSHOT in every ring cycle; gives the core cycle
  // of the first response that shows valid
  int release_clock;
  int valid_clock;

  task automatic take_snapshot_polled();
    int first;
    int waited;
    first = ring_responses;
    ring_edge();
    ring_in_valid = 1'b1;
    ring_in_data = {NODE_ID, 2'd1, 2'b00, 8'hc0, REG_SNAPSHOT, 32'd1};
    for (int i = 0; i < 24; i++) begin
      ring_edge();
      ring_in_data = {NODE_ID, 2'd0, 2'b00, 8'hc1 + 8'(i), REG_SNAPSHOT, 32'd0};
    end
    ring_edge();
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_responses < first + 25 && waited < 12) begin
      ring_edge();
      waited++;
    end
    valid_clock = -1;
    if (ring_responses != first + 25) fail($sformatf("snapshot: %0d responses to a request and 24 reads", ring_responses - first));
    for (int i = 1; i < 25 && valid_clock < 0; i++) begin
      if (ring_log_data[(first + i) % 64][1:0] == 2'b10) valid_clock = ring_log_clock[(first + i) % 64];
    end
    if (valid_clock < 0) fail("snapshot: not valid within 24 ring cycles of the request");
    ring_read(REG_ERRORS, snap_errors);
    ring_read(REG_RESULT_HWM, snap_hwm);
    ring_read(REG_CYCLES, snap_cycles);
    for (int k = 0; k < 6; k++) ring_read(REG_PIPE_BASE + 16'(k), snap_pipe[0][k]);
  endtask

  task automatic check_paced_snapshot(int index);
    int keys_a_seen;
    int keys_b_seen;
    int jobs_seen_now;
    int low;
    int high;
    int ended_most;
    int ended_least;
    int last_beat;
    keys_a_seen = int'(snap_pipe[0][KEYS_A]);
    keys_b_seen = int'(snap_pipe[0][KEYS_B]);
    jobs_seen_now = int'(snap_pipe[0][JOBS]);
    if (keys_a_seen > sent_at_a.size() || keys_b_seen > sent_at_b.size()) begin
      fail($sformatf("snapshot %0d: pipe 0 KEYS_A %0d and KEYS_B %0d above the %0d and %0d keys sent", index, keys_a_seen, keys_b_seen, sent_at_a.size(), sent_at_b.size()));
      return;
    end
    if (keys_a_seen >= PACED_JOBS || keys_b_seen >= PACED_JOBS || keys_a_seen < 20) fail($sformatf("snapshot %0d: taken outside pipe 0's paced traffic", index));
    // the capture cycle, in send cycles: every beat sent up to low is counted, none from high on
    low = -1000000;
    high = clocks;
    if (keys_a_seen > 0 && sent_at_a[keys_a_seen-1] > low) low = sent_at_a[keys_a_seen-1];
    if (keys_b_seen > 0 && sent_at_b[keys_b_seen-1] > low) low = sent_at_b[keys_b_seen-1];
    if (keys_a_seen < sent_at_a.size() && sent_at_a[keys_a_seen] < high) high = sent_at_a[keys_a_seen];
    if (keys_b_seen < sent_at_b.size() && sent_at_b[keys_b_seen] < high) high = sent_at_b[keys_b_seen];
    if (low >= high) fail($sformatf("snapshot %0d: pipe 0 KEYS_A %0d and KEYS_B %0d cannot come from one cycle", index, keys_a_seen, keys_b_seen));
    ended_most = 0;
    ended_least = 0;
    for (int n = 0; n < sent_at_a.size() && n < sent_at_b.size(); n++) begin
      last_beat = sent_at_a[n] > sent_at_b[n] ? sent_at_a[n] : sent_at_b[n];
      if (last_beat + JOB_LAG_MIN < high) ended_most++;
      if (last_beat + JOB_LAG_MAX <= low) ended_least++;
    end
    $display("snapshot %0d: pipe 0 keys %0d %0d, jobs %0d within %0d..%0d, cycles %0d, valid seen %0d cycles after the reset release", index, keys_a_seen, keys_b_seen, jobs_seen_now, ended_least, ended_most, snap_cycles, valid_clock - release_clock);
    if (jobs_seen_now > ended_most) fail($sformatf("snapshot %0d: pipe 0 JOBS %0d, but only %0d jobs had their last beats counted %0d cycles before KEYS_A %0d and KEYS_B %0d", index, jobs_seen_now, ended_most, JOB_LAG_MIN, keys_a_seen, keys_b_seen));
    if (jobs_seen_now < ended_least) fail($sformatf("snapshot %0d: pipe 0 JOBS %0d, but %0d jobs had their last beats counted %0d cycles before KEYS_A %0d and KEYS_B %0d", index, jobs_seen_now, ended_least, JOB_LAG_MAX, keys_a_seen, keys_b_seen));
    // the acknowledge rises at the capture edge and crosses two ring flops, valid is a ring register
    // set from it, a read's response register takes valid a ring cycle later and the monitor sees
    // it at the next ring edge: at least 20 ns. the capture edge is no earlier than CYCLES core
    // cycles after rst_n rose.
    if (real'(valid_clock - release_clock - int'(snap_cycles)) * period_ns < 20.0)
      fail($sformatf("snapshot %0d: valid seen %0d core cycles after a capture that counted %0d cycles, less than 20 ns", index, valid_clock - release_clock, snap_cycles));
    // CYCLES less the capture cycle is the same in every snapshot
    if (int'(snap_cycles) - high + 1 > offset_low) offset_low = int'(snap_cycles) - high + 1;
    if (int'(snap_cycles) - low < offset_high) offset_high = int'(snap_cycles) - low;
    if (offset_low > offset_high) fail($sformatf("snapshot %0d: CYCLES %0d does not fit the keys counted in the same snapshot", index, snap_cycles));
  endtask

  task automatic run_snapshot();
    offset_low = -1000000;
    offset_high = 1000000;
    trace_on = 1'b1;
    hold_a = 4'he;
    hold_b = 4'he;
    fork
      begin
        while (!(done_a[0] && done_b[0]) && cycle < watchdog_cycles) begin
          hold_a[0] = 1'b0;
          hold_b[0] = 1'b0;
          clk_edge();
          hold_a[0] = 1'b1;
          hold_b[0] = 1'b1;
          repeat (PACE_CYCLES - 1) clk_edge();
        end
      end
      begin
        while (sent_at_a.size() < 40) clk_edge();
        for (int i = 0; i < PACED_SNAPSHOTS; i++) begin
          take_snapshot_polled();
          check_paced_snapshot(i);
          wait_cycles(17 * i + 5);
        end
      end
    join
    hold_a = 4'h0;
    hold_b = 4'h0;
    wait_results(watchdog_cycles);
    check_counters(24'd0, 1'b1, 4'h1);
  endtask

  // run selection and watchdog
  int watchdog_cycles;

  task automatic finish_run();
    summary();
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", total_failures());
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    failures = 0;
    cycle = 0;
    counting = 1'b0;
    beats_seen = 0;
    first_result_cycle = -1;
    last_result_cycle = 0;
    tready_mode = 0;
    tready_lfsr = 32'hace1_2468;
    tready_run = 0;
    check_stream = 1'b0;
    core_quiet = 1'b0;
    stalled = 1'b0;
    drain_run = 0;
    drain_longest = 0;
    drain_watch = 1'b0;
    ring_tag = 8'd0;
    ring_responses = 0;
    ring_extra = 1'b0;
    ring_check = 1'b0;
    ring_sent[0] = 65'd0;
    ring_sent[1] = 65'd0;
    ring_loose[0] = 1'b1;
    ring_loose[1] = 1'b1;
    ring_reset_edges = 0;
    ring_release_edges = 0;
    ring_dropped = 0;
    clocks = 0;
    trace_on = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      received[p] = 0;
      tuples_seen[p] = 0;
      jobs_seen[p] = 0;
      keys_a[p] = 0;
      keys_b[p] = 0;
      expected_tuples[p] = 0;
      expected_jobs[p] = 0;
    end
    hold_a = 4'hf;
    hold_b = 4'hf;
    restart = 1'b0;
    junk = 1'b0;
    rogue_a = 4'h0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 64'd0;
    res_tready = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "ring_reset": case_name = "workload";
        "core_reset": case_name = "mixed";
        "errors": case_name = "unsorted";
        "snapshot": case_name = "long";
        default: case_name = test_name;
      endcase
    end
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = test_name == "long" ? 150000 : 60000;
    $display("run %s on case %s/%s, clk period %0.3f ns", test_name, case_dir, case_name, period_ns);
    load_case();
    if (test_name == "snapshot") paced_lane();

    start_up(test_name == "errors" ? 4'h0 : 4'hf);
    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "matchall": run_matchall();
      "onepipe": run_onepipe();
      "oneside": run_oneside();
      "long": run_long();
      "enable": run_enable();
      "review": run_review();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "errors": run_errors();
      "snapshot": run_snapshot();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1;
    #(2.0 * watchdog_cycles * period_ns);
    fail($sformatf("watchdog: run not finished after %0d cycles", 2 * watchdog_cycles));
    finish_run();
  end

endmodule
