module kaval_input_stage
  import kaval_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic [PIPES-1:0]             port_valid,
  input  logic [PIPES-1:0]             port_last,
  input  logic [PIPES*CNT_W-1:0]       port_cnt,
  input  logic [STREAM_W-1:0]          port_data,
  output logic [PIPES-1:0]             port_credit,
  output logic [PIPES-1:0]             port_ready,

  output logic [PIPES-1:0]             pipe_valid,
  output logic [PIPES-1:0]             pipe_last,
  output logic [PIPES-1:0][CNT_W-1:0]  pipe_cnt,
  output logic [PIPES-1:0][LANE_W-1:0] pipe_data,
  input  logic [PIPES-1:0]             pipe_credit
);

  logic [PIPES-1:0]  port_valid_q;
  logic [PIPES-1:0]  port_last_q;
  logic [PIPES*CNT_W-1:0] port_cnt_q;
  logic [STREAM_W-1:0] port_data_q;
  logic [PIPES-1:0]  credit_q;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= '0;
    end else begin
      port_valid_q <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_last_q <= port_last;
    port_cnt_q <= port_cnt;
    port_data_q <= port_data;
  end

  // stage towards the pipes
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= port_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pipe_last <= port_last_q;
    pipe_cnt <= port_cnt_q;
    pipe_data <= port_data_q;
  end

  // credit return and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
      port_credit <= '0;
      port_ready <= '0;
    end else begin
      credit_q <= pipe_credit;
      port_credit <= credit_q;
      port_ready <= '1;
    end
  end

endmodule
