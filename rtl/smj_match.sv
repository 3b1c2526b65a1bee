module smj_match
  import kaval_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [BANKS-1:0]                    m_valid,
  input  logic [BANKS-1:0]                    m_src,
  input  logic [BANKS-1:0][ENTRY_W-1:0]       m_data,
  input  logic                                m_job_end,
  input  logic                                order_error,
  output logic [RES_SLOTS-1:0]                write_valid,
  output logic [RES_SLOTS-1:0]                write_end,
  output logic [RES_SLOTS-1:0][TUPLE_W-1:0]   write_data,
  output logic                                busy
);

  localparam int KEY_LSB = ENTRY_W - KEY_W;
  localparam int RANGE_W = 2 * IDX_W;

  logic                                held_valid;
  logic                                held_src;
  logic [ENTRY_W-1:0]                  held_data;
  logic [BANKS-1:0]                    left_valid;
  logic [BANKS-1:0]                    left_src;
  logic [BANKS-1:0][ENTRY_W-1:0]       left_data;
  logic [BANKS-1:0]                    pair_match;
  logic [BANKS-1:0][TUPLE_W-1:0]       pair_tuple;
  logic [RES_SLOTS-1:0]                match_valid;
  logic [RES_SLOTS-1:0][TUPLE_W-1:0]   match_data;
  logic [RES_SLOTS-1:0]                tuple_valid;
  logic [RES_SLOTS-1:0][TUPLE_W-1:0]   tuple_data;
  logic                                job_end;

  // left neighbour of each merged slot
  assign left_valid[0] = held_valid;
  assign left_src[0] = held_src;
  assign left_data[0] = held_data;

  for (genvar i = 1; i < BANKS; i++) begin : g_left
    assign left_valid[i] = m_valid[i-1];
    assign left_src[i] = m_src[i-1];
    assign left_data[i] = m_data[i-1];
  end

  // key matching
  for (genvar i = 0; i < BANKS; i++) begin : g_pair
    assign pair_match[i] = left_valid[i] & m_valid[i] & (left_src[i] != m_src[i])
                         & (left_data[i][ENTRY_W-1:KEY_LSB] == m_data[i][ENTRY_W-1:KEY_LSB]);
    assign pair_tuple[i] = m_src[i] ? {m_data[i][ENTRY_W-1:KEY_LSB], left_data[i][RANGE_W-1:0], m_data[i][RANGE_W-1:0]}
                                    : {m_data[i][ENTRY_W-1:KEY_LSB], m_data[i][RANGE_W-1:0], left_data[i][RANGE_W-1:0]};
  end

  // two neighbouring pairs never both match, so each output slot takes one of two pairs
  for (genvar s = 0; s < RES_SLOTS; s++) begin : g_select
    assign match_valid[s] = pair_match[2*s] | pair_match[2*s+1];
    assign match_data[s] = pair_match[2*s] ? pair_tuple[2*s] : pair_tuple[2*s+1];
  end

  // last valid slot, kept for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (m_job_end) begin
      held_valid <= 1'b0;
    end else if (m_valid != '0) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BANKS; i++) begin
      if (m_valid[i]) begin
        held_src <= m_src[i];
        held_data <= m_data[i];
      end
    end
  end

  // match register
  always_ff @(posedge clk) begin
    if (rst) begin
      tuple_valid <= '0;
      job_end <= 1'b0;
    end else begin
      tuple_valid <= match_valid;
      job_end <= m_job_end;
    end
  end

  always_ff @(posedge clk) begin
    tuple_data <= match_data;
  end

  // second compactor: tuples in order, then the job-end marker
  always_comb begin
    write_valid = '0;
    write_end = '0;
    write_data = '0;
    if (tuple_valid[0]) begin
      write_valid[0] = 1'b1;
      write_data[0] = tuple_data[0];
      write_valid[1] = tuple_valid[1] | job_end;
      write_end[1] = !tuple_valid[1] & job_end;
      write_data[1] = tuple_valid[1] ? tuple_data[1] : '0;
    end else if (tuple_valid[1]) begin
      write_valid[0] = 1'b1;
      write_data[0] = tuple_data[1];
      write_valid[1] = job_end;
      write_end[1] = job_end;
    end else begin
      write_valid[0] = job_end;
      write_end[0] = job_end;
    end
  end

  assign busy = (tuple_valid != '0) | job_end;

  logic checks_armed;

  kaval_check_arm u_check_arm (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  property job_end_alone;
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) m_job_end |-> m_valid == '0;
  endproperty

  // an unsorted column can leave an empty slot before a valid one
  property merged_valid_first;
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !order_error |-> (m_valid & (m_valid + BANKS'(1))) == '0;
  endproperty

  assert property (job_end_alone);
  assert property (merged_valid_first);

endmodule
