// Self-checking bench of one crossbar row
module xbar_row_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xbar_pkg::*;
  import xbar_ref_pkg::*;
  import xbar_spine_pkg::*;
  import xbar_row_test_pkg::*;

  localparam int ERROR_STOP = 40;

  // clocks and run options
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  real    period_ns = 0.8888;
  string  test_name = "workload";
  int     seed = 1;
  int     row = 5;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // 10 ns against 0.8888 ns, so the two clocks keep drifting
  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // ports
  logic                 rst_n = 1'b0;
  logic [2:0]           row_id = 3'd0;
  logic                 presetn = 1'b0;
  logic [11:0]          apb_paddr = '0;
  logic                 apb_psel = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [2:0]           apb_pprot = '0;
  logic [3:0]           apb_pstrb = '0;
  logic [31:0]          apb_pwdata = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 test_mode;
  logic                 scan_en;
  logic                 scan_clk0 = 1'b0;
  logic                 scan_clk1 = 1'b0;
  logic                 scan_clk2 = 1'b0;
  logic                 scan_clk3 = 1'b0;
  logic [CHAINS-1:0]    scan_in = '0;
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

  xbar_bench_if bench (
    .clk  (clk),
    .pclk (pclk)
  );

  assign test_mode = bench.test_mode;
  assign scan_en = bench.scan_en;

  // Scan cycles of 5 ns, the four groups rising 1.25 ns apart, as many as a
  // test asks for. This process drives the scan clocks, because the
  // simulator misses an edge of a clock mux's output when a class writes the
  // mux's input through the interface.
  initial begin
    forever begin
      wait (bench.scan_cycles > 0);
      scan_clk0 = 1'b1;
      #1.0 scan_clk0 = 1'b0;
      #0.25 scan_clk1 = 1'b1;
      #1.0 scan_clk1 = 1'b0;
      #0.25 scan_clk2 = 1'b1;
      #1.0 scan_clk2 = 1'b0;
      #0.25 scan_clk3 = 1'b1;
      #1.0 scan_clk3 = 1'b0;
      #0.25 bench.scan_cycles = bench.scan_cycles - 1;
    end
  end

  xbar_row dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .row_id       (row_id),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pprot    (apb_pprot),
    .apb_pstrb    (apb_pstrb),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_clk0    (scan_clk0),
    .scan_clk1    (scan_clk1),
    .scan_clk2    (scan_clk2),
    .scan_clk3    (scan_clk3),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .link_rx0_flit    (link_rx_flit[0]),
    .link_rx0_credit  (link_rx_credit[0]),
    .link_tx0_flit    (link_tx_flit[0]),
    .link_tx0_credit  (link_tx_credit[0]),
    .link_rx1_flit    (link_rx_flit[1]),
    .link_rx1_credit  (link_rx_credit[1]),
    .link_tx1_flit    (link_tx_flit[1]),
    .link_tx1_credit  (link_tx_credit[1]),
    .link_rx2_flit    (link_rx_flit[2]),
    .link_rx2_credit  (link_rx_credit[2]),
    .link_tx2_flit    (link_tx_flit[2]),
    .link_tx2_credit  (link_tx_credit[2]),
    .link_rx3_flit    (link_rx_flit[3]),
    .link_rx3_credit  (link_rx_credit[3]),
    .link_tx3_flit    (link_tx_flit[3]),
    .link_tx3_credit  (link_tx_credit[3]),
    .link_rx4_flit    (link_rx_flit[4]),
    .link_rx4_credit  (link_rx_credit[4]),
    .link_tx4_flit    (link_tx_flit[4]),
    .link_tx4_credit  (link_tx_credit[4]),
    .link_rx5_flit    (link_rx_flit[5]),
    .link_rx5_credit  (link_rx_credit[5]),
    .link_tx5_flit    (link_tx_flit[5]),
    .link_tx5_credit  (link_tx_credit[5]),
    .link_rx6_flit    (link_rx_flit[6]),
    .link_rx6_credit  (link_rx_credit[6]),
    .link_tx6_flit    (link_tx_flit[6]),
    .link_tx6_credit  (link_tx_credit[6]),
    .link_rx7_flit    (link_rx_flit[7]),
    .link_rx7_credit  (link_rx_credit[7]),
    .link_tx7_flit    (link_tx_flit[7]),
    .link_tx7_credit  (link_tx_credit[7]),
    .chan_tx0_1_flit  (chan_tx_flit[0][1]),
    .chan_tx0_1_credit(chan_tx_credit[0][1]),
    .chan_rx0_1_flit  (chan_rx_flit[0][1]),
    .chan_rx0_1_credit(chan_rx_credit[0][1]),
    .chan_tx0_2_flit  (chan_tx_flit[0][2]),
    .chan_tx0_2_credit(chan_tx_credit[0][2]),
    .chan_rx0_2_flit  (chan_rx_flit[0][2]),
    .chan_rx0_2_credit(chan_rx_credit[0][2]),
    .chan_tx0_3_flit  (chan_tx_flit[0][3]),
    .chan_tx0_3_credit(chan_tx_credit[0][3]),
    .chan_rx0_3_flit  (chan_rx_flit[0][3]),
    .chan_rx0_3_credit(chan_rx_credit[0][3]),
    .chan_tx0_4_flit  (chan_tx_flit[0][4]),
    .chan_tx0_4_credit(chan_tx_credit[0][4]),
    .chan_rx0_4_flit  (chan_rx_flit[0][4]),
    .chan_rx0_4_credit(chan_rx_credit[0][4]),
    .chan_tx0_5_flit  (chan_tx_flit[0][5]),
    .chan_tx0_5_credit(chan_tx_credit[0][5]),
    .chan_rx0_5_flit  (chan_rx_flit[0][5]),
    .chan_rx0_5_credit(chan_rx_credit[0][5]),
    .chan_tx0_6_flit  (chan_tx_flit[0][6]),
    .chan_tx0_6_credit(chan_tx_credit[0][6]),
    .chan_rx0_6_flit  (chan_rx_flit[0][6]),
    .chan_rx0_6_credit(chan_rx_credit[0][6]),
    .chan_tx0_7_flit  (chan_tx_flit[0][7]),
    .chan_tx0_7_credit(chan_tx_credit[0][7]),
    .chan_rx0_7_flit  (chan_rx_flit[0][7]),
    .chan_rx0_7_credit(chan_rx_credit[0][7]),
    .chan_tx1_1_flit  (chan_tx_flit[1][1]),
    .chan_tx1_1_credit(chan_tx_credit[1][1]),
    .chan_rx1_1_flit  (chan_rx_flit[1][1]),
    .chan_rx1_1_credit(chan_rx_credit[1][1]),
    .chan_tx1_2_flit  (chan_tx_flit[1][2]),
    .chan_tx1_2_credit(chan_tx_credit[1][2]),
    .chan_rx1_2_flit  (chan_rx_flit[1][2]),
    .chan_rx1_2_credit(chan_rx_credit[1][2]),
    .chan_tx1_3_flit  (chan_tx_flit[1][3]),
    .chan_tx1_3_credit(chan_tx_credit[1][3]),
    .chan_rx1_3_flit  (chan_rx_flit[1][3]),
    .chan_rx1_3_credit(chan_rx_credit[1][3]),
    .chan_tx1_4_flit  (chan_tx_flit[1][4]),
    .chan_tx1_4_credit(chan_tx_credit[1][4]),
    .chan_rx1_4_flit  (chan_rx_flit[1][4]),
    .chan_rx1_4_credit(chan_rx_credit[1][4]),
    .chan_tx1_5_flit  (chan_tx_flit[1][5]),
    .chan_tx1_5_credit(chan_tx_credit[1][5]),
    .chan_rx1_5_flit  (chan_rx_flit[1][5]),
    .chan_rx1_5_credit(chan_rx_credit[1][5]),
    .chan_tx1_6_flit  (chan_tx_flit[1][6]),
    .chan_tx1_6_credit(chan_tx_credit[1][6]),
    .chan_rx1_6_flit  (chan_rx_flit[1][6]),
    .chan_rx1_6_credit(chan_rx_credit[1][6]),
    .chan_tx1_7_flit  (chan_tx_flit[1][7]),
    .chan_tx1_7_credit(chan_tx_credit[1][7]),
    .chan_rx1_7_flit  (chan_rx_flit[1][7]),
    .chan_rx1_7_credit(chan_rx_credit[1][7]),
    .chan_tx2_1_flit  (chan_tx_flit[2][1]),
    .chan_tx2_1_credit(chan_tx_credit[2][1]),
    .chan_rx2_1_flit  (chan_rx_flit[2][1]),
    .chan_rx2_1_credit(chan_rx_credit[2][1]),
    .chan_tx2_2_flit  (chan_tx_flit[2][2]),
    .chan_tx2_2_credit(chan_tx_credit[2][2]),
    .chan_rx2_2_flit  (chan_rx_flit[2][2]),
    .chan_rx2_2_credit(chan_rx_credit[2][2]),
    .chan_tx2_3_flit  (chan_tx_flit[2][3]),
    .chan_tx2_3_credit(chan_tx_credit[2][3]),
    .chan_rx2_3_flit  (chan_rx_flit[2][3]),
    .chan_rx2_3_credit(chan_rx_credit[2][3]),
    .chan_tx2_4_flit  (chan_tx_flit[2][4]),
    .chan_tx2_4_credit(chan_tx_credit[2][4]),
    .chan_rx2_4_flit  (chan_rx_flit[2][4]),
    .chan_rx2_4_credit(chan_rx_credit[2][4]),
    .chan_tx2_5_flit  (chan_tx_flit[2][5]),
    .chan_tx2_5_credit(chan_tx_credit[2][5]),
    .chan_rx2_5_flit  (chan_rx_flit[2][5]),
    .chan_rx2_5_credit(chan_rx_credit[2][5]),
    .chan_tx2_6_flit  (chan_tx_flit[2][6]),
    .chan_tx2_6_credit(chan_tx_credit[2][6]),
    .chan_rx2_6_flit  (chan_rx_flit[2][6]),
    .chan_rx2_6_credit(chan_rx_credit[2][6]),
    .chan_tx2_7_flit  (chan_tx_flit[2][7]),
    .chan_tx2_7_credit(chan_tx_credit[2][7]),
    .chan_rx2_7_flit  (chan_rx_flit[2][7]),
    .chan_rx2_7_credit(chan_rx_credit[2][7]),
    .chan_tx3_1_flit  (chan_tx_flit[3][1]),
    .chan_tx3_1_credit(chan_tx_credit[3][1]),
    .chan_rx3_1_flit  (chan_rx_flit[3][1]),
    .chan_rx3_1_credit(chan_rx_credit[3][1]),
    .chan_tx3_2_flit  (chan_tx_flit[3][2]),
    .chan_tx3_2_credit(chan_tx_credit[3][2]),
    .chan_rx3_2_flit  (chan_rx_flit[3][2]),
    .chan_rx3_2_credit(chan_rx_credit[3][2]),
    .chan_tx3_3_flit  (chan_tx_flit[3][3]),
    .chan_tx3_3_credit(chan_tx_credit[3][3]),
    .chan_rx3_3_flit  (chan_rx_flit[3][3]),
    .chan_rx3_3_credit(chan_rx_credit[3][3]),
    .chan_tx3_4_flit  (chan_tx_flit[3][4]),
    .chan_tx3_4_credit(chan_tx_credit[3][4]),
    .chan_rx3_4_flit  (chan_rx_flit[3][4]),
    .chan_rx3_4_credit(chan_rx_credit[3][4]),
    .chan_tx3_5_flit  (chan_tx_flit[3][5]),
    .chan_tx3_5_credit(chan_tx_credit[3][5]),
    .chan_rx3_5_flit  (chan_rx_flit[3][5]),
    .chan_rx3_5_credit(chan_rx_credit[3][5]),
    .chan_tx3_6_flit  (chan_tx_flit[3][6]),
    .chan_tx3_6_credit(chan_tx_credit[3][6]),
    .chan_rx3_6_flit  (chan_rx_flit[3][6]),
    .chan_rx3_6_credit(chan_rx_credit[3][6]),
    .chan_tx3_7_flit  (chan_tx_flit[3][7]),
    .chan_tx3_7_credit(chan_tx_credit[3][7]),
    .chan_rx3_7_flit  (chan_rx_flit[3][7]),
    .chan_rx3_7_credit(chan_rx_credit[3][7]),
    .chan_tx4_1_flit  (chan_tx_flit[4][1]),
    .chan_tx4_1_credit(chan_tx_credit[4][1]),
    .chan_rx4_1_flit  (chan_rx_flit[4][1]),
    .chan_rx4_1_credit(chan_rx_credit[4][1]),
    .chan_tx4_2_flit  (chan_tx_flit[4][2]),
    .chan_tx4_2_credit(chan_tx_credit[4][2]),
    .chan_rx4_2_flit  (chan_rx_flit[4][2]),
    .chan_rx4_2_credit(chan_rx_credit[4][2]),
    .chan_tx4_3_flit  (chan_tx_flit[4][3]),
    .chan_tx4_3_credit(chan_tx_credit[4][3]),
    .chan_rx4_3_flit  (chan_rx_flit[4][3]),
    .chan_rx4_3_credit(chan_rx_credit[4][3]),
    .chan_tx4_4_flit  (chan_tx_flit[4][4]),
    .chan_tx4_4_credit(chan_tx_credit[4][4]),
    .chan_rx4_4_flit  (chan_rx_flit[4][4]),
    .chan_rx4_4_credit(chan_rx_credit[4][4]),
    .chan_tx4_5_flit  (chan_tx_flit[4][5]),
    .chan_tx4_5_credit(chan_tx_credit[4][5]),
    .chan_rx4_5_flit  (chan_rx_flit[4][5]),
    .chan_rx4_5_credit(chan_rx_credit[4][5]),
    .chan_tx4_6_flit  (chan_tx_flit[4][6]),
    .chan_tx4_6_credit(chan_tx_credit[4][6]),
    .chan_rx4_6_flit  (chan_rx_flit[4][6]),
    .chan_rx4_6_credit(chan_rx_credit[4][6]),
    .chan_tx4_7_flit  (chan_tx_flit[4][7]),
    .chan_tx4_7_credit(chan_tx_credit[4][7]),
    .chan_rx4_7_flit  (chan_rx_flit[4][7]),
    .chan_rx4_7_credit(chan_rx_credit[4][7]),
    .chan_tx5_1_flit  (chan_tx_flit[5][1]),
    .chan_tx5_1_credit(chan_tx_credit[5][1]),
    .chan_rx5_1_flit  (chan_rx_flit[5][1]),
    .chan_rx5_1_credit(chan_rx_credit[5][1]),
    .chan_tx5_2_flit  (chan_tx_flit[5][2]),
    .chan_tx5_2_credit(chan_tx_credit[5][2]),
    .chan_rx5_2_flit  (chan_rx_flit[5][2]),
    .chan_rx5_2_credit(chan_rx_credit[5][2]),
    .chan_tx5_3_flit  (chan_tx_flit[5][3]),
    .chan_tx5_3_credit(chan_tx_credit[5][3]),
    .chan_rx5_3_flit  (chan_rx_flit[5][3]),
    .chan_rx5_3_credit(chan_rx_credit[5][3]),
    .chan_tx5_4_flit  (chan_tx_flit[5][4]),
    .chan_tx5_4_credit(chan_tx_credit[5][4]),
    .chan_rx5_4_flit  (chan_rx_flit[5][4]),
    .chan_rx5_4_credit(chan_rx_credit[5][4]),
    .chan_tx5_5_flit  (chan_tx_flit[5][5]),
    .chan_tx5_5_credit(chan_tx_credit[5][5]),
    .chan_rx5_5_flit  (chan_rx_flit[5][5]),
    .chan_rx5_5_credit(chan_rx_credit[5][5]),
    .chan_tx5_6_flit  (chan_tx_flit[5][6]),
    .chan_tx5_6_credit(chan_tx_credit[5][6]),
    .chan_rx5_6_flit  (chan_rx_flit[5][6]),
    .chan_rx5_6_credit(chan_rx_credit[5][6]),
    .chan_tx5_7_flit  (chan_tx_flit[5][7]),
    .chan_tx5_7_credit(chan_tx_credit[5][7]),
    .chan_rx5_7_flit  (chan_rx_flit[5][7]),
    .chan_rx5_7_credit(chan_rx_credit[5][7]),
    .chan_tx6_1_flit  (chan_tx_flit[6][1]),
    .chan_tx6_1_credit(chan_tx_credit[6][1]),
    .chan_rx6_1_flit  (chan_rx_flit[6][1]),
    .chan_rx6_1_credit(chan_rx_credit[6][1]),
    .chan_tx6_2_flit  (chan_tx_flit[6][2]),
    .chan_tx6_2_credit(chan_tx_credit[6][2]),
    .chan_rx6_2_flit  (chan_rx_flit[6][2]),
    .chan_rx6_2_credit(chan_rx_credit[6][2]),
    .chan_tx6_3_flit  (chan_tx_flit[6][3]),
    .chan_tx6_3_credit(chan_tx_credit[6][3]),
    .chan_rx6_3_flit  (chan_rx_flit[6][3]),
    .chan_rx6_3_credit(chan_rx_credit[6][3]),
    .chan_tx6_4_flit  (chan_tx_flit[6][4]),
    .chan_tx6_4_credit(chan_tx_credit[6][4]),
    .chan_rx6_4_flit  (chan_rx_flit[6][4]),
    .chan_rx6_4_credit(chan_rx_credit[6][4]),
    .chan_tx6_5_flit  (chan_tx_flit[6][5]),
    .chan_tx6_5_credit(chan_tx_credit[6][5]),
    .chan_rx6_5_flit  (chan_rx_flit[6][5]),
    .chan_rx6_5_credit(chan_rx_credit[6][5]),
    .chan_tx6_6_flit  (chan_tx_flit[6][6]),
    .chan_tx6_6_credit(chan_tx_credit[6][6]),
    .chan_rx6_6_flit  (chan_rx_flit[6][6]),
    .chan_rx6_6_credit(chan_rx_credit[6][6]),
    .chan_tx6_7_flit  (chan_tx_flit[6][7]),
    .chan_tx6_7_credit(chan_tx_credit[6][7]),
    .chan_rx6_7_flit  (chan_rx_flit[6][7]),
    .chan_rx6_7_credit(chan_rx_credit[6][7]),
    .chan_tx7_1_flit  (chan_tx_flit[7][1]),
    .chan_tx7_1_credit(chan_tx_credit[7][1]),
    .chan_rx7_1_flit  (chan_rx_flit[7][1]),
    .chan_rx7_1_credit(chan_rx_credit[7][1]),
    .chan_tx7_2_flit  (chan_tx_flit[7][2]),
    .chan_tx7_2_credit(chan_tx_credit[7][2]),
    .chan_rx7_2_flit  (chan_rx_flit[7][2]),
    .chan_rx7_2_credit(chan_rx_credit[7][2]),
    .chan_tx7_3_flit  (chan_tx_flit[7][3]),
    .chan_tx7_3_credit(chan_tx_credit[7][3]),
    .chan_rx7_3_flit  (chan_rx_flit[7][3]),
    .chan_rx7_3_credit(chan_rx_credit[7][3]),
    .chan_tx7_4_flit  (chan_tx_flit[7][4]),
    .chan_tx7_4_credit(chan_tx_credit[7][4]),
    .chan_rx7_4_flit  (chan_rx_flit[7][4]),
    .chan_rx7_4_credit(chan_rx_credit[7][4]),
    .chan_tx7_5_flit  (chan_tx_flit[7][5]),
    .chan_tx7_5_credit(chan_tx_credit[7][5]),
    .chan_rx7_5_flit  (chan_rx_flit[7][5]),
    .chan_rx7_5_credit(chan_rx_credit[7][5]),
    .chan_tx7_6_flit  (chan_tx_flit[7][6]),
    .chan_tx7_6_credit(chan_tx_credit[7][6]),
    .chan_rx7_6_flit  (chan_rx_flit[7][6]),
    .chan_rx7_6_credit(chan_rx_credit[7][6]),
    .chan_tx7_7_flit  (chan_tx_flit[7][7]),
    .chan_tx7_7_credit(chan_tx_credit[7][7]),
    .chan_rx7_7_flit  (chan_rx_flit[7][7]),
    .chan_rx7_7_credit(chan_rx_credit[7][7])
  );

  // engine
  xbar_row_test test;
  longint       edge_index = 0;
  bit           engine_on = 0;
  bit           finished = 0;
  longint       now = 0;
  longint       watchdog_edge = 60000;

  always @(posedge clk)
    edge_index <= edge_index + 1;

  always @(posedge clk)
    if (engine_on)
      test.apb.clock_rise();

  function automatic void error(string text);
    test.error(text);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", edge_index);
    if (test.errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", test.errors(), test.name);
      $error("bench failed");
    end
    $finish;
  endfunction

  function automatic void check_outputs_low();
    for (int c = 0; c < 8; c++) begin
      if (link_rx_credit[c] !== 2'b00 || link_tx_flit[c][FLIT_W-1] !== 1'b0)
        error($sformatf("link %0d: credit %b, valid %b in reset", c, link_rx_credit[c], link_tx_flit[c][FLIT_W-1]));
      for (int d = 1; d < 8; d++)
        if (chan_rx_credit[c][d] !== 2'b00 || chan_tx_flit[c][d][FLIT_W-1] !== 1'b0)
          error($sformatf("channel %0d_%0d: credit %b, valid %b in reset", c, d, chan_rx_credit[c][d],
                          chan_tx_flit[c][d][FLIT_W-1]));
    end
  endfunction

  function automatic void take_credits(logic [1:0] credit, xbar_sender sender);
    string problem;

    if ($isunknown(credit)) begin
      error($sformatf("credit toward source %0d is unknown", sender.source));
      return;
    end
    for (int v = 0; v < 2; v++)
      if (credit[v]) begin
        problem = sender.credit(v, now);
        if (problem != "")
          error(problem);
      end
    if (test.check_credit_timing) begin
      problem = sender.missing_credit(now);
      if (problem != "")
        error(problem);
    end
  endfunction

  function automatic void take_flit(flit_t flit, xbar_receiver receiver);
    string problem;

    if ($isunknown(flit[FLIT_W-1])) begin
      error($sformatf("valid of output %0d is unknown", receiver.destination));
      return;
    end
    if (!flit[FLIT_W-1])
      return;
    problem = receiver.receive(flit, now);
    if (problem != "")
      error(problem);
    test.scoreboard.seen(receiver.destination, flit, now + 1);
  endfunction

  // Outputs after edge now: ignored until the reset acts, low until it ends
  function automatic void observe();
    if (!rst_n && now < test.reset_edge + RESET_LATENCY)
      return;
    if (!rst_n || now < test.release_edge + RESET_LATENCY) begin
      check_outputs_low();
      return;
    end
    for (int c = 0; c < 8; c++) begin
      take_credits(link_rx_credit[c], test.spine.link_sender[c]);
      take_flit(link_tx_flit[c], test.spine.link_receiver[c]);
      for (int d = 1; d < 8; d++) begin
        take_credits(chan_rx_credit[c][d], test.spine.far_sender[c][d]);
        take_flit(chan_tx_flit[c][d], test.spine.far_receiver[c][d]);
      end
    end
  endfunction

  // A flit the test places at an exact edge, recorded or not
  function automatic void place(injection_t item);
    if (item.channel) begin
      chan_rx_flit[item.column][item.offset] = item.flit;
      if (item.record) begin
        test.spine.far_sender[item.column][item.offset].account(item.flit, now + 1);
        test.scoreboard.sent(xbar_row_model::channel_port(item.column, item.offset), item.flit, now + 1);
      end
    end else begin
      link_rx_flit[item.column] = item.flit;
      if (item.record) begin
        test.spine.link_sender[item.column].account(item.flit, now + 1);
        test.scoreboard.sent(item.column, item.flit, now + 1);
      end
    end
  endfunction

  // Inputs for edge now + 1; partners keep quiet from the reset until edge u + 2
  function automatic void drive();
    bit    quiet;
    bit    link_placed [8];
    bit    chan_placed [8][1:7];
    flit_t flit;

    if (test.rst_request && rst_n) begin
      rst_n = 1'b0;
      test.rst_level = 0;
      test.reset_edge = now + 1;
      test.release_edge = NEVER;
      test.core_reset_starts();
    end else if (!test.rst_request && !rst_n) begin
      rst_n = 1'b1;
      test.rst_level = 1;
      test.release_edge = now + 1;
    end
    quiet = !rst_n || now + 1 < test.release_edge + RESET_LATENCY;

    foreach (link_placed[c])
      link_placed[c] = 0;
    foreach (chan_placed[c, d])
      chan_placed[c][d] = 0;
    for (int i = 0; i < test.injections.size(); ) begin
      if (test.injections[i].sampled == now + 1) begin
        place(test.injections[i]);
        if (test.injections[i].channel)
          chan_placed[test.injections[i].column][test.injections[i].offset] = 1;
        else
          link_placed[test.injections[i].column] = 1;
        test.injections.delete(i);
      end else begin
        i++;
      end
    end

    for (int c = 0; c < 8; c++) begin
      if (!link_placed[c]) begin
        flit = quiet ? '0 : test.spine.link_sender[c].step(now);
        if (flit[FLIT_W-1])
          test.scoreboard.sent(c, flit, now + 1);
        link_rx_flit[c] = flit;
      end
      link_tx_credit[c] = quiet ? 2'b00 : test.spine.link_receiver[c].credits(now);
      for (int d = 1; d < 8; d++) begin
        if (!chan_placed[c][d]) begin
          flit = quiet ? '0 : test.spine.far_sender[c][d].step(now);
          if (flit[FLIT_W-1])
            test.scoreboard.sent(xbar_row_model::channel_port(c, d), flit, now + 1);
          chan_rx_flit[c][d] = flit;
        end
        chan_tx_credit[c][d] = quiet ? 2'b00 : test.spine.far_receiver[c][d].credits(now);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (engine_on && !finished) begin
      now = edge_index;
      test.now = now;
      test.scoreboard.now = now;
      observe();
      drive();
      test.apb.clk_edge = now;
      test.apb.core_unsettled = test.core_unsettled();
      if (now % 256 == 0)
        test.scoreboard.check_age();
      if (now >= watchdog_edge) begin
        error($sformatf("watchdog: test %s still running at edge %0d", test_name, now));
        finish_run();
      end
      if (test.errors() >= ERROR_STOP)
        finish_run();
    end
  end

  // APB pins, sampled and driven at the falling edge of pclk
  always @(negedge pclk) begin
    if (engine_on && !finished) begin
      test.apb.step(apb_prdata, apb_pready, apb_pslverr);
      presetn = test.apb.presetn;
      apb_paddr = test.apb.paddr;
      apb_psel = test.apb.psel;
      apb_penable = test.apb.penable;
      apb_pwrite = test.apb.pwrite;
      apb_pprot = test.apb.pprot;
      apb_pstrb = test.apb.pstrb;
      apb_pwdata = test.apb.pwdata;
    end
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload":              row = 5;
      "long_packets":          row = 3;
      "latency":               row = 6;
      "stream":                row = 2;
      "both_vcs":              row = 7;
      "resets":                row = 1;
      "registers":             row = 4;
      "limits":                row = 3;
      "arbiters":              row = 6;
      "rules":                 row = 2;
      "scan_capture":          row = 4;
      "freeze":                row = 0;
      "row_buffer_pointer":    row = 0;
      "column_buffer_pointer": row = 3;
      "vc_order":              row = 6;
      "apb_error_reset":       row = 4;
      default:                 row = seed % 8;
    endcase
    // a core reset in each of 324 transfers
    if (test_name == "apb_error_reset")
      watchdog_edge = 120000;
    void'($value$plusargs("row_id=%d", row));
    void'($value$plusargs("watchdog=%d", watchdog_edge));
    row_id = 3'(row);

    test = new(bench, test_name, seed, row, period_ns);
    engine_on = 1;
    test.run();
    finish_run();
  end

endmodule
