`timescale 1ns/1ps

// kaval_smj_gate_tb: a second self-checking bench of kaval_smj, for a
// disabled pipe whose sender still holds credits while the pipe has no other
// work, so that the held credits alone must keep the pipe's clock running.
//
// Each run is selected with +test=NAME; +watchdog=N sets the cycle limit
// (default 20,000). Clocks, resets, senders and the ring master follow the
// design's own bench, kaval_smj_tb: clk at +period_ns (0.909 ns by default),
// ring_clk at 5 ns with an offset, and one kaval_smj_sender per lane and
// side, which keeps the credit count of the interface specification. Every
// wait is bounded, so a run that stalls fails before the watchdog.
//
// Runs, both on lane 0 (pipe 0); the other lanes stay idle:
//
//   hold_a  The power-up with CONTROL = 0xF gives lane 0 its 16 initial
//           credits on each side, one a cycle, and no more; CONTROL = 0
//           then disables every pipe. Job 1: A sends one beat
//           (10, 20, 30, 40, last) and B sixteen beats with the keys 1 to
//           64, the sixteenth with last, so that B's sender spends every
//           credit and A's keeps 15. The tuples of 10, 20, 30 and 40 and a
//           job-end marker must leave the result port. The lane then stays
//           idle for about 650 cycles, with two snapshots 100 cycles apart
//           that must both show the keys sent, four tuples, one job and no
//           error, and the same STALLS and REFILL_MAX: no head holds an
//           entry, so no stall cycle may be counted. Then A sends one
//           credited beat (5, 6, 7, 8, last), after which its data lines
//           return to 0. A snapshot while the pipe is still disabled must
//           count the keys of every beat sent, four tuples and one job, and
//           no error. Then CONTROL = 0xF: B must get credits again and sends
//           (5, 6, 7, 8, last), and job 2 must give the tuples of 5, 6, 7
//           and 8 and a marker. A final snapshot checks KEYS_A, KEYS_B,
//           RESULTS, JOBS and ERRORS, and both senders must then hold 16
//           credits again.
//   hold_b  The same with the sides swapped: B keeps 15 credits through the
//           idle spell and sends the credited beat while the pipe is
//           disabled.
//
// Checks in every run, by section of the Kaval-SMJ interface:
//   - Key streams, Credits and ready: no credit pulse before the pipe is
//     enabled; 16 initial credits per side in 16 consecutive cycles once it
//     is; no sender ever holds more than 16, and none gets a credit while
//     ready is low.
//   - Enable changes: while the pipe is disabled no credit pulse arrives
//     beyond the initial 16, the beats already credited are taken and the
//     results they complete are delivered; once the pipe is enabled again it
//     returns credits for its free space.
//   - Register ring, Registers: CONTROL reads back what was written; the
//     counters KEYS_A, KEYS_B, RESULTS, STALLS, REFILL_MAX and JOBS and the
//     error bits of pipe 0 as above.
//   - Register ring, Snapshot: each snapshot is requested, polled until
//     valid and then read.
//   - Result stream: every beat's res_tkeep, res_tuser and res_tlast agree
//     with its slots, a marker ends its beat, and every entry equals, in
//     order, the tuples and marker that the bench computes from the keys it
//     sends (key, first and last row index in A, first and last in B); the
//     idle pipes give no entry.
//
// The bench prints BENCH PASS as its last line only when every check passed,
// and otherwise BENCH FAIL and an $error.

module kaval_smj_gate_tb;

  localparam int PIPES = 4;
  localparam int DEPTH = 64;
  localparam int ENTRIES = 256;
  localparam int MAX_KEYS = 256;
  localparam int INITIAL_CREDITS = 16;
  localparam logic [131:0] END_WORD = {132{1'b1}};
  localparam logic [3:0] NODE_ID = 4'd9;

  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_SNAPSHOT = 16'h0002;
  localparam logic [15:0] REG_ERRORS = 16'h0003;
  localparam logic [15:0] REG_PIPE_BASE = 16'h0008;
  localparam int KEYS_A = 0;
  localparam int KEYS_B = 1;
  localparam int RESULTS = 2;
  localparam int STALLS = 3;
  localparam int REFILL_MAX = 4;
  localparam int JOBS = 5;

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

  // bookkeeping
  string test_name;
  int watchdog_cycles;
  int failures;
  int cycle;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // beats per lane and side: {last, cnt, data}; END_WORD ends a lane
  logic [131:0] beats_a [PIPES][DEPTH];
  logic [131:0] beats_b [PIPES][DEPTH];
  int           count_a [PIPES];
  int           count_b [PIPES];
  int           limit_a [PIPES];
  int           limit_b [PIPES];

  // senders: a sender sends while its index is below its limit and it holds a credit
  logic [3:0]   hold_a;
  logic [3:0]   hold_b;
  logic [31:0]  index_a [PIPES];
  logic [31:0]  index_b [PIPES];
  logic [3:0]   done_a;
  logic [3:0]   done_b;
  logic [31:0]  credits_a [PIPES];
  logic [31:0]  credits_b [PIPES];
  logic [31:0]  pulses_a [PIPES];
  logic [31:0]  pulses_b [PIPES];
  logic [31:0]  sender_failures [2*PIPES];

  for (genvar k = 0; k < PIPES; k++) begin : gen_lane
    logic [131:0] beat_a;
    logic [131:0] beat_b;

    assign hold_a[k] = index_a[k] >= 32'(limit_a[k]);
    assign hold_b[k] = index_b[k] >= 32'(limit_b[k]);
    assign beat_a = index_a[k] < 32'(DEPTH) ? beats_a[k][index_a[k][5:0]] : END_WORD;
    assign beat_b = index_b[k] < 32'(DEPTH) ? beats_b[k][index_b[k][5:0]] : END_WORD;

    kaval_smj_sender u_send_a (
      .clk(clk),
      .judge(outputs_judged),
      .ready(a_ready[k]),
      .credit(a_credit[k]),
      .hold(hold_a[k]),
      .restart(1'b0),
      .junk(1'b0),
      .beat(beat_a),
      .index(index_a[k]),
      .done(done_a[k]),
      .valid(a_valid[k]),
      .last(a_last[k]),
      .cnt(a_cnt[3*k+:3]),
      .data(a_data[128*k+:128]),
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
      .restart(1'b0),
      .junk(1'b0),
      .beat(beat_b),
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
  end

  function automatic int total_failures();
    int sum;
    sum = failures;
    for (int i = 0; i < 2 * PIPES; i++) begin
      sum += int'(sender_failures[i]);
    end
    return sum;
  endfunction

  // jobs: the keys of one job's two columns, its beats and its expected entries
  logic [31:0] column_keys [2][MAX_KEYS];
  int          column_length [2];
  logic [128:0] expected [PIPES][ENTRIES];
  int          expected_entries [PIPES];
  int          expected_tuples [PIPES];
  int          expected_jobs [PIPES];
  int          sent_keys_a [PIPES];
  int          sent_keys_b [PIPES];

  task automatic set_column(input int side, input int first, input int step, input int length);
    for (int i = 0; i < length; i++) begin
      column_keys[side][i] = 32'(first + i * step);
    end
    column_length[side] = length;
  endtask

  // a column in beats of four keys, the last beat holding 1 to 4, or one empty last beat
  task automatic append_column(input int lane, input int side);
    int beats;
    int left;
    logic [131:0] beat;
    beats = column_length[side] == 0 ? 1 : (column_length[side] + 3) / 4;
    for (int n = 0; n < beats; n++) begin
      left = column_length[side] - 4 * n;
      if (left > 4) left = 4;
      if (left < 0) left = 0;
      beat = '0;
      beat[131] = n == beats - 1;
      beat[130:128] = 3'(left);
      for (int j = 0; j < left; j++) begin
        beat[32*j+:32] = column_keys[side][4*n+j];
      end
      if (side == 0) begin
        beats_a[lane][count_a[lane]] = beat;
        count_a[lane]++;
      end else begin
        beats_b[lane][count_b[lane]] = beat;
        count_b[lane]++;
      end
    end
  endtask

  // the job's tuples in ascending key order (key, first and last row of the key in A, then in B), then a marker
  task automatic append_job(input int lane);
    int i;
    int j;
    int i_end;
    int j_end;
    logic [31:0] key;
    for (int side = 0; side < 2; side++) begin
      for (int n = 1; n < column_length[side]; n++) begin
        if (column_keys[side][n] < column_keys[side][n-1]) fail("bench: a column is not sorted");
      end
    end
    append_column(lane, 0);
    append_column(lane, 1);
    sent_keys_a[lane] += column_length[0];
    sent_keys_b[lane] += column_length[1];
    i = 0;
    j = 0;
    while (i < column_length[0] && j < column_length[1]) begin
      if (column_keys[0][i] < column_keys[1][j]) begin
        i++;
      end else if (column_keys[0][i] > column_keys[1][j]) begin
        j++;
      end else begin
        key = column_keys[0][i];
        i_end = i;
        while (i_end + 1 < column_length[0] && column_keys[0][i_end+1] == key) i_end++;
        j_end = j;
        while (j_end + 1 < column_length[1] && column_keys[1][j_end+1] == key) j_end++;
        expected[lane][expected_entries[lane]] = {1'b0, key, 24'(i), 24'(i_end), 24'(j), 24'(j_end)};
        expected_entries[lane]++;
        expected_tuples[lane]++;
        i = i_end + 1;
        j = j_end + 1;
      end
    end
    expected[lane][expected_entries[lane]] = {1'b1, 128'd0};
    expected_entries[lane]++;
    expected_jobs[lane]++;
  endtask

  // result stream checker
  int received [PIPES];
  int tuples_seen [PIPES];
  int jobs_seen [PIPES];
  bit check_stream;

  function automatic void take_entry(int pipe, bit is_end, logic [127:0] tuple);
    logic [128:0] seen;
    seen = {is_end, tuple};
    if (received[pipe] >= expected_entries[pipe]) begin
      fail($sformatf("result: pipe %0d entry %033h beyond the %0d expected", pipe, seen, expected_entries[pipe]));
    end else if (seen !== expected[pipe][received[pipe]]) begin
      fail($sformatf("result: pipe %0d entry %0d expected %033h seen %033h", pipe, received[pipe], expected[pipe][received[pipe]], seen));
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
    if (res_tuser[3] || res_tuser[7]) fail($sformatf("stream: tuser %02h has a reserved bit set", res_tuser));
    if (end0 ? res_tkeep[15:0] != 16'h0000 : res_tkeep[15:0] != 16'hffff) fail($sformatf("stream: slot 0 tkeep %04h with job_end %0d", res_tkeep[15:0], end0));
    if (end0 && res_tdata[127:0] != 128'd0) fail("stream: a marker in slot 0 carries data");
    if (res_tkeep[31:16] != 16'h0000 && !full1) fail($sformatf("stream: slot 1 tkeep %04h is not a whole tuple", res_tkeep[31:16]));
    if (full1 && end1) fail("stream: slot 1 has tkeep set and job_end set");
    if ((full1 || end1) && res_tuser[5:4] != pipe) fail($sformatf("stream: slots from pipes %0d and %0d in one beat", pipe, res_tuser[5:4]));
    if (!full1 && (res_tdata[255:128] != 128'd0 || (!end1 && res_tuser[7:4] != 4'h0))) fail("stream: slot 1 without a tuple carries data or sideband");
    if (end0 && (full1 || end1)) fail("stream: an entry follows a job-end marker in one beat");
    if (res_tlast != (end0 || end1)) fail($sformatf("stream: tlast %0d with job_end flags %0d %0d", res_tlast, end0, end1));
    take_entry(int'(pipe), end0, res_tdata[127:0]);
    if (full1 || end1) take_entry(int'(pipe), end1, res_tdata[255:128]);
  endfunction

  // credit pulses of each lane and side since the core reset ended, and the cycle of each of lane 0's first 16
  bit count_pulses;
  int pulse_count [2][PIPES];
  int pulse_cycle_a [INITIAL_CREDITS];
  int pulse_cycle_b [INITIAL_CREDITS];

  always @(posedge clk) begin
    if (check_stream) begin
      if (res_tvalid && res_tready) check_beat();
      if (a_ready == 4'h0 && res_tvalid) fail("stream: res_tvalid before ready rose");
      if (a_ready != b_ready || (a_ready != 4'h0 && a_ready != 4'hf)) fail($sformatf("ready: a_ready %h and b_ready %h do not move together", a_ready, b_ready));
    end
    if (count_pulses) begin
      for (int k = 0; k < PIPES; k++) begin
        if (a_credit[k]) pulse_count[0][k] <= pulse_count[0][k] + 1;
        if (b_credit[k]) pulse_count[1][k] <= pulse_count[1][k] + 1;
      end
      if (a_credit[0] && pulse_count[0][0] < INITIAL_CREDITS) pulse_cycle_a[pulse_count[0][0]] <= cycle;
      if (b_credit[0] && pulse_count[1][0] < INITIAL_CREDITS) pulse_cycle_b[pulse_count[1][0]] <= cycle;
    end
  end

  // register ring: requests to this node come back as responses two ring cycles later
  logic [7:0]  ring_tag;
  int          ring_responses;
  logic [31:0] ring_response_data;
  logic        ring_response_error;
  logic [7:0]  ring_response_tag;
  bit          ring_check;
  logic [64:0] ring_sent [0:1];

  always @(posedge ring_clk) begin
    logic [64:0] flit;
    flit = ring_sent[1];
    if (ring_check && flit[64]) begin
      if (!ring_out_valid) begin
        fail($sformatf("ring: flit %016h was lost", flit[63:0]));
      end else if (flit[63:60] == NODE_ID && flit[59:58] < 2'd2) begin
        if (ring_out_data[63:60] != NODE_ID || ring_out_data[59:58] != flit[59:58] + 2'd2 || ring_out_data[56]
            || ring_out_data[55:32] != flit[55:32] || (flit[58] && ring_out_data[31:0] != 32'd0)) begin
          fail($sformatf("ring: request %016h answered with %016h", flit[63:0], ring_out_data));
        end
        ring_response_data <= ring_out_data[31:0];
        ring_response_error <= ring_out_data[57];
        ring_response_tag <= ring_out_data[55:48];
        ring_responses <= ring_responses + 1;
      end else if (ring_out_data != flit[63:0]) begin
        fail($sformatf("ring: flit %016h forwarded as %016h", flit[63:0], ring_out_data));
      end
    end
    ring_sent[1] <= ring_sent[0];
    ring_sent[0] <= {ring_in_valid, ring_in_data};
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

  task automatic wait_cycles(int count);
    repeat (count) clk_edge();
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] value, output logic [31:0] data);
    logic [7:0] tag;
    int responses_before;
    int waited;
    tag = ring_tag;
    ring_tag = ring_tag + 8'd1;
    responses_before = ring_responses;
    ring_edge();
    ring_in_valid = 1'b1;
    ring_in_data = {NODE_ID, write ? 2'd1 : 2'd0, 2'b00, tag, address, write ? value : 32'd0};
    ring_edge();
    ring_in_valid = 1'b0;
    ring_in_data = 64'd0;
    waited = 0;
    while (ring_responses == responses_before && waited < 12) begin
      @(posedge ring_clk);
      waited++;
    end
    data = 32'd0;
    if (ring_responses == responses_before) begin
      fail($sformatf("ring: no response to the %s of %04h", write ? "write" : "read", address));
    end else begin
      if (ring_response_tag != tag) fail($sformatf("ring: response tag %02h for request tag %02h", ring_response_tag, tag));
      if (ring_response_error) fail($sformatf("ring: %s of %04h answered with an error", write ? "write" : "read", address));
      data = ring_response_data;
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    ring_access(1'b1, address, value, data);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'd0, data);
  endtask

  task automatic set_control(input logic [3:0] enable);
    logic [31:0] data;
    ring_write(REG_CONTROL, {28'd0, enable});
    ring_read(REG_CONTROL, data);
    if (data != {28'd0, enable}) fail($sformatf("ring: CONTROL reads %08h after a write of %h", data, enable));
    $display("CONTROL %h at cycle %0d", enable, cycle);
  endtask

  // snapshot of pipe 0's words and the error bits
  logic [31:0] snap_errors;
  logic [31:0] snap_pipe [6];
  logic [31:0] idle_words [6];

  task automatic take_snapshot();
    logic [31:0] status;
    int polls;
    ring_write(REG_SNAPSHOT, 32'd1);
    polls = 0;
    status = 32'd0;
    while (polls < 40 && !(status[1] && !status[0])) begin
      ring_read(REG_SNAPSHOT, status);
      polls++;
    end
    if (!(status[1] && !status[0])) fail($sformatf("snapshot: not valid after %0d reads (status %08h)", polls, status));
    ring_read(REG_ERRORS, snap_errors);
    for (int k = 0; k < 6; k++) begin
      ring_read(REG_PIPE_BASE + 16'(k), snap_pipe[k]);
    end
  endtask

  task automatic check_counters(input string when, input int keys_a, input int keys_b, input int tuples, input int jobs);
    take_snapshot();
    if (snap_errors != 32'd0) fail($sformatf("%s: ERRORS %08h", when, snap_errors));
    if (snap_pipe[KEYS_A] != 32'(keys_a)) fail($sformatf("%s: pipe 0 KEYS_A %0d, %0d keys were sent", when, snap_pipe[KEYS_A], keys_a));
    if (snap_pipe[KEYS_B] != 32'(keys_b)) fail($sformatf("%s: pipe 0 KEYS_B %0d, %0d keys were sent", when, snap_pipe[KEYS_B], keys_b));
    if (snap_pipe[RESULTS] != 32'(tuples)) fail($sformatf("%s: pipe 0 RESULTS %0d, expected %0d", when, snap_pipe[RESULTS], tuples));
    if (snap_pipe[JOBS] != 32'(jobs)) fail($sformatf("%s: pipe 0 JOBS %0d, expected %0d", when, snap_pipe[JOBS], jobs));
    $display("%s: pipe 0 keys %0d %0d, results %0d, stalls %0d, refill max %0d, jobs %0d, errors %06h", when,
             snap_pipe[KEYS_A], snap_pipe[KEYS_B], snap_pipe[RESULTS], snap_pipe[STALLS], snap_pipe[REFILL_MAX], snap_pipe[JOBS], snap_errors);
  endtask

  // both resets, then the core reset alone ends; every pipe is disabled after the ring reset
  // the resets fall just after time 0, so that the asynchronous reset synchronizers act before the first clock edge
  task automatic start_up();
    int waited;
    #0.05;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(12);
    #0.17;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_check = 1'b1;
    #0.23;
    rst_n = 1'b1;
    count_pulses = 1'b1;
    waited = 0;
    while ((a_ready != 4'hf || b_ready != 4'hf) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (a_ready != 4'hf || b_ready != 4'hf) fail($sformatf("ready: %h %h 200 cycles after the core reset ended", a_ready, b_ready));
    check_stream = 1'b1;
    wait_cycles(60);
    for (int k = 0; k < PIPES; k++) begin
      if (pulse_count[0][k] != 0 || pulse_count[1][k] != 0) fail($sformatf("enable: lane %0d returned credits before its pipe was enabled", k));
    end
  endtask

  // wait for a condition on lane 0 within a bound
  task automatic wait_entries(input int entries, input int limit, input string what);
    int waited;
    waited = 0;
    while (received[0] < entries && waited < limit) begin
      clk_edge();
      waited++;
    end
    if (received[0] < entries) fail($sformatf("results: %s: %0d of %0d entries of pipe 0 after %0d cycles", what, received[0], entries, limit));
  endtask

  task automatic wait_index(input int side, input int target, input int limit, input string what);
    int waited;
    waited = 0;
    while ((side == 0 ? int'(index_a[0]) : int'(index_b[0])) < target && waited < limit) begin
      clk_edge();
      waited++;
    end
    if ((side == 0 ? int'(index_a[0]) : int'(index_b[0])) < target) fail($sformatf("sender: %s: %s sent %0d of %0d beats after %0d cycles",
      what, side == 0 ? "A" : "B", side == 0 ? index_a[0] : index_b[0], target, limit));
  endtask

  function automatic int held_credits(input int side);
    return side == 0 ? int'(credits_a[0]) : int'(credits_b[0]);
  endfunction

  function automatic int pulses(input int side);
    return pulse_count[side][0];
  endfunction

  function automatic void set_limit(input int side, input int limit);
    if (side == 0) limit_a[0] = limit;
    else limit_b[0] = limit;
  endfunction

  // held: the side that keeps 15 credits through the idle spell; other: the side that spends all 16
  task automatic run_hold(input int held);
    int other;
    int waited;
    int job1_entries;
    string held_name;
    string other_name;
    other = 1 - held;
    held_name = held == 0 ? "A" : "B";
    other_name = held == 0 ? "B" : "A";

    // job 1: one beat on the held side, sixteen on the other; job 2: one beat each
    set_column(held, 10, 10, 4);
    set_column(other, 1, 1, 64);
    append_job(0);
    job1_entries = expected_entries[0];
    set_column(0, 5, 1, 4);
    set_column(1, 5, 1, 4);
    append_job(0);
    $display("run %s: lane 0 gets %0d A beats (%0d keys) and %0d B beats (%0d keys); %0d tuples and %0d jobs expected",
             test_name, count_a[0], sent_keys_a[0], count_b[0], sent_keys_b[0], expected_tuples[0], expected_jobs[0]);

    start_up();

    // initial credits, one a cycle, and no more
    set_control(4'hf);
    waited = 0;
    while ((pulse_count[0][0] < INITIAL_CREDITS || pulse_count[1][0] < INITIAL_CREDITS) && waited < 300) begin
      clk_edge();
      waited++;
    end
    wait_cycles(50);
    for (int side = 0; side < 2; side++) begin
      if (pulses(side) != INITIAL_CREDITS || held_credits(side) != INITIAL_CREDITS)
        fail($sformatf("credits: lane 0 %s got %0d credit pulses and holds %0d, expected the %0d initial ones",
                       side == 0 ? "A" : "B", pulses(side), held_credits(side), INITIAL_CREDITS));
    end
    if (pulse_cycle_a[INITIAL_CREDITS-1] - pulse_cycle_a[0] != INITIAL_CREDITS - 1 || pulse_cycle_b[INITIAL_CREDITS-1] - pulse_cycle_b[0] != INITIAL_CREDITS - 1)
      fail($sformatf("credits: the initial credits of lane 0 took %0d and %0d cycles, not one a cycle",
                     pulse_cycle_a[INITIAL_CREDITS-1] - pulse_cycle_a[0] + 1, pulse_cycle_b[INITIAL_CREDITS-1] - pulse_cycle_b[0] + 1));

    // every pipe disabled: job 1 on the credits already held
    set_control(4'h0);
    wait_cycles(20);
    set_limit(held, 1);
    set_limit(other, 16);
    wait_entries(job1_entries, 600, "job 1 with the pipe disabled");
    wait_index(other, 16, 10, "job 1");
    wait_cycles(20);
    if (received[0] != job1_entries) fail($sformatf("results: %0d entries of pipe 0 after job 1, expected %0d", received[0], job1_entries));
    if (held_credits(other) != 0 || held_credits(held) != INITIAL_CREDITS - 1)
      fail($sformatf("credits: after job 1 %s holds %0d and %s %0d, expected %0d and 0", held_name, held_credits(held), other_name, held_credits(other), INITIAL_CREDITS - 1));

    // idle spell: two snapshots 100 cycles apart; with every entry delivered no head holds an entry, so
    // no stall cycle is counted, and no key, tuple or job
    check_counters("idle", held == 0 ? 4 : 64, held == 0 ? 64 : 4, job1_entries - 1, 1);
    for (int k = 0; k < 6; k++) idle_words[k] = snap_pipe[k];
    wait_cycles(100);
    check_counters("still idle", held == 0 ? 4 : 64, held == 0 ? 64 : 4, job1_entries - 1, 1);
    if (snap_pipe[STALLS] != idle_words[STALLS]) fail($sformatf("idle: pipe 0 STALLS went from %0d to %0d while no head held an entry", idle_words[STALLS], snap_pipe[STALLS]));
    if (snap_pipe[REFILL_MAX] != idle_words[REFILL_MAX]) fail($sformatf("idle: pipe 0 REFILL_MAX went from %0d to %0d at an idle pipe", idle_words[REFILL_MAX], snap_pipe[REFILL_MAX]));

    // one credited beat of the held side while the pipe is still disabled
    $display("%s sends its credited beat at cycle %0d, the pipe disabled", held_name, cycle);
    set_limit(held, 2);
    wait_index(held, 2, 10, "credited beat");
    wait_cycles(60);
    check_counters("disabled", sent_keys_a[0] - (held == 0 ? 0 : 4), sent_keys_b[0] - (held == 0 ? 4 : 0), expected_tuples[0] - 4, 1);
    if (received[0] != job1_entries) fail($sformatf("results: %0d entries of pipe 0 before %s's last column, expected %0d", received[0], other_name, job1_entries));
    for (int side = 0; side < 2; side++) begin
      if (pulses(side) != INITIAL_CREDITS) fail($sformatf("enable: lane 0 %s got %0d credit pulses since reset while its pipe was disabled, only the %0d initial ones may come",
                                                           side == 0 ? "A" : "B", pulses(side), INITIAL_CREDITS));
    end
    if (held_credits(other) != 0) fail($sformatf("credits: %s holds %0d credits while the pipe is disabled", other_name, held_credits(other)));

    // enabled again: the other side gets credits and sends job 2's column
    set_control(4'hf);
    set_limit(other, 17);
    wait_index(other, 17, 200, "after the enable");
    wait_entries(expected_entries[0], 600, "job 2");
    wait_cycles(100);
    if (received[0] != expected_entries[0]) fail($sformatf("results: %0d entries of pipe 0, expected %0d", received[0], expected_entries[0]));
    for (int p = 1; p < PIPES; p++) begin
      if (received[p] != 0) fail($sformatf("results: %0d entries from idle pipe %0d", received[p], p));
    end
    check_counters("end", sent_keys_a[0], sent_keys_b[0], expected_tuples[0], expected_jobs[0]);
    for (int side = 0; side < 2; side++) begin
      if (held_credits(side) != INITIAL_CREDITS) fail($sformatf("credits: lane 0 %s holds %0d credits at the end, expected %0d for the free queue",
                                                                side == 0 ? "A" : "B", held_credits(side), INITIAL_CREDITS));
    end
  endtask

  task automatic finish_run();
    for (int p = 0; p < PIPES; p++) begin
      if (expected_entries[p] != 0 || received[p] != 0)
        $display("summary pipe %0d: %0d tuples and %0d job ends checked of %0d and %0d", p, tuples_seen[p], jobs_seen[p], expected_tuples[p], expected_jobs[p]);
    end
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
    check_stream = 1'b0;
    ring_tag = 8'd0;
    ring_responses = 0;
    ring_response_data = 32'd0;
    ring_response_error = 1'b0;
    ring_response_tag = 8'd0;
    ring_check = 1'b0;
    ring_sent[0] = 65'd0;
    ring_sent[1] = 65'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 64'd0;
    res_tready = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    column_length[0] = 0;
    column_length[1] = 0;
    for (int p = 0; p < PIPES; p++) begin
      for (int n = 0; n < DEPTH; n++) begin
        beats_a[p][n] = END_WORD;
        beats_b[p][n] = END_WORD;
      end
      count_a[p] = 0;
      count_b[p] = 0;
      limit_a[p] = 0;
      limit_b[p] = 0;
      received[p] = 0;
      tuples_seen[p] = 0;
      jobs_seen[p] = 0;
      expected_entries[p] = 0;
      expected_tuples[p] = 0;
      expected_jobs[p] = 0;
      sent_keys_a[p] = 0;
      sent_keys_b[p] = 0;
    end
    count_pulses = 1'b0;
    for (int k = 0; k < PIPES; k++) begin
      pulse_count[0][k] = 0;
      pulse_count[1][k] = 0;
    end
    for (int n = 0; n < INITIAL_CREDITS; n++) begin
      pulse_cycle_a[n] = 0;
      pulse_cycle_b[n] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "hold_a";
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 20000;
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "hold_a": run_hold(0);
      "hold_b": run_hold(1);
      default: fail($sformatf("no run named %s", test_name));
    endcase
    $display("run %s ended at cycle %0d", test_name, cycle);
    finish_run();
  end

  initial begin
    #1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 20000;
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    finish_run();
  end

endmodule
