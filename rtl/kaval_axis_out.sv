module kaval_axis_out
  import kaval_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  output logic                      read_ready,
  input  logic                      row_pending,
  input  logic                      row_valid,
  input  logic [AXIS_W-1:0]         row_data,
  input  logic [1:0]                row_pipe,
  input  logic                      row_second,
  input  logic                      row_end,

  output logic [AXIS_W-1:0]         res_tdata,
  output logic                      res_tvalid,
  input  logic                      res_tready,
  output logic [AXIS_W/8-1:0]       res_tkeep,
  output logic                      res_tlast,
  output logic [RES_SLOTS*4-1:0]    res_tuser
);

  localparam int SKID_DEPTH = 3;
  localparam int META_W = 4;
  localparam int SLOT_BYTES = TUPLE_W / 8;

  logic [SKID_DEPTH-1:0][AXIS_W-1:0] skid_data;
  logic [SKID_DEPTH-1:0][META_W-1:0] skid_meta;
  logic [1:0]                        skid_write_pointer;
  logic [1:0]                        skid_read_pointer;
  logic [1:0]                        skid_count;
  logic                              skid_push;
  logic                              skid_pop;
  logic                              load;
  logic                              next_valid;
  logic [AXIS_W-1:0]                 next_data;
  logic [1:0]                        next_pipe;
  logic                              next_second;
  logic                              next_end;

  // rows read but not yet sent, against the output register and the skid entries
  assign read_ready = 3'(res_tvalid) + 3'(skid_count) + 3'(row_pending) + 3'(row_valid) < 3'(SKID_DEPTH + 1);

  // output register takes the oldest row
  assign load = !res_tvalid || res_tready;
  assign skid_pop = load && skid_count != 2'd0;
  assign skid_push = row_valid && !(load && skid_count == 2'd0);
  assign next_valid = skid_count != 2'd0 || row_valid;

  always_comb begin
    if (skid_count != 2'd0) begin
      next_data = skid_data[skid_read_pointer];
      {next_pipe, next_second, next_end} = skid_meta[skid_read_pointer];
    end else begin
      next_data = row_data;
      {next_pipe, next_second, next_end} = {row_pipe, row_second, row_end};
    end
  end

  // skid entries
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_pointer <= 2'd0;
      skid_read_pointer <= 2'd0;
      skid_count <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_write_pointer <= skid_write_pointer == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_write_pointer + 2'd1;
      end
      if (skid_pop) begin
        skid_read_pointer <= skid_read_pointer == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_read_pointer + 2'd1;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_write_pointer] <= row_data;
      skid_meta[skid_write_pointer] <= {row_pipe, row_second, row_end};
    end
  end

  // output register; slot 0 always holds an entry, the end flag marks the last one, controls are 0 while not valid
  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
      res_tkeep <= '0;
      res_tlast <= 1'b0;
      res_tuser <= '0;
    end else if (load) begin
      res_tvalid <= next_valid;
      res_tkeep[SLOT_BYTES-1:0] <= {SLOT_BYTES{next_valid && (next_second || !next_end)}};
      res_tkeep[2*SLOT_BYTES-1:SLOT_BYTES] <= {SLOT_BYTES{next_valid && next_second && !next_end}};
      res_tlast <= next_valid && next_end;
      res_tuser[3:0] <= next_valid ? {1'b0, next_end && !next_second, next_pipe} : 4'd0;
      res_tuser[7:4] <= next_valid && next_second ? {1'b0, next_end, next_pipe} : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_tdata <= next_data;
    end
  end

  logic checks_armed;

  kaval_check_arm u_check_arm (
    .clk(clk),
    .rst(rst),
    .armed(checks_armed)
  );

  skid_bound: assert property (@(posedge clk) disable iff (rst || !checks_armed) skid_count <= 2'(SKID_DEPTH));
  no_push_when_full: assert property (@(posedge clk) disable iff (rst || !checks_armed) skid_push |-> (skid_count < 2'(SKID_DEPTH) || skid_pop));

endmodule
