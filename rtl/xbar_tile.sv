module xbar_tile
  import xbar_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [2:0]                        row_id,

  // configuration
  input  logic [2*ROW_LIMIT_W-1:0]          cfg_row_limit,
  input  logic [2*COL_LIMIT_W-1:0]          cfg_col_limit,
  input  logic [TILES*WEIGHT_W-1:0]         cfg_sub_weight,
  input  logic [OFFSETS*WEIGHT_W-1:0]       cfg_out_weight,

  // links
  input  logic [FLIT_W-1:0]                 link_rx_flit,
  output logic [1:0]                        link_rx_credit,
  output logic [FLIT_W-1:0]                 link_tx_flit,
  input  logic [1:0]                        link_tx_credit,

  // row bus and row-buffer credits
  output logic [BUS_W-1:0]                  rowbus_tx,
  input  logic [TILES*BUS_RX_W-1:0]         rowbus_rx,
  output logic [2*TILES-1:0]                rbcredit_tx,
  input  logic [2*TILES-1:0]                rbcredit_rx,

  // column channels, offset d = 1..7 at slice d-1
  output logic [(OFFSETS-1)*FLIT_W-1:0]     chan_tx_flit,
  input  logic [(OFFSETS-1)*2-1:0]          chan_tx_credit,
  input  logic [(OFFSETS-1)*FLIT_W-1:0]     chan_rx_flit,
  output logic [(OFFSETS-1)*2-1:0]          chan_rx_credit,

  // scan
  input  logic                              scan_en,
  input  logic [TILE_CHAINS-1:0]            scan_in,
  output logic [TILE_CHAINS-1:0]            scan_out
);

endmodule
