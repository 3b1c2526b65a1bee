module smj_merger
  import kaval_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [BANKS-1:0]              a_head_valid,
  input  logic [BANKS-1:0]              a_head_marker,
  input  logic [BANKS-1:0][ENTRY_W-1:0] a_head_data,
  input  logic [BANKS-1:0]              b_head_valid,
  input  logic [BANKS-1:0]              b_head_marker,
  input  logic [BANKS-1:0][ENTRY_W-1:0] b_head_data,
  input  logic                          out_room,
  input  logic                          order_error,
  output logic [BANKS-1:0]              a_deq,
  output logic [BANKS-1:0]              b_deq,
  output logic                          job_pop,
  output logic [BANKS-1:0]              m_valid,
  output logic [BANKS-1:0]              m_src,
  output logic [BANKS-1:0][ENTRY_W-1:0] m_data,
  output logic                          m_job_end,
  output logic                          stall,
  output logic                          busy
);

  localparam int LEVELS = $clog2(BANKS);
  localparam int KEY_LSB = ENTRY_W - KEY_W;

  logic                                   present;
  logic                                   all_markers;
  logic                                   step;
  logic                                   advance;
  logic [BANKS-1:0]                       a_first;
  logic [BANKS-1:0]                       both_markers;
  logic [LEVELS:0][BANKS-1:0]             level_valid;
  logic [LEVELS:0][BANKS-1:0]             level_src;
  logic [LEVELS:0][BANKS-1:0][ENTRY_W-1:0] level_data;
  logic [LEVELS:0]                        level_end;

  // advance from registered state only
  assign present = (&(a_head_valid | a_head_marker)) & (&(b_head_valid | b_head_marker));
  assign all_markers = (&a_head_marker) & (&b_head_marker);
  assign step = present & out_room;
  assign advance = step & ~all_markers;
  assign job_pop = step & all_markers;

  // max entities: a bank i against b bank P-1-i, a wins ties
  // the marker bits decide before the keys, whose data a marker head does not hold
  for (genvar slot = 0; slot < BANKS; slot++) begin : g_max
    localparam int PARTNER = BANKS - 1 - slot;
    logic key_first;

    assign key_first = a_head_data[slot][ENTRY_W-1:KEY_LSB] <= b_head_data[PARTNER][ENTRY_W-1:KEY_LSB];
    assign a_first[slot] = b_head_marker[PARTNER] | (~a_head_marker[slot] & key_first);
    assign both_markers[slot] = a_head_marker[slot] & b_head_marker[PARTNER];
    assign a_deq[slot] = advance & a_first[slot] & ~a_head_marker[slot];
    assign b_deq[PARTNER] = advance & ~a_first[slot] & ~b_head_marker[PARTNER];

    always_ff @(posedge clk) begin
      if (rst) begin
        level_valid[0][slot] <= 1'b0;
      end else begin
        level_valid[0][slot] <= advance & ~both_markers[slot];
      end
      level_src[0][slot] <= ~a_first[slot];
      level_data[0][slot] <= a_first[slot] ? a_head_data[slot] : b_head_data[PARTNER];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_end[0] <= 1'b0;
    end else begin
      level_end[0] <= job_pop;
    end
  end

  // bitonic partial merger, one compare-exchange level a cycle
  // an empty slot sorts after every entry, decided by the valid bits before the keys
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = BANKS >> (level + 1);

    for (genvar low = 0; low < BANKS; low++) begin : g_pair
      if ((low & DISTANCE) == 0) begin : g_exchange
        localparam int HIGH = low + DISTANCE;
        logic key_greater;
        logic swap;

        assign key_greater = level_data[level][low][ENTRY_W-1:KEY_LSB] > level_data[level][HIGH][ENTRY_W-1:KEY_LSB];
        assign swap = level_valid[level][HIGH] & (~level_valid[level][low] | key_greater);

        always_ff @(posedge clk) begin
          if (rst) begin
            level_valid[level+1][low] <= 1'b0;
            level_valid[level+1][HIGH] <= 1'b0;
          end else begin
            level_valid[level+1][low] <= swap ? level_valid[level][HIGH] : level_valid[level][low];
            level_valid[level+1][HIGH] <= swap ? level_valid[level][low] : level_valid[level][HIGH];
          end
          level_src[level+1][low] <= swap ? level_src[level][HIGH] : level_src[level][low];
          level_src[level+1][HIGH] <= swap ? level_src[level][low] : level_src[level][HIGH];
          level_data[level+1][low] <= swap ? level_data[level][HIGH] : level_data[level][low];
          level_data[level+1][HIGH] <= swap ? level_data[level][low] : level_data[level][HIGH];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        level_end[level+1] <= 1'b0;
      end else begin
        level_end[level+1] <= level_end[level];
      end
    end
  end

  assign m_valid = level_valid[LEVELS];
  assign m_src = level_src[LEVELS];
  assign m_data = level_data[LEVELS];
  assign m_job_end = level_end[LEVELS];

  // stall event
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= ~advance & ((|a_head_valid) | (|b_head_valid));
    end
  end

  // work in flight
  assign busy = (|level_valid) | (|level_end) | stall;

  // checks
  logic                last_valid;
  logic [KEY_W-1:0]    last_key;
  logic [BANKS-1:0]    output_order;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else if (m_job_end) begin
      last_valid <= 1'b0;
    end else if (m_valid[0]) begin
      last_valid <= 1'b1;
    end
    for (int slot = BANKS - 1; slot >= 0; slot--) begin
      if (m_valid[slot]) begin
        last_key <= m_data[slot][ENTRY_W-1:KEY_LSB];
        break;
      end
    end
  end

  for (genvar slot = 0; slot < BANKS; slot++) begin : g_order
    if (slot == 0) begin : g_first
      assign output_order[slot] = !m_valid[slot] || !last_valid || last_key <= m_data[slot][ENTRY_W-1:KEY_LSB];
    end else begin : g_next
      assign output_order[slot] = !m_valid[slot] || (m_valid[slot-1] && m_data[slot-1][ENTRY_W-1:KEY_LSB] <= m_data[slot][ENTRY_W-1:KEY_LSB]);
    end
  end

  logic checks_armed;

  kaval_check_arm u_check_arm (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  // an unsorted column only raises the order error, so the merged order is checked until the first one
  merged_order: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !order_error |-> &output_order);
  dequeue_absent: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(|(a_deq & ~a_head_valid)) && !(|(b_deq & ~b_head_valid)));

endmodule
