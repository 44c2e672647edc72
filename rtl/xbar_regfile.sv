// Register file of the row in the clk domain, with the clk side of the APB handshake.
// A rising request, seen through a synchronizer while out of reset, captures the held
// access, which is decoded in the next cycle and performed in the one after. A read
// registers each tile's value beside that tile's registers as it is performed, and those
// values are collected in the next cycle, when the acknowledge rises. Configuration
// registers sit behind one clock gate per byte lane, and a flit counter adds the flit of
// the cycle to a value written in that cycle. FREEZE has a copy beside each tile's
// counters, all written on the edge at which a counter write takes effect, so that the
// sixteen counters stop and start on one edge.
module xbar_regfile
  import xbar_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_enable,
  input  logic [2:0]                             row_id,

  // handshake from the APB front end
  input  logic                                   request,
  input  logic [11:2]                            request_addr,
  input  logic [31:0]                            request_wdata,
  input  logic [3:0]                             request_strb,
  input  logic                                   request_write,
  output logic                                   acknowledge,
  output logic [31:0]                            acknowledge_rdata,
  output logic                                   acknowledge_error,

  // flits on the links, registered at the pins
  input  logic [TILES-1:0]                       rx_flit,
  input  logic [TILES-1:0]                       tx_flit,

  // configuration of the tiles
  output logic [2*ROW_LIMIT_W-1:0]               cfg_row_limit,
  output logic [2*COL_LIMIT_W-1:0]               cfg_col_limit,
  output logic [TILES-1:0][TILES*WEIGHT_W-1:0]   cfg_sub_weight,
  output logic [TILES-1:0][OFFSETS*WEIGHT_W-1:0] cfg_out_weight
);

  localparam logic [31:0] ID_VALUE = 32'h5842_0102;
  localparam logic [31:0] WEIGHT_RESET = 32'h1111_1111;
  localparam logic [2*ROW_LIMIT_W-1:0] ROW_LIMIT_RESET = {2{ROW_LIMIT_W'(ROW_DEPTH - 1)}};
  localparam logic [2*COL_LIMIT_W-1:0] COL_LIMIT_RESET = {2{COL_LIMIT_W'(COL_DEPTH - 1)}};
  localparam logic [ROW_LIMIT_W-1:0] ROW_LIMIT_MAX = ROW_LIMIT_W'(ROW_DEPTH);
  localparam logic [COL_LIMIT_W-1:0] COL_LIMIT_MAX = COL_LIMIT_W'(COL_DEPTH);

  // tile registers by paddr[3:2]
  localparam int SUB_WEIGHT = 0;
  localparam int OUT_WEIGHT = 1;
  localparam int RX_COUNT = 2;
  localparam int TX_COUNT = 3;

  logic                          request_sync;
  logic                          request_seen;
  logic                          start;
  logic [11:2]                   hold_addr;
  logic [31:0]                   hold_wdata;
  logic [3:0]                    hold_strb;
  logic                          hold_write;
  logic                          decode_valid;
  logic                          perform_valid;
  logic                          collect_valid;

  logic                          global_page;
  logic                          tile_page;
  logic                          hit_id;
  logic                          hit_row;
  logic                          hit_vc;
  logic                          hit_ctrl;
  logic                          hit_tile;
  logic                          hit_weight;
  logic [TILES-1:0][3:0]         hit_register;
  logic [1:0]                    row_limit_ok;
  logic [1:0]                    col_limit_ok;
  logic                          vc_ok;
  logic [7:0]                    weight_nibble_ok;
  logic                          weight_ok;
  logic [3:0]                    register_ok;
  logic                          error;

  logic                          read_id;
  logic                          read_row;
  logic                          read_vc;
  logic                          read_ctrl;
  logic                          write_ctrl;
  logic [TILES-1:0][3:0]         read_tile;
  logic [1:0]                    write_vc;
  logic [TILES-1:0][3:0][3:0]    write_tile;
  logic                          perform_error;
  logic                          collect_id;
  logic                          collect_row;
  logic                          collect_vc;
  logic                          collect_ctrl;
  logic [TILES-1:0]              freeze;
  logic                          collect_error;
  logic [TILES-1:0][31:0]        tile_read;
  logic [31:0]                   read_value;

  logic [1:0]                    vc_enable;
  logic                          row_limit_clk;
  logic                          col_limit_clk;
  logic [2*ROW_LIMIT_W-1:0]      row_limit;
  logic [2*COL_LIMIT_W-1:0]      col_limit;
  logic [31:0]                   vc_value;
  logic [31:0]                   row_value;
  logic [TILES-1:0][3:0][31:0]   tile_value;
  logic [3:0][7:0]               wdata_next;
  logic [2:0]                    wdata_full;
  logic [TILES-1:0][1:0]         link_flit;

  // request edge
  xbar_sync u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request already high when reset ends is taken as seen, so that the access of a
  // transfer that was failed for the reset is never performed afterwards.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign start = request_sync & ~request_seen;

  // capture of the held access
  always_ff @(posedge clk) begin
    if (start) begin
      hold_addr <= request_addr;
      hold_wdata <= request_wdata;
      hold_strb <= request_strb;
      hold_write <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      perform_valid <= 1'b0;
      collect_valid <= 1'b0;
    end else begin
      decode_valid <= start;
      perform_valid <= decode_valid;
      collect_valid <= perform_valid;
    end
  end

  // address decode
  assign global_page = hold_addr[11:8] == 4'h0;
  assign tile_page = hold_addr[11:8] == 4'h1;
  assign hit_id = global_page & (hold_addr[7:2] == 6'd0);
  assign hit_row = global_page & (hold_addr[7:2] == 6'd1);
  assign hit_vc = global_page & (hold_addr[7:2] == 6'd2);
  assign hit_ctrl = global_page & (hold_addr[7:2] == 6'd3);
  assign hit_tile = tile_page & ~hold_addr[4];
  assign hit_weight = hit_tile & ~hold_addr[3];

  for (genvar c = 0; c < TILES; c++) begin : g_hit
    for (genvar r = 0; r < 4; r++) begin : g_register
      assign hit_register[c][r] = hit_tile & (hold_addr[7:5] == 3'(c)) & (hold_addr[3:2] == 2'(r));
    end
  end

  // Every stored limit and weight is in range, so the merged value of a write is in
  // range exactly when the fields of its enabled byte lanes are.
  for (genvar v = 0; v < 2; v++) begin : g_limit
    assign row_limit_ok[v] = (hold_wdata[4*v +: ROW_LIMIT_W] != '0) & (hold_wdata[4*v +: ROW_LIMIT_W] <= ROW_LIMIT_MAX);
    assign col_limit_ok[v] = (hold_wdata[8+4*v +: COL_LIMIT_W] != '0) & (hold_wdata[8+4*v +: COL_LIMIT_W] <= COL_LIMIT_MAX);
  end

  assign vc_ok = (~hold_strb[0] | (&row_limit_ok)) & (~hold_strb[1] | (&col_limit_ok));

  for (genvar n = 0; n < 8; n++) begin : g_nibble
    assign weight_nibble_ok[n] = ~hold_strb[n/2] | (hold_wdata[4*n +: WEIGHT_W] != '0);
  end

  assign weight_ok = &weight_nibble_ok;
  assign register_ok = {1'b1, 1'b1, weight_ok, weight_ok};

  assign error = ~(hit_id | hit_row | hit_vc | hit_ctrl | hit_tile)
               | (hold_write & (hit_id | hit_row))
               | (hold_write & hit_vc & ~vc_ok)
               | (hold_write & hit_weight & ~weight_ok);

  // decoded access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_id <= 1'b0;
      read_row <= 1'b0;
      read_vc <= 1'b0;
      read_ctrl <= 1'b0;
      write_ctrl <= 1'b0;
      read_tile <= '0;
      write_vc <= '0;
      write_tile <= '0;
      perform_error <= 1'b0;
    end else begin
      read_id <= decode_valid & ~hold_write & hit_id;
      read_row <= decode_valid & ~hold_write & hit_row;
      read_vc <= decode_valid & ~hold_write & hit_vc;
      read_ctrl <= decode_valid & ~hold_write & hit_ctrl;
      write_ctrl <= decode_valid & hold_write & hit_ctrl & hold_strb[0];
      write_vc <= {2{decode_valid & hold_write & hit_vc & vc_ok}} & hold_strb[1:0];
      perform_error <= decode_valid & error;
      for (int c = 0; c < TILES; c++) begin
        for (int r = 0; r < 4; r++) begin
          read_tile[c][r] <= decode_valid & ~hold_write & hit_register[c][r];
          write_tile[c][r] <= {4{decode_valid & hold_write & hit_register[c][r] & register_ok[r]}} & hold_strb;
        end
      end
    end
  end

  // Each tile's registers are read into a register of its own, which the placer keeps
  // beside them, so that the OR across the row has a cycle to itself. A counter thus
  // returns its value in the cycle the access is performed, a cycle before the acknowledge.
  for (genvar c = 0; c < TILES; c++) begin : g_read
    logic [31:0] value;

    always_comb begin
      value = '0;
      for (int r = 0; r < 4; r++) begin
        value |= {32{read_tile[c][r]}} & tile_value[c][r];
      end
    end

    always_ff @(posedge clk) begin
      tile_read[c] <= value;
    end
  end

  // collected access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_id <= 1'b0;
      collect_row <= 1'b0;
      collect_vc <= 1'b0;
      collect_ctrl <= 1'b0;
      collect_error <= 1'b0;
    end else begin
      collect_id <= read_id;
      collect_row <= read_row;
      collect_vc <= read_vc;
      collect_ctrl <= read_ctrl & freeze[0];
      collect_error <= perform_error;
    end
  end

  // read data
  assign vc_value = {16'd0, col_limit, 1'b0, row_limit[5:3], 1'b0, row_limit[2:0]};
  assign row_value = {12'd0, 4'(COL_DEPTH), 4'd0, 4'(ROW_DEPTH), 5'd0, row_id};

  always_comb begin
    read_value = '0;
    read_value |= {32{collect_id}} & ID_VALUE;
    read_value |= {32{collect_row}} & row_value;
    read_value |= {32{collect_vc}} & vc_value;
    read_value |= {31'd0, collect_ctrl};
    for (int c = 0; c < TILES; c++) begin
      read_value |= tile_read[c];
    end
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (collect_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // The response is held from one collect to the next and has no reset, so that it stays
  // stable while the APB side can take it, also when a core reset clears the acknowledge
  // before that side has seen it fall.
  always_ff @(posedge clk) begin
    if (collect_valid) begin
      acknowledge_rdata <= read_value;
      acknowledge_error <= collect_error;
    end
  end

  // VC limits, one clock gate per byte lane
  assign vc_enable = write_vc | {2{~rst_n}};

  xbar_clock_gate u_gate_row_limit (
    .clk         (clk),
    .enable      (vc_enable[0]),
    .test_enable (scan_enable),
    .gated_clk   (row_limit_clk)
  );

  xbar_clock_gate u_gate_col_limit (
    .clk         (clk),
    .enable      (vc_enable[1]),
    .test_enable (scan_enable),
    .gated_clk   (col_limit_clk)
  );

  always_ff @(posedge row_limit_clk) begin
    if (!rst_n) begin
      row_limit <= ROW_LIMIT_RESET;
    end else begin
      row_limit <= {hold_wdata[6:4], hold_wdata[2:0]};
    end
  end

  always_ff @(posedge col_limit_clk) begin
    if (!rst_n) begin
      col_limit <= COL_LIMIT_RESET;
    end else begin
      col_limit <= hold_wdata[15:8];
    end
  end

  assign cfg_row_limit = row_limit;
  assign cfg_col_limit = col_limit;

  // write data of the counters, each byte lane plus one
  for (genvar b = 0; b < 4; b++) begin : g_wdata_next
    assign wdata_next[b] = hold_wdata[8*b +: 8] + 8'd1;
  end

  for (genvar b = 0; b < 3; b++) begin : g_wdata_full
    assign wdata_full[b] = &hold_wdata[8*b +: 8];
  end

  // tile registers
  for (genvar c = 0; c < TILES; c++) begin : g_tile
    logic freeze_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        freeze_q <= 1'b0;
      end else if (write_ctrl) begin
        freeze_q <= hold_wdata[0];
      end
    end

    assign freeze[c] = freeze_q;
    assign link_flit[c] = {tx_flit[c], rx_flit[c]} & {2{~freeze_q}};

    // arbiter weights, one clock gate per byte lane
    for (genvar r = SUB_WEIGHT; r <= OUT_WEIGHT; r++) begin : g_weight
      for (genvar b = 0; b < 4; b++) begin : g_lane
        logic       enable;
        logic       gated_clk;
        logic [7:0] weight_q;

        assign enable = write_tile[c][r][b] | ~rst_n;

        xbar_clock_gate u_gate (
          .clk         (clk),
          .enable      (enable),
          .test_enable (scan_enable),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          if (!rst_n) begin
            weight_q <= WEIGHT_RESET[8*b +: 8];
          end else begin
            weight_q <= hold_wdata[8*b +: 8];
          end
        end

        assign tile_value[c][r][8*b +: 8] = weight_q;
      end
    end

    // flit counters
    for (genvar r = RX_COUNT; r <= TX_COUNT; r++) begin : g_count
      logic [31:0]     count_q;
      logic [3:0][7:0] count_next;
      logic [2:0]      count_full;
      logic [3:0][7:0] source;
      logic [3:0][7:0] source_next;
      logic [2:0]      source_full;
      logic [3:0]      carry;
      logic [31:0]     next;

      assign carry[0] = link_flit[c][r-RX_COUNT];

      // Each byte lane is incremented on its own, and the carry into a lane comes from the
      // all-ones flags of the lanes below, so the write select and the flit only steer muxes.
      for (genvar b = 0; b < 4; b++) begin : g_lane
        assign count_next[b] = count_q[8*b +: 8] + 8'd1;
        assign source[b] = write_tile[c][r][b] ? hold_wdata[8*b +: 8] : count_q[8*b +: 8];
        assign source_next[b] = write_tile[c][r][b] ? wdata_next[b] : count_next[b];
        assign next[8*b +: 8] = carry[b] ? source_next[b] : source[b];
      end

      for (genvar b = 0; b < 3; b++) begin : g_carry
        assign count_full[b] = &count_q[8*b +: 8];
        assign source_full[b] = write_tile[c][r][b] ? wdata_full[b] : count_full[b];
        assign carry[b+1] = carry[b] & source_full[b];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count_q <= '0;
        end else begin
          count_q <= next;
        end
      end

      assign tile_value[c][r] = count_q;
    end

    assign cfg_sub_weight[c] = tile_value[c][SUB_WEIGHT];
    assign cfg_out_weight[c] = tile_value[c][OUT_WEIGHT];
  end

`ifndef SYNTHESIS
  // Checks of the counter freeze (version 1.1): the copies of FREEZE beside the tiles are equal
  // at every edge, and a frozen counter keeps its value unless a write sets it. They start one
  // edge after a reset has acted, as every register is unknown before it.
  logic freeze_reset_seen = 1'b0;
  logic freeze_checks_on = 1'b0;
  logic freeze_checks_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze_reset_seen <= 1'b1;
    end
    freeze_checks_on <= freeze_reset_seen;
  end

  assign freeze_checks_off = (freeze_checks_on !== 1'b1) || (rst_n !== 1'b1);

  freeze_copies_equal: assert property (@(posedge clk) disable iff (freeze_checks_off) freeze == {TILES{freeze[0]}});
  for (genvar c = 0; c < TILES; c++) begin : g_check_freeze
    for (genvar r = RX_COUNT; r <= TX_COUNT; r++) begin : g_count
      frozen_count_holds: assert property (@(posedge clk) disable iff (freeze_checks_off)
        freeze[c] && write_tile[c][r] == '0 |=> tile_value[c][r] == $past(tile_value[c][r]));
    end
  end
`endif

endmodule
