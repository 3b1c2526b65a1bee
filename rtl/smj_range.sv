module smj_range
  import kaval_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               group_valid,
  input  logic                               group_last,
  input  logic [CNT_W-1:0]                   group_cnt,
  input  logic [LANE_KEYS-1:0]               group_first,
  input  logic [LANE_KEYS:0][KEY_W-1:0]      group_key,
  input  logic [LANE_KEYS:0][IDX_W-1:0]      group_index,
  output logic                               range_valid,
  output logic                               range_last,
  output logic [LANE_KEYS:0]                 range_slot_valid,
  output logic [LANE_KEYS:0][ENTRY_W-1:0]    range_slot_data
);

  logic                          open_valid;
  logic [IDX_W-1:0]              open_start;
  logic [LANE_KEYS:0]            running_valid;
  logic [LANE_KEYS:0][IDX_W-1:0] running_start;
  logic [LANE_KEYS:0]            slot_valid;
  logic [LANE_KEYS:0][ENTRY_W-1:0] slot_data;
  logic [KEY_W-1:0]              final_key;
  logic [IDX_W-1:0]              final_index;

  // open range before each key
  assign running_valid[0] = open_valid;
  assign running_start[0] = open_start;

  for (genvar j = 0; j < LANE_KEYS; j++) begin : g_running
    assign running_valid[j+1] = running_valid[j] | group_first[j];
    assign running_start[j+1] = group_first[j] ? group_index[j+1] : running_start[j];
  end

  // last key of the beat and its index
  always_comb begin
    final_key = group_key[LANE_KEYS];
    final_index = group_index[LANE_KEYS];
    for (int j = 0; j < LANE_KEYS; j++) begin
      if (group_cnt == CNT_W'(j)) begin
        final_key = group_key[j];
        final_index = group_index[j];
      end
    end
  end

  // a first occurrence closes the open range one index earlier
  always_comb begin
    for (int j = 0; j < LANE_KEYS; j++) begin
      slot_valid[j] = group_valid & group_first[j] & running_valid[j];
      slot_data[j] = {group_key[j], running_start[j], group_index[j]};
    end
    slot_valid[LANE_KEYS] = group_valid & group_last & running_valid[LANE_KEYS];
    slot_data[LANE_KEYS] = {final_key, running_start[LANE_KEYS], final_index};
  end

  // range held for the next beat
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else if (group_valid) begin
      open_valid <= !group_last & running_valid[LANE_KEYS];
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      open_start <= running_start[LANE_KEYS];
    end
  end

  // stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      range_valid <= 1'b0;
      range_slot_valid <= '0;
    end else begin
      range_valid <= group_valid;
      range_slot_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    range_last <= group_last;
    range_slot_data <= slot_data;
  end

endmodule
