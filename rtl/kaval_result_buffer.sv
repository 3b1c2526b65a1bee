module kaval_result_buffer
  import kaval_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    write_valid,
  input  logic [AXIS_W-1:0]       write_data,
  input  logic [1:0]              write_pipe,
  input  logic                    write_second,
  input  logic                    write_end,

  input  logic                    read_ready,

  output logic                    row_pending,
  output logic                    row_valid,
  output logic [AXIS_W-1:0]       row_data,
  output logic [1:0]              row_pipe,
  output logic                    row_second,
  output logic                    row_end,

  output logic [9:0]              high_water
);

  localparam int ROWS = 512;
  localparam int INDEX_W = $clog2(ROWS);
  localparam int POINTER_W = INDEX_W + 1;
  localparam int ADDRESS_W = INDEX_W - 1;
  localparam int PAIRS = 2;
  localparam int META_W = 4;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] occupancy;
  logic                 read;
  logic                 write_pair;
  logic                 read_pair;
  logic                 stage_write;

  logic                 staged_valid;
  logic                 staged_pair;
  logic [ADDRESS_W-1:0] staged_address;
  logic [AXIS_W-1:0]    staged_data;

  logic [PAIRS-1:0]     read_here;
  logic [PAIRS-1:0]     staged_here;
  logic [PAIRS-1:0]     direct_here;
  logic [PAIRS-1:0]     ram_enable;
  logic [PAIRS-1:0]     ram_write;
  logic [PAIRS-1:0][ADDRESS_W-1:0] ram_address;
  logic [PAIRS-1:0][AXIS_W-1:0]    ram_write_data;
  logic [PAIRS-1:0]                memory_enable;
  logic [PAIRS-1:0]                memory_write;
  logic [PAIRS-1:0][ADDRESS_W-1:0] memory_address;
  logic [PAIRS-1:0][AXIS_W-1:0]    memory_write_data;
  logic [PAIRS-1:0][AXIS_W-1:0]    ram_read_data;

  logic [POINTER_W-1:0] occupancy_up;
  logic [POINTER_W-1:0] occupancy_down;

  logic [ROWS-1:0][META_W-1:0] meta;
  logic                 meta_write;
  logic [INDEX_W-1:0]   meta_index;
  logic [META_W-1:0]    meta_value;
  logic [INDEX_W-1:0]   pending_index;
  logic                 pending_pair;
  logic                 row_pair;

  // pointers and occupancy
  assign read = read_ready && occupancy != '0;
  assign write_pair = write_pointer[0];
  assign read_pair = read_pointer[0];

  assign occupancy_up = occupancy + POINTER_W'(1);
  assign occupancy_down = occupancy - POINTER_W'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (read) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      if (write_valid && !read) begin
        occupancy <= occupancy_up;
      end else if (read && !write_valid) begin
        occupancy <= occupancy_down;
      end
    end
  end

  // pair access: the read wins, a blocked write waits one cycle in the staging register; the next read is
  // on the other pair, so a staged write never meets a read
  always_comb begin
    for (int q = 0; q < PAIRS; q++) begin
      read_here[q] = read && read_pair == 1'(q);
      staged_here[q] = staged_valid && staged_pair == 1'(q);
      direct_here[q] = write_valid && write_pair == 1'(q) && !read_here[q];
      ram_enable[q] = read_here[q] | staged_here[q] | direct_here[q];
      ram_write[q] = staged_here[q] | direct_here[q];
      if (read_here[q]) begin
        ram_address[q] = read_pointer[INDEX_W-1:1];
      end else if (staged_here[q]) begin
        ram_address[q] = staged_address;
      end else begin
        ram_address[q] = write_pointer[INDEX_W-1:1];
      end
      if (staged_here[q]) begin
        ram_write_data[q] = staged_data;
      end else begin
        ram_write_data[q] = write_data;
      end
    end
  end

  assign stage_write = write_valid && read && write_pair == read_pair;

  // staging register
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= stage_write;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      staged_pair <= write_pair;
      staged_address <= write_pointer[INDEX_W-1:1];
      staged_data <= write_data;
    end
  end

  // registers at the memory inputs: every access reaches its memory one cycle after it is decided
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= '0;
      memory_write <= '0;
    end else begin
      memory_enable <= ram_enable;
      memory_write <= ram_write;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= ram_address;
    memory_write_data <= ram_write_data;
  end

  // memories: pair 0 holds even rows, pair 1 odd rows
  for (genvar q = 0; q < PAIRS; q++) begin : g_pair
    for (genvar s = 0; s < RES_SLOTS; s++) begin : g_slot
      kaval_result_ram u_ram (
        .clk(clk),
        .enable(memory_enable[q]),
        .write(memory_write[q]),
        .address(memory_address[q]),
        .write_data(memory_write_data[q][s*TUPLE_W +: TUPLE_W]),
        .read_data(ram_read_data[q][s*TUPLE_W +: TUPLE_W])
      );
    end
  end

  // row metadata, written a cycle after the row and read a cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      meta_write <= 1'b0;
    end else begin
      meta_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    meta_index <= write_pointer[INDEX_W-1:0];
    meta_value <= {write_pipe, write_second, write_end};
  end

  always_ff @(posedge clk) begin
    if (meta_write) begin
      meta[meta_index] <= meta_value;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= read_pointer[INDEX_W-1:0];
    pending_pair <= read_pair;
    {row_pipe, row_second, row_end} <= meta[pending_index];
    row_pair <= pending_pair;
  end

  // read data, two cycles after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      row_pending <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      row_pending <= read;
      row_valid <= row_pending;
    end
  end

  assign row_data = ram_read_data[row_pair];

  // high-water mark
  always_ff @(posedge clk) begin
    if (rst) begin
      high_water <= '0;
    end else if (occupancy > high_water) begin
      high_water <= occupancy;
    end
  end

  logic checks_armed;

  kaval_check_arm u_check_arm (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  no_overflow: assert property (@(posedge clk) disable iff (rst || !checks_armed) write_valid |-> occupancy < POINTER_W'(ROWS));
  staging_drains: assert property (@(posedge clk) disable iff (rst || !checks_armed) staged_valid |-> !read_here[staged_pair]);
  read_not_staged: assert property (@(posedge clk) disable iff (rst || !checks_armed) (read && staged_valid) |-> read_pointer[INDEX_W-1:0] != {staged_address, staged_pair});
  one_write_per_pair: assert property (@(posedge clk) disable iff (rst || !checks_armed) (staged_here & direct_here) == '0);

endmodule
