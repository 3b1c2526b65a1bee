module kaval_ring_node
  import kaval_pkg::*;
(
  input  logic                        ring_clk,
  input  logic                        ring_rst,

  input  logic                        ring_in_valid,
  input  logic [RING_W-1:0]           ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_W-1:0]           ring_out_data,
  input  logic [3:0]                  ring_node_id,

  output logic [PIPES-1:0]            control,
  output logic                        snapshot_request,
  input  logic                        snapshot_acknowledge,
  input  logic                        core_reset,

  input  logic [PIPES-1:0][5:0][31:0] snapshot_counters,
  input  logic [PIPES-1:0][ERR_W-1:0] snapshot_errors,
  input  logic [9:0]                  snapshot_high_water,
  input  logic [31:0]                 snapshot_cycles
);

  localparam logic [31:0] IDENTIFICATION = 32'h4B53_4A01;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h02;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h03;
  localparam logic [7:0] ADDRESS_RESULT_HWM = 8'h04;
  localparam logic [7:0] ADDRESS_CYCLES = 8'h05;
  localparam logic [1:0] TYPE_READ_RESPONSE = 2'd2;
  localparam logic [1:0] TYPE_WRITE_RESPONSE = 2'd3;
  localparam int COUNTERS_PER_PIPE = 6;

  logic              in_valid_q;
  logic [RING_W-1:0] in_data_q;
  logic [3:0]        node_id_q;

  logic [3:0]        flit_node;
  logic [1:0]        flit_type;
  logic [7:0]        flit_tag;
  logic [15:0]       flit_address;
  logic [31:0]       flit_data;
  logic [7:0]        register_address;
  logic              served;
  logic              is_write;

  logic              counter_hit;
  logic [1:0]        counter_pipe;
  logic [2:0]        counter_index;
  logic              snapshot_hit;
  logic [31:0]       snapshot_word;
  logic              mapped;
  logic              writable;
  logic [31:0]       read_value;
  logic              error;
  logic [31:0]       response_data;
  logic [RING_W-1:0] response;

  logic              snapshot_pending;
  logic              snapshot_valid;
  logic              acknowledge_sync;
  logic              core_in_reset;

  // port registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
    node_id_q <= ring_node_id;
  end

  // flit fields
  assign flit_node = in_data_q[63:60];
  assign flit_type = in_data_q[59:58];
  assign flit_tag = in_data_q[55:48];
  assign flit_address = in_data_q[47:32];
  assign flit_data = in_data_q[31:0];
  assign register_address = flit_address[7:0];
  assign served = in_valid_q && flit_node == node_id_q && !flit_type[1];
  assign is_write = flit_type[0];

  // register decode
  assign counter_hit = register_address[7:6] == 2'd0
    && register_address[5:3] >= 3'd1
    && register_address[5:3] <= 3'(PIPES)
    && register_address[2:0] < 3'(COUNTERS_PER_PIPE);
  assign counter_pipe = 2'(register_address[5:3] - 3'd1);
  assign counter_index = register_address[2:0];

  // snapshot words read zero until the ring's own request has been acknowledged
  always_comb begin
    snapshot_hit = 1'b1;
    snapshot_word = '0;
    if (register_address == ADDRESS_ERRORS) begin
      snapshot_word = 32'(snapshot_errors);
    end else if (register_address == ADDRESS_RESULT_HWM) begin
      snapshot_word = 32'(snapshot_high_water);
    end else if (register_address == ADDRESS_CYCLES) begin
      snapshot_word = snapshot_cycles;
    end else if (counter_hit) begin
      for (int k = 0; k < COUNTERS_PER_PIPE; k++) begin
        if (counter_index == 3'(k)) begin
          snapshot_word = snapshot_counters[counter_pipe][k];
        end
      end
    end else begin
      snapshot_hit = 1'b0;
    end
  end

  always_comb begin
    mapped = flit_address[15:8] == 8'd0;
    writable = 1'b0;
    read_value = '0;
    if (register_address == ADDRESS_ID) begin
      read_value = IDENTIFICATION;
    end else if (register_address == ADDRESS_CONTROL) begin
      writable = 1'b1;
      read_value = 32'(control);
    end else if (register_address == ADDRESS_SNAPSHOT) begin
      writable = 1'b1;
      read_value = {29'd0, core_in_reset, snapshot_valid, snapshot_pending};
    end else if (snapshot_hit) begin
      read_value = snapshot_valid ? snapshot_word : 32'd0;
    end else begin
      mapped = 1'b0;
    end
  end

  assign error = !mapped || (is_write && !writable);
  assign response_data = (is_write || error) ? 32'd0 : read_value;
  assign response = {node_id_q, is_write ? TYPE_WRITE_RESPONSE : TYPE_READ_RESPONSE, error, 1'b0, flit_tag, flit_address, response_data};

  // forward or answer, one cycle after arrival
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (served) begin
      ring_out_data <= response;
    end else begin
      ring_out_data <= in_data_q;
    end
  end

  // control register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control <= '0;
    end else if (served && is_write && !error && register_address == ADDRESS_CONTROL) begin
      control <= flit_data[PIPES-1:0];
    end
  end

  // snapshot handshake; a new request waits for the previous acknowledge to fall
  kaval_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(snapshot_acknowledge),
    .q(acknowledge_sync)
  );

  kaval_sync u_core_reset_sync (
    .clk(ring_clk),
    .d(core_reset),
    .q(core_in_reset)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_pending <= 1'b0;
      snapshot_request <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (served && is_write && !error && register_address == ADDRESS_SNAPSHOT && flit_data[0] && !snapshot_pending) begin
        snapshot_pending <= 1'b1;
        snapshot_valid <= 1'b0;
      end
      if (snapshot_pending && !snapshot_request && !acknowledge_sync) begin
        snapshot_request <= 1'b1;
      end
      if (snapshot_request && acknowledge_sync) begin
        snapshot_request <= 1'b0;
        snapshot_pending <= 1'b0;
        snapshot_valid <= 1'b1;
      end
    end
  end

endmodule
