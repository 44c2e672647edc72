diff -ruN a/rtl/xbar_regfile.sv b/rtl/xbar_regfile.sv
--- a/rtl/xbar_regfile.sv
+++ b/rtl/xbar_regfile.sv
@@ -4,7 +4,9 @@
 // registers each tile's value beside that tile's registers as it is performed, and those
 // values are collected in the next cycle, when the acknowledge rises. Configuration
 // registers sit behind one clock gate per byte lane, and a flit counter adds the flit of
-// the cycle to a value written in that cycle.
+// the cycle to a value written in that cycle. FREEZE has a copy beside each tile's
+// counters, all written on the edge at which a counter write takes effect, so that the
+// sixteen counters stop and start on one edge.
 module xbar_regfile
   import xbar_pkg::*;
 (
@@ -34,7 +36,7 @@
   output logic [TILES-1:0][OFFSETS*WEIGHT_W-1:0] cfg_out_weight
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5842_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5842_0101;
   localparam logic [31:0] WEIGHT_RESET = 32'h1111_1111;
   localparam logic [2*ROW_LIMIT_W-1:0] ROW_LIMIT_RESET = {2{ROW_LIMIT_W'(ROW_DEPTH - 1)}};
   localparam logic [2*COL_LIMIT_W-1:0] COL_LIMIT_RESET = {2{COL_LIMIT_W'(COL_DEPTH - 1)}};
@@ -63,6 +65,7 @@
   logic                          hit_id;
   logic                          hit_row;
   logic                          hit_vc;
+  logic                          hit_ctrl;
   logic                          hit_tile;
   logic                          hit_weight;
   logic [TILES-1:0][3:0]         hit_register;
@@ -77,6 +80,8 @@
   logic                          read_id;
   logic                          read_row;
   logic                          read_vc;
+  logic                          read_ctrl;
+  logic                          write_ctrl;
   logic [TILES-1:0][3:0]         read_tile;
   logic [1:0]                    write_vc;
   logic [TILES-1:0][3:0][3:0]    write_tile;
@@ -84,6 +89,8 @@
   logic                          collect_id;
   logic                          collect_row;
   logic                          collect_vc;
+  logic                          collect_ctrl;
+  logic [TILES-1:0]              freeze;
   logic                          collect_error;
   logic [TILES-1:0][31:0]        tile_read;
   logic [31:0]                   read_value;
@@ -147,6 +154,7 @@
   assign hit_id = global_page & (hold_addr[7:2] == 6'd0);
   assign hit_row = global_page & (hold_addr[7:2] == 6'd1);
   assign hit_vc = global_page & (hold_addr[7:2] == 6'd2);
+  assign hit_ctrl = global_page & (hold_addr[7:2] == 6'd3);
   assign hit_tile = tile_page & ~hold_addr[4];
   assign hit_weight = hit_tile & ~hold_addr[3];
 
@@ -172,7 +180,7 @@
   assign weight_ok = &weight_nibble_ok;
   assign register_ok = {1'b1, 1'b1, weight_ok, weight_ok};
 
-  assign error = ~(hit_id | hit_row | hit_vc | hit_tile)
+  assign error = ~(hit_id | hit_row | hit_vc | hit_ctrl | hit_tile)
                | (hold_write & (hit_id | hit_row))
                | (hold_write & hit_vc & ~vc_ok)
                | (hold_write & hit_weight & ~weight_ok);
@@ -183,6 +191,8 @@
       read_id <= 1'b0;
       read_row <= 1'b0;
       read_vc <= 1'b0;
+      read_ctrl <= 1'b0;
+      write_ctrl <= 1'b0;
       read_tile <= '0;
       write_vc <= '0;
       write_tile <= '0;
@@ -191,6 +201,8 @@
       read_id <= decode_valid & ~hold_write & hit_id;
       read_row <= decode_valid & ~hold_write & hit_row;
       read_vc <= decode_valid & ~hold_write & hit_vc;
+      read_ctrl <= decode_valid & ~hold_write & hit_ctrl;
+      write_ctrl <= decode_valid & hold_write & hit_ctrl & hold_strb[0];
       write_vc <= {2{decode_valid & hold_write & hit_vc & vc_ok}} & hold_strb[1:0];
       perform_error <= decode_valid & error;
       for (int c = 0; c < TILES; c++) begin
@@ -226,11 +238,13 @@
       collect_id <= 1'b0;
       collect_row <= 1'b0;
       collect_vc <= 1'b0;
+      collect_ctrl <= 1'b0;
       collect_error <= 1'b0;
     end else begin
       collect_id <= read_id;
       collect_row <= read_row;
       collect_vc <= read_vc;
+      collect_ctrl <= read_ctrl & freeze[0];
       collect_error <= perform_error;
     end
   end
@@ -244,6 +258,7 @@
     read_value |= {32{collect_id}} & ID_VALUE;
     read_value |= {32{collect_row}} & row_value;
     read_value |= {32{collect_vc}} & vc_value;
+    read_value |= {31'd0, collect_ctrl};
     for (int c = 0; c < TILES; c++) begin
       read_value |= tile_read[c];
     end
@@ -315,7 +330,18 @@
 
   // tile registers
   for (genvar c = 0; c < TILES; c++) begin : g_tile
-    assign link_flit[c] = {tx_flit[c], rx_flit[c]};
+    logic freeze_q;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        freeze_q <= 1'b0;
+      end else if (write_ctrl) begin
+        freeze_q <= hold_wdata[0];
+      end
+    end
+
+    assign freeze[c] = freeze_q;
+    assign link_flit[c] = {tx_flit[c], rx_flit[c]} & {2{~freeze_q}};
 
     // arbiter weights, one clock gate per byte lane
     for (genvar r = SUB_WEIGHT; r <= OUT_WEIGHT; r++) begin : g_weight
@@ -388,4 +414,30 @@
     assign cfg_out_weight[c] = tile_value[c][OUT_WEIGHT];
   end
 
+`ifndef SYNTHESIS
+  // Checks of the counter freeze (version 1.1): the copies of FREEZE beside the tiles are equal
+  // at every edge, and a frozen counter keeps its value unless a write sets it. They start one
+  // edge after a reset has acted, as every register is unknown before it.
+  logic freeze_reset_seen = 1'b0;
+  logic freeze_checks_on = 1'b0;
+  logic freeze_checks_off;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      freeze_reset_seen <= 1'b1;
+    end
+    freeze_checks_on <= freeze_reset_seen;
+  end
+
+  assign freeze_checks_off = (freeze_checks_on !== 1'b1) || (rst_n !== 1'b1);
+
+  freeze_copies_equal: assert property (@(posedge clk) disable iff (freeze_checks_off) freeze == {TILES{freeze[0]}});
+  for (genvar c = 0; c < TILES; c++) begin : g_check_freeze
+    for (genvar r = RX_COUNT; r <= TX_COUNT; r++) begin : g_count
+      frozen_count_holds: assert property (@(posedge clk) disable iff (freeze_checks_off)
+        freeze[c] && write_tile[c][r] == '0 |=> tile_value[c][r] == $past(tile_value[c][r]));
+    end
+  end
+`endif
+
 endmodule
