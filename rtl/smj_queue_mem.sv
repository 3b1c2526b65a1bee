module smj_queue_mem
  import kaval_pkg::*;
(
  input  logic                   clk,
  input  logic                   wen,
  input  logic [BANK_ADDR_W-1:0] waddr,
  input  logic [ENTRY_W-1:0]     wdata,
  input  logic                   ren,
  input  logic [BANK_ADDR_W-1:0] raddr,
  output logic [ENTRY_W-1:0]     rdata
);

  localparam int CELL_BITS = 46;
  localparam int CELL_ADDR_W = BANK_ADDR_W - 1;
  localparam int WORD_BITS = 2 * CELL_BITS;

  logic [WORD_BITS-1:0]   write_word;
  logic [WORD_BITS-1:0]   write_mask;
  logic [1:0]             cell_wen;
  logic [1:0]             cell_ren;
  logic [1:0][WORD_BITS-1:0] cell_rdata;
  logic                   read_upper;

  // word layout
  assign write_word = {{(WORD_BITS - ENTRY_W){1'b0}}, wdata};
  assign write_mask = {{(WORD_BITS - ENTRY_W){1'b0}}, {ENTRY_W{1'b1}}};

  // depth select
  assign cell_wen[0] = wen & ~waddr[BANK_ADDR_W-1];
  assign cell_wen[1] = wen & waddr[BANK_ADDR_W-1];
  assign cell_ren[0] = ren & ~raddr[BANK_ADDR_W-1];
  assign cell_ren[1] = ren & raddr[BANK_ADDR_W-1];

  // two deep by two wide
  for (genvar depth = 0; depth < 2; depth++) begin : g_depth
    for (genvar width = 0; width < 2; width++) begin : g_width
      fakeregfile_32x46 u_regfile (
        .rdata_out (cell_rdata[depth][width*CELL_BITS +: CELL_BITS]),
        .raddr_in  (raddr[CELL_ADDR_W-1:0]),
        .ren_in    (cell_ren[depth]),
        .wdata_in  (write_word[width*CELL_BITS +: CELL_BITS]),
        .waddr_in  (waddr[CELL_ADDR_W-1:0]),
        .wen_in    (cell_wen[depth]),
        .wmask_in  (write_mask[width*CELL_BITS +: CELL_BITS]),
        .rclk      (clk),
        .wclk      (clk)
      );
    end
  end

  // depth mux and read register
  always_ff @(posedge clk) begin
    if (ren) begin
      read_upper <= raddr[BANK_ADDR_W-1];
    end
    rdata <= read_upper ? cell_rdata[1][ENTRY_W-1:0] : cell_rdata[0][ENTRY_W-1:0];
  end

endmodule
