module smj_queue
  import kaval_pkg::*;
#(
  parameter int CREDIT_LOOP = 7
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               en,
  input  logic                               beat_in,
  output logic                               beat_ok,
  output logic                               err_credit,
  output logic                               credit,
  input  logic [BANKS-1:0][1:0]              ent_valid,
  input  logic [BANKS-1:0][1:0][ENTRY_W-1:0] ent_data,
  input  logic                               col_valid,
  input  logic [COL_CNT_W-1:0]               col_count,
  input  logic                               beat_done,
  input  logic [BANKS-1:0]                   deq,
  input  logic                               job_pop,
  output logic [BANKS-1:0]                   head_valid,
  output logic [BANKS-1:0]                   head_marker,
  output logic [BANKS-1:0][ENTRY_W-1:0]      head_data,
  output logic [3:0]                         refill_max,
  output logic                               busy
);

  localparam int COLUMNS = 16;
  localparam int COLUMN_W = $clog2(COLUMNS);
  localparam int RESERVE_W = COLUMN_W + 1;
  localparam int SPACE_W = BANK_ADDR_W + 2;

  logic [COLUMNS-1:0][COL_CNT_W-1:0] column_count;
  logic [COLUMN_W-1:0]               column_write_pointer;
  logic [COLUMN_W-1:0]               column_read_pointer;
  logic [COLUMN_W-1:0]               column_following_pointer;
  logic [COLUMN_W:0]                 column_level;
  logic                              col_known;
  logic [COL_CNT_W-1:0]              current_count;
  logic                              following_known;
  logic [COL_CNT_W-1:0]              following_count;
  logic [BANKS-1:0]                  next_empty;
  logic [BANKS-1:0][BANK_ADDR_W:0]   stored;
  logic [BANKS-1:0]                  refill_valid;
  logic [BANKS-1:0][3:0]             refill_cycles;
  logic [BANKS-1:0]                  bank_busy;
  logic [CREDIT_LOOP-2:0]            credit_delay;
  logic                              credit_seen;
  logic [RESERVE_W-1:0]              outstanding;
  logic [RESERVE_W-1:0]              reservations;
  logic [BANKS-1:0]                  bank_room;
  logic                              column_room;
  logic                              grant;
  logic [3:0]                        refill_seen;

  // column-end fifo
  assign col_known = column_level != '0;
  assign column_following_pointer = column_read_pointer + 1'b1;
  assign following_known = (column_level > (COLUMN_W+1)'(1)) | col_valid;
  assign following_count = (column_level > (COLUMN_W+1)'(1)) ? column_count[column_following_pointer] : col_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_write_pointer <= '0;
      column_read_pointer <= '0;
      column_level <= '0;
    end else begin
      column_write_pointer <= column_write_pointer + COLUMN_W'(col_valid);
      column_read_pointer <= column_read_pointer + COLUMN_W'(job_pop);
      column_level <= column_level + (COLUMN_W+1)'(col_valid) - (COLUMN_W+1)'(job_pop);
    end
    if (col_valid) begin
      column_count[column_write_pointer] <= col_count;
    end
  end

  // registered copy of the fifo head
  always_ff @(posedge clk) begin
    if (job_pop) begin
      current_count <= following_count;
    end else if (col_valid && !col_known) begin
      current_count <= col_count;
    end
  end

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign next_empty[bank] = following_known & (following_count <= COL_CNT_W'(bank));

    smj_bank #(
      .BANK (bank)
    ) u_bank (
      .clk           (clk),
      .rst           (rst),
      .ent_valid     (ent_valid[bank]),
      .ent_data      (ent_data[bank]),
      .col_known     (col_known),
      .col_count     (current_count),
      .next_empty    (next_empty[bank]),
      .deq           (deq[bank]),
      .job_pop       (job_pop),
      .head_valid    (head_valid[bank]),
      .head_marker   (head_marker[bank]),
      .head_data     (head_data[bank]),
      .stored        (stored[bank]),
      .refill_valid  (refill_valid[bank]),
      .refill_cycles (refill_cycles[bank]),
      .busy          (bank_busy[bank])
    );

    assign bank_room[bank] = SPACE_W'(stored[bank]) + SPACE_W'({reservations, 1'b0}) + SPACE_W'(2) <= SPACE_W'(BANK_DEPTH);
  end

  // credits
  // a credit and a beat in the front end each hold two entries in every bank and one column slot
  assign column_room = (RESERVE_W+1)'(column_level) + (RESERVE_W+1)'(reservations) < (RESERVE_W+1)'(COLUMNS);
  assign grant = en & (&bank_room) & column_room;

  // a beat is accepted only against credits that the sender had seen when it sent the beat
  assign credit_seen = credit_delay[CREDIT_LOOP-2];
  assign beat_ok = beat_in & (outstanding != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_delay <= '0;
      outstanding <= '0;
      reservations <= '0;
      credit <= 1'b0;
      err_credit <= 1'b0;
    end else begin
      credit_delay <= {credit_delay[CREDIT_LOOP-3:0], credit};
      outstanding <= outstanding + RESERVE_W'(credit_seen) - RESERVE_W'(beat_ok);
      reservations <= reservations + RESERVE_W'(grant) - RESERVE_W'(beat_done);
      credit <= grant;
      err_credit <= beat_in & (outstanding == '0);
    end
  end

  // largest refill latency
  always_comb begin
    refill_seen = refill_max;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (refill_valid[bank] && refill_cycles[bank] > refill_seen) begin
        refill_seen = refill_cycles[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_max <= '0;
    end else begin
      refill_max <= refill_seen;
    end
  end

  // work in flight
  // credits held by the sender keep the clock running, because a beat may still arrive
  assign busy = (|bank_busy) | col_known | (reservations != '0) | credit | err_credit;

  logic checks_armed;

  kaval_check_arm u_check_arm (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  // checks
  column_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) col_valid |-> column_level < (COLUMN_W+1)'(COLUMNS));
  column_head: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) col_known |-> current_count == column_count[column_read_pointer]);
  column_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) job_pop |-> col_known);
  reservation_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) beat_done |-> reservations != outstanding + RESERVE_W'(credit) + RESERVE_W'($countones(credit_delay)));

endmodule
