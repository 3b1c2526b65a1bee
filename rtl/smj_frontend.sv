module smj_frontend
  import kaval_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               beat_valid,
  input  logic                               beat_last,
  input  logic [CNT_W-1:0]                   beat_cnt,
  input  logic [LANE_W-1:0]                  beat_data,
  output logic [BANKS-1:0][1:0]              ent_valid,
  output logic [BANKS-1:0][1:0][ENTRY_W-1:0] ent_data,
  output logic                               col_valid,
  output logic [COL_CNT_W-1:0]               col_count,
  output logic                               beat_done,
  output logic                               err_order,
  output logic                               err_index,
  output logic                               busy
);

  logic                               group_valid;
  logic                               group_last;
  logic [CNT_W-1:0]                   group_cnt;
  logic [LANE_KEYS-1:0]               group_first;
  logic [LANE_KEYS:0][KEY_W-1:0]      group_key;
  logic [LANE_KEYS:0][IDX_W-1:0]      group_index;
  logic                               range_valid;
  logic                               range_last;
  logic [LANE_KEYS:0]                 range_slot_valid;
  logic [LANE_KEYS:0][ENTRY_W-1:0]    range_slot_data;

  // first occurrences and row indices
  smj_cogroup u_cogroup (
    .clk         (clk),
    .rst         (rst),
    .beat_valid  (beat_valid),
    .beat_last   (beat_last),
    .beat_cnt    (beat_cnt),
    .beat_data   (beat_data),
    .group_valid (group_valid),
    .group_last  (group_last),
    .group_cnt   (group_cnt),
    .group_first (group_first),
    .group_key   (group_key),
    .group_index (group_index),
    .err_order   (err_order),
    .err_index   (err_index)
  );

  // index ranges
  smj_range u_range (
    .clk              (clk),
    .rst              (rst),
    .group_valid      (group_valid),
    .group_last       (group_last),
    .group_cnt        (group_cnt),
    .group_first      (group_first),
    .group_key        (group_key),
    .group_index      (group_index),
    .range_valid      (range_valid),
    .range_last       (range_last),
    .range_slot_valid (range_slot_valid),
    .range_slot_data  (range_slot_data)
  );

  // compaction and bank rotation
  smj_compact u_compact (
    .clk              (clk),
    .rst              (rst),
    .range_valid      (range_valid),
    .range_last       (range_last),
    .range_slot_valid (range_slot_valid),
    .range_slot_data  (range_slot_data),
    .ent_valid        (ent_valid),
    .ent_data         (ent_data),
    .col_valid        (col_valid),
    .col_count        (col_count),
    .beat_done        (beat_done)
  );

  assign busy = group_valid | range_valid | beat_done | err_order | err_index;

endmodule
