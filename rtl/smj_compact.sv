module smj_compact
  import kaval_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       range_valid,
  input  logic                                       range_last,
  input  logic [LANE_KEYS:0]                         range_slot_valid,
  input  logic [LANE_KEYS:0][ENTRY_W-1:0]            range_slot_data,
  output logic [BANKS-1:0][1:0]                      ent_valid,
  output logic [BANKS-1:0][1:0][ENTRY_W-1:0]         ent_data,
  output logic                                       col_valid,
  output logic [COL_CNT_W-1:0]                       col_count,
  output logic                                       beat_done
);

  localparam int RANK_W = 3;
  localparam int BANK_W = 2;

  logic [BANK_W-1:0]                     bank_offset;
  logic [COL_CNT_W-1:0]                  entry_count;
  logic [LANE_KEYS+1:0][RANK_W-1:0]      rank;
  logic [LANE_KEYS:0][RANK_W-1:0]        position;
  logic [RANK_W-1:0]                     beat_entries;
  logic [COL_CNT_W-1:0]                  column_entries;
  logic [BANKS-1:0][1:0]                 valid_next;
  logic [BANKS-1:0][ENTRY_W-1:0]         data_next;
  logic [BANKS-1:0][ENTRY_W-1:0]         first_data;
  logic [ENTRY_W-1:0]                    extra_data;

  // rank of each range among the valid ones
  assign rank[0] = '0;

  for (genvar k = 0; k <= LANE_KEYS; k++) begin : g_rank
    assign rank[k+1] = rank[k] + RANK_W'(range_slot_valid[k]);
    assign position[k] = rank[k] + RANK_W'(bank_offset);
  end

  assign beat_entries = rank[LANE_KEYS+1];
  assign column_entries = entry_count + COL_CNT_W'(beat_entries);

  // the n-th range goes to bank (offset + n) mod 4; a fifth range goes to slot 1 of the first bank
  always_comb begin
    valid_next = '0;
    data_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < LANE_KEYS; k++) begin
        if (range_slot_valid[k] & (position[k][BANK_W-1:0] == BANK_W'(b))) begin
          valid_next[b][0] = 1'b1;
          data_next[b] = data_next[b] | range_slot_data[k];
        end
      end
      if (range_slot_valid[LANE_KEYS] & (position[LANE_KEYS][BANK_W-1:0] == BANK_W'(b))) begin
        if (rank[LANE_KEYS] == RANK_W'(BANKS)) begin
          valid_next[b][1] = 1'b1;
        end else begin
          valid_next[b][0] = 1'b1;
          data_next[b] = data_next[b] | range_slot_data[LANE_KEYS];
        end
      end
    end
  end

  // column state
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_offset <= '0;
      entry_count <= '0;
    end else if (range_valid) begin
      bank_offset <= range_last ? '0 : bank_offset + BANK_W'(beat_entries);
      entry_count <= range_last ? '0 : column_entries;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ent_valid <= '0;
      col_valid <= 1'b0;
      beat_done <= 1'b0;
    end else begin
      ent_valid <= valid_next;
      col_valid <= range_valid & range_last;
      beat_done <= range_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_data <= data_next;
    extra_data <= range_slot_data[LANE_KEYS];
    col_count <= column_entries;
  end

  // one register serves slot 1 of every bank
  for (genvar b = 0; b < BANKS; b++) begin : g_output
    assign ent_data[b][0] = first_data[b];
    assign ent_data[b][1] = extra_data;
  end

  logic checks_armed;

  kaval_check_arm u_check_arm (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  property five_ranges_only_at_column_end;
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) range_valid & !range_last |-> beat_entries <= RANK_W'(LANE_KEYS);
  endproperty

  assert property (five_ranges_only_at_column_end);

endmodule
