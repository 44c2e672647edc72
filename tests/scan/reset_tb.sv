`timescale 1ns/1ps

// Reset of the row RTL from an unknown state
module reset_tb;
  import xbar_pkg::*;

  localparam realtime CLK_PERIOD = 0.8888;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 64;
  localparam int WATCH_CYCLES = 200;
  localparam int APB_TIMEOUT = 40;
  // the ID of the version under test, +id=HEX for another
  logic [31:0] ID = 32'h5842_0102;
  initial begin
    if ($value$plusargs("id=%h", ID)) begin
      $display("reset: expected ID %h", ID);
    end
  end

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ports, all inputs known from the start and idle
  logic                 rst_n = 1'b0;
  logic [2:0]           row_id = 3'd5;
  logic                 presetn = 1'b0;
  logic [11:0]          apb_paddr = '0;
  logic                 apb_psel = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic [CHAINS-1:0]    scan_out;
  logic [FLIT_W-1:0]    link_rx_flit [8];
  logic [1:0]           link_rx_credit [8];
  logic [FLIT_W-1:0]    link_tx_flit [8];
  logic [1:0]           link_tx_credit [8];
  logic [FLIT_W-1:0]    chan_tx_flit [8][1:7];
  logic [1:0]           chan_tx_credit [8][1:7];
  logic [FLIT_W-1:0]    chan_rx_flit [8][1:7];
  logic [1:0]           chan_rx_credit [8][1:7];

  initial begin
    foreach (link_rx_flit[c]) begin
      link_rx_flit[c] = '0;
      link_tx_credit[c] = '0;
    end
    foreach (chan_rx_flit[c, d]) begin
      chan_rx_flit[c][d] = '0;
      chan_tx_credit[c][d] = '0;
    end
  end

  xbar_row dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .row_id             (row_id),
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pprot          (3'd0),
    .apb_pstrb          (4'd0),
    .apb_pwdata         (32'd0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_clk0          (1'b0),
    .scan_clk1          (1'b0),
    .scan_clk2          (1'b0),
    .scan_clk3          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .link_rx0_flit      (link_rx_flit[0]),
    .link_rx0_credit    (link_rx_credit[0]),
    .link_tx0_flit      (link_tx_flit[0]),
    .link_tx0_credit    (link_tx_credit[0]),
    .link_rx1_flit      (link_rx_flit[1]),
    .link_rx1_credit    (link_rx_credit[1]),
    .link_tx1_flit      (link_tx_flit[1]),
    .link_tx1_credit    (link_tx_credit[1]),
    .link_rx2_flit      (link_rx_flit[2]),
    .link_rx2_credit    (link_rx_credit[2]),
    .link_tx2_flit      (link_tx_flit[2]),
    .link_tx2_credit    (link_tx_credit[2]),
    .link_rx3_flit      (link_rx_flit[3]),
    .link_rx3_credit    (link_rx_credit[3]),
    .link_tx3_flit      (link_tx_flit[3]),
    .link_tx3_credit    (link_tx_credit[3]),
    .link_rx4_flit      (link_rx_flit[4]),
    .link_rx4_credit    (link_rx_credit[4]),
    .link_tx4_flit      (link_tx_flit[4]),
    .link_tx4_credit    (link_tx_credit[4]),
    .link_rx5_flit      (link_rx_flit[5]),
    .link_rx5_credit    (link_rx_credit[5]),
    .link_tx5_flit      (link_tx_flit[5]),
    .link_tx5_credit    (link_tx_credit[5]),
    .link_rx6_flit      (link_rx_flit[6]),
    .link_rx6_credit    (link_rx_credit[6]),
    .link_tx6_flit      (link_tx_flit[6]),
    .link_tx6_credit    (link_tx_credit[6]),
    .link_rx7_flit      (link_rx_flit[7]),
    .link_rx7_credit    (link_rx_credit[7]),
    .link_tx7_flit      (link_tx_flit[7]),
    .link_tx7_credit    (link_tx_credit[7]),
    .chan_tx0_1_flit    (chan_tx_flit[0][1]),
    .chan_tx0_1_credit  (chan_tx_credit[0][1]),
    .chan_rx0_1_flit    (chan_rx_flit[0][1]),
    .chan_rx0_1_credit  (chan_rx_credit[0][1]),
    .chan_tx0_2_flit    (chan_tx_flit[0][2]),
    .chan_tx0_2_credit  (chan_tx_credit[0][2]),
    .chan_rx0_2_flit    (chan_rx_flit[0][2]),
    .chan_rx0_2_credit  (chan_rx_credit[0][2]),
    .chan_tx0_3_flit    (chan_tx_flit[0][3]),
    .chan_tx0_3_credit  (chan_tx_credit[0][3]),
    .chan_rx0_3_flit    (chan_rx_flit[0][3]),
    .chan_rx0_3_credit  (chan_rx_credit[0][3]),
    .chan_tx0_4_flit    (chan_tx_flit[0][4]),
    .chan_tx0_4_credit  (chan_tx_credit[0][4]),
    .chan_rx0_4_flit    (chan_rx_flit[0][4]),
    .chan_rx0_4_credit  (chan_rx_credit[0][4]),
    .chan_tx0_5_flit    (chan_tx_flit[0][5]),
    .chan_tx0_5_credit  (chan_tx_credit[0][5]),
    .chan_rx0_5_flit    (chan_rx_flit[0][5]),
    .chan_rx0_5_credit  (chan_rx_credit[0][5]),
    .chan_tx0_6_flit    (chan_tx_flit[0][6]),
    .chan_tx0_6_credit  (chan_tx_credit[0][6]),
    .chan_rx0_6_flit    (chan_rx_flit[0][6]),
    .chan_rx0_6_credit  (chan_rx_credit[0][6]),
    .chan_tx0_7_flit    (chan_tx_flit[0][7]),
    .chan_tx0_7_credit  (chan_tx_credit[0][7]),
    .chan_rx0_7_flit    (chan_rx_flit[0][7]),
    .chan_rx0_7_credit  (chan_rx_credit[0][7]),
    .chan_tx1_1_flit    (chan_tx_flit[1][1]),
    .chan_tx1_1_credit  (chan_tx_credit[1][1]),
    .chan_rx1_1_flit    (chan_rx_flit[1][1]),
    .chan_rx1_1_credit  (chan_rx_credit[1][1]),
    .chan_tx1_2_flit    (chan_tx_flit[1][2]),
    .chan_tx1_2_credit  (chan_tx_credit[1][2]),
    .chan_rx1_2_flit    (chan_rx_flit[1][2]),
    .chan_rx1_2_credit  (chan_rx_credit[1][2]),
    .chan_tx1_3_flit    (chan_tx_flit[1][3]),
    .chan_tx1_3_credit  (chan_tx_credit[1][3]),
    .chan_rx1_3_flit    (chan_rx_flit[1][3]),
    .chan_rx1_3_credit  (chan_rx_credit[1][3]),
    .chan_tx1_4_flit    (chan_tx_flit[1][4]),
    .chan_tx1_4_credit  (chan_tx_credit[1][4]),
    .chan_rx1_4_flit    (chan_rx_flit[1][4]),
    .chan_rx1_4_credit  (chan_rx_credit[1][4]),
    .chan_tx1_5_flit    (chan_tx_flit[1][5]),
    .chan_tx1_5_credit  (chan_tx_credit[1][5]),
    .chan_rx1_5_flit    (chan_rx_flit[1][5]),
    .chan_rx1_5_credit  (chan_rx_credit[1][5]),
    .chan_tx1_6_flit    (chan_tx_flit[1][6]),
    .chan_tx1_6_credit  (chan_tx_credit[1][6]),
    .chan_rx1_6_flit    (chan_rx_flit[1][6]),
    .chan_rx1_6_credit  (chan_rx_credit[1][6]),
    .chan_tx1_7_flit    (chan_tx_flit[1][7]),
    .chan_tx1_7_credit  (chan_tx_credit[1][7]),
    .chan_rx1_7_flit    (chan_rx_flit[1][7]),
    .chan_rx1_7_credit  (chan_rx_credit[1][7]),
    .chan_tx2_1_flit    (chan_tx_flit[2][1]),
    .chan_tx2_1_credit  (chan_tx_credit[2][1]),
    .chan_rx2_1_flit    (chan_rx_flit[2][1]),
    .chan_rx2_1_credit  (chan_rx_credit[2][1]),
    .chan_tx2_2_flit    (chan_tx_flit[2][2]),
    .chan_tx2_2_credit  (chan_tx_credit[2][2]),
    .chan_rx2_2_flit    (chan_rx_flit[2][2]),
    .chan_rx2_2_credit  (chan_rx_credit[2][2]),
    .chan_tx2_3_flit    (chan_tx_flit[2][3]),
    .chan_tx2_3_credit  (chan_tx_credit[2][3]),
    .chan_rx2_3_flit    (chan_rx_flit[2][3]),
    .chan_rx2_3_credit  (chan_rx_credit[2][3]),
    .chan_tx2_4_flit    (chan_tx_flit[2][4]),
    .chan_tx2_4_credit  (chan_tx_credit[2][4]),
    .chan_rx2_4_flit    (chan_rx_flit[2][4]),
    .chan_rx2_4_credit  (chan_rx_credit[2][4]),
    .chan_tx2_5_flit    (chan_tx_flit[2][5]),
    .chan_tx2_5_credit  (chan_tx_credit[2][5]),
    .chan_rx2_5_flit    (chan_rx_flit[2][5]),
    .chan_rx2_5_credit  (chan_rx_credit[2][5]),
    .chan_tx2_6_flit    (chan_tx_flit[2][6]),
    .chan_tx2_6_credit  (chan_tx_credit[2][6]),
    .chan_rx2_6_flit    (chan_rx_flit[2][6]),
    .chan_rx2_6_credit  (chan_rx_credit[2][6]),
    .chan_tx2_7_flit    (chan_tx_flit[2][7]),
    .chan_tx2_7_credit  (chan_tx_credit[2][7]),
    .chan_rx2_7_flit    (chan_rx_flit[2][7]),
    .chan_rx2_7_credit  (chan_rx_credit[2][7]),
    .chan_tx3_1_flit    (chan_tx_flit[3][1]),
    .chan_tx3_1_credit  (chan_tx_credit[3][1]),
    .chan_rx3_1_flit    (chan_rx_flit[3][1]),
    .chan_rx3_1_credit  (chan_rx_credit[3][1]),
    .chan_tx3_2_flit    (chan_tx_flit[3][2]),
    .chan_tx3_2_credit  (chan_tx_credit[3][2]),
    .chan_rx3_2_flit    (chan_rx_flit[3][2]),
    .chan_rx3_2_credit  (chan_rx_credit[3][2]),
    .chan_tx3_3_flit    (chan_tx_flit[3][3]),
    .chan_tx3_3_credit  (chan_tx_credit[3][3]),
    .chan_rx3_3_flit    (chan_rx_flit[3][3]),
    .chan_rx3_3_credit  (chan_rx_credit[3][3]),
    .chan_tx3_4_flit    (chan_tx_flit[3][4]),
    .chan_tx3_4_credit  (chan_tx_credit[3][4]),
    .chan_rx3_4_flit    (chan_rx_flit[3][4]),
    .chan_rx3_4_credit  (chan_rx_credit[3][4]),
    .chan_tx3_5_flit    (chan_tx_flit[3][5]),
    .chan_tx3_5_credit  (chan_tx_credit[3][5]),
    .chan_rx3_5_flit    (chan_rx_flit[3][5]),
    .chan_rx3_5_credit  (chan_rx_credit[3][5]),
    .chan_tx3_6_flit    (chan_tx_flit[3][6]),
    .chan_tx3_6_credit  (chan_tx_credit[3][6]),
    .chan_rx3_6_flit    (chan_rx_flit[3][6]),
    .chan_rx3_6_credit  (chan_rx_credit[3][6]),
    .chan_tx3_7_flit    (chan_tx_flit[3][7]),
    .chan_tx3_7_credit  (chan_tx_credit[3][7]),
    .chan_rx3_7_flit    (chan_rx_flit[3][7]),
    .chan_rx3_7_credit  (chan_rx_credit[3][7]),
    .chan_tx4_1_flit    (chan_tx_flit[4][1]),
    .chan_tx4_1_credit  (chan_tx_credit[4][1]),
    .chan_rx4_1_flit    (chan_rx_flit[4][1]),
    .chan_rx4_1_credit  (chan_rx_credit[4][1]),
    .chan_tx4_2_flit    (chan_tx_flit[4][2]),
    .chan_tx4_2_credit  (chan_tx_credit[4][2]),
    .chan_rx4_2_flit    (chan_rx_flit[4][2]),
    .chan_rx4_2_credit  (chan_rx_credit[4][2]),
    .chan_tx4_3_flit    (chan_tx_flit[4][3]),
    .chan_tx4_3_credit  (chan_tx_credit[4][3]),
    .chan_rx4_3_flit    (chan_rx_flit[4][3]),
    .chan_rx4_3_credit  (chan_rx_credit[4][3]),
    .chan_tx4_4_flit    (chan_tx_flit[4][4]),
    .chan_tx4_4_credit  (chan_tx_credit[4][4]),
    .chan_rx4_4_flit    (chan_rx_flit[4][4]),
    .chan_rx4_4_credit  (chan_rx_credit[4][4]),
    .chan_tx4_5_flit    (chan_tx_flit[4][5]),
    .chan_tx4_5_credit  (chan_tx_credit[4][5]),
    .chan_rx4_5_flit    (chan_rx_flit[4][5]),
    .chan_rx4_5_credit  (chan_rx_credit[4][5]),
    .chan_tx4_6_flit    (chan_tx_flit[4][6]),
    .chan_tx4_6_credit  (chan_tx_credit[4][6]),
    .chan_rx4_6_flit    (chan_rx_flit[4][6]),
    .chan_rx4_6_credit  (chan_rx_credit[4][6]),
    .chan_tx4_7_flit    (chan_tx_flit[4][7]),
    .chan_tx4_7_credit  (chan_tx_credit[4][7]),
    .chan_rx4_7_flit    (chan_rx_flit[4][7]),
    .chan_rx4_7_credit  (chan_rx_credit[4][7]),
    .chan_tx5_1_flit    (chan_tx_flit[5][1]),
    .chan_tx5_1_credit  (chan_tx_credit[5][1]),
    .chan_rx5_1_flit    (chan_rx_flit[5][1]),
    .chan_rx5_1_credit  (chan_rx_credit[5][1]),
    .chan_tx5_2_flit    (chan_tx_flit[5][2]),
    .chan_tx5_2_credit  (chan_tx_credit[5][2]),
    .chan_rx5_2_flit    (chan_rx_flit[5][2]),
    .chan_rx5_2_credit  (chan_rx_credit[5][2]),
    .chan_tx5_3_flit    (chan_tx_flit[5][3]),
    .chan_tx5_3_credit  (chan_tx_credit[5][3]),
    .chan_rx5_3_flit    (chan_rx_flit[5][3]),
    .chan_rx5_3_credit  (chan_rx_credit[5][3]),
    .chan_tx5_4_flit    (chan_tx_flit[5][4]),
    .chan_tx5_4_credit  (chan_tx_credit[5][4]),
    .chan_rx5_4_flit    (chan_rx_flit[5][4]),
    .chan_rx5_4_credit  (chan_rx_credit[5][4]),
    .chan_tx5_5_flit    (chan_tx_flit[5][5]),
    .chan_tx5_5_credit  (chan_tx_credit[5][5]),
    .chan_rx5_5_flit    (chan_rx_flit[5][5]),
    .chan_rx5_5_credit  (chan_rx_credit[5][5]),
    .chan_tx5_6_flit    (chan_tx_flit[5][6]),
    .chan_tx5_6_credit  (chan_tx_credit[5][6]),
    .chan_rx5_6_flit    (chan_rx_flit[5][6]),
    .chan_rx5_6_credit  (chan_rx_credit[5][6]),
    .chan_tx5_7_flit    (chan_tx_flit[5][7]),
    .chan_tx5_7_credit  (chan_tx_credit[5][7]),
    .chan_rx5_7_flit    (chan_rx_flit[5][7]),
    .chan_rx5_7_credit  (chan_rx_credit[5][7]),
    .chan_tx6_1_flit    (chan_tx_flit[6][1]),
    .chan_tx6_1_credit  (chan_tx_credit[6][1]),
    .chan_rx6_1_flit    (chan_rx_flit[6][1]),
    .chan_rx6_1_credit  (chan_rx_credit[6][1]),
    .chan_tx6_2_flit    (chan_tx_flit[6][2]),
    .chan_tx6_2_credit  (chan_tx_credit[6][2]),
    .chan_rx6_2_flit    (chan_rx_flit[6][2]),
    .chan_rx6_2_credit  (chan_rx_credit[6][2]),
    .chan_tx6_3_flit    (chan_tx_flit[6][3]),
    .chan_tx6_3_credit  (chan_tx_credit[6][3]),
    .chan_rx6_3_flit    (chan_rx_flit[6][3]),
    .chan_rx6_3_credit  (chan_rx_credit[6][3]),
    .chan_tx6_4_flit    (chan_tx_flit[6][4]),
    .chan_tx6_4_credit  (chan_tx_credit[6][4]),
    .chan_rx6_4_flit    (chan_rx_flit[6][4]),
    .chan_rx6_4_credit  (chan_rx_credit[6][4]),
    .chan_tx6_5_flit    (chan_tx_flit[6][5]),
    .chan_tx6_5_credit  (chan_tx_credit[6][5]),
    .chan_rx6_5_flit    (chan_rx_flit[6][5]),
    .chan_rx6_5_credit  (chan_rx_credit[6][5]),
    .chan_tx6_6_flit    (chan_tx_flit[6][6]),
    .chan_tx6_6_credit  (chan_tx_credit[6][6]),
    .chan_rx6_6_flit    (chan_rx_flit[6][6]),
    .chan_rx6_6_credit  (chan_rx_credit[6][6]),
    .chan_tx6_7_flit    (chan_tx_flit[6][7]),
    .chan_tx6_7_credit  (chan_tx_credit[6][7]),
    .chan_rx6_7_flit    (chan_rx_flit[6][7]),
    .chan_rx6_7_credit  (chan_rx_credit[6][7]),
    .chan_tx7_1_flit    (chan_tx_flit[7][1]),
    .chan_tx7_1_credit  (chan_tx_credit[7][1]),
    .chan_rx7_1_flit    (chan_rx_flit[7][1]),
    .chan_rx7_1_credit  (chan_rx_credit[7][1]),
    .chan_tx7_2_flit    (chan_tx_flit[7][2]),
    .chan_tx7_2_credit  (chan_tx_credit[7][2]),
    .chan_rx7_2_flit    (chan_rx_flit[7][2]),
    .chan_rx7_2_credit  (chan_rx_credit[7][2]),
    .chan_tx7_3_flit    (chan_tx_flit[7][3]),
    .chan_tx7_3_credit  (chan_tx_credit[7][3]),
    .chan_rx7_3_flit    (chan_rx_flit[7][3]),
    .chan_rx7_3_credit  (chan_rx_credit[7][3]),
    .chan_tx7_4_flit    (chan_tx_flit[7][4]),
    .chan_tx7_4_credit  (chan_tx_credit[7][4]),
    .chan_rx7_4_flit    (chan_rx_flit[7][4]),
    .chan_rx7_4_credit  (chan_rx_credit[7][4]),
    .chan_tx7_5_flit    (chan_tx_flit[7][5]),
    .chan_tx7_5_credit  (chan_tx_credit[7][5]),
    .chan_rx7_5_flit    (chan_rx_flit[7][5]),
    .chan_rx7_5_credit  (chan_rx_credit[7][5]),
    .chan_tx7_6_flit    (chan_tx_flit[7][6]),
    .chan_tx7_6_credit  (chan_tx_credit[7][6]),
    .chan_rx7_6_flit    (chan_rx_flit[7][6]),
    .chan_rx7_6_credit  (chan_rx_credit[7][6]),
    .chan_tx7_7_flit    (chan_tx_flit[7][7]),
    .chan_tx7_7_credit  (chan_tx_credit[7][7]),
    .chan_rx7_7_flit    (chan_rx_flit[7][7]),
    .chan_rx7_7_credit  (chan_rx_credit[7][7])
  );

  // Valid bits and credits of every link and channel output
  localparam int CONTROLS = TILES * OFFSETS * 3;

  function automatic logic [CONTROLS-1:0] controls();
    logic [CONTROLS-1:0] bits;
    int index = 0;
    for (int c = 0; c < 8; c++) begin
      bits[index++] = link_tx_flit[c][BIT_VALID];
      bits[index++] = link_rx_credit[c][0];
      bits[index++] = link_rx_credit[c][1];
      for (int d = 1; d < 8; d++) begin
        bits[index++] = chan_tx_flit[c][d][BIT_VALID];
        bits[index++] = chan_rx_credit[c][d][0];
        bits[index++] = chan_rx_credit[c][d][1];
      end
    end
    return bits;
  endfunction

  int unknown_core;
  int high_in_reset;
  int unknown_apb;
  int apb_faults;
  int clk_edge;
  int first_low_edge = -1;
  int first_high_edge = -1;

  // Edge t samples rst_n low and edge u high again. From edge t + k to u + k every valid and
  // credit is low, and from u + k on none is unknown. Read between the edges.
  always @(posedge clk) begin
    clk_edge++;
    if (!rst_n && first_low_edge < 0) begin
      first_low_edge = clk_edge;
    end
    if (rst_n && first_high_edge < 0) begin
      first_high_edge = clk_edge;
    end
  end

  always @(negedge clk) begin
    logic [CONTROLS-1:0] bits;
    bits = controls();
    if (first_low_edge >= 0 && clk_edge >= first_low_edge + RESET_LATENCY
        && (first_high_edge < 0 || clk_edge < first_high_edge + RESET_LATENCY)) begin
      if (bits !== '0) begin
        if (high_in_reset == 0) begin
          $display("FAULT valid or credit not low in reset after clk edge %0d: %h", clk_edge, bits);
        end
        high_in_reset++;
      end
    end
    if (first_high_edge >= 0 && clk_edge >= first_high_edge + RESET_LATENCY && $isunknown(bits)) begin
      if (unknown_core == 0) begin
        $display("FAULT valid or credit unknown after clk edge %0d: %h", clk_edge, bits);
      end
      unknown_core++;
    end
  end

  // The APB outputs are low from the second pclk edge of presetn and known from then on.
  int pclk_edge;

  always @(negedge pclk) begin
    pclk_edge++;
    if (pclk_edge >= 2 && $isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
      if (unknown_apb == 0) begin
        $display("FAULT APB outputs unknown at pclk cycle %0d: pready %b pslverr %b prdata %h",
                 pclk_edge, apb_pready, apb_pslverr, apb_prdata);
      end
      unknown_apb++;
    end
    if (!presetn && pclk_edge >= 2 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      $display("FAULT pready or pslverr not low while presetn is low at pclk cycle %0d", pclk_edge);
      apb_faults++;
    end
  end

  // A read set up at a falling pclk edge, which must complete without an error and return the
  // expected data. The run reads COUNT_CTRL and the flit counters of tile 0 after the ID: all
  // are 0 after the core reset, with idle links.
  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    int waited;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      #0.1;
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      $display("FAULT read of %s: pready %b pslverr %b prdata %h after %0d cycles, expected %h", name, apb_pready,
               apb_pslverr, apb_prdata, waited, expected);
      apb_faults++;
    end else begin
      $display("reset: %s reads %h", name, apb_prdata);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(negedge pclk);
  endtask

  // Both resets from the start, presetn released first. Inputs change at falling edges.
  initial begin
    int waited;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    wait (clk_edge >= RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    // +strap_change breaks the static strap, which the row's strap_static assertion must catch.
    if ($test$plusargs("strap_change")) begin
      repeat (8) @(negedge clk);
      row_id = 3'd2;
    end
    wait (first_high_edge >= 0 && clk_edge >= first_high_edge + RESET_LATENCY + WATCH_CYCLES);

    // A read of the identifier, set up more than four pclk cycles after edge u + k
    @(negedge pclk);
    apb_paddr = 12'h000;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      #0.1;
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== ID) begin
      $display("FAULT read of ID: pready %b pslverr %b prdata %h after %0d cycles", apb_pready, apb_pslverr,
               apb_prdata, waited);
      apb_faults++;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(negedge pclk);
    read_expect(12'h00C, 32'h0000_0000, "COUNT_CTRL");
    read_expect(12'h108, 32'h0000_0000, "RX_COUNT0");
    read_expect(12'h10C, 32'h0000_0000, "TX_COUNT0");

    $display("reset: rst_n low at clk edge %0d, high at edge %0d, %0d clk cycles watched after edge u + %0d",
             first_low_edge, first_high_edge, WATCH_CYCLES, RESET_LATENCY);
    $display("reset: %0d cycles with a valid or credit high in reset, %0d with one unknown after it",
             high_in_reset, unknown_core);
    $display("reset: %0d pclk cycles with unknown APB outputs, %0d APB faults, ID read with pready %0d pclk edges after setup",
             unknown_apb, apb_faults, waited);
    if (high_in_reset || unknown_core || unknown_apb || apb_faults) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
