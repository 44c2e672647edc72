module xbar_row
  import xbar_pkg::*;
(
  // core clock, reset and strap
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            row_id,

  // APB4 slave
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [2:0]            apb_pprot,
  input  logic [3:0]            apb_pstrb,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  scan_clk0,
  input  logic                  scan_clk1,
  input  logic                  scan_clk2,
  input  logic                  scan_clk3,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out,

  // links
  input  logic [FLIT_W-1:0]     link_rx0_flit,
  output logic [1:0]            link_rx0_credit,
  output logic [FLIT_W-1:0]     link_tx0_flit,
  input  logic [1:0]            link_tx0_credit,
  input  logic [FLIT_W-1:0]     link_rx1_flit,
  output logic [1:0]            link_rx1_credit,
  output logic [FLIT_W-1:0]     link_tx1_flit,
  input  logic [1:0]            link_tx1_credit,
  input  logic [FLIT_W-1:0]     link_rx2_flit,
  output logic [1:0]            link_rx2_credit,
  output logic [FLIT_W-1:0]     link_tx2_flit,
  input  logic [1:0]            link_tx2_credit,
  input  logic [FLIT_W-1:0]     link_rx3_flit,
  output logic [1:0]            link_rx3_credit,
  output logic [FLIT_W-1:0]     link_tx3_flit,
  input  logic [1:0]            link_tx3_credit,
  input  logic [FLIT_W-1:0]     link_rx4_flit,
  output logic [1:0]            link_rx4_credit,
  output logic [FLIT_W-1:0]     link_tx4_flit,
  input  logic [1:0]            link_tx4_credit,
  input  logic [FLIT_W-1:0]     link_rx5_flit,
  output logic [1:0]            link_rx5_credit,
  output logic [FLIT_W-1:0]     link_tx5_flit,
  input  logic [1:0]            link_tx5_credit,
  input  logic [FLIT_W-1:0]     link_rx6_flit,
  output logic [1:0]            link_rx6_credit,
  output logic [FLIT_W-1:0]     link_tx6_flit,
  input  logic [1:0]            link_tx6_credit,
  input  logic [FLIT_W-1:0]     link_rx7_flit,
  output logic [1:0]            link_rx7_credit,
  output logic [FLIT_W-1:0]     link_tx7_flit,
  input  logic [1:0]            link_tx7_credit,

  // column channels by tile and row offset
  output logic [FLIT_W-1:0]     chan_tx0_1_flit,
  input  logic [1:0]            chan_tx0_1_credit,
  input  logic [FLIT_W-1:0]     chan_rx0_1_flit,
  output logic [1:0]            chan_rx0_1_credit,
  output logic [FLIT_W-1:0]     chan_tx0_2_flit,
  input  logic [1:0]            chan_tx0_2_credit,
  input  logic [FLIT_W-1:0]     chan_rx0_2_flit,
  output logic [1:0]            chan_rx0_2_credit,
  output logic [FLIT_W-1:0]     chan_tx0_3_flit,
  input  logic [1:0]            chan_tx0_3_credit,
  input  logic [FLIT_W-1:0]     chan_rx0_3_flit,
  output logic [1:0]            chan_rx0_3_credit,
  output logic [FLIT_W-1:0]     chan_tx0_4_flit,
  input  logic [1:0]            chan_tx0_4_credit,
  input  logic [FLIT_W-1:0]     chan_rx0_4_flit,
  output logic [1:0]            chan_rx0_4_credit,
  output logic [FLIT_W-1:0]     chan_tx0_5_flit,
  input  logic [1:0]            chan_tx0_5_credit,
  input  logic [FLIT_W-1:0]     chan_rx0_5_flit,
  output logic [1:0]            chan_rx0_5_credit,
  output logic [FLIT_W-1:0]     chan_tx0_6_flit,
  input  logic [1:0]            chan_tx0_6_credit,
  input  logic [FLIT_W-1:0]     chan_rx0_6_flit,
  output logic [1:0]            chan_rx0_6_credit,
  output logic [FLIT_W-1:0]     chan_tx0_7_flit,
  input  logic [1:0]            chan_tx0_7_credit,
  input  logic [FLIT_W-1:0]     chan_rx0_7_flit,
  output logic [1:0]            chan_rx0_7_credit,
  output logic [FLIT_W-1:0]     chan_tx1_1_flit,
  input  logic [1:0]            chan_tx1_1_credit,
  input  logic [FLIT_W-1:0]     chan_rx1_1_flit,
  output logic [1:0]            chan_rx1_1_credit,
  output logic [FLIT_W-1:0]     chan_tx1_2_flit,
  input  logic [1:0]            chan_tx1_2_credit,
  input  logic [FLIT_W-1:0]     chan_rx1_2_flit,
  output logic [1:0]            chan_rx1_2_credit,
  output logic [FLIT_W-1:0]     chan_tx1_3_flit,
  input  logic [1:0]            chan_tx1_3_credit,
  input  logic [FLIT_W-1:0]     chan_rx1_3_flit,
  output logic [1:0]            chan_rx1_3_credit,
  output logic [FLIT_W-1:0]     chan_tx1_4_flit,
  input  logic [1:0]            chan_tx1_4_credit,
  input  logic [FLIT_W-1:0]     chan_rx1_4_flit,
  output logic [1:0]            chan_rx1_4_credit,
  output logic [FLIT_W-1:0]     chan_tx1_5_flit,
  input  logic [1:0]            chan_tx1_5_credit,
  input  logic [FLIT_W-1:0]     chan_rx1_5_flit,
  output logic [1:0]            chan_rx1_5_credit,
  output logic [FLIT_W-1:0]     chan_tx1_6_flit,
  input  logic [1:0]            chan_tx1_6_credit,
  input  logic [FLIT_W-1:0]     chan_rx1_6_flit,
  output logic [1:0]            chan_rx1_6_credit,
  output logic [FLIT_W-1:0]     chan_tx1_7_flit,
  input  logic [1:0]            chan_tx1_7_credit,
  input  logic [FLIT_W-1:0]     chan_rx1_7_flit,
  output logic [1:0]            chan_rx1_7_credit,
  output logic [FLIT_W-1:0]     chan_tx2_1_flit,
  input  logic [1:0]            chan_tx2_1_credit,
  input  logic [FLIT_W-1:0]     chan_rx2_1_flit,
  output logic [1:0]            chan_rx2_1_credit,
  output logic [FLIT_W-1:0]     chan_tx2_2_flit,
  input  logic [1:0]            chan_tx2_2_credit,
  input  logic [FLIT_W-1:0]     chan_rx2_2_flit,
  output logic [1:0]            chan_rx2_2_credit,
  output logic [FLIT_W-1:0]     chan_tx2_3_flit,
  input  logic [1:0]            chan_tx2_3_credit,
  input  logic [FLIT_W-1:0]     chan_rx2_3_flit,
  output logic [1:0]            chan_rx2_3_credit,
  output logic [FLIT_W-1:0]     chan_tx2_4_flit,
  input  logic [1:0]            chan_tx2_4_credit,
  input  logic [FLIT_W-1:0]     chan_rx2_4_flit,
  output logic [1:0]            chan_rx2_4_credit,
  output logic [FLIT_W-1:0]     chan_tx2_5_flit,
  input  logic [1:0]            chan_tx2_5_credit,
  input  logic [FLIT_W-1:0]     chan_rx2_5_flit,
  output logic [1:0]            chan_rx2_5_credit,
  output logic [FLIT_W-1:0]     chan_tx2_6_flit,
  input  logic [1:0]            chan_tx2_6_credit,
  input  logic [FLIT_W-1:0]     chan_rx2_6_flit,
  output logic [1:0]            chan_rx2_6_credit,
  output logic [FLIT_W-1:0]     chan_tx2_7_flit,
  input  logic [1:0]            chan_tx2_7_credit,
  input  logic [FLIT_W-1:0]     chan_rx2_7_flit,
  output logic [1:0]            chan_rx2_7_credit,
  output logic [FLIT_W-1:0]     chan_tx3_1_flit,
  input  logic [1:0]            chan_tx3_1_credit,
  input  logic [FLIT_W-1:0]     chan_rx3_1_flit,
  output logic [1:0]            chan_rx3_1_credit,
  output logic [FLIT_W-1:0]     chan_tx3_2_flit,
  input  logic [1:0]            chan_tx3_2_credit,
  input  logic [FLIT_W-1:0]     chan_rx3_2_flit,
  output logic [1:0]            chan_rx3_2_credit,
  output logic [FLIT_W-1:0]     chan_tx3_3_flit,
  input  logic [1:0]            chan_tx3_3_credit,
  input  logic [FLIT_W-1:0]     chan_rx3_3_flit,
  output logic [1:0]            chan_rx3_3_credit,
  output logic [FLIT_W-1:0]     chan_tx3_4_flit,
  input  logic [1:0]            chan_tx3_4_credit,
  input  logic [FLIT_W-1:0]     chan_rx3_4_flit,
  output logic [1:0]            chan_rx3_4_credit,
  output logic [FLIT_W-1:0]     chan_tx3_5_flit,
  input  logic [1:0]            chan_tx3_5_credit,
  input  logic [FLIT_W-1:0]     chan_rx3_5_flit,
  output logic [1:0]            chan_rx3_5_credit,
  output logic [FLIT_W-1:0]     chan_tx3_6_flit,
  input  logic [1:0]            chan_tx3_6_credit,
  input  logic [FLIT_W-1:0]     chan_rx3_6_flit,
  output logic [1:0]            chan_rx3_6_credit,
  output logic [FLIT_W-1:0]     chan_tx3_7_flit,
  input  logic [1:0]            chan_tx3_7_credit,
  input  logic [FLIT_W-1:0]     chan_rx3_7_flit,
  output logic [1:0]            chan_rx3_7_credit,
  output logic [FLIT_W-1:0]     chan_tx4_1_flit,
  input  logic [1:0]            chan_tx4_1_credit,
  input  logic [FLIT_W-1:0]     chan_rx4_1_flit,
  output logic [1:0]            chan_rx4_1_credit,
  output logic [FLIT_W-1:0]     chan_tx4_2_flit,
  input  logic [1:0]            chan_tx4_2_credit,
  input  logic [FLIT_W-1:0]     chan_rx4_2_flit,
  output logic [1:0]            chan_rx4_2_credit,
  output logic [FLIT_W-1:0]     chan_tx4_3_flit,
  input  logic [1:0]            chan_tx4_3_credit,
  input  logic [FLIT_W-1:0]     chan_rx4_3_flit,
  output logic [1:0]            chan_rx4_3_credit,
  output logic [FLIT_W-1:0]     chan_tx4_4_flit,
  input  logic [1:0]            chan_tx4_4_credit,
  input  logic [FLIT_W-1:0]     chan_rx4_4_flit,
  output logic [1:0]            chan_rx4_4_credit,
  output logic [FLIT_W-1:0]     chan_tx4_5_flit,
  input  logic [1:0]            chan_tx4_5_credit,
  input  logic [FLIT_W-1:0]     chan_rx4_5_flit,
  output logic [1:0]            chan_rx4_5_credit,
  output logic [FLIT_W-1:0]     chan_tx4_6_flit,
  input  logic [1:0]            chan_tx4_6_credit,
  input  logic [FLIT_W-1:0]     chan_rx4_6_flit,
  output logic [1:0]            chan_rx4_6_credit,
  output logic [FLIT_W-1:0]     chan_tx4_7_flit,
  input  logic [1:0]            chan_tx4_7_credit,
  input  logic [FLIT_W-1:0]     chan_rx4_7_flit,
  output logic [1:0]            chan_rx4_7_credit,
  output logic [FLIT_W-1:0]     chan_tx5_1_flit,
  input  logic [1:0]            chan_tx5_1_credit,
  input  logic [FLIT_W-1:0]     chan_rx5_1_flit,
  output logic [1:0]            chan_rx5_1_credit,
  output logic [FLIT_W-1:0]     chan_tx5_2_flit,
  input  logic [1:0]            chan_tx5_2_credit,
  input  logic [FLIT_W-1:0]     chan_rx5_2_flit,
  output logic [1:0]            chan_rx5_2_credit,
  output logic [FLIT_W-1:0]     chan_tx5_3_flit,
  input  logic [1:0]            chan_tx5_3_credit,
  input  logic [FLIT_W-1:0]     chan_rx5_3_flit,
  output logic [1:0]            chan_rx5_3_credit,
  output logic [FLIT_W-1:0]     chan_tx5_4_flit,
  input  logic [1:0]            chan_tx5_4_credit,
  input  logic [FLIT_W-1:0]     chan_rx5_4_flit,
  output logic [1:0]            chan_rx5_4_credit,
  output logic [FLIT_W-1:0]     chan_tx5_5_flit,
  input  logic [1:0]            chan_tx5_5_credit,
  input  logic [FLIT_W-1:0]     chan_rx5_5_flit,
  output logic [1:0]            chan_rx5_5_credit,
  output logic [FLIT_W-1:0]     chan_tx5_6_flit,
  input  logic [1:0]            chan_tx5_6_credit,
  input  logic [FLIT_W-1:0]     chan_rx5_6_flit,
  output logic [1:0]            chan_rx5_6_credit,
  output logic [FLIT_W-1:0]     chan_tx5_7_flit,
  input  logic [1:0]            chan_tx5_7_credit,
  input  logic [FLIT_W-1:0]     chan_rx5_7_flit,
  output logic [1:0]            chan_rx5_7_credit,
  output logic [FLIT_W-1:0]     chan_tx6_1_flit,
  input  logic [1:0]            chan_tx6_1_credit,
  input  logic [FLIT_W-1:0]     chan_rx6_1_flit,
  output logic [1:0]            chan_rx6_1_credit,
  output logic [FLIT_W-1:0]     chan_tx6_2_flit,
  input  logic [1:0]            chan_tx6_2_credit,
  input  logic [FLIT_W-1:0]     chan_rx6_2_flit,
  output logic [1:0]            chan_rx6_2_credit,
  output logic [FLIT_W-1:0]     chan_tx6_3_flit,
  input  logic [1:0]            chan_tx6_3_credit,
  input  logic [FLIT_W-1:0]     chan_rx6_3_flit,
  output logic [1:0]            chan_rx6_3_credit,
  output logic [FLIT_W-1:0]     chan_tx6_4_flit,
  input  logic [1:0]            chan_tx6_4_credit,
  input  logic [FLIT_W-1:0]     chan_rx6_4_flit,
  output logic [1:0]            chan_rx6_4_credit,
  output logic [FLIT_W-1:0]     chan_tx6_5_flit,
  input  logic [1:0]            chan_tx6_5_credit,
  input  logic [FLIT_W-1:0]     chan_rx6_5_flit,
  output logic [1:0]            chan_rx6_5_credit,
  output logic [FLIT_W-1:0]     chan_tx6_6_flit,
  input  logic [1:0]            chan_tx6_6_credit,
  input  logic [FLIT_W-1:0]     chan_rx6_6_flit,
  output logic [1:0]            chan_rx6_6_credit,
  output logic [FLIT_W-1:0]     chan_tx6_7_flit,
  input  logic [1:0]            chan_tx6_7_credit,
  input  logic [FLIT_W-1:0]     chan_rx6_7_flit,
  output logic [1:0]            chan_rx6_7_credit,
  output logic [FLIT_W-1:0]     chan_tx7_1_flit,
  input  logic [1:0]            chan_tx7_1_credit,
  input  logic [FLIT_W-1:0]     chan_rx7_1_flit,
  output logic [1:0]            chan_rx7_1_credit,
  output logic [FLIT_W-1:0]     chan_tx7_2_flit,
  input  logic [1:0]            chan_tx7_2_credit,
  input  logic [FLIT_W-1:0]     chan_rx7_2_flit,
  output logic [1:0]            chan_rx7_2_credit,
  output logic [FLIT_W-1:0]     chan_tx7_3_flit,
  input  logic [1:0]            chan_tx7_3_credit,
  input  logic [FLIT_W-1:0]     chan_rx7_3_flit,
  output logic [1:0]            chan_rx7_3_credit,
  output logic [FLIT_W-1:0]     chan_tx7_4_flit,
  input  logic [1:0]            chan_tx7_4_credit,
  input  logic [FLIT_W-1:0]     chan_rx7_4_flit,
  output logic [1:0]            chan_rx7_4_credit,
  output logic [FLIT_W-1:0]     chan_tx7_5_flit,
  input  logic [1:0]            chan_tx7_5_credit,
  input  logic [FLIT_W-1:0]     chan_rx7_5_flit,
  output logic [1:0]            chan_rx7_5_credit,
  output logic [FLIT_W-1:0]     chan_tx7_6_flit,
  input  logic [1:0]            chan_tx7_6_credit,
  input  logic [FLIT_W-1:0]     chan_rx7_6_flit,
  output logic [1:0]            chan_rx7_6_credit,
  output logic [FLIT_W-1:0]     chan_tx7_7_flit,
  input  logic [1:0]            chan_tx7_7_credit,
  input  logic [FLIT_W-1:0]     chan_rx7_7_flit,
  output logic [1:0]            chan_rx7_7_credit
);

  // port arrays
  logic [FLIT_W-1:0] link_rx_flit [TILES];
  logic [1:0]        link_rx_credit [TILES];
  logic [FLIT_W-1:0] link_tx_flit [TILES];
  logic [1:0]        link_tx_credit [TILES];
  logic [FLIT_W-1:0] chan_tx_flit [TILES][1:OFFSETS-1];
  logic [1:0]        chan_tx_credit [TILES][1:OFFSETS-1];
  logic [FLIT_W-1:0] chan_rx_flit [TILES][1:OFFSETS-1];
  logic [1:0]        chan_rx_credit [TILES][1:OFFSETS-1];

  assign link_rx_flit[0] = link_rx0_flit;
  assign link_rx0_credit = link_rx_credit[0];
  assign link_tx0_flit = link_tx_flit[0];
  assign link_tx_credit[0] = link_tx0_credit;
  assign link_rx_flit[1] = link_rx1_flit;
  assign link_rx1_credit = link_rx_credit[1];
  assign link_tx1_flit = link_tx_flit[1];
  assign link_tx_credit[1] = link_tx1_credit;
  assign link_rx_flit[2] = link_rx2_flit;
  assign link_rx2_credit = link_rx_credit[2];
  assign link_tx2_flit = link_tx_flit[2];
  assign link_tx_credit[2] = link_tx2_credit;
  assign link_rx_flit[3] = link_rx3_flit;
  assign link_rx3_credit = link_rx_credit[3];
  assign link_tx3_flit = link_tx_flit[3];
  assign link_tx_credit[3] = link_tx3_credit;
  assign link_rx_flit[4] = link_rx4_flit;
  assign link_rx4_credit = link_rx_credit[4];
  assign link_tx4_flit = link_tx_flit[4];
  assign link_tx_credit[4] = link_tx4_credit;
  assign link_rx_flit[5] = link_rx5_flit;
  assign link_rx5_credit = link_rx_credit[5];
  assign link_tx5_flit = link_tx_flit[5];
  assign link_tx_credit[5] = link_tx5_credit;
  assign link_rx_flit[6] = link_rx6_flit;
  assign link_rx6_credit = link_rx_credit[6];
  assign link_tx6_flit = link_tx_flit[6];
  assign link_tx_credit[6] = link_tx6_credit;
  assign link_rx_flit[7] = link_rx7_flit;
  assign link_rx7_credit = link_rx_credit[7];
  assign link_tx7_flit = link_tx_flit[7];
  assign link_tx_credit[7] = link_tx7_credit;

  assign chan_tx0_1_flit = chan_tx_flit[0][1];
  assign chan_tx_credit[0][1] = chan_tx0_1_credit;
  assign chan_rx_flit[0][1] = chan_rx0_1_flit;
  assign chan_rx0_1_credit = chan_rx_credit[0][1];
  assign chan_tx0_2_flit = chan_tx_flit[0][2];
  assign chan_tx_credit[0][2] = chan_tx0_2_credit;
  assign chan_rx_flit[0][2] = chan_rx0_2_flit;
  assign chan_rx0_2_credit = chan_rx_credit[0][2];
  assign chan_tx0_3_flit = chan_tx_flit[0][3];
  assign chan_tx_credit[0][3] = chan_tx0_3_credit;
  assign chan_rx_flit[0][3] = chan_rx0_3_flit;
  assign chan_rx0_3_credit = chan_rx_credit[0][3];
  assign chan_tx0_4_flit = chan_tx_flit[0][4];
  assign chan_tx_credit[0][4] = chan_tx0_4_credit;
  assign chan_rx_flit[0][4] = chan_rx0_4_flit;
  assign chan_rx0_4_credit = chan_rx_credit[0][4];
  assign chan_tx0_5_flit = chan_tx_flit[0][5];
  assign chan_tx_credit[0][5] = chan_tx0_5_credit;
  assign chan_rx_flit[0][5] = chan_rx0_5_flit;
  assign chan_rx0_5_credit = chan_rx_credit[0][5];
  assign chan_tx0_6_flit = chan_tx_flit[0][6];
  assign chan_tx_credit[0][6] = chan_tx0_6_credit;
  assign chan_rx_flit[0][6] = chan_rx0_6_flit;
  assign chan_rx0_6_credit = chan_rx_credit[0][6];
  assign chan_tx0_7_flit = chan_tx_flit[0][7];
  assign chan_tx_credit[0][7] = chan_tx0_7_credit;
  assign chan_rx_flit[0][7] = chan_rx0_7_flit;
  assign chan_rx0_7_credit = chan_rx_credit[0][7];
  assign chan_tx1_1_flit = chan_tx_flit[1][1];
  assign chan_tx_credit[1][1] = chan_tx1_1_credit;
  assign chan_rx_flit[1][1] = chan_rx1_1_flit;
  assign chan_rx1_1_credit = chan_rx_credit[1][1];
  assign chan_tx1_2_flit = chan_tx_flit[1][2];
  assign chan_tx_credit[1][2] = chan_tx1_2_credit;
  assign chan_rx_flit[1][2] = chan_rx1_2_flit;
  assign chan_rx1_2_credit = chan_rx_credit[1][2];
  assign chan_tx1_3_flit = chan_tx_flit[1][3];
  assign chan_tx_credit[1][3] = chan_tx1_3_credit;
  assign chan_rx_flit[1][3] = chan_rx1_3_flit;
  assign chan_rx1_3_credit = chan_rx_credit[1][3];
  assign chan_tx1_4_flit = chan_tx_flit[1][4];
  assign chan_tx_credit[1][4] = chan_tx1_4_credit;
  assign chan_rx_flit[1][4] = chan_rx1_4_flit;
  assign chan_rx1_4_credit = chan_rx_credit[1][4];
  assign chan_tx1_5_flit = chan_tx_flit[1][5];
  assign chan_tx_credit[1][5] = chan_tx1_5_credit;
  assign chan_rx_flit[1][5] = chan_rx1_5_flit;
  assign chan_rx1_5_credit = chan_rx_credit[1][5];
  assign chan_tx1_6_flit = chan_tx_flit[1][6];
  assign chan_tx_credit[1][6] = chan_tx1_6_credit;
  assign chan_rx_flit[1][6] = chan_rx1_6_flit;
  assign chan_rx1_6_credit = chan_rx_credit[1][6];
  assign chan_tx1_7_flit = chan_tx_flit[1][7];
  assign chan_tx_credit[1][7] = chan_tx1_7_credit;
  assign chan_rx_flit[1][7] = chan_rx1_7_flit;
  assign chan_rx1_7_credit = chan_rx_credit[1][7];
  assign chan_tx2_1_flit = chan_tx_flit[2][1];
  assign chan_tx_credit[2][1] = chan_tx2_1_credit;
  assign chan_rx_flit[2][1] = chan_rx2_1_flit;
  assign chan_rx2_1_credit = chan_rx_credit[2][1];
  assign chan_tx2_2_flit = chan_tx_flit[2][2];
  assign chan_tx_credit[2][2] = chan_tx2_2_credit;
  assign chan_rx_flit[2][2] = chan_rx2_2_flit;
  assign chan_rx2_2_credit = chan_rx_credit[2][2];
  assign chan_tx2_3_flit = chan_tx_flit[2][3];
  assign chan_tx_credit[2][3] = chan_tx2_3_credit;
  assign chan_rx_flit[2][3] = chan_rx2_3_flit;
  assign chan_rx2_3_credit = chan_rx_credit[2][3];
  assign chan_tx2_4_flit = chan_tx_flit[2][4];
  assign chan_tx_credit[2][4] = chan_tx2_4_credit;
  assign chan_rx_flit[2][4] = chan_rx2_4_flit;
  assign chan_rx2_4_credit = chan_rx_credit[2][4];
  assign chan_tx2_5_flit = chan_tx_flit[2][5];
  assign chan_tx_credit[2][5] = chan_tx2_5_credit;
  assign chan_rx_flit[2][5] = chan_rx2_5_flit;
  assign chan_rx2_5_credit = chan_rx_credit[2][5];
  assign chan_tx2_6_flit = chan_tx_flit[2][6];
  assign chan_tx_credit[2][6] = chan_tx2_6_credit;
  assign chan_rx_flit[2][6] = chan_rx2_6_flit;
  assign chan_rx2_6_credit = chan_rx_credit[2][6];
  assign chan_tx2_7_flit = chan_tx_flit[2][7];
  assign chan_tx_credit[2][7] = chan_tx2_7_credit;
  assign chan_rx_flit[2][7] = chan_rx2_7_flit;
  assign chan_rx2_7_credit = chan_rx_credit[2][7];
  assign chan_tx3_1_flit = chan_tx_flit[3][1];
  assign chan_tx_credit[3][1] = chan_tx3_1_credit;
  assign chan_rx_flit[3][1] = chan_rx3_1_flit;
  assign chan_rx3_1_credit = chan_rx_credit[3][1];
  assign chan_tx3_2_flit = chan_tx_flit[3][2];
  assign chan_tx_credit[3][2] = chan_tx3_2_credit;
  assign chan_rx_flit[3][2] = chan_rx3_2_flit;
  assign chan_rx3_2_credit = chan_rx_credit[3][2];
  assign chan_tx3_3_flit = chan_tx_flit[3][3];
  assign chan_tx_credit[3][3] = chan_tx3_3_credit;
  assign chan_rx_flit[3][3] = chan_rx3_3_flit;
  assign chan_rx3_3_credit = chan_rx_credit[3][3];
  assign chan_tx3_4_flit = chan_tx_flit[3][4];
  assign chan_tx_credit[3][4] = chan_tx3_4_credit;
  assign chan_rx_flit[3][4] = chan_rx3_4_flit;
  assign chan_rx3_4_credit = chan_rx_credit[3][4];
  assign chan_tx3_5_flit = chan_tx_flit[3][5];
  assign chan_tx_credit[3][5] = chan_tx3_5_credit;
  assign chan_rx_flit[3][5] = chan_rx3_5_flit;
  assign chan_rx3_5_credit = chan_rx_credit[3][5];
  assign chan_tx3_6_flit = chan_tx_flit[3][6];
  assign chan_tx_credit[3][6] = chan_tx3_6_credit;
  assign chan_rx_flit[3][6] = chan_rx3_6_flit;
  assign chan_rx3_6_credit = chan_rx_credit[3][6];
  assign chan_tx3_7_flit = chan_tx_flit[3][7];
  assign chan_tx_credit[3][7] = chan_tx3_7_credit;
  assign chan_rx_flit[3][7] = chan_rx3_7_flit;
  assign chan_rx3_7_credit = chan_rx_credit[3][7];
  assign chan_tx4_1_flit = chan_tx_flit[4][1];
  assign chan_tx_credit[4][1] = chan_tx4_1_credit;
  assign chan_rx_flit[4][1] = chan_rx4_1_flit;
  assign chan_rx4_1_credit = chan_rx_credit[4][1];
  assign chan_tx4_2_flit = chan_tx_flit[4][2];
  assign chan_tx_credit[4][2] = chan_tx4_2_credit;
  assign chan_rx_flit[4][2] = chan_rx4_2_flit;
  assign chan_rx4_2_credit = chan_rx_credit[4][2];
  assign chan_tx4_3_flit = chan_tx_flit[4][3];
  assign chan_tx_credit[4][3] = chan_tx4_3_credit;
  assign chan_rx_flit[4][3] = chan_rx4_3_flit;
  assign chan_rx4_3_credit = chan_rx_credit[4][3];
  assign chan_tx4_4_flit = chan_tx_flit[4][4];
  assign chan_tx_credit[4][4] = chan_tx4_4_credit;
  assign chan_rx_flit[4][4] = chan_rx4_4_flit;
  assign chan_rx4_4_credit = chan_rx_credit[4][4];
  assign chan_tx4_5_flit = chan_tx_flit[4][5];
  assign chan_tx_credit[4][5] = chan_tx4_5_credit;
  assign chan_rx_flit[4][5] = chan_rx4_5_flit;
  assign chan_rx4_5_credit = chan_rx_credit[4][5];
  assign chan_tx4_6_flit = chan_tx_flit[4][6];
  assign chan_tx_credit[4][6] = chan_tx4_6_credit;
  assign chan_rx_flit[4][6] = chan_rx4_6_flit;
  assign chan_rx4_6_credit = chan_rx_credit[4][6];
  assign chan_tx4_7_flit = chan_tx_flit[4][7];
  assign chan_tx_credit[4][7] = chan_tx4_7_credit;
  assign chan_rx_flit[4][7] = chan_rx4_7_flit;
  assign chan_rx4_7_credit = chan_rx_credit[4][7];
  assign chan_tx5_1_flit = chan_tx_flit[5][1];
  assign chan_tx_credit[5][1] = chan_tx5_1_credit;
  assign chan_rx_flit[5][1] = chan_rx5_1_flit;
  assign chan_rx5_1_credit = chan_rx_credit[5][1];
  assign chan_tx5_2_flit = chan_tx_flit[5][2];
  assign chan_tx_credit[5][2] = chan_tx5_2_credit;
  assign chan_rx_flit[5][2] = chan_rx5_2_flit;
  assign chan_rx5_2_credit = chan_rx_credit[5][2];
  assign chan_tx5_3_flit = chan_tx_flit[5][3];
  assign chan_tx_credit[5][3] = chan_tx5_3_credit;
  assign chan_rx_flit[5][3] = chan_rx5_3_flit;
  assign chan_rx5_3_credit = chan_rx_credit[5][3];
  assign chan_tx5_4_flit = chan_tx_flit[5][4];
  assign chan_tx_credit[5][4] = chan_tx5_4_credit;
  assign chan_rx_flit[5][4] = chan_rx5_4_flit;
  assign chan_rx5_4_credit = chan_rx_credit[5][4];
  assign chan_tx5_5_flit = chan_tx_flit[5][5];
  assign chan_tx_credit[5][5] = chan_tx5_5_credit;
  assign chan_rx_flit[5][5] = chan_rx5_5_flit;
  assign chan_rx5_5_credit = chan_rx_credit[5][5];
  assign chan_tx5_6_flit = chan_tx_flit[5][6];
  assign chan_tx_credit[5][6] = chan_tx5_6_credit;
  assign chan_rx_flit[5][6] = chan_rx5_6_flit;
  assign chan_rx5_6_credit = chan_rx_credit[5][6];
  assign chan_tx5_7_flit = chan_tx_flit[5][7];
  assign chan_tx_credit[5][7] = chan_tx5_7_credit;
  assign chan_rx_flit[5][7] = chan_rx5_7_flit;
  assign chan_rx5_7_credit = chan_rx_credit[5][7];
  assign chan_tx6_1_flit = chan_tx_flit[6][1];
  assign chan_tx_credit[6][1] = chan_tx6_1_credit;
  assign chan_rx_flit[6][1] = chan_rx6_1_flit;
  assign chan_rx6_1_credit = chan_rx_credit[6][1];
  assign chan_tx6_2_flit = chan_tx_flit[6][2];
  assign chan_tx_credit[6][2] = chan_tx6_2_credit;
  assign chan_rx_flit[6][2] = chan_rx6_2_flit;
  assign chan_rx6_2_credit = chan_rx_credit[6][2];
  assign chan_tx6_3_flit = chan_tx_flit[6][3];
  assign chan_tx_credit[6][3] = chan_tx6_3_credit;
  assign chan_rx_flit[6][3] = chan_rx6_3_flit;
  assign chan_rx6_3_credit = chan_rx_credit[6][3];
  assign chan_tx6_4_flit = chan_tx_flit[6][4];
  assign chan_tx_credit[6][4] = chan_tx6_4_credit;
  assign chan_rx_flit[6][4] = chan_rx6_4_flit;
  assign chan_rx6_4_credit = chan_rx_credit[6][4];
  assign chan_tx6_5_flit = chan_tx_flit[6][5];
  assign chan_tx_credit[6][5] = chan_tx6_5_credit;
  assign chan_rx_flit[6][5] = chan_rx6_5_flit;
  assign chan_rx6_5_credit = chan_rx_credit[6][5];
  assign chan_tx6_6_flit = chan_tx_flit[6][6];
  assign chan_tx_credit[6][6] = chan_tx6_6_credit;
  assign chan_rx_flit[6][6] = chan_rx6_6_flit;
  assign chan_rx6_6_credit = chan_rx_credit[6][6];
  assign chan_tx6_7_flit = chan_tx_flit[6][7];
  assign chan_tx_credit[6][7] = chan_tx6_7_credit;
  assign chan_rx_flit[6][7] = chan_rx6_7_flit;
  assign chan_rx6_7_credit = chan_rx_credit[6][7];
  assign chan_tx7_1_flit = chan_tx_flit[7][1];
  assign chan_tx_credit[7][1] = chan_tx7_1_credit;
  assign chan_rx_flit[7][1] = chan_rx7_1_flit;
  assign chan_rx7_1_credit = chan_rx_credit[7][1];
  assign chan_tx7_2_flit = chan_tx_flit[7][2];
  assign chan_tx_credit[7][2] = chan_tx7_2_credit;
  assign chan_rx_flit[7][2] = chan_rx7_2_flit;
  assign chan_rx7_2_credit = chan_rx_credit[7][2];
  assign chan_tx7_3_flit = chan_tx_flit[7][3];
  assign chan_tx_credit[7][3] = chan_tx7_3_credit;
  assign chan_rx_flit[7][3] = chan_rx7_3_flit;
  assign chan_rx7_3_credit = chan_rx_credit[7][3];
  assign chan_tx7_4_flit = chan_tx_flit[7][4];
  assign chan_tx_credit[7][4] = chan_tx7_4_credit;
  assign chan_rx_flit[7][4] = chan_rx7_4_flit;
  assign chan_rx7_4_credit = chan_rx_credit[7][4];
  assign chan_tx7_5_flit = chan_tx_flit[7][5];
  assign chan_tx_credit[7][5] = chan_tx7_5_credit;
  assign chan_rx_flit[7][5] = chan_rx7_5_flit;
  assign chan_rx7_5_credit = chan_rx_credit[7][5];
  assign chan_tx7_6_flit = chan_tx_flit[7][6];
  assign chan_tx_credit[7][6] = chan_tx7_6_credit;
  assign chan_rx_flit[7][6] = chan_rx7_6_flit;
  assign chan_rx7_6_credit = chan_rx_credit[7][6];
  assign chan_tx7_7_flit = chan_tx_flit[7][7];
  assign chan_tx_credit[7][7] = chan_tx7_7_credit;
  assign chan_rx_flit[7][7] = chan_rx7_7_flit;
  assign chan_rx7_7_credit = chan_rx_credit[7][7];

  // clocks, resets and scan enable
  logic                                     clk_core;
  logic                                     clk_apb;
  logic [TILES-1:0]                         clk_tile;
  logic [TILES-1:0]                         tile_rst_n;
  logic                                     core_rst_n;
  logic                                     scan_enable;

  // tile pins
  logic [2*ROW_LIMIT_W-1:0]                 cfg_row_limit;
  logic [2*COL_LIMIT_W-1:0]                 cfg_col_limit;
  logic [TILES-1:0][TILES*WEIGHT_W-1:0]     cfg_sub_weight;
  logic [TILES-1:0][OFFSETS*WEIGHT_W-1:0]   cfg_out_weight;
  logic [TILES-1:0][2*ROW_LIMIT_W-1:0]      tile_row_limit;
  logic [TILES-1:0][2*COL_LIMIT_W-1:0]      tile_col_limit;
  logic [TILES-1:0][TILES*WEIGHT_W-1:0]     tile_sub_weight;
  logic [TILES-1:0][OFFSETS*WEIGHT_W-1:0]   tile_out_weight;
  logic [TILES-1:0][BUS_W-1:0]              rowbus_tx;
  logic [TILES-1:0][TILES*BUS_RX_W-1:0]     rowbus_rx;
  logic [TILES-1:0][2*TILES-1:0]            rbcredit_tx;
  logic [TILES-1:0][2*TILES-1:0]            rbcredit_rx;
  logic [TILES-1:0][OFFSETS-2:0][FLIT_W-1:0] tile_chan_tx_flit;
  logic [TILES-1:0][OFFSETS-2:0][1:0]       tile_chan_tx_credit;
  logic [TILES-1:0][OFFSETS-2:0][FLIT_W-1:0] tile_chan_rx_flit;
  logic [TILES-1:0][OFFSETS-2:0][1:0]       tile_chan_rx_credit;

  // APB handshake
  logic                                     request;
  logic [11:2]                              request_addr;
  logic [31:0]                              request_wdata;
  logic [3:0]                               request_strb;
  logic                                     request_write;
  logic                                     acknowledge;
  logic [31:0]                              acknowledge_rdata;
  logic                                     acknowledge_error;

  // flits counted on the links
  logic [TILES-1:0]                         rx_flit;
  logic [TILES-1:0]                         tx_flit;

  // clock muxes
  xbar_clock_mux u_clock_mux_core (
    .clk0    (clk),
    .clk1    (scan_clk0),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  xbar_clock_mux u_clock_mux_apb (
    .clk0    (pclk),
    .clk1    (scan_clk0),
    .select  (test_mode),
    .clk_out (clk_apb)
  );

  xbar_clock_mux u_clock_mux_tile0 (
    .clk0    (clk),
    .clk1    (scan_clk0),
    .select  (test_mode),
    .clk_out (clk_tile[0])
  );

  xbar_clock_mux u_clock_mux_tile1 (
    .clk0    (clk),
    .clk1    (scan_clk0),
    .select  (test_mode),
    .clk_out (clk_tile[1])
  );

  xbar_clock_mux u_clock_mux_tile2 (
    .clk0    (clk),
    .clk1    (scan_clk1),
    .select  (test_mode),
    .clk_out (clk_tile[2])
  );

  xbar_clock_mux u_clock_mux_tile3 (
    .clk0    (clk),
    .clk1    (scan_clk1),
    .select  (test_mode),
    .clk_out (clk_tile[3])
  );

  xbar_clock_mux u_clock_mux_tile4 (
    .clk0    (clk),
    .clk1    (scan_clk2),
    .select  (test_mode),
    .clk_out (clk_tile[4])
  );

  xbar_clock_mux u_clock_mux_tile5 (
    .clk0    (clk),
    .clk1    (scan_clk2),
    .select  (test_mode),
    .clk_out (clk_tile[5])
  );

  xbar_clock_mux u_clock_mux_tile6 (
    .clk0    (clk),
    .clk1    (scan_clk3),
    .select  (test_mode),
    .clk_out (clk_tile[6])
  );

  xbar_clock_mux u_clock_mux_tile7 (
    .clk0    (clk),
    .clk1    (scan_clk3),
    .select  (test_mode),
    .clk_out (clk_tile[7])
  );

  // reset pipeline
  xbar_reset_stage u_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n)
  );

  // scan enable
  xbar_scan_enable u_scan_enable (
    .scan_clk    (scan_clk3),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_enable (scan_enable)
  );

  // Chain heads: each tile chain's scan_in is registered on the tile's own clock before it
  // enters the tile. A group whose registers all sit in tiles then has registers of the row
  // top on its scan clock, so the scan ports' budgets count from the chains' own clock
  // arrival, and the head, placed by its tile, meets the tile's first flop on one balanced
  // branch. Each head adds one shift cycle to its chain.
  // The scan data ports are qualified by test_mode, so that in functional mode no path
  // starts at scan_in or ends at scan_out and the long scan_out wires stay quiet. The row
  // top's own chains get the same gates in the layout's scan stitch.
  logic [TILES-1:0][TILE_CHAINS-1:0]        scan_head;
  logic [TILES-1:0][TILE_CHAINS-1:0]        scan_tail;

  for (genvar t = 0; t < TILES; t++) begin : g_scan_head
    logic [TILE_CHAINS-1:0] head_q;

    always_ff @(posedge clk_tile[t]) begin
      head_q <= scan_in[TOP_CHAINS+t*TILE_CHAINS +: TILE_CHAINS] & {TILE_CHAINS{test_mode}};
    end

    assign scan_head[t] = head_q;
    assign scan_out[TOP_CHAINS+t*TILE_CHAINS +: TILE_CHAINS] = scan_tail[t] & {TILE_CHAINS{test_mode}};
  end

  // The row top's chains are stitched in the layout and tied low until then.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // reset and configuration beside each tile
  xbar_tile_feed u_tile_feed0 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .row_limit       (cfg_row_limit),
    .col_limit       (cfg_col_limit),
    .sub_weight      (cfg_sub_weight[0]),
    .out_weight      (cfg_out_weight[0]),
    .tile_rst_n      (tile_rst_n[0]),
    .tile_row_limit  (tile_row_limit[0]),
    .tile_col_limit  (tile_col_limit[0]),
    .tile_sub_weight (tile_sub_weight[0]),
    .tile_out_weight (tile_out_weight[0])
  );

  xbar_tile_feed u_tile_feed1 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .row_limit       (cfg_row_limit),
    .col_limit       (cfg_col_limit),
    .sub_weight      (cfg_sub_weight[1]),
    .out_weight      (cfg_out_weight[1]),
    .tile_rst_n      (tile_rst_n[1]),
    .tile_row_limit  (tile_row_limit[1]),
    .tile_col_limit  (tile_col_limit[1]),
    .tile_sub_weight (tile_sub_weight[1]),
    .tile_out_weight (tile_out_weight[1])
  );

  xbar_tile_feed u_tile_feed2 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .row_limit       (cfg_row_limit),
    .col_limit       (cfg_col_limit),
    .sub_weight      (cfg_sub_weight[2]),
    .out_weight      (cfg_out_weight[2]),
    .tile_rst_n      (tile_rst_n[2]),
    .tile_row_limit  (tile_row_limit[2]),
    .tile_col_limit  (tile_col_limit[2]),
    .tile_sub_weight (tile_sub_weight[2]),
    .tile_out_weight (tile_out_weight[2])
  );

  xbar_tile_feed u_tile_feed3 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .row_limit       (cfg_row_limit),
    .col_limit       (cfg_col_limit),
    .sub_weight      (cfg_sub_weight[3]),
    .out_weight      (cfg_out_weight[3]),
    .tile_rst_n      (tile_rst_n[3]),
    .tile_row_limit  (tile_row_limit[3]),
    .tile_col_limit  (tile_col_limit[3]),
    .tile_sub_weight (tile_sub_weight[3]),
    .tile_out_weight (tile_out_weight[3])
  );

  xbar_tile_feed u_tile_feed4 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .row_limit       (cfg_row_limit),
    .col_limit       (cfg_col_limit),
    .sub_weight      (cfg_sub_weight[4]),
    .out_weight      (cfg_out_weight[4]),
    .tile_rst_n      (tile_rst_n[4]),
    .tile_row_limit  (tile_row_limit[4]),
    .tile_col_limit  (tile_col_limit[4]),
    .tile_sub_weight (tile_sub_weight[4]),
    .tile_out_weight (tile_out_weight[4])
  );

  xbar_tile_feed u_tile_feed5 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .row_limit       (cfg_row_limit),
    .col_limit       (cfg_col_limit),
    .sub_weight      (cfg_sub_weight[5]),
    .out_weight      (cfg_out_weight[5]),
    .tile_rst_n      (tile_rst_n[5]),
    .tile_row_limit  (tile_row_limit[5]),
    .tile_col_limit  (tile_col_limit[5]),
    .tile_sub_weight (tile_sub_weight[5]),
    .tile_out_weight (tile_out_weight[5])
  );

  xbar_tile_feed u_tile_feed6 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .row_limit       (cfg_row_limit),
    .col_limit       (cfg_col_limit),
    .sub_weight      (cfg_sub_weight[6]),
    .out_weight      (cfg_out_weight[6]),
    .tile_rst_n      (tile_rst_n[6]),
    .tile_row_limit  (tile_row_limit[6]),
    .tile_col_limit  (tile_col_limit[6]),
    .tile_sub_weight (tile_sub_weight[6]),
    .tile_out_weight (tile_out_weight[6])
  );

  xbar_tile_feed u_tile_feed7 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .row_limit       (cfg_row_limit),
    .col_limit       (cfg_col_limit),
    .sub_weight      (cfg_sub_weight[7]),
    .out_weight      (cfg_out_weight[7]),
    .tile_rst_n      (tile_rst_n[7]),
    .tile_row_limit  (tile_row_limit[7]),
    .tile_col_limit  (tile_col_limit[7]),
    .tile_sub_weight (tile_sub_weight[7]),
    .tile_out_weight (tile_out_weight[7])
  );

  // tiles, west to east
  xbar_tile u_tile0 (
    .clk            (clk_tile[0]),
    .rst_n          (tile_rst_n[0]),
    .row_id         (row_id),
    .cfg_row_limit  (tile_row_limit[0]),
    .cfg_col_limit  (tile_col_limit[0]),
    .cfg_sub_weight (tile_sub_weight[0]),
    .cfg_out_weight (tile_out_weight[0]),
    .link_rx_flit   (link_rx_flit[0]),
    .link_rx_credit (link_rx_credit[0]),
    .link_tx_flit   (link_tx_flit[0]),
    .link_tx_credit (link_tx_credit[0]),
    .rowbus_tx      (rowbus_tx[0]),
    .rowbus_rx      (rowbus_rx[0]),
    .rbcredit_tx    (rbcredit_tx[0]),
    .rbcredit_rx    (rbcredit_rx[0]),
    .chan_tx_flit   (tile_chan_tx_flit[0]),
    .chan_tx_credit (tile_chan_tx_credit[0]),
    .chan_rx_flit   (tile_chan_rx_flit[0]),
    .chan_rx_credit (tile_chan_rx_credit[0]),
    .scan_en        (scan_enable),
    .scan_in        (scan_head[0]),
    .scan_out       (scan_tail[0])
  );

  xbar_tile u_tile1 (
    .clk            (clk_tile[1]),
    .rst_n          (tile_rst_n[1]),
    .row_id         (row_id),
    .cfg_row_limit  (tile_row_limit[1]),
    .cfg_col_limit  (tile_col_limit[1]),
    .cfg_sub_weight (tile_sub_weight[1]),
    .cfg_out_weight (tile_out_weight[1]),
    .link_rx_flit   (link_rx_flit[1]),
    .link_rx_credit (link_rx_credit[1]),
    .link_tx_flit   (link_tx_flit[1]),
    .link_tx_credit (link_tx_credit[1]),
    .rowbus_tx      (rowbus_tx[1]),
    .rowbus_rx      (rowbus_rx[1]),
    .rbcredit_tx    (rbcredit_tx[1]),
    .rbcredit_rx    (rbcredit_rx[1]),
    .chan_tx_flit   (tile_chan_tx_flit[1]),
    .chan_tx_credit (tile_chan_tx_credit[1]),
    .chan_rx_flit   (tile_chan_rx_flit[1]),
    .chan_rx_credit (tile_chan_rx_credit[1]),
    .scan_en        (scan_enable),
    .scan_in        (scan_head[1]),
    .scan_out       (scan_tail[1])
  );

  xbar_tile u_tile2 (
    .clk            (clk_tile[2]),
    .rst_n          (tile_rst_n[2]),
    .row_id         (row_id),
    .cfg_row_limit  (tile_row_limit[2]),
    .cfg_col_limit  (tile_col_limit[2]),
    .cfg_sub_weight (tile_sub_weight[2]),
    .cfg_out_weight (tile_out_weight[2]),
    .link_rx_flit   (link_rx_flit[2]),
    .link_rx_credit (link_rx_credit[2]),
    .link_tx_flit   (link_tx_flit[2]),
    .link_tx_credit (link_tx_credit[2]),
    .rowbus_tx      (rowbus_tx[2]),
    .rowbus_rx      (rowbus_rx[2]),
    .rbcredit_tx    (rbcredit_tx[2]),
    .rbcredit_rx    (rbcredit_rx[2]),
    .chan_tx_flit   (tile_chan_tx_flit[2]),
    .chan_tx_credit (tile_chan_tx_credit[2]),
    .chan_rx_flit   (tile_chan_rx_flit[2]),
    .chan_rx_credit (tile_chan_rx_credit[2]),
    .scan_en        (scan_enable),
    .scan_in        (scan_head[2]),
    .scan_out       (scan_tail[2])
  );

  xbar_tile u_tile3 (
    .clk            (clk_tile[3]),
    .rst_n          (tile_rst_n[3]),
    .row_id         (row_id),
    .cfg_row_limit  (tile_row_limit[3]),
    .cfg_col_limit  (tile_col_limit[3]),
    .cfg_sub_weight (tile_sub_weight[3]),
    .cfg_out_weight (tile_out_weight[3]),
    .link_rx_flit   (link_rx_flit[3]),
    .link_rx_credit (link_rx_credit[3]),
    .link_tx_flit   (link_tx_flit[3]),
    .link_tx_credit (link_tx_credit[3]),
    .rowbus_tx      (rowbus_tx[3]),
    .rowbus_rx      (rowbus_rx[3]),
    .rbcredit_tx    (rbcredit_tx[3]),
    .rbcredit_rx    (rbcredit_rx[3]),
    .chan_tx_flit   (tile_chan_tx_flit[3]),
    .chan_tx_credit (tile_chan_tx_credit[3]),
    .chan_rx_flit   (tile_chan_rx_flit[3]),
    .chan_rx_credit (tile_chan_rx_credit[3]),
    .scan_en        (scan_enable),
    .scan_in        (scan_head[3]),
    .scan_out       (scan_tail[3])
  );

  xbar_tile u_tile4 (
    .clk            (clk_tile[4]),
    .rst_n          (tile_rst_n[4]),
    .row_id         (row_id),
    .cfg_row_limit  (tile_row_limit[4]),
    .cfg_col_limit  (tile_col_limit[4]),
    .cfg_sub_weight (tile_sub_weight[4]),
    .cfg_out_weight (tile_out_weight[4]),
    .link_rx_flit   (link_rx_flit[4]),
    .link_rx_credit (link_rx_credit[4]),
    .link_tx_flit   (link_tx_flit[4]),
    .link_tx_credit (link_tx_credit[4]),
    .rowbus_tx      (rowbus_tx[4]),
    .rowbus_rx      (rowbus_rx[4]),
    .rbcredit_tx    (rbcredit_tx[4]),
    .rbcredit_rx    (rbcredit_rx[4]),
    .chan_tx_flit   (tile_chan_tx_flit[4]),
    .chan_tx_credit (tile_chan_tx_credit[4]),
    .chan_rx_flit   (tile_chan_rx_flit[4]),
    .chan_rx_credit (tile_chan_rx_credit[4]),
    .scan_en        (scan_enable),
    .scan_in        (scan_head[4]),
    .scan_out       (scan_tail[4])
  );

  xbar_tile u_tile5 (
    .clk            (clk_tile[5]),
    .rst_n          (tile_rst_n[5]),
    .row_id         (row_id),
    .cfg_row_limit  (tile_row_limit[5]),
    .cfg_col_limit  (tile_col_limit[5]),
    .cfg_sub_weight (tile_sub_weight[5]),
    .cfg_out_weight (tile_out_weight[5]),
    .link_rx_flit   (link_rx_flit[5]),
    .link_rx_credit (link_rx_credit[5]),
    .link_tx_flit   (link_tx_flit[5]),
    .link_tx_credit (link_tx_credit[5]),
    .rowbus_tx      (rowbus_tx[5]),
    .rowbus_rx      (rowbus_rx[5]),
    .rbcredit_tx    (rbcredit_tx[5]),
    .rbcredit_rx    (rbcredit_rx[5]),
    .chan_tx_flit   (tile_chan_tx_flit[5]),
    .chan_tx_credit (tile_chan_tx_credit[5]),
    .chan_rx_flit   (tile_chan_rx_flit[5]),
    .chan_rx_credit (tile_chan_rx_credit[5]),
    .scan_en        (scan_enable),
    .scan_in        (scan_head[5]),
    .scan_out       (scan_tail[5])
  );

  xbar_tile u_tile6 (
    .clk            (clk_tile[6]),
    .rst_n          (tile_rst_n[6]),
    .row_id         (row_id),
    .cfg_row_limit  (tile_row_limit[6]),
    .cfg_col_limit  (tile_col_limit[6]),
    .cfg_sub_weight (tile_sub_weight[6]),
    .cfg_out_weight (tile_out_weight[6]),
    .link_rx_flit   (link_rx_flit[6]),
    .link_rx_credit (link_rx_credit[6]),
    .link_tx_flit   (link_tx_flit[6]),
    .link_tx_credit (link_tx_credit[6]),
    .rowbus_tx      (rowbus_tx[6]),
    .rowbus_rx      (rowbus_rx[6]),
    .rbcredit_tx    (rbcredit_tx[6]),
    .rbcredit_rx    (rbcredit_rx[6]),
    .chan_tx_flit   (tile_chan_tx_flit[6]),
    .chan_tx_credit (tile_chan_tx_credit[6]),
    .chan_rx_flit   (tile_chan_rx_flit[6]),
    .chan_rx_credit (tile_chan_rx_credit[6]),
    .scan_en        (scan_enable),
    .scan_in        (scan_head[6]),
    .scan_out       (scan_tail[6])
  );

  xbar_tile u_tile7 (
    .clk            (clk_tile[7]),
    .rst_n          (tile_rst_n[7]),
    .row_id         (row_id),
    .cfg_row_limit  (tile_row_limit[7]),
    .cfg_col_limit  (tile_col_limit[7]),
    .cfg_sub_weight (tile_sub_weight[7]),
    .cfg_out_weight (tile_out_weight[7]),
    .link_rx_flit   (link_rx_flit[7]),
    .link_rx_credit (link_rx_credit[7]),
    .link_tx_flit   (link_tx_flit[7]),
    .link_tx_credit (link_tx_credit[7]),
    .rowbus_tx      (rowbus_tx[7]),
    .rowbus_rx      (rowbus_rx[7]),
    .rbcredit_tx    (rbcredit_tx[7]),
    .rbcredit_rx    (rbcredit_rx[7]),
    .chan_tx_flit   (tile_chan_tx_flit[7]),
    .chan_tx_credit (tile_chan_tx_credit[7]),
    .chan_rx_flit   (tile_chan_rx_flit[7]),
    .chan_rx_credit (tile_chan_rx_credit[7]),
    .scan_en        (scan_enable),
    .scan_in        (scan_head[7]),
    .scan_out       (scan_tail[7])
  );

  // row bus and row-buffer credits
  xbar_row_bus u_row_bus (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .bus_in  (rowbus_tx),
    .bus_out (rowbus_rx)
  );

  xbar_credit_stage u_credit_stage (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .credit_in  (rbcredit_tx),
    .credit_out (rbcredit_rx)
  );

  // column channel stages at the spine

  xbar_channel_stage u_chan_tx0_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[0][0]),
    .flit_out   (chan_tx_flit[0][1]),
    .credit_in  (chan_tx_credit[0][1]),
    .credit_out (tile_chan_tx_credit[0][0])
  );

  xbar_channel_stage u_chan_rx0_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[0][1]),
    .flit_out   (tile_chan_rx_flit[0][0]),
    .credit_in  (tile_chan_rx_credit[0][0]),
    .credit_out (chan_rx_credit[0][1])
  );

  xbar_channel_stage u_chan_tx0_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[0][1]),
    .flit_out   (chan_tx_flit[0][2]),
    .credit_in  (chan_tx_credit[0][2]),
    .credit_out (tile_chan_tx_credit[0][1])
  );

  xbar_channel_stage u_chan_rx0_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[0][2]),
    .flit_out   (tile_chan_rx_flit[0][1]),
    .credit_in  (tile_chan_rx_credit[0][1]),
    .credit_out (chan_rx_credit[0][2])
  );

  xbar_channel_stage u_chan_tx0_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[0][2]),
    .flit_out   (chan_tx_flit[0][3]),
    .credit_in  (chan_tx_credit[0][3]),
    .credit_out (tile_chan_tx_credit[0][2])
  );

  xbar_channel_stage u_chan_rx0_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[0][3]),
    .flit_out   (tile_chan_rx_flit[0][2]),
    .credit_in  (tile_chan_rx_credit[0][2]),
    .credit_out (chan_rx_credit[0][3])
  );

  xbar_channel_stage u_chan_tx0_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[0][3]),
    .flit_out   (chan_tx_flit[0][4]),
    .credit_in  (chan_tx_credit[0][4]),
    .credit_out (tile_chan_tx_credit[0][3])
  );

  xbar_channel_stage u_chan_rx0_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[0][4]),
    .flit_out   (tile_chan_rx_flit[0][3]),
    .credit_in  (tile_chan_rx_credit[0][3]),
    .credit_out (chan_rx_credit[0][4])
  );

  xbar_channel_stage u_chan_tx0_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[0][4]),
    .flit_out   (chan_tx_flit[0][5]),
    .credit_in  (chan_tx_credit[0][5]),
    .credit_out (tile_chan_tx_credit[0][4])
  );

  xbar_channel_stage u_chan_rx0_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[0][5]),
    .flit_out   (tile_chan_rx_flit[0][4]),
    .credit_in  (tile_chan_rx_credit[0][4]),
    .credit_out (chan_rx_credit[0][5])
  );

  xbar_channel_stage u_chan_tx0_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[0][5]),
    .flit_out   (chan_tx_flit[0][6]),
    .credit_in  (chan_tx_credit[0][6]),
    .credit_out (tile_chan_tx_credit[0][5])
  );

  xbar_channel_stage u_chan_rx0_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[0][6]),
    .flit_out   (tile_chan_rx_flit[0][5]),
    .credit_in  (tile_chan_rx_credit[0][5]),
    .credit_out (chan_rx_credit[0][6])
  );

  xbar_channel_stage u_chan_tx0_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[0][6]),
    .flit_out   (chan_tx_flit[0][7]),
    .credit_in  (chan_tx_credit[0][7]),
    .credit_out (tile_chan_tx_credit[0][6])
  );

  xbar_channel_stage u_chan_rx0_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[0][7]),
    .flit_out   (tile_chan_rx_flit[0][6]),
    .credit_in  (tile_chan_rx_credit[0][6]),
    .credit_out (chan_rx_credit[0][7])
  );

  xbar_channel_stage u_chan_tx1_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[1][0]),
    .flit_out   (chan_tx_flit[1][1]),
    .credit_in  (chan_tx_credit[1][1]),
    .credit_out (tile_chan_tx_credit[1][0])
  );

  xbar_channel_stage u_chan_rx1_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[1][1]),
    .flit_out   (tile_chan_rx_flit[1][0]),
    .credit_in  (tile_chan_rx_credit[1][0]),
    .credit_out (chan_rx_credit[1][1])
  );

  xbar_channel_stage u_chan_tx1_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[1][1]),
    .flit_out   (chan_tx_flit[1][2]),
    .credit_in  (chan_tx_credit[1][2]),
    .credit_out (tile_chan_tx_credit[1][1])
  );

  xbar_channel_stage u_chan_rx1_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[1][2]),
    .flit_out   (tile_chan_rx_flit[1][1]),
    .credit_in  (tile_chan_rx_credit[1][1]),
    .credit_out (chan_rx_credit[1][2])
  );

  xbar_channel_stage u_chan_tx1_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[1][2]),
    .flit_out   (chan_tx_flit[1][3]),
    .credit_in  (chan_tx_credit[1][3]),
    .credit_out (tile_chan_tx_credit[1][2])
  );

  xbar_channel_stage u_chan_rx1_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[1][3]),
    .flit_out   (tile_chan_rx_flit[1][2]),
    .credit_in  (tile_chan_rx_credit[1][2]),
    .credit_out (chan_rx_credit[1][3])
  );

  xbar_channel_stage u_chan_tx1_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[1][3]),
    .flit_out   (chan_tx_flit[1][4]),
    .credit_in  (chan_tx_credit[1][4]),
    .credit_out (tile_chan_tx_credit[1][3])
  );

  xbar_channel_stage u_chan_rx1_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[1][4]),
    .flit_out   (tile_chan_rx_flit[1][3]),
    .credit_in  (tile_chan_rx_credit[1][3]),
    .credit_out (chan_rx_credit[1][4])
  );

  xbar_channel_stage u_chan_tx1_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[1][4]),
    .flit_out   (chan_tx_flit[1][5]),
    .credit_in  (chan_tx_credit[1][5]),
    .credit_out (tile_chan_tx_credit[1][4])
  );

  xbar_channel_stage u_chan_rx1_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[1][5]),
    .flit_out   (tile_chan_rx_flit[1][4]),
    .credit_in  (tile_chan_rx_credit[1][4]),
    .credit_out (chan_rx_credit[1][5])
  );

  xbar_channel_stage u_chan_tx1_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[1][5]),
    .flit_out   (chan_tx_flit[1][6]),
    .credit_in  (chan_tx_credit[1][6]),
    .credit_out (tile_chan_tx_credit[1][5])
  );

  xbar_channel_stage u_chan_rx1_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[1][6]),
    .flit_out   (tile_chan_rx_flit[1][5]),
    .credit_in  (tile_chan_rx_credit[1][5]),
    .credit_out (chan_rx_credit[1][6])
  );

  xbar_channel_stage u_chan_tx1_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[1][6]),
    .flit_out   (chan_tx_flit[1][7]),
    .credit_in  (chan_tx_credit[1][7]),
    .credit_out (tile_chan_tx_credit[1][6])
  );

  xbar_channel_stage u_chan_rx1_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[1][7]),
    .flit_out   (tile_chan_rx_flit[1][6]),
    .credit_in  (tile_chan_rx_credit[1][6]),
    .credit_out (chan_rx_credit[1][7])
  );

  xbar_channel_stage u_chan_tx2_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[2][0]),
    .flit_out   (chan_tx_flit[2][1]),
    .credit_in  (chan_tx_credit[2][1]),
    .credit_out (tile_chan_tx_credit[2][0])
  );

  xbar_channel_stage u_chan_rx2_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[2][1]),
    .flit_out   (tile_chan_rx_flit[2][0]),
    .credit_in  (tile_chan_rx_credit[2][0]),
    .credit_out (chan_rx_credit[2][1])
  );

  xbar_channel_stage u_chan_tx2_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[2][1]),
    .flit_out   (chan_tx_flit[2][2]),
    .credit_in  (chan_tx_credit[2][2]),
    .credit_out (tile_chan_tx_credit[2][1])
  );

  xbar_channel_stage u_chan_rx2_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[2][2]),
    .flit_out   (tile_chan_rx_flit[2][1]),
    .credit_in  (tile_chan_rx_credit[2][1]),
    .credit_out (chan_rx_credit[2][2])
  );

  xbar_channel_stage u_chan_tx2_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[2][2]),
    .flit_out   (chan_tx_flit[2][3]),
    .credit_in  (chan_tx_credit[2][3]),
    .credit_out (tile_chan_tx_credit[2][2])
  );

  xbar_channel_stage u_chan_rx2_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[2][3]),
    .flit_out   (tile_chan_rx_flit[2][2]),
    .credit_in  (tile_chan_rx_credit[2][2]),
    .credit_out (chan_rx_credit[2][3])
  );

  xbar_channel_stage u_chan_tx2_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[2][3]),
    .flit_out   (chan_tx_flit[2][4]),
    .credit_in  (chan_tx_credit[2][4]),
    .credit_out (tile_chan_tx_credit[2][3])
  );

  xbar_channel_stage u_chan_rx2_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[2][4]),
    .flit_out   (tile_chan_rx_flit[2][3]),
    .credit_in  (tile_chan_rx_credit[2][3]),
    .credit_out (chan_rx_credit[2][4])
  );

  xbar_channel_stage u_chan_tx2_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[2][4]),
    .flit_out   (chan_tx_flit[2][5]),
    .credit_in  (chan_tx_credit[2][5]),
    .credit_out (tile_chan_tx_credit[2][4])
  );

  xbar_channel_stage u_chan_rx2_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[2][5]),
    .flit_out   (tile_chan_rx_flit[2][4]),
    .credit_in  (tile_chan_rx_credit[2][4]),
    .credit_out (chan_rx_credit[2][5])
  );

  xbar_channel_stage u_chan_tx2_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[2][5]),
    .flit_out   (chan_tx_flit[2][6]),
    .credit_in  (chan_tx_credit[2][6]),
    .credit_out (tile_chan_tx_credit[2][5])
  );

  xbar_channel_stage u_chan_rx2_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[2][6]),
    .flit_out   (tile_chan_rx_flit[2][5]),
    .credit_in  (tile_chan_rx_credit[2][5]),
    .credit_out (chan_rx_credit[2][6])
  );

  xbar_channel_stage u_chan_tx2_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[2][6]),
    .flit_out   (chan_tx_flit[2][7]),
    .credit_in  (chan_tx_credit[2][7]),
    .credit_out (tile_chan_tx_credit[2][6])
  );

  xbar_channel_stage u_chan_rx2_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[2][7]),
    .flit_out   (tile_chan_rx_flit[2][6]),
    .credit_in  (tile_chan_rx_credit[2][6]),
    .credit_out (chan_rx_credit[2][7])
  );

  xbar_channel_stage u_chan_tx3_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[3][0]),
    .flit_out   (chan_tx_flit[3][1]),
    .credit_in  (chan_tx_credit[3][1]),
    .credit_out (tile_chan_tx_credit[3][0])
  );

  xbar_channel_stage u_chan_rx3_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[3][1]),
    .flit_out   (tile_chan_rx_flit[3][0]),
    .credit_in  (tile_chan_rx_credit[3][0]),
    .credit_out (chan_rx_credit[3][1])
  );

  xbar_channel_stage u_chan_tx3_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[3][1]),
    .flit_out   (chan_tx_flit[3][2]),
    .credit_in  (chan_tx_credit[3][2]),
    .credit_out (tile_chan_tx_credit[3][1])
  );

  xbar_channel_stage u_chan_rx3_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[3][2]),
    .flit_out   (tile_chan_rx_flit[3][1]),
    .credit_in  (tile_chan_rx_credit[3][1]),
    .credit_out (chan_rx_credit[3][2])
  );

  xbar_channel_stage u_chan_tx3_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[3][2]),
    .flit_out   (chan_tx_flit[3][3]),
    .credit_in  (chan_tx_credit[3][3]),
    .credit_out (tile_chan_tx_credit[3][2])
  );

  xbar_channel_stage u_chan_rx3_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[3][3]),
    .flit_out   (tile_chan_rx_flit[3][2]),
    .credit_in  (tile_chan_rx_credit[3][2]),
    .credit_out (chan_rx_credit[3][3])
  );

  xbar_channel_stage u_chan_tx3_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[3][3]),
    .flit_out   (chan_tx_flit[3][4]),
    .credit_in  (chan_tx_credit[3][4]),
    .credit_out (tile_chan_tx_credit[3][3])
  );

  xbar_channel_stage u_chan_rx3_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[3][4]),
    .flit_out   (tile_chan_rx_flit[3][3]),
    .credit_in  (tile_chan_rx_credit[3][3]),
    .credit_out (chan_rx_credit[3][4])
  );

  xbar_channel_stage u_chan_tx3_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[3][4]),
    .flit_out   (chan_tx_flit[3][5]),
    .credit_in  (chan_tx_credit[3][5]),
    .credit_out (tile_chan_tx_credit[3][4])
  );

  xbar_channel_stage u_chan_rx3_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[3][5]),
    .flit_out   (tile_chan_rx_flit[3][4]),
    .credit_in  (tile_chan_rx_credit[3][4]),
    .credit_out (chan_rx_credit[3][5])
  );

  xbar_channel_stage u_chan_tx3_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[3][5]),
    .flit_out   (chan_tx_flit[3][6]),
    .credit_in  (chan_tx_credit[3][6]),
    .credit_out (tile_chan_tx_credit[3][5])
  );

  xbar_channel_stage u_chan_rx3_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[3][6]),
    .flit_out   (tile_chan_rx_flit[3][5]),
    .credit_in  (tile_chan_rx_credit[3][5]),
    .credit_out (chan_rx_credit[3][6])
  );

  xbar_channel_stage u_chan_tx3_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[3][6]),
    .flit_out   (chan_tx_flit[3][7]),
    .credit_in  (chan_tx_credit[3][7]),
    .credit_out (tile_chan_tx_credit[3][6])
  );

  xbar_channel_stage u_chan_rx3_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[3][7]),
    .flit_out   (tile_chan_rx_flit[3][6]),
    .credit_in  (tile_chan_rx_credit[3][6]),
    .credit_out (chan_rx_credit[3][7])
  );

  xbar_channel_stage u_chan_tx4_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[4][0]),
    .flit_out   (chan_tx_flit[4][1]),
    .credit_in  (chan_tx_credit[4][1]),
    .credit_out (tile_chan_tx_credit[4][0])
  );

  xbar_channel_stage u_chan_rx4_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[4][1]),
    .flit_out   (tile_chan_rx_flit[4][0]),
    .credit_in  (tile_chan_rx_credit[4][0]),
    .credit_out (chan_rx_credit[4][1])
  );

  xbar_channel_stage u_chan_tx4_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[4][1]),
    .flit_out   (chan_tx_flit[4][2]),
    .credit_in  (chan_tx_credit[4][2]),
    .credit_out (tile_chan_tx_credit[4][1])
  );

  xbar_channel_stage u_chan_rx4_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[4][2]),
    .flit_out   (tile_chan_rx_flit[4][1]),
    .credit_in  (tile_chan_rx_credit[4][1]),
    .credit_out (chan_rx_credit[4][2])
  );

  xbar_channel_stage u_chan_tx4_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[4][2]),
    .flit_out   (chan_tx_flit[4][3]),
    .credit_in  (chan_tx_credit[4][3]),
    .credit_out (tile_chan_tx_credit[4][2])
  );

  xbar_channel_stage u_chan_rx4_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[4][3]),
    .flit_out   (tile_chan_rx_flit[4][2]),
    .credit_in  (tile_chan_rx_credit[4][2]),
    .credit_out (chan_rx_credit[4][3])
  );

  xbar_channel_stage u_chan_tx4_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[4][3]),
    .flit_out   (chan_tx_flit[4][4]),
    .credit_in  (chan_tx_credit[4][4]),
    .credit_out (tile_chan_tx_credit[4][3])
  );

  xbar_channel_stage u_chan_rx4_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[4][4]),
    .flit_out   (tile_chan_rx_flit[4][3]),
    .credit_in  (tile_chan_rx_credit[4][3]),
    .credit_out (chan_rx_credit[4][4])
  );

  xbar_channel_stage u_chan_tx4_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[4][4]),
    .flit_out   (chan_tx_flit[4][5]),
    .credit_in  (chan_tx_credit[4][5]),
    .credit_out (tile_chan_tx_credit[4][4])
  );

  xbar_channel_stage u_chan_rx4_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[4][5]),
    .flit_out   (tile_chan_rx_flit[4][4]),
    .credit_in  (tile_chan_rx_credit[4][4]),
    .credit_out (chan_rx_credit[4][5])
  );

  xbar_channel_stage u_chan_tx4_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[4][5]),
    .flit_out   (chan_tx_flit[4][6]),
    .credit_in  (chan_tx_credit[4][6]),
    .credit_out (tile_chan_tx_credit[4][5])
  );

  xbar_channel_stage u_chan_rx4_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[4][6]),
    .flit_out   (tile_chan_rx_flit[4][5]),
    .credit_in  (tile_chan_rx_credit[4][5]),
    .credit_out (chan_rx_credit[4][6])
  );

  xbar_channel_stage u_chan_tx4_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[4][6]),
    .flit_out   (chan_tx_flit[4][7]),
    .credit_in  (chan_tx_credit[4][7]),
    .credit_out (tile_chan_tx_credit[4][6])
  );

  xbar_channel_stage u_chan_rx4_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[4][7]),
    .flit_out   (tile_chan_rx_flit[4][6]),
    .credit_in  (tile_chan_rx_credit[4][6]),
    .credit_out (chan_rx_credit[4][7])
  );

  xbar_channel_stage u_chan_tx5_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[5][0]),
    .flit_out   (chan_tx_flit[5][1]),
    .credit_in  (chan_tx_credit[5][1]),
    .credit_out (tile_chan_tx_credit[5][0])
  );

  xbar_channel_stage u_chan_rx5_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[5][1]),
    .flit_out   (tile_chan_rx_flit[5][0]),
    .credit_in  (tile_chan_rx_credit[5][0]),
    .credit_out (chan_rx_credit[5][1])
  );

  xbar_channel_stage u_chan_tx5_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[5][1]),
    .flit_out   (chan_tx_flit[5][2]),
    .credit_in  (chan_tx_credit[5][2]),
    .credit_out (tile_chan_tx_credit[5][1])
  );

  xbar_channel_stage u_chan_rx5_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[5][2]),
    .flit_out   (tile_chan_rx_flit[5][1]),
    .credit_in  (tile_chan_rx_credit[5][1]),
    .credit_out (chan_rx_credit[5][2])
  );

  xbar_channel_stage u_chan_tx5_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[5][2]),
    .flit_out   (chan_tx_flit[5][3]),
    .credit_in  (chan_tx_credit[5][3]),
    .credit_out (tile_chan_tx_credit[5][2])
  );

  xbar_channel_stage u_chan_rx5_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[5][3]),
    .flit_out   (tile_chan_rx_flit[5][2]),
    .credit_in  (tile_chan_rx_credit[5][2]),
    .credit_out (chan_rx_credit[5][3])
  );

  xbar_channel_stage u_chan_tx5_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[5][3]),
    .flit_out   (chan_tx_flit[5][4]),
    .credit_in  (chan_tx_credit[5][4]),
    .credit_out (tile_chan_tx_credit[5][3])
  );

  xbar_channel_stage u_chan_rx5_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[5][4]),
    .flit_out   (tile_chan_rx_flit[5][3]),
    .credit_in  (tile_chan_rx_credit[5][3]),
    .credit_out (chan_rx_credit[5][4])
  );

  xbar_channel_stage u_chan_tx5_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[5][4]),
    .flit_out   (chan_tx_flit[5][5]),
    .credit_in  (chan_tx_credit[5][5]),
    .credit_out (tile_chan_tx_credit[5][4])
  );

  xbar_channel_stage u_chan_rx5_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[5][5]),
    .flit_out   (tile_chan_rx_flit[5][4]),
    .credit_in  (tile_chan_rx_credit[5][4]),
    .credit_out (chan_rx_credit[5][5])
  );

  xbar_channel_stage u_chan_tx5_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[5][5]),
    .flit_out   (chan_tx_flit[5][6]),
    .credit_in  (chan_tx_credit[5][6]),
    .credit_out (tile_chan_tx_credit[5][5])
  );

  xbar_channel_stage u_chan_rx5_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[5][6]),
    .flit_out   (tile_chan_rx_flit[5][5]),
    .credit_in  (tile_chan_rx_credit[5][5]),
    .credit_out (chan_rx_credit[5][6])
  );

  xbar_channel_stage u_chan_tx5_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[5][6]),
    .flit_out   (chan_tx_flit[5][7]),
    .credit_in  (chan_tx_credit[5][7]),
    .credit_out (tile_chan_tx_credit[5][6])
  );

  xbar_channel_stage u_chan_rx5_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[5][7]),
    .flit_out   (tile_chan_rx_flit[5][6]),
    .credit_in  (tile_chan_rx_credit[5][6]),
    .credit_out (chan_rx_credit[5][7])
  );

  xbar_channel_stage u_chan_tx6_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[6][0]),
    .flit_out   (chan_tx_flit[6][1]),
    .credit_in  (chan_tx_credit[6][1]),
    .credit_out (tile_chan_tx_credit[6][0])
  );

  xbar_channel_stage u_chan_rx6_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[6][1]),
    .flit_out   (tile_chan_rx_flit[6][0]),
    .credit_in  (tile_chan_rx_credit[6][0]),
    .credit_out (chan_rx_credit[6][1])
  );

  xbar_channel_stage u_chan_tx6_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[6][1]),
    .flit_out   (chan_tx_flit[6][2]),
    .credit_in  (chan_tx_credit[6][2]),
    .credit_out (tile_chan_tx_credit[6][1])
  );

  xbar_channel_stage u_chan_rx6_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[6][2]),
    .flit_out   (tile_chan_rx_flit[6][1]),
    .credit_in  (tile_chan_rx_credit[6][1]),
    .credit_out (chan_rx_credit[6][2])
  );

  xbar_channel_stage u_chan_tx6_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[6][2]),
    .flit_out   (chan_tx_flit[6][3]),
    .credit_in  (chan_tx_credit[6][3]),
    .credit_out (tile_chan_tx_credit[6][2])
  );

  xbar_channel_stage u_chan_rx6_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[6][3]),
    .flit_out   (tile_chan_rx_flit[6][2]),
    .credit_in  (tile_chan_rx_credit[6][2]),
    .credit_out (chan_rx_credit[6][3])
  );

  xbar_channel_stage u_chan_tx6_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[6][3]),
    .flit_out   (chan_tx_flit[6][4]),
    .credit_in  (chan_tx_credit[6][4]),
    .credit_out (tile_chan_tx_credit[6][3])
  );

  xbar_channel_stage u_chan_rx6_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[6][4]),
    .flit_out   (tile_chan_rx_flit[6][3]),
    .credit_in  (tile_chan_rx_credit[6][3]),
    .credit_out (chan_rx_credit[6][4])
  );

  xbar_channel_stage u_chan_tx6_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[6][4]),
    .flit_out   (chan_tx_flit[6][5]),
    .credit_in  (chan_tx_credit[6][5]),
    .credit_out (tile_chan_tx_credit[6][4])
  );

  xbar_channel_stage u_chan_rx6_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[6][5]),
    .flit_out   (tile_chan_rx_flit[6][4]),
    .credit_in  (tile_chan_rx_credit[6][4]),
    .credit_out (chan_rx_credit[6][5])
  );

  xbar_channel_stage u_chan_tx6_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[6][5]),
    .flit_out   (chan_tx_flit[6][6]),
    .credit_in  (chan_tx_credit[6][6]),
    .credit_out (tile_chan_tx_credit[6][5])
  );

  xbar_channel_stage u_chan_rx6_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[6][6]),
    .flit_out   (tile_chan_rx_flit[6][5]),
    .credit_in  (tile_chan_rx_credit[6][5]),
    .credit_out (chan_rx_credit[6][6])
  );

  xbar_channel_stage u_chan_tx6_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[6][6]),
    .flit_out   (chan_tx_flit[6][7]),
    .credit_in  (chan_tx_credit[6][7]),
    .credit_out (tile_chan_tx_credit[6][6])
  );

  xbar_channel_stage u_chan_rx6_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[6][7]),
    .flit_out   (tile_chan_rx_flit[6][6]),
    .credit_in  (tile_chan_rx_credit[6][6]),
    .credit_out (chan_rx_credit[6][7])
  );

  xbar_channel_stage u_chan_tx7_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[7][0]),
    .flit_out   (chan_tx_flit[7][1]),
    .credit_in  (chan_tx_credit[7][1]),
    .credit_out (tile_chan_tx_credit[7][0])
  );

  xbar_channel_stage u_chan_rx7_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[7][1]),
    .flit_out   (tile_chan_rx_flit[7][0]),
    .credit_in  (tile_chan_rx_credit[7][0]),
    .credit_out (chan_rx_credit[7][1])
  );

  xbar_channel_stage u_chan_tx7_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[7][1]),
    .flit_out   (chan_tx_flit[7][2]),
    .credit_in  (chan_tx_credit[7][2]),
    .credit_out (tile_chan_tx_credit[7][1])
  );

  xbar_channel_stage u_chan_rx7_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[7][2]),
    .flit_out   (tile_chan_rx_flit[7][1]),
    .credit_in  (tile_chan_rx_credit[7][1]),
    .credit_out (chan_rx_credit[7][2])
  );

  xbar_channel_stage u_chan_tx7_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[7][2]),
    .flit_out   (chan_tx_flit[7][3]),
    .credit_in  (chan_tx_credit[7][3]),
    .credit_out (tile_chan_tx_credit[7][2])
  );

  xbar_channel_stage u_chan_rx7_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[7][3]),
    .flit_out   (tile_chan_rx_flit[7][2]),
    .credit_in  (tile_chan_rx_credit[7][2]),
    .credit_out (chan_rx_credit[7][3])
  );

  xbar_channel_stage u_chan_tx7_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[7][3]),
    .flit_out   (chan_tx_flit[7][4]),
    .credit_in  (chan_tx_credit[7][4]),
    .credit_out (tile_chan_tx_credit[7][3])
  );

  xbar_channel_stage u_chan_rx7_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[7][4]),
    .flit_out   (tile_chan_rx_flit[7][3]),
    .credit_in  (tile_chan_rx_credit[7][3]),
    .credit_out (chan_rx_credit[7][4])
  );

  xbar_channel_stage u_chan_tx7_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[7][4]),
    .flit_out   (chan_tx_flit[7][5]),
    .credit_in  (chan_tx_credit[7][5]),
    .credit_out (tile_chan_tx_credit[7][4])
  );

  xbar_channel_stage u_chan_rx7_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[7][5]),
    .flit_out   (tile_chan_rx_flit[7][4]),
    .credit_in  (tile_chan_rx_credit[7][4]),
    .credit_out (chan_rx_credit[7][5])
  );

  xbar_channel_stage u_chan_tx7_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[7][5]),
    .flit_out   (chan_tx_flit[7][6]),
    .credit_in  (chan_tx_credit[7][6]),
    .credit_out (tile_chan_tx_credit[7][5])
  );

  xbar_channel_stage u_chan_rx7_6 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[7][6]),
    .flit_out   (tile_chan_rx_flit[7][5]),
    .credit_in  (tile_chan_rx_credit[7][5]),
    .credit_out (chan_rx_credit[7][6])
  );

  xbar_channel_stage u_chan_tx7_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (tile_chan_tx_flit[7][6]),
    .flit_out   (chan_tx_flit[7][7]),
    .credit_in  (chan_tx_credit[7][7]),
    .credit_out (tile_chan_tx_credit[7][6])
  );

  xbar_channel_stage u_chan_rx7_7 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flit_in    (chan_rx_flit[7][7]),
    .flit_out   (tile_chan_rx_flit[7][6]),
    .credit_in  (tile_chan_rx_credit[7][6]),
    .credit_out (chan_rx_credit[7][7])
  );

  // Link valids are registered here, between the pins at their tiles and the counters at
  // the west end. Counts and counter writes then land one cycle later than at the pin, which
  // the asynchronous register interface cannot tell apart.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rx_flit <= '0;
      tx_flit <= '0;
    end else begin
      for (int c = 0; c < TILES; c++) begin
        rx_flit[c] <= link_rx_flit[c][BIT_VALID];
        tx_flit[c] <= link_tx_flit[c][BIT_VALID];
      end
    end
  end

  // APB front end and registers
  xbar_apb_slave u_apb (
    .pclk              (clk_apb),
    .presetn           (presetn),
    .paddr             (apb_paddr[11:2]),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .pstrb             (apb_pstrb),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .request           (request),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_strb      (request_strb),
    .request_write     (request_write),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .acknowledge_error (acknowledge_error),
    .core_rst_n        (core_rst_n)
  );

  xbar_regfile u_regfile (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_enable),
    .row_id            (row_id),
    .request           (request),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_strb      (request_strb),
    .request_write     (request_write),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .acknowledge_error (acknowledge_error),
    .rx_flit           (rx_flit),
    .tx_flit           (tx_flit),
    .cfg_row_limit     (cfg_row_limit),
    .cfg_col_limit     (cfg_col_limit),
    .cfg_sub_weight    (cfg_sub_weight),
    .cfg_out_weight    (cfg_out_weight)
  );

`ifndef SYNTHESIS
  // The strap row_id is static: it is stable before rst_n rises and never changes
  // while the row is out of reset. The constraints rely on it, giving its paths two
  // clk periods and no hold check, so a simulation that breaks it stops here.
  logic [2:0] row_id_at_reset;
  logic       strap_watched = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_id_at_reset <= row_id;
      strap_watched <= 1'b1;
    end else if (strap_watched) begin
      strap_static: assert (row_id === row_id_at_reset)
        else $error("row_id changed from %0d to %0d while the row is out of reset", row_id_at_reset, row_id);
    end
  end
`endif

endmodule
