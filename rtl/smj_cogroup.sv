module smj_cogroup
  import kaval_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             beat_valid,
  input  logic                             beat_last,
  input  logic [CNT_W-1:0]                 beat_cnt,
  input  logic [LANE_W-1:0]                beat_data,
  output logic                             group_valid,
  output logic                             group_last,
  output logic [CNT_W-1:0]                 group_cnt,
  output logic [LANE_KEYS-1:0]             group_first,
  output logic [LANE_KEYS:0][KEY_W-1:0]    group_key,
  output logic [LANE_KEYS:0][IDX_W-1:0]    group_index,
  output logic                             err_order,
  output logic                             err_index
);

  logic                          column_start;
  logic [KEY_W-1:0]              previous_key;
  logic [IDX_W-1:0]              base_index;
  logic                          index_wrapped;
  logic [LANE_KEYS:0][KEY_W-1:0] key;
  logic [LANE_KEYS:0][IDX_W-1:0] index;
  logic [LANE_KEYS-1:0]          in_beat;
  logic [LANE_KEYS-1:0]          first;
  logic [LANE_KEYS-1:0]          descending;
  logic [IDX_W:0]                index_sum;
  logic                          index_overflow;

  // keys with their left neighbours
  always_comb begin
    key[0] = previous_key;
    index[0] = base_index - IDX_W'(1);
    for (int j = 0; j < LANE_KEYS; j++) begin
      key[j+1] = beat_data[j*KEY_W +: KEY_W];
      index[j+1] = base_index + IDX_W'(j);
    end
  end

  // first occurrences and order
  always_comb begin
    for (int j = 0; j < LANE_KEYS; j++) begin
      in_beat[j] = CNT_W'(j) < beat_cnt;
      if (j == 0) begin
        first[j] = in_beat[j] & (column_start | (key[j+1] != key[j]));
        descending[j] = in_beat[j] & !column_start & (key[j+1] < key[j]);
      end else begin
        first[j] = in_beat[j] & (key[j+1] != key[j]);
        descending[j] = in_beat[j] & (key[j+1] < key[j]);
      end
    end
  end

  // row index overflow
  assign index_sum = {1'b0, base_index} + (IDX_W+1)'(beat_cnt);
  assign index_overflow = (beat_cnt != '0) & (index_wrapped | (index_sum[IDX_W] & (index_sum[IDX_W-1:0] != '0)));

  // column state
  always_ff @(posedge clk) begin
    if (rst) begin
      column_start <= 1'b1;
      base_index <= '0;
      index_wrapped <= 1'b0;
    end else if (beat_valid) begin
      column_start <= beat_last;
      base_index <= beat_last ? '0 : index_sum[IDX_W-1:0];
      index_wrapped <= !beat_last & (index_wrapped | index_sum[IDX_W]);
    end
  end

  // only a last beat may be short, so key 3 is the left key of the next beat
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      previous_key <= key[LANE_KEYS];
    end
  end

  // stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      err_order <= 1'b0;
      err_index <= 1'b0;
    end else begin
      group_valid <= beat_valid;
      err_order <= beat_valid & (descending != '0);
      err_index <= beat_valid & index_overflow;
    end
  end

  always_ff @(posedge clk) begin
    group_last <= beat_last;
    group_cnt <= beat_cnt;
    group_first <= first;
    group_key <= key;
    group_index <= index;
  end

  logic checks_armed;

  kaval_check_arm u_check_arm (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  property short_beat_is_last;
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) beat_valid & !beat_last |-> beat_cnt == CNT_W'(LANE_KEYS);
  endproperty

  property count_in_range;
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) beat_valid |-> beat_cnt <= CNT_W'(LANE_KEYS);
  endproperty

  assert property (short_beat_is_last);
  assert property (count_in_range);

endmodule
