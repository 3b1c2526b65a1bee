package kaval_pkg;

  // merge width and queue banking
  localparam int P = 4;
  localparam int BANKS = P;
  localparam int BANK_DEPTH = 64;
  localparam int BANK_ADDR_W = 6;

  // keys, row indices and queue entries
  localparam int LANE_KEYS = 4;
  localparam int KEY_W = 32;
  localparam int IDX_W = 24;
  localparam int CNT_W = 3;
  localparam int LANE_W = LANE_KEYS * KEY_W;
  localparam int ENTRY_W = KEY_W + 2 * IDX_W;
  localparam int COL_CNT_W = IDX_W + 1;

  // result tuples and the output port
  localparam int TUPLE_W = KEY_W + 4 * IDX_W;
  localparam int RES_SLOTS = 2;
  localparam int AVAIL_W = 5;

  // top level
  localparam int PIPES = 4;
  localparam int STREAM_W = PIPES * LANE_W;
  localparam int AXIS_W = RES_SLOTS * TUPLE_W;
  localparam int RING_W = 64;

  // scan chains
  localparam int PIPE_SCAN_CHAINS = 12;
  localparam int TOP_CLK_SCAN_CHAINS = 8;
  localparam int TOP_RING_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = PIPES * PIPE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_RING_SCAN_CHAINS;

  // pipe status event bits
  localparam int ERR_W = 6;

endpackage
