module smj_bank
  import kaval_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [1:0]                 ent_valid,
  input  logic [1:0][ENTRY_W-1:0]    ent_data,
  input  logic                       col_known,
  input  logic [COL_CNT_W-1:0]       col_count,
  input  logic                       next_empty,
  input  logic                       deq,
  input  logic                       job_pop,
  output logic                       head_valid,
  output logic                       head_marker,
  output logic [ENTRY_W-1:0]         head_data,
  output logic [BANK_ADDR_W:0]       stored,
  output logic                       refill_valid,
  output logic [3:0]                 refill_cycles,
  output logic                       busy
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int TAKEN_W = COL_CNT_W - BANK_W;
  localparam int PREFETCH_DEPTH = 4;
  localparam int PREFETCH_W = $clog2(PREFETCH_DEPTH);
  localparam logic [BANK_W-1:0] BANK_INDEX = BANK_W'(BANK);

  logic [1:0]                     buffer_valid;
  logic [1:0][ENTRY_W-1:0]        buffer_data;
  logic [2:0]                     pending;
  logic                           write_enable;
  logic [ENTRY_W-1:0]             write_data;
  logic [BANK_ADDR_W:0]           write_pointer;
  logic [BANK_ADDR_W:0]           read_pointer;
  logic                           read_issue;
  logic [BANK_ADDR_W:0]           stored_arrived;
  logic                           macro_valid;
  logic                           read_valid;
  logic [ENTRY_W-1:0]             read_data;
  logic [PREFETCH_DEPTH-1:0][ENTRY_W-1:0] prefetch_data;
  logic [PREFETCH_W-1:0]          prefetch_write_pointer;
  logic [PREFETCH_W-1:0]          prefetch_read_pointer;
  logic [PREFETCH_W:0]            prefetch_count;
  logic [PREFETCH_W:0]            reserved;
  logic [BANK_ADDR_W+1:0]         backlog;
  logic                           available;
  logic [ENTRY_W-1:0]             next_entry;
  logic [TAKEN_W-1:0]             taken;
  logic                           share_done;
  logic                           column_done;
  logic                           head_free;
  logic                           load;
  logic                           arrival;
  logic [PREFETCH_W:0]            arrivals_seen;
  logic                           replacement_stored;
  logic [PREFETCH_DEPTH-1:0][3:0] age;
  logic [PREFETCH_DEPTH-1:0]      age_counted;
  logic [PREFETCH_W:0]            age_write_pointer;
  logic [PREFETCH_W:0]            age_read_pointer;
  logic                           age_pop;

  // write buffer
  assign pending = 3'(buffer_valid[0]) + 3'(buffer_valid[1]) + 3'(ent_valid[0]) + 3'(ent_valid[1]);
  assign write_enable = buffer_valid[0] | ent_valid[0];
  assign write_data = buffer_valid[0] ? buffer_data[0] : ent_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid[0] <= pending >= 3'd2;
      buffer_valid[1] <= pending >= 3'd3;
    end
    if (buffer_valid[1]) begin
      buffer_data[0] <= buffer_data[1];
      buffer_data[1] <= ent_data[0];
    end else if (buffer_valid[0]) begin
      buffer_data[0] <= ent_data[0];
      buffer_data[1] <= ent_data[1];
    end else begin
      buffer_data[0] <= ent_data[1];
    end
  end

  // pointers and occupancy
  assign read_issue = (write_pointer != read_pointer) & (reserved < (PREFETCH_W+1)'(PREFETCH_DEPTH));
  assign stored_arrived = stored + (BANK_ADDR_W+1)'(ent_valid[0]) + (BANK_ADDR_W+1)'(ent_valid[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      reserved <= '0;
      macro_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (BANK_ADDR_W+1)'(write_enable);
      read_pointer <= read_pointer + (BANK_ADDR_W+1)'(read_issue);
      if (read_issue) begin
        stored <= stored_arrived - 1'b1;
      end else begin
        stored <= stored_arrived;
      end
      if (load) begin
        reserved <= reserved + (PREFETCH_W+1)'(read_issue) - 1'b1;
      end else begin
        reserved <= reserved + (PREFETCH_W+1)'(read_issue);
      end
      macro_valid <= read_issue;
      read_valid <= macro_valid;
    end
  end

  smj_queue_mem u_mem (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_pointer[BANK_ADDR_W-1:0]),
    .wdata (write_data),
    .ren   (read_issue),
    .raddr (read_pointer[BANK_ADDR_W-1:0]),
    .rdata (read_data)
  );

  // prefetch buffer
  // every read lands in the buffer; a load straight from the read register also advances the read pointer
  assign available = (prefetch_count != '0) | read_valid;
  assign next_entry = (prefetch_count != '0) ? prefetch_data[prefetch_read_pointer] : read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_write_pointer <= '0;
      prefetch_read_pointer <= '0;
      prefetch_count <= '0;
    end else begin
      prefetch_write_pointer <= prefetch_write_pointer + PREFETCH_W'(read_valid);
      prefetch_read_pointer <= prefetch_read_pointer + PREFETCH_W'(load);
      if (load) begin
        prefetch_count <= prefetch_count + (PREFETCH_W+1)'(read_valid) - 1'b1;
      end else begin
        prefetch_count <= prefetch_count + (PREFETCH_W+1)'(read_valid);
      end
    end
    if (read_valid) begin
      prefetch_data[prefetch_write_pointer] <= read_data;
    end
  end

  // column share and head
  assign share_done = col_known & (col_count <= {taken, BANK_INDEX});
  assign column_done = job_pop ? next_empty : share_done;
  assign head_free = ~head_valid | deq;
  assign load = head_free & available & ~column_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_marker <= 1'b0;
      taken <= '0;
    end else begin
      head_valid <= load | (head_valid & ~deq);
      head_marker <= head_free & column_done;
      if (job_pop) begin
        taken <= TAKEN_W'(load);
      end else if (load) begin
        taken <= taken + 1'b1;
      end
    end
    if (load) begin
      head_data <= next_entry;
    end
  end

  // refill latency
  // the n-th read to arrive replaces the entry loaded into the head PREFETCH_DEPTH loads earlier
  assign arrival = read_valid;
  assign replacement_stored = backlog > (BANK_ADDR_W+2)'(PREFETCH_DEPTH);
  assign age_pop = arrival & (arrivals_seen == (PREFETCH_W+1)'(PREFETCH_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      arrivals_seen <= '0;
      backlog <= '0;
      age_write_pointer <= '0;
      age_read_pointer <= '0;
      refill_valid <= 1'b0;
    end else begin
      if (arrival & ~age_pop) begin
        arrivals_seen <= arrivals_seen + 1'b1;
      end
      if (load) begin
        backlog <= backlog + (BANK_ADDR_W+2)'(write_enable) - 1'b1;
      end else begin
        backlog <= backlog + (BANK_ADDR_W+2)'(write_enable);
      end
      age_write_pointer <= age_write_pointer + (PREFETCH_W+1)'(load);
      age_read_pointer <= age_read_pointer + (PREFETCH_W+1)'(age_pop);
      refill_valid <= age_pop & age_counted[age_read_pointer[PREFETCH_W-1:0]];
    end
    refill_cycles <= age[age_read_pointer[PREFETCH_W-1:0]];
  end

  for (genvar slot = 0; slot < PREFETCH_DEPTH; slot++) begin : g_age
    always_ff @(posedge clk) begin
      if (load && age_write_pointer[PREFETCH_W-1:0] == PREFETCH_W'(slot)) begin
        age[slot] <= 4'd2;
        age_counted[slot] <= replacement_stored;
      end else if (age[slot] != 4'hf) begin
        age[slot] <= age[slot] + 4'd1;
      end
    end
  end

  // work in flight
  assign busy = (|buffer_valid) | (write_pointer != read_pointer) | (reserved != '0) | head_valid | head_marker | refill_valid;

  // checks
  logic [BANK_DEPTH-1:0] unread;
  logic [BANK_ADDR_W:0]  sram_count;

  assign sram_count = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      unread <= '0;
    end else begin
      if (write_enable) begin
        unread[write_pointer[BANK_ADDR_W-1:0]] <= 1'b1;
      end
      if (read_issue) begin
        unread[read_pointer[BANK_ADDR_W-1:0]] <= 1'b0;
      end
    end
  end

  logic checks_armed;

  kaval_check_arm u_check_arm (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  write_buffer_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) pending <= 3'd3);
  entry_slot_order: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) ent_valid[1] |-> ent_valid[0]);
  bank_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) write_enable |-> !unread[write_pointer[BANK_ADDR_W-1:0]]);
  bank_space: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) stored <= (BANK_ADDR_W+1)'(BANK_DEPTH));
  read_unwritten: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) read_issue |-> unread[read_pointer[BANK_ADDR_W-1:0]]);
  read_during_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(read_issue && write_enable && read_pointer[BANK_ADDR_W-1:0] == write_pointer[BANK_ADDR_W-1:0]));
  reserved_count: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) reserved == prefetch_count + (PREFETCH_W+1)'(macro_valid) + (PREFETCH_W+1)'(read_valid));
  backlog_count: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) backlog == (BANK_ADDR_W+2)'(sram_count) + (BANK_ADDR_W+2)'(reserved));
  prefetch_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) prefetch_count + (PREFETCH_W+1)'(read_valid) <= (PREFETCH_W+1)'(PREFETCH_DEPTH));
  dequeue_empty_head: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) deq |-> head_valid);
  pop_without_marker: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) job_pop |-> head_marker);
  refill_unpaired: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) age_pop |-> age_read_pointer != age_write_pointer);
  refill_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) (age_write_pointer - age_read_pointer) <= (PREFETCH_W+1)'(PREFETCH_DEPTH));

endmodule
