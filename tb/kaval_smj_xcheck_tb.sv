`timescale 1ns/1ps

module kaval_smj_xcheck_tb;

  localparam logic [3:0] NODE_ID = 4'd9;
  localparam int CHECK_CYCLES = 400;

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

  int failures;
  int unknown_core;
  int unknown_ring;
  int credits_seen;
  int beats_seen;
  bit check_core;
  bit check_ring;

  // control outputs must be known once each reset has acted
  always @(posedge clk) begin
    if (check_core) begin
      if ($isunknown({a_credit, b_credit, a_ready, b_ready, res_tvalid, res_tlast, res_tkeep})) begin
        unknown_core++;
        if (unknown_core <= 10) begin
          $display("FAIL unknown control output at %0t: credit %b %b ready %b %b tvalid %b tlast %b tkeep %h",
                   $time, a_credit, b_credit, a_ready, b_ready, res_tvalid, res_tlast, res_tkeep);
        end
      end
      credits_seen += $countones(a_credit) + $countones(b_credit);
      if (res_tvalid === 1'b1 && res_tready) beats_seen++;
    end
  end

  always @(posedge ring_clk) begin
    if (check_ring && $isunknown(ring_out_valid)) begin
      unknown_ring++;
      if (unknown_ring <= 10) $display("FAIL ring_out_valid unknown at %0t", $time);
    end
  end

  task automatic ring_write(input logic [15:0] address, input logic [31:0] value);
    @(posedge ring_clk);
    #0.2;
    ring_in_valid = 1'b1;
    ring_in_data = {NODE_ID, 2'd1, 2'b00, 8'h01, address, value};
    @(posedge ring_clk);
    #0.2;
    ring_in_valid = 1'b0;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic send_one_key(input logic [31:0] key);
    // one single-key column on lane 0 of each side, once a credit has come
    while (a_credit[0] !== 1'b1 || b_credit[0] !== 1'b1) @(posedge clk);
    @(posedge clk);
    #0.1;
    a_valid = 4'b0001;
    a_last = 4'b0001;
    a_cnt = 12'd1;
    a_data = {480'd0, key};
    b_valid = 4'b0001;
    b_last = 4'b0001;
    b_cnt = 12'd1;
    b_data = {480'd0, key};
    @(posedge clk);
    #0.1;
    a_valid = 4'b0000;
    b_valid = 4'b0000;
  endtask

  initial begin
    failures = 0;
    unknown_core = 0;
    unknown_ring = 0;
    credits_seen = 0;
    beats_seen = 0;
    check_core = 1'b0;
    check_ring = 1'b0;
    a_valid = 4'b0000;
    a_last = 4'b0000;
    a_cnt = 12'd0;
    a_data = 512'd0;
    b_valid = 4'b0000;
    b_last = 4'b0000;
    b_cnt = 12'd0;
    b_data = 512'd0;
    res_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 64'd0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both resets, then the checks from the first cycles in which they have acted
    repeat (20) @(posedge clk);
    check_core = 1'b1;
    check_ring = 1'b1;
    #0.17;
    ring_rst_n = 1'b1;
    #0.23;
    rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // pipes enabled over the ring, one job on pipe 0
    ring_write(16'h0001, 32'h0000_000f);
    send_one_key(32'd42);
    repeat (CHECK_CYCLES) @(posedge clk);

    if (credits_seen == 0) begin
      $display("FAIL no credit returned after the pipes were enabled");
      failures++;
    end
    if (beats_seen == 0) begin
      $display("FAIL no result beat for the job on pipe 0");
      failures++;
    end
    failures += unknown_core + unknown_ring;
    $display("xcheck: %0d cycles with an unknown core output, %0d with an unknown ring output, %0d credits, %0d beats",
             unknown_core, unknown_ring, credits_seen, beats_seen);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

  initial begin
    #20_000;
    $display("FAIL watchdog: no credit or no result within 20 us");
    $display("BENCH FAIL");
    $error("four-state run did not finish");
    $finish;
  end

endmodule
