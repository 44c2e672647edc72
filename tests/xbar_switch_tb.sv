// Eight rows joined at the spine under uniform random full load
module xbar_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xbar_pkg::*;
  import xbar_ref_pkg::*;
  import xbar_scoreboard_pkg::*;
  import xbar_spine_pkg::*;

  localparam int WARMUP = 1000;
  localparam int WINDOW = 3000;
  localparam int CYCLES = 50000;

  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   rst_n = 1'b0;
  real    period_ns = 0.8888;
  int     seed = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // switch port 8r + c is link c of row r
  logic [FLIT_W-1:0] link_rx_flit [64];
  logic [1:0]        link_rx_credit [64];
  logic [FLIT_W-1:0] link_tx_flit [64];
  logic [1:0]        link_tx_credit [64];

  // chan_tx<c>_<d> of row r and the credit that row (r + d) mod 8 returns on it
  wire [FLIT_W-1:0]  chan_flit [8][8][1:7];
  wire [1:0]         chan_credit [8][8][1:7];

  // Stall and occupancy counts over the window, port 8r + c for tile (r, c).
  // Row buffers and input queues count at their input port, column buffers
  // and link stalls at their output port.
  typedef enum int {
    OUT_SENT, OUT_STARVED, OUT_OWNER, OUT_CREDIT, COLUMN_HELD, OWN_COLUMN_HELD,
    ROW_HELD, ROW_EMPTY, ROW_ALLOWED, ROW_OWNER, ROW_CREDIT, ROW_LOST, COLUMN_NO_CREDIT,
    QUEUE_HELD, QUEUE_SEND, QUEUE_EMPTY, QUEUE_ROOM, QUEUE_LIMIT, QUEUE_RESERVED, QUEUE_OTHER_VC,
    BACKLOG, ACCEPTED, BLOCKED_ON, STATS
  } stat_e;

  longint stats [64][STATS];
  int     column_held [64][8];
  int     row_held [64][8];
  int     packet_destination [64][2];
  bit     probing = 0;
  bit     running = 0;

  // sustained rate, counted at the sampling edges from rate_start on
  int     cycles = CYCLES;
  longint rate_start = 64'h3FFF_FFFF_FFFF_FFFF;
  longint rate_end = 64'h3FFF_FFFF_FFFF_FFFF;
  longint link_flits [64];

  initial begin
    foreach (link_rx_flit[p]) begin
      link_rx_flit[p] = '0;
      link_tx_credit[p] = '0;
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [31:0]       prdata;
    logic              pready;
    logic              pslverr;
    logic [CHAINS-1:0] scan_out;

    xbar_row u_row (
      .clk          (clk),
      .rst_n        (rst_n),
      .row_id       (3'(r)),
      .pclk         (pclk),
      .presetn      (1'b0),
      .apb_paddr    (12'h0),
      .apb_psel     (1'b0),
      .apb_penable  (1'b0),
      .apb_pwrite   (1'b0),
      .apb_pprot    (3'h0),
      .apb_pstrb    (4'h0),
      .apb_pwdata   (32'h0),
      .apb_prdata   (prdata),
      .apb_pready   (pready),
      .apb_pslverr  (pslverr),
      .test_mode    (1'b0),
      .scan_en      (1'b0),
      .scan_clk0    (1'b0),
      .scan_clk1    (1'b0),
      .scan_clk2    (1'b0),
      .scan_clk3    (1'b0),
      .scan_in      ('0),
      .scan_out     (scan_out),
      .link_rx0_flit    (link_rx_flit[8 * r + 0]),
      .link_rx0_credit  (link_rx_credit[8 * r + 0]),
      .link_tx0_flit    (link_tx_flit[8 * r + 0]),
      .link_tx0_credit  (link_tx_credit[8 * r + 0]),
      .link_rx1_flit    (link_rx_flit[8 * r + 1]),
      .link_rx1_credit  (link_rx_credit[8 * r + 1]),
      .link_tx1_flit    (link_tx_flit[8 * r + 1]),
      .link_tx1_credit  (link_tx_credit[8 * r + 1]),
      .link_rx2_flit    (link_rx_flit[8 * r + 2]),
      .link_rx2_credit  (link_rx_credit[8 * r + 2]),
      .link_tx2_flit    (link_tx_flit[8 * r + 2]),
      .link_tx2_credit  (link_tx_credit[8 * r + 2]),
      .link_rx3_flit    (link_rx_flit[8 * r + 3]),
      .link_rx3_credit  (link_rx_credit[8 * r + 3]),
      .link_tx3_flit    (link_tx_flit[8 * r + 3]),
      .link_tx3_credit  (link_tx_credit[8 * r + 3]),
      .link_rx4_flit    (link_rx_flit[8 * r + 4]),
      .link_rx4_credit  (link_rx_credit[8 * r + 4]),
      .link_tx4_flit    (link_tx_flit[8 * r + 4]),
      .link_tx4_credit  (link_tx_credit[8 * r + 4]),
      .link_rx5_flit    (link_rx_flit[8 * r + 5]),
      .link_rx5_credit  (link_rx_credit[8 * r + 5]),
      .link_tx5_flit    (link_tx_flit[8 * r + 5]),
      .link_tx5_credit  (link_tx_credit[8 * r + 5]),
      .link_rx6_flit    (link_rx_flit[8 * r + 6]),
      .link_rx6_credit  (link_rx_credit[8 * r + 6]),
      .link_tx6_flit    (link_tx_flit[8 * r + 6]),
      .link_tx6_credit  (link_tx_credit[8 * r + 6]),
      .link_rx7_flit    (link_rx_flit[8 * r + 7]),
      .link_rx7_credit  (link_rx_credit[8 * r + 7]),
      .link_tx7_flit    (link_tx_flit[8 * r + 7]),
      .link_tx7_credit  (link_tx_credit[8 * r + 7]),
      .chan_tx0_1_flit  (chan_flit[r][0][1]),
      .chan_tx0_1_credit(chan_credit[r][0][1]),
      .chan_rx0_1_flit  (chan_flit[(r + 1) % 8][0][7]),
      .chan_rx0_1_credit(chan_credit[(r + 1) % 8][0][7]),
      .chan_tx0_2_flit  (chan_flit[r][0][2]),
      .chan_tx0_2_credit(chan_credit[r][0][2]),
      .chan_rx0_2_flit  (chan_flit[(r + 2) % 8][0][6]),
      .chan_rx0_2_credit(chan_credit[(r + 2) % 8][0][6]),
      .chan_tx0_3_flit  (chan_flit[r][0][3]),
      .chan_tx0_3_credit(chan_credit[r][0][3]),
      .chan_rx0_3_flit  (chan_flit[(r + 3) % 8][0][5]),
      .chan_rx0_3_credit(chan_credit[(r + 3) % 8][0][5]),
      .chan_tx0_4_flit  (chan_flit[r][0][4]),
      .chan_tx0_4_credit(chan_credit[r][0][4]),
      .chan_rx0_4_flit  (chan_flit[(r + 4) % 8][0][4]),
      .chan_rx0_4_credit(chan_credit[(r + 4) % 8][0][4]),
      .chan_tx0_5_flit  (chan_flit[r][0][5]),
      .chan_tx0_5_credit(chan_credit[r][0][5]),
      .chan_rx0_5_flit  (chan_flit[(r + 5) % 8][0][3]),
      .chan_rx0_5_credit(chan_credit[(r + 5) % 8][0][3]),
      .chan_tx0_6_flit  (chan_flit[r][0][6]),
      .chan_tx0_6_credit(chan_credit[r][0][6]),
      .chan_rx0_6_flit  (chan_flit[(r + 6) % 8][0][2]),
      .chan_rx0_6_credit(chan_credit[(r + 6) % 8][0][2]),
      .chan_tx0_7_flit  (chan_flit[r][0][7]),
      .chan_tx0_7_credit(chan_credit[r][0][7]),
      .chan_rx0_7_flit  (chan_flit[(r + 7) % 8][0][1]),
      .chan_rx0_7_credit(chan_credit[(r + 7) % 8][0][1]),
      .chan_tx1_1_flit  (chan_flit[r][1][1]),
      .chan_tx1_1_credit(chan_credit[r][1][1]),
      .chan_rx1_1_flit  (chan_flit[(r + 1) % 8][1][7]),
      .chan_rx1_1_credit(chan_credit[(r + 1) % 8][1][7]),
      .chan_tx1_2_flit  (chan_flit[r][1][2]),
      .chan_tx1_2_credit(chan_credit[r][1][2]),
      .chan_rx1_2_flit  (chan_flit[(r + 2) % 8][1][6]),
      .chan_rx1_2_credit(chan_credit[(r + 2) % 8][1][6]),
      .chan_tx1_3_flit  (chan_flit[r][1][3]),
      .chan_tx1_3_credit(chan_credit[r][1][3]),
      .chan_rx1_3_flit  (chan_flit[(r + 3) % 8][1][5]),
      .chan_rx1_3_credit(chan_credit[(r + 3) % 8][1][5]),
      .chan_tx1_4_flit  (chan_flit[r][1][4]),
      .chan_tx1_4_credit(chan_credit[r][1][4]),
      .chan_rx1_4_flit  (chan_flit[(r + 4) % 8][1][4]),
      .chan_rx1_4_credit(chan_credit[(r + 4) % 8][1][4]),
      .chan_tx1_5_flit  (chan_flit[r][1][5]),
      .chan_tx1_5_credit(chan_credit[r][1][5]),
      .chan_rx1_5_flit  (chan_flit[(r + 5) % 8][1][3]),
      .chan_rx1_5_credit(chan_credit[(r + 5) % 8][1][3]),
      .chan_tx1_6_flit  (chan_flit[r][1][6]),
      .chan_tx1_6_credit(chan_credit[r][1][6]),
      .chan_rx1_6_flit  (chan_flit[(r + 6) % 8][1][2]),
      .chan_rx1_6_credit(chan_credit[(r + 6) % 8][1][2]),
      .chan_tx1_7_flit  (chan_flit[r][1][7]),
      .chan_tx1_7_credit(chan_credit[r][1][7]),
      .chan_rx1_7_flit  (chan_flit[(r + 7) % 8][1][1]),
      .chan_rx1_7_credit(chan_credit[(r + 7) % 8][1][1]),
      .chan_tx2_1_flit  (chan_flit[r][2][1]),
      .chan_tx2_1_credit(chan_credit[r][2][1]),
      .chan_rx2_1_flit  (chan_flit[(r + 1) % 8][2][7]),
      .chan_rx2_1_credit(chan_credit[(r + 1) % 8][2][7]),
      .chan_tx2_2_flit  (chan_flit[r][2][2]),
      .chan_tx2_2_credit(chan_credit[r][2][2]),
      .chan_rx2_2_flit  (chan_flit[(r + 2) % 8][2][6]),
      .chan_rx2_2_credit(chan_credit[(r + 2) % 8][2][6]),
      .chan_tx2_3_flit  (chan_flit[r][2][3]),
      .chan_tx2_3_credit(chan_credit[r][2][3]),
      .chan_rx2_3_flit  (chan_flit[(r + 3) % 8][2][5]),
      .chan_rx2_3_credit(chan_credit[(r + 3) % 8][2][5]),
      .chan_tx2_4_flit  (chan_flit[r][2][4]),
      .chan_tx2_4_credit(chan_credit[r][2][4]),
      .chan_rx2_4_flit  (chan_flit[(r + 4) % 8][2][4]),
      .chan_rx2_4_credit(chan_credit[(r + 4) % 8][2][4]),
      .chan_tx2_5_flit  (chan_flit[r][2][5]),
      .chan_tx2_5_credit(chan_credit[r][2][5]),
      .chan_rx2_5_flit  (chan_flit[(r + 5) % 8][2][3]),
      .chan_rx2_5_credit(chan_credit[(r + 5) % 8][2][3]),
      .chan_tx2_6_flit  (chan_flit[r][2][6]),
      .chan_tx2_6_credit(chan_credit[r][2][6]),
      .chan_rx2_6_flit  (chan_flit[(r + 6) % 8][2][2]),
      .chan_rx2_6_credit(chan_credit[(r + 6) % 8][2][2]),
      .chan_tx2_7_flit  (chan_flit[r][2][7]),
      .chan_tx2_7_credit(chan_credit[r][2][7]),
      .chan_rx2_7_flit  (chan_flit[(r + 7) % 8][2][1]),
      .chan_rx2_7_credit(chan_credit[(r + 7) % 8][2][1]),
      .chan_tx3_1_flit  (chan_flit[r][3][1]),
      .chan_tx3_1_credit(chan_credit[r][3][1]),
      .chan_rx3_1_flit  (chan_flit[(r + 1) % 8][3][7]),
      .chan_rx3_1_credit(chan_credit[(r + 1) % 8][3][7]),
      .chan_tx3_2_flit  (chan_flit[r][3][2]),
      .chan_tx3_2_credit(chan_credit[r][3][2]),
      .chan_rx3_2_flit  (chan_flit[(r + 2) % 8][3][6]),
      .chan_rx3_2_credit(chan_credit[(r + 2) % 8][3][6]),
      .chan_tx3_3_flit  (chan_flit[r][3][3]),
      .chan_tx3_3_credit(chan_credit[r][3][3]),
      .chan_rx3_3_flit  (chan_flit[(r + 3) % 8][3][5]),
      .chan_rx3_3_credit(chan_credit[(r + 3) % 8][3][5]),
      .chan_tx3_4_flit  (chan_flit[r][3][4]),
      .chan_tx3_4_credit(chan_credit[r][3][4]),
      .chan_rx3_4_flit  (chan_flit[(r + 4) % 8][3][4]),
      .chan_rx3_4_credit(chan_credit[(r + 4) % 8][3][4]),
      .chan_tx3_5_flit  (chan_flit[r][3][5]),
      .chan_tx3_5_credit(chan_credit[r][3][5]),
      .chan_rx3_5_flit  (chan_flit[(r + 5) % 8][3][3]),
      .chan_rx3_5_credit(chan_credit[(r + 5) % 8][3][3]),
      .chan_tx3_6_flit  (chan_flit[r][3][6]),
      .chan_tx3_6_credit(chan_credit[r][3][6]),
      .chan_rx3_6_flit  (chan_flit[(r + 6) % 8][3][2]),
      .chan_rx3_6_credit(chan_credit[(r + 6) % 8][3][2]),
      .chan_tx3_7_flit  (chan_flit[r][3][7]),
      .chan_tx3_7_credit(chan_credit[r][3][7]),
      .chan_rx3_7_flit  (chan_flit[(r + 7) % 8][3][1]),
      .chan_rx3_7_credit(chan_credit[(r + 7) % 8][3][1]),
      .chan_tx4_1_flit  (chan_flit[r][4][1]),
      .chan_tx4_1_credit(chan_credit[r][4][1]),
      .chan_rx4_1_flit  (chan_flit[(r + 1) % 8][4][7]),
      .chan_rx4_1_credit(chan_credit[(r + 1) % 8][4][7]),
      .chan_tx4_2_flit  (chan_flit[r][4][2]),
      .chan_tx4_2_credit(chan_credit[r][4][2]),
      .chan_rx4_2_flit  (chan_flit[(r + 2) % 8][4][6]),
      .chan_rx4_2_credit(chan_credit[(r + 2) % 8][4][6]),
      .chan_tx4_3_flit  (chan_flit[r][4][3]),
      .chan_tx4_3_credit(chan_credit[r][4][3]),
      .chan_rx4_3_flit  (chan_flit[(r + 3) % 8][4][5]),
      .chan_rx4_3_credit(chan_credit[(r + 3) % 8][4][5]),
      .chan_tx4_4_flit  (chan_flit[r][4][4]),
      .chan_tx4_4_credit(chan_credit[r][4][4]),
      .chan_rx4_4_flit  (chan_flit[(r + 4) % 8][4][4]),
      .chan_rx4_4_credit(chan_credit[(r + 4) % 8][4][4]),
      .chan_tx4_5_flit  (chan_flit[r][4][5]),
      .chan_tx4_5_credit(chan_credit[r][4][5]),
      .chan_rx4_5_flit  (chan_flit[(r + 5) % 8][4][3]),
      .chan_rx4_5_credit(chan_credit[(r + 5) % 8][4][3]),
      .chan_tx4_6_flit  (chan_flit[r][4][6]),
      .chan_tx4_6_credit(chan_credit[r][4][6]),
      .chan_rx4_6_flit  (chan_flit[(r + 6) % 8][4][2]),
      .chan_rx4_6_credit(chan_credit[(r + 6) % 8][4][2]),
      .chan_tx4_7_flit  (chan_flit[r][4][7]),
      .chan_tx4_7_credit(chan_credit[r][4][7]),
      .chan_rx4_7_flit  (chan_flit[(r + 7) % 8][4][1]),
      .chan_rx4_7_credit(chan_credit[(r + 7) % 8][4][1]),
      .chan_tx5_1_flit  (chan_flit[r][5][1]),
      .chan_tx5_1_credit(chan_credit[r][5][1]),
      .chan_rx5_1_flit  (chan_flit[(r + 1) % 8][5][7]),
      .chan_rx5_1_credit(chan_credit[(r + 1) % 8][5][7]),
      .chan_tx5_2_flit  (chan_flit[r][5][2]),
      .chan_tx5_2_credit(chan_credit[r][5][2]),
      .chan_rx5_2_flit  (chan_flit[(r + 2) % 8][5][6]),
      .chan_rx5_2_credit(chan_credit[(r + 2) % 8][5][6]),
      .chan_tx5_3_flit  (chan_flit[r][5][3]),
      .chan_tx5_3_credit(chan_credit[r][5][3]),
      .chan_rx5_3_flit  (chan_flit[(r + 3) % 8][5][5]),
      .chan_rx5_3_credit(chan_credit[(r + 3) % 8][5][5]),
      .chan_tx5_4_flit  (chan_flit[r][5][4]),
      .chan_tx5_4_credit(chan_credit[r][5][4]),
      .chan_rx5_4_flit  (chan_flit[(r + 4) % 8][5][4]),
      .chan_rx5_4_credit(chan_credit[(r + 4) % 8][5][4]),
      .chan_tx5_5_flit  (chan_flit[r][5][5]),
      .chan_tx5_5_credit(chan_credit[r][5][5]),
      .chan_rx5_5_flit  (chan_flit[(r + 5) % 8][5][3]),
      .chan_rx5_5_credit(chan_credit[(r + 5) % 8][5][3]),
      .chan_tx5_6_flit  (chan_flit[r][5][6]),
      .chan_tx5_6_credit(chan_credit[r][5][6]),
      .chan_rx5_6_flit  (chan_flit[(r + 6) % 8][5][2]),
      .chan_rx5_6_credit(chan_credit[(r + 6) % 8][5][2]),
      .chan_tx5_7_flit  (chan_flit[r][5][7]),
      .chan_tx5_7_credit(chan_credit[r][5][7]),
      .chan_rx5_7_flit  (chan_flit[(r + 7) % 8][5][1]),
      .chan_rx5_7_credit(chan_credit[(r + 7) % 8][5][1]),
      .chan_tx6_1_flit  (chan_flit[r][6][1]),
      .chan_tx6_1_credit(chan_credit[r][6][1]),
      .chan_rx6_1_flit  (chan_flit[(r + 1) % 8][6][7]),
      .chan_rx6_1_credit(chan_credit[(r + 1) % 8][6][7]),
      .chan_tx6_2_flit  (chan_flit[r][6][2]),
      .chan_tx6_2_credit(chan_credit[r][6][2]),
      .chan_rx6_2_flit  (chan_flit[(r + 2) % 8][6][6]),
      .chan_rx6_2_credit(chan_credit[(r + 2) % 8][6][6]),
      .chan_tx6_3_flit  (chan_flit[r][6][3]),
      .chan_tx6_3_credit(chan_credit[r][6][3]),
      .chan_rx6_3_flit  (chan_flit[(r + 3) % 8][6][5]),
      .chan_rx6_3_credit(chan_credit[(r + 3) % 8][6][5]),
      .chan_tx6_4_flit  (chan_flit[r][6][4]),
      .chan_tx6_4_credit(chan_credit[r][6][4]),
      .chan_rx6_4_flit  (chan_flit[(r + 4) % 8][6][4]),
      .chan_rx6_4_credit(chan_credit[(r + 4) % 8][6][4]),
      .chan_tx6_5_flit  (chan_flit[r][6][5]),
      .chan_tx6_5_credit(chan_credit[r][6][5]),
      .chan_rx6_5_flit  (chan_flit[(r + 5) % 8][6][3]),
      .chan_rx6_5_credit(chan_credit[(r + 5) % 8][6][3]),
      .chan_tx6_6_flit  (chan_flit[r][6][6]),
      .chan_tx6_6_credit(chan_credit[r][6][6]),
      .chan_rx6_6_flit  (chan_flit[(r + 6) % 8][6][2]),
      .chan_rx6_6_credit(chan_credit[(r + 6) % 8][6][2]),
      .chan_tx6_7_flit  (chan_flit[r][6][7]),
      .chan_tx6_7_credit(chan_credit[r][6][7]),
      .chan_rx6_7_flit  (chan_flit[(r + 7) % 8][6][1]),
      .chan_rx6_7_credit(chan_credit[(r + 7) % 8][6][1]),
      .chan_tx7_1_flit  (chan_flit[r][7][1]),
      .chan_tx7_1_credit(chan_credit[r][7][1]),
      .chan_rx7_1_flit  (chan_flit[(r + 1) % 8][7][7]),
      .chan_rx7_1_credit(chan_credit[(r + 1) % 8][7][7]),
      .chan_tx7_2_flit  (chan_flit[r][7][2]),
      .chan_tx7_2_credit(chan_credit[r][7][2]),
      .chan_rx7_2_flit  (chan_flit[(r + 2) % 8][7][6]),
      .chan_rx7_2_credit(chan_credit[(r + 2) % 8][7][6]),
      .chan_tx7_3_flit  (chan_flit[r][7][3]),
      .chan_tx7_3_credit(chan_credit[r][7][3]),
      .chan_rx7_3_flit  (chan_flit[(r + 3) % 8][7][5]),
      .chan_rx7_3_credit(chan_credit[(r + 3) % 8][7][5]),
      .chan_tx7_4_flit  (chan_flit[r][7][4]),
      .chan_tx7_4_credit(chan_credit[r][7][4]),
      .chan_rx7_4_flit  (chan_flit[(r + 4) % 8][7][4]),
      .chan_rx7_4_credit(chan_credit[(r + 4) % 8][7][4]),
      .chan_tx7_5_flit  (chan_flit[r][7][5]),
      .chan_tx7_5_credit(chan_credit[r][7][5]),
      .chan_rx7_5_flit  (chan_flit[(r + 5) % 8][7][3]),
      .chan_rx7_5_credit(chan_credit[(r + 5) % 8][7][3]),
      .chan_tx7_6_flit  (chan_flit[r][7][6]),
      .chan_tx7_6_credit(chan_credit[r][7][6]),
      .chan_rx7_6_flit  (chan_flit[(r + 6) % 8][7][2]),
      .chan_rx7_6_credit(chan_credit[(r + 6) % 8][7][2]),
      .chan_tx7_7_flit  (chan_flit[r][7][7]),
      .chan_tx7_7_credit(chan_credit[r][7][7]),
      .chan_rx7_7_flit  (chan_flit[(r + 7) % 8][7][1]),
      .chan_rx7_7_credit(chan_credit[(r + 7) % 8][7][1])
    );

`define XBAR_PROBE_TILE(c) \
    always @(negedge clk) \
      if (running) \
        probe_tile(r, c, \
                   u_row.u_tile``c.u_output_port.grant, \
                   u_row.u_tile``c.u_output_port.head_valid, \
                   u_row.u_tile``c.u_output_port.link_ready, \
                   u_row.u_tile``c.column_rx_flit, \
                   u_row.u_tile``c.rowbus_rx, \
                   u_row.u_tile``c.grant, \
                   u_row.u_tile``c.head_route, \
                   u_row.u_tile``c.allowed, \
                   u_row.u_tile``c.offer_route, \
                   u_row.u_tile``c.u_subswitch.credit_ok, \
                   u_row.u_tile``c.u_input_port.queued, \
                   u_row.u_tile``c.u_input_port.send, \
                   u_row.u_tile``c.u_input_port.ready, \
                   u_row.u_tile``c.u_input_port.column, \
                   u_row.u_tile``c.u_input_port.room, \
                   u_row.u_tile``c.u_input_port.below_limit, \
                   u_row.u_tile``c.u_input_port.count);

    `XBAR_PROBE_TILE(0)
    `XBAR_PROBE_TILE(1)
    `XBAR_PROBE_TILE(2)
    `XBAR_PROBE_TILE(3)
    `XBAR_PROBE_TILE(4)
    `XBAR_PROBE_TILE(5)
    `XBAR_PROBE_TILE(6)
    `XBAR_PROBE_TILE(7)
`undef XBAR_PROBE_TILE
  end

  // partners of the 64 links
  xbar_random     random;
  xbar_ref_model  model;
  xbar_scoreboard scoreboard;
  xbar_sender     sender [64];
  xbar_receiver   receiver [64];
  longint         edge_index = 0;
  longint         now = 0;
  longint         release_edge = 64'h3FFF_FFFF_FFFF_FFFF;

  always @(posedge clk)
    edge_index <= edge_index + 1;

  function automatic void error(string text);
    scoreboard.error(text);
  endfunction

  function automatic bit drained();
    if (model.outstanding != 0)
      return 0;
    for (int p = 0; p < 64; p++)
      if (!sender[p].drained() || !receiver[p].drained())
        return 0;
    return 1;
  endfunction

  // one cycle of tile (r, c)
  function automatic void probe_tile(int r, int c,
                                     logic [7:0] out_grant,
                                     logic [7:0][1:0] out_head_valid,
                                     logic [1:0] link_ready,
                                     logic [7:0][FLIT_W-1:0] column_flit,
                                     logic [8*BUS_RX_W-1:0] rowbus,
                                     logic [7:0] row_grant,
                                     logic [7:0][1:0][7:0] head_route,
                                     logic [7:0][1:0] row_allowed,
                                     logic [7:0][7:0] offer_route,
                                     logic [7:0][1:0] column_credit_ok,
                                     logic [1:0] queued,
                                     logic [1:0] send,
                                     logic [1:0] ready,
                                     logic [1:0][7:0] queue_column,
                                     logic [7:0] room,
                                     logic [7:0][1:0] below_limit,
                                     logic [1:0][4:0] count);
    int port = 8 * r + c;

    // buffer fills, kept from reset on
    for (int d = 0; d < 8; d++)
      column_held[port][d] += int'(column_flit[d][BIT_VALID]) - int'(out_grant[d]);
    for (int i = 0; i < 8; i++)
      row_held[8 * r + i][c] += int'(rowbus[BUS_RX_W * i + BUS_RX_W - 1]) - int'(row_grant[i]);
    if (!probing)
      return;

    // output link
    if (|out_grant)
      stats[port][OUT_SENT]++;
    else if (out_head_valid == '0)
      stats[port][OUT_STARVED]++;
    else begin
      bit credit_short = 0;

      for (int d = 0; d < 8; d++)
        for (int v = 0; v < 2; v++)
          if (out_head_valid[d][v] && !link_ready[v])
            credit_short = 1;
      stats[port][credit_short ? OUT_CREDIT : OUT_OWNER]++;
    end
    for (int d = 0; d < 8; d++)
      stats[port][COLUMN_HELD] += column_held[port][d];
    stats[port][OWN_COLUMN_HELD] += column_held[port][0];

    // row buffers of this tile, by input port
    for (int i = 0; i < 8; i++) begin
      int input_port = 8 * r + i;

      stats[input_port][ROW_HELD] += row_held[input_port][c];
      if (offer_route[i] != '0 && !row_grant[i])
        stats[input_port][ROW_LOST]++;
      for (int v = 0; v < 2; v++) begin
        if (head_route[i][v] == '0) begin
          stats[input_port][ROW_EMPTY]++;
        end else if (row_allowed[i][v]) begin
          stats[input_port][ROW_ALLOWED]++;
        end else begin
          int d = $clog2(head_route[i][v]);

          if (!column_credit_ok[d][v]) begin
            stats[input_port][ROW_CREDIT]++;
            stats[8 * ((r + d) % 8) + c][BLOCKED_ON]++;
          end else begin
            stats[input_port][ROW_OWNER]++;
          end
        end
      end
    end
    for (int d = 0; d < 8; d++)
      for (int v = 0; v < 2; v++)
        if (!column_credit_ok[d][v])
          stats[port][COLUMN_NO_CREDIT]++;

    // input queues
    stats[port][QUEUE_HELD] += count[0] + count[1];
    stats[port][BACKLOG] += sender[port].backlog();
    for (int v = 0; v < 2; v++) begin
      int target = $clog2(queue_column[v]);

      if (!queued[v])
        stats[port][QUEUE_EMPTY]++;
      else if (send[v])
        stats[port][QUEUE_SEND]++;
      else if (ready[v])
        stats[port][QUEUE_OTHER_VC]++;
      else if (!room[target])
        stats[port][QUEUE_ROOM]++;
      else if (!below_limit[target][v])
        stats[port][QUEUE_LIMIT]++;
      else
        stats[port][QUEUE_RESERVED]++;
    end
  endfunction

  function automatic real per_cycle(longint total);
    return real'(total) / real'(WINDOW);
  endfunction

  function automatic real share(stat_e first, stat_e last, stat_e stat);
    longint part = 0;
    longint whole = 0;

    for (int p = 0; p < 64; p++) begin
      for (int s = first; s <= last; s++)
        whole += stats[p][s];
      part += stats[p][stat];
    end
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  function automatic real mean_per_port(stat_e stat);
    longint total = 0;

    for (int p = 0; p < 64; p++)
      total += stats[p][stat];
    return real'(total) / real'(WINDOW) / 64.0;
  endfunction

  function automatic void report_probes();
    int order [$];
    real mean_rate = 0.0;
    real mean_accepted = 0.0;
    real covariance = 0.0;
    real rate_squares = 0.0;
    real accepted_squares = 0.0;

    $display("PROBE flits held per port: sender %.2f, input queues %.2f, row buffers %.2f, column buffers %.2f (own row %.2f)",
             mean_per_port(BACKLOG), mean_per_port(QUEUE_HELD), mean_per_port(ROW_HELD),
             mean_per_port(COLUMN_HELD), mean_per_port(OWN_COLUMN_HELD));
    $display("PROBE output link cycles: sent %.3f, starved %.3f, owner wait %.3f, link credit wait %.3f",
             share(OUT_SENT, OUT_CREDIT, OUT_SENT), share(OUT_SENT, OUT_CREDIT, OUT_STARVED),
             share(OUT_SENT, OUT_CREDIT, OUT_OWNER), share(OUT_SENT, OUT_CREDIT, OUT_CREDIT));
    $display("PROBE row buffer VC heads: empty %.3f, allowed %.3f, column credit wait %.3f, ownership wait %.3f; offers not granted %.3f a cycle per buffer",
             share(ROW_EMPTY, ROW_CREDIT, ROW_EMPTY), share(ROW_EMPTY, ROW_CREDIT, ROW_ALLOWED),
             share(ROW_EMPTY, ROW_CREDIT, ROW_CREDIT), share(ROW_EMPTY, ROW_CREDIT, ROW_OWNER),
             mean_per_port(ROW_LOST) / 8.0);
    $display("PROBE column output VCs without column credit: %.3f",
             mean_per_port(COLUMN_NO_CREDIT) / 16.0);
    $display("PROBE input queue VC heads: empty %.3f, sent %.3f, lost to other VC %.3f, row buffer full %.3f, VC limit %.3f, reservation %.3f",
             share(QUEUE_SEND, QUEUE_OTHER_VC, QUEUE_EMPTY), share(QUEUE_SEND, QUEUE_OTHER_VC, QUEUE_SEND),
             share(QUEUE_SEND, QUEUE_OTHER_VC, QUEUE_OTHER_VC), share(QUEUE_SEND, QUEUE_OTHER_VC, QUEUE_ROOM),
             share(QUEUE_SEND, QUEUE_OTHER_VC, QUEUE_LIMIT), share(QUEUE_SEND, QUEUE_OTHER_VC, QUEUE_RESERVED));

    // outputs from the lowest rate up
    for (int p = 0; p < 64; p++)
      order.push_back(p);
    order.sort() with (scoreboard.rate(item));
    for (int p = 0; p < 64; p++) begin
      mean_rate += scoreboard.rate(p) / 64.0;
      mean_accepted += per_cycle(stats[p][ACCEPTED]) / 64.0;
    end
    for (int p = 0; p < 64; p++) begin
      real rate = scoreboard.rate(p) - mean_rate;
      real accepted = per_cycle(stats[p][ACCEPTED]) - mean_accepted;

      covariance += rate * accepted;
      rate_squares += rate * rate;
      accepted_squares += accepted * accepted;
    end
    $display("PROBE rate against flits accepted for each output: correlation %.3f, accepted sd %.4f, rate sd %.4f",
             covariance / $sqrt(rate_squares * accepted_squares), $sqrt(accepted_squares / 64.0), $sqrt(rate_squares / 64.0));
    $display("PROBE output  row link  rate   accepted  starved  owner  credit  column_held  heads_blocked_on_it");
    foreach (order[k]) begin
      int p = order[k];

      $display("PROBE output  %3d %4d  %.3f  %.3f     %.3f    %.3f  %.3f   %6.2f       %6.2f",
               p / 8, p % 8, scoreboard.rate(p), per_cycle(stats[p][ACCEPTED]),
               per_cycle(stats[p][OUT_STARVED]), per_cycle(stats[p][OUT_OWNER]), per_cycle(stats[p][OUT_CREDIT]),
               per_cycle(stats[p][COLUMN_HELD]), per_cycle(stats[p][BLOCKED_ON]));
    end
  endfunction

  // Outputs are taken from edge u + 2 on; partners send nothing sampled before it
  always @(negedge clk) begin
    if (running) begin
      now = edge_index;
      scoreboard.now = now;
      for (int p = 0; p < 64; p++) begin
        flit_t flit;
        string problem;

        if (now >= release_edge + RESET_LATENCY) begin
          if ($isunknown(link_rx_credit[p]) || $isunknown(link_tx_flit[p][FLIT_W-1]))
            error($sformatf("link %0d: unknown valid or credit", p));
          for (int v = 0; v < 2; v++)
            if (link_rx_credit[p][v] === 1'b1) begin
              problem = sender[p].credit(v, now);
              if (problem != "")
                error(problem);
            end
          if (link_tx_flit[p][FLIT_W-1] === 1'b1) begin
            problem = receiver[p].receive(link_tx_flit[p], now);
            if (problem != "")
              error(problem);
            scoreboard.seen(p, link_tx_flit[p], now + 1);
            if (now + 1 >= rate_start && now + 1 < rate_end)
              link_flits[p]++;
          end
        end
        if (now + 1 >= release_edge + RESET_LATENCY) begin
          flit = sender[p].step(now);
          if (flit[FLIT_W-1]) begin
            scoreboard.sent(p, flit, now + 1);
            if (flit_head(flit))
              packet_destination[p][flit_vc(flit)] = flit_destination(flit);
            if (probing)
              stats[packet_destination[p][flit_vc(flit)]][ACCEPTED]++;
          end
          link_rx_flit[p] = flit;
          link_tx_credit[p] = receiver[p].credits(now);
        end
      end
      if (now % 256 == 0)
        scoreboard.check_age();
    end
  end

  // One line for each output, which the pooling over seeds reads
  function automatic void report_sustained();
    real mean = 0.0;
    real lowest = 1.0;
    int  slowest = 0;

    $display("SUSTAINED seed %0d warmup %0d cycles %0d", seed, WARMUP, cycles);
    for (int p = 0; p < 64; p++) begin
      real rate = real'(link_flits[p]) / real'(cycles);

      $display("SUSTAINED output %0d flits %0d", p, link_flits[p]);
      mean += rate / 64.0;
      if (rate < lowest) begin
        lowest = rate;
        slowest = p;
      end
    end
    $display("SUSTAINED mean %.4f lowest %.4f output %0d", mean, lowest, slowest);
  endfunction

  initial begin : main
    static real lowest = 1.0;
    static real total = 0.0;
    static int  slowest = 0;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles < WINDOW)
      $fatal(1, "+cycles=%0d is shorter than the %0d-cycle window", cycles, WINDOW);
    random = new(64'(seed));
    model = new();
    scoreboard = new(model);
    for (int p = 0; p < 64; p++) begin
      sender[p] = new(random, p, 0);
      receiver[p] = new(random, p, 0);
      sender[p].enabled = 1;
      sender[p].rate = 1.0;
      sender[p].vc_choice = 2;
      for (int q = 0; q < 64; q++)
        sender[p].destinations.push_back(q);
      link_flits[p] = 0;
    end
    running = 1;

    repeat (70) @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_index + 1;

    // window and sustained count start at the same sampling edge
    repeat (WARMUP) @(negedge clk);
    scoreboard.start_window(edge_index + 2, WINDOW);
    rate_start = edge_index + 2;
    rate_end = rate_start + cycles;
    repeat (2) @(negedge clk);
    probing = 1;
    repeat (WINDOW) @(negedge clk);
    probing = 0;
    for (int p = 0; p < 64; p++) begin
      total += scoreboard.rate(p);
      if (scoreboard.rate(p) < lowest) begin
        lowest = scoreboard.rate(p);
        slowest = p;
      end
    end
    $display("mean output link rate over the %0d-cycle window %.4f, lowest %.4f on row %0d link %0d",
             WINDOW, total / 64.0, lowest, slowest / 8, slowest % 8);
    $display("FIGURE switch_output_link_rate_min_window %.4f", lowest);
    report_probes();

    repeat (cycles - WINDOW) @(negedge clk);
    report_sustained();

    for (int p = 0; p < 64; p++)
      sender[p].stop();
    for (int i = 0; i < 4000 && !drained(); i++)
      @(negedge clk);
    if (!drained())
      error($sformatf("%0d flits not delivered after draining: %s", model.outstanding, model.oldest(now, -1)));
    repeat (16) @(negedge clk);

    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", scoreboard.errors);
      $error("switch bench failed");
    end
    $finish;
  end

endmodule
