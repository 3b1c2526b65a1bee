module smj_result_fifo
  import kaval_pkg::*;
#(
  parameter int DEPTH = 24,
  parameter int IN_FLIGHT = 5
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [RES_SLOTS-1:0]                write_valid,
  input  logic [RES_SLOTS-1:0]                write_end,
  input  logic [RES_SLOTS-1:0][TUPLE_W-1:0]   write_data,
  input  logic                                pop,
  output logic [RES_SLOTS-1:0]                res_valid,
  output logic [RES_SLOTS-1:0]                res_end,
  output logic [RES_SLOTS-1:0][TUPLE_W-1:0]   res_data,
  output logic [AVAIL_W-1:0]                  res_avail,
  output logic                                out_room,
  output logic                                busy
);

  // every advance the merger makes before it sees the room drop can still write two entries
  localparam int ROOM_THRESHOLD = DEPTH - RES_SLOTS * IN_FLIGHT;
  localparam int ROWS = DEPTH / 2;
  localparam int POINTER_W = 5;
  localparam int ROW_W = 4;
  localparam int COUNT_W = 6;
  localparam int ITEM_W = TUPLE_W + 1;

  logic [ROWS-1:0][ITEM_W-1:0]   even_store;
  logic [ROWS-1:0][ITEM_W-1:0]   odd_store;
  logic [POINTER_W-1:0]          write_pointer;
  logic [POINTER_W-1:0]          read_pointer;
  logic [COUNT_W-1:0]            count;
  logic [1:0]                    write_total;
  logic [1:0]                    take_total;
  logic [COUNT_W-1:0]            count_next;
  logic [ROW_W-1:0]              even_write_row;
  logic [ROW_W-1:0]              odd_write_row;
  logic                          even_write;
  logic                          odd_write;
  logic [ITEM_W-1:0]             even_write_item;
  logic [ITEM_W-1:0]             odd_write_item;
  logic [ROW_W-1:0]              even_read_row;
  logic [ROW_W-1:0]              odd_read_row;
  logic [ITEM_W-1:0]             even_read_item;
  logic [ITEM_W-1:0]             odd_read_item;
  logic [RES_SLOTS-1:0][ITEM_W-1:0] head_item;
  logic [RES_SLOTS-1:0]          take;

  function automatic logic [POINTER_W-1:0] pointer_add(logic [POINTER_W-1:0] pointer, logic [1:0] step);
    logic [POINTER_W:0] sum;
    sum = {1'b0, pointer} + (POINTER_W+1)'(step);
    return (sum >= (POINTER_W+1)'(DEPTH)) ? POINTER_W'(sum - (POINTER_W+1)'(DEPTH)) : POINTER_W'(sum);
  endfunction

  function automatic logic [ROW_W-1:0] even_row(logic [POINTER_W-1:0] pointer);
    logic [POINTER_W-1:0] row;
    row = (pointer + POINTER_W'(1)) >> 1;
    return (row == POINTER_W'(ROWS)) ? '0 : ROW_W'(row);
  endfunction

  // entry n sits in row n / 2 of the even or odd store, so a pair of neighbours is one row of each
  assign even_write_row = even_row(write_pointer);
  assign odd_write_row = ROW_W'(write_pointer >> 1);
  assign even_read_row = even_row(read_pointer);
  assign odd_read_row = ROW_W'(read_pointer >> 1);

  // write side
  assign write_total = 2'(write_valid[0]) + 2'(write_valid[1]);
  assign even_write = write_pointer[0] ? write_valid[1] : write_valid[0];
  assign odd_write = write_pointer[0] ? write_valid[0] : write_valid[1];
  assign even_write_item = write_pointer[0] ? {write_end[1], write_data[1]} : {write_end[0], write_data[0]};
  assign odd_write_item = write_pointer[0] ? {write_end[0], write_data[0]} : {write_end[1], write_data[1]};

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (even_write && even_write_row == ROW_W'(row)) begin
        even_store[row] <= even_write_item;
      end
      if (odd_write && odd_write_row == ROW_W'(row)) begin
        odd_store[row] <= odd_write_item;
      end
    end
  end

  // pop: up to two entries, ending after a job-end marker
  always_comb begin
    even_read_item = '0;
    odd_read_item = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (even_read_row == ROW_W'(row)) begin
        even_read_item = even_store[row];
      end
      if (odd_read_row == ROW_W'(row)) begin
        odd_read_item = odd_store[row];
      end
    end
  end

  assign head_item[0] = read_pointer[0] ? odd_read_item : even_read_item;
  assign head_item[1] = read_pointer[0] ? even_read_item : odd_read_item;
  assign take[0] = pop & (count != '0);
  assign take[1] = take[0] & (count > COUNT_W'(1)) & !head_item[0][TUPLE_W];
  assign take_total = 2'(take[0]) + 2'(take[1]);
  assign count_next = count + COUNT_W'(write_total) - COUNT_W'(take_total);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= pointer_add(write_pointer, write_total);
      read_pointer <= pointer_add(read_pointer, take_total);
      count <= count_next;
    end
  end

  // pull port and room registers
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= '0;
      res_end <= '0;
      res_avail <= '0;
      out_room <= 1'b0;
    end else begin
      res_valid <= take;
      for (int s = 0; s < RES_SLOTS; s++) begin
        res_end[s] <= take[s] & head_item[s][TUPLE_W];
      end
      res_avail <= (count_next > COUNT_W'((1 << AVAIL_W) - 1)) ? '1 : AVAIL_W'(count_next);
      out_room <= count_next <= COUNT_W'(ROOM_THRESHOLD);
    end
  end

  // data outside a pop is zero at the port
  always_ff @(posedge clk) begin
    for (int s = 0; s < RES_SLOTS; s++) begin
      res_data[s] <= take[s] ? head_item[s][TUPLE_W-1:0] : '0;
    end
  end

  assign busy = (count != '0) | (res_valid != '0);

  logic checks_armed;

  kaval_check_arm u_check_arm (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  property no_overflow;
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) count_next <= COUNT_W'(DEPTH);
  endproperty

  property packed_writes;
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) write_valid[1] |-> write_valid[0];
  endproperty

  property even_depth;
    @(posedge clk) (DEPTH % 2 == 0) && (DEPTH < (1 << POINTER_W)) && (ROOM_THRESHOLD > 0);
  endproperty

  assert property (no_overflow);
  assert property (packed_writes);
  assert property (even_depth);

endmodule
