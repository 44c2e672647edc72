// Tile of a row, with its input port, a row buffer for each row input, the
// subswitch and the output port.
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

  logic                               reset_n_q;
  logic [TILES*WEIGHT_W-1:0]          sub_weight_q;
  logic [OFFSETS*WEIGHT_W-1:0]        out_weight_q;
  logic [TILES-1:0][1:0][OFFSETS-1:0] head_route;
  logic [TILES-1:0][1:0]              head_first;
  logic [TILES-1:0][1:0][OFFSETS-1:0] waiting_route;
  logic [TILES-1:0][1:0]              allowed;
  logic [TILES-1:0][OFFSETS-1:0]      offer_route;
  logic [TILES-1:0][FLIT_W-2:0]       offer_flit;
  logic [TILES-1:0]                   grant;
  logic [OFFSETS-1:0][FLIT_W-1:0]     column_tx_flit;
  logic [OFFSETS-1:0][1:0]            column_tx_credit;
  logic [OFFSETS-1:0][FLIT_W-1:0]     column_rx_flit;
  logic [OFFSETS-1:0][1:0]            column_rx_credit;

  // Second reset stage and weights. The limits are registered where they
  // are compared, in the credit flags of the input port and the subswitch.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    sub_weight_q <= cfg_sub_weight;
    out_weight_q <= cfg_out_weight;
  end

  xbar_input_port u_input_port (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .scan_en       (scan_en),
    .row_id        (row_id),
    .row_limit     (cfg_row_limit),
    .link_flit     (link_rx_flit),
    .link_credit   (link_rx_credit),
    .rowbus        (rowbus_tx),
    .rowbus_credit (rbcredit_rx)
  );

  for (genvar row = 0; row < TILES; row++) begin : g_row_buffer
    xbar_row_buffer u_row_buffer (
      .clk           (clk),
      .reset_n       (reset_n_q),
      .scan_en       (scan_en),
      .bus           (rowbus_rx[row*BUS_RX_W +: BUS_RX_W]),
      .head_route    (head_route[row]),
      .head_first    (head_first[row]),
      .waiting_route (waiting_route[row]),
      .allowed       (allowed[row]),
      .offer_route   (offer_route[row]),
      .offer_flit    (offer_flit[row]),
      .grant         (grant[row]),
      .credit        (rbcredit_tx[2*row +: 2])
    );
  end

  xbar_subswitch u_subswitch (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .col_limit     (cfg_col_limit),
    .sub_weight    (sub_weight_q),
    .head_route    (head_route),
    .head_first    (head_first),
    .waiting_route (waiting_route),
    .allowed       (allowed),
    .offer_route   (offer_route),
    .offer_flit    (offer_flit),
    .grant         (grant),
    .column_flit   (column_tx_flit),
    .column_credit (column_tx_credit)
  );

  // column channels, offset 0 within the tile
  assign column_tx_credit[0] = column_rx_credit[0];
  assign column_rx_flit[0] = column_tx_flit[0];
  for (genvar offset = 1; offset < OFFSETS; offset++) begin : g_channel
    assign chan_tx_flit[(offset-1)*FLIT_W +: FLIT_W] = column_tx_flit[offset];
    assign column_tx_credit[offset] = chan_tx_credit[2*(offset-1) +: 2];
    assign column_rx_flit[offset] = chan_rx_flit[(offset-1)*FLIT_W +: FLIT_W];
    assign chan_rx_credit[2*(offset-1) +: 2] = column_rx_credit[offset];
  end

  xbar_output_port u_output_port (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .scan_en       (scan_en),
    .out_weight    (out_weight_q),
    .column_flit   (column_rx_flit),
    .column_credit (column_rx_credit),
    .link_flit     (link_tx_flit),
    .link_credit   (link_tx_credit)
  );

  // chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
