package xbar_pkg;

  // flit fields
  localparam int FLIT_W = 28;
  localparam int DATA_W = 24;
  localparam int BIT_VALID = 27;
  localparam int BIT_HEAD = 26;
  localparam int BIT_TAIL = 25;
  localparam int BIT_VC = 24;

  // row geometry
  localparam int TILES = 8;
  localparam int ROWS = 8;
  localparam int OFFSETS = 8;

  // buffer depths
  localparam int QUEUE_DEPTH = 16;
  localparam int ROW_DEPTH = 6;
  localparam int COL_DEPTH = 10;
  localparam int LINK_CREDITS = 16;

  // row bus: {valid[7:0], head, tail, vc, offset[2:0], data[23:0]}
  localparam int BUS_W = 38;
  // one bus as a tile sees it: {valid, head, tail, vc, offset[2:0], data[23:0]}
  localparam int BUS_RX_W = 31;

  // configuration fields
  localparam int WEIGHT_W = 4;
  localparam int ROW_LIMIT_W = 3;
  localparam int COL_LIMIT_W = 4;

  // scan chains
  localparam int TILE_CHAINS = 17;
  localparam int TOP_CHAINS = 16;
  localparam int CHAINS = TOP_CHAINS + TILES * TILE_CHAINS;

  // reset latency from the rst_n pin to every clk-domain flop
  localparam int RESET_LATENCY = 2;

endpackage
