diff --git a/design.json b/design.json
index 060e10b..831d112 100644
--- a/design.json
+++ b/design.json
@@ -92,7 +92,7 @@
       "+test=stream",
       "+test=both_vcs",
       "+test=resets",
-      "+test=registers",
+      "+test=registers +then=freeze",
       "+test=limits",
       "+test=arbiters",
       "+test=random +seed=1",
diff --git a/tb/bench.json b/tb/bench.json
index 9afa7cc..1cee287 100644
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -23,7 +23,7 @@
     "+test=stream",
     "+test=both_vcs",
     "+test=resets",
-    "+test=registers",
+    "+test=registers +then=freeze",
     "+test=limits",
     "+test=arbiters",
     "+test=random +seed=1",
diff --git a/tb/xbar_row_tb.sv b/tb/xbar_row_tb.sv
index a15e21f..85bc1d1 100644
--- a/tb/xbar_row_tb.sv
+++ b/tb/xbar_row_tb.sv
@@ -606,6 +606,7 @@ module xbar_row_tb;
       "arbiters":     row = 6;
       "rules":        row = 2;
       "scan_capture": row = 4;
+      "freeze":       row = 0;
       default:        row = seed % 8;
     endcase
     void'($value$plusargs("row_id=%d", row));
diff --git a/tb/xbar_row_test.sv b/tb/xbar_row_test.sv
index 6a3bca8..bc227d6 100644
--- a/tb/xbar_row_test.sv
+++ b/tb/xbar_row_test.sv
@@ -51,6 +51,8 @@ package xbar_row_test_pkg;
 
     // registers as the bench expects them
     logic [31:0]     registers [1024];
+    int              exact_reads;
+    int              range_reads;
     logic [31:0]     counter_base [2][8];
     longint          counter_first [2][8];
     longint          counter_last [2][8];
@@ -72,6 +74,8 @@ package xbar_row_test_pkg;
       reset_edge = 1;
       release_edge = NEVER;
       check_credit_timing = 0;
+      exact_reads = 0;
+      range_reads = 0;
       registers_reset();
     endfunction
 
@@ -103,7 +107,7 @@ package xbar_row_test_pkg;
     endfunction
 
     static function bit mapped(logic [11:0] address);
-      if (address[11:2] <= 2)
+      if (address[11:2] <= 3)
         return 1;
       return address[11:8] == 4'h1 && !address[4];
     endfunction
@@ -122,6 +126,8 @@ package xbar_row_test_pkg;
     static function logic [31:0] writable_bits(logic [11:0] address);
       if (address[11:2] == 2)
         return 32'h0000_FF77;
+      if (address[11:2] == word_of(COUNT_CTRL_ADDRESS))
+        return COUNT_CTRL_BITS;
       if (mapped(address) && !read_only(address))
         return 32'hFFFF_FFFF;
       return 32'h0;
@@ -146,11 +152,13 @@ package xbar_row_test_pkg;
       bit transmit;
 
       if (address[11:2] == 0)
-        return 32'h5842_0100;
+        return ID_VALUE;
       if (address[11:2] == 1)
         return {12'h0, 4'(COL_DEPTH), 4'h0, 4'(ROW_DEPTH), 5'h0, 3'(row)};
       if (address[11:2] == 2)
         return LIMIT_RESET;
+      if (address[11:2] == word_of(COUNT_CTRL_ADDRESS))
+        return 32'h0;
       if (mapped(address) && counter_of(address, transmit) < 0)
         return WEIGHT_RESET;
       return 32'h0;
@@ -241,8 +249,11 @@ package xbar_row_test_pkg;
       end
       if (item.status == APB_ERROR && !item.write && item.read_data !== 32'h0)
         error($sformatf("read of %h failed with prdata %h, expected 0", item.address, item.read_data));
-      if (item.relaxed)
+      if (item.relaxed) begin
+        if (item.write && column >= 0)
+          scoreboard.counts.lose(transmit, column);
         return;
+      end
       if (!rst_level)
         expect_error = 1;
 
@@ -260,17 +271,50 @@ package xbar_row_test_pkg;
           counter_base[transmit][column] = merged;
           counter_first[transmit][column] = item.first_edge;
           counter_last[transmit][column] = item.last_edge;
+          if (item.request_known)
+            scoreboard.counts.write(transmit, column, item.data, item.strobe, item.request_edge + WRITE_EDGE);
+          else
+            scoreboard.counts.lose(transmit, column);
         end else begin
+          if (item.address[11:2] == word_of(COUNT_CTRL_ADDRESS) && merged[0] != registers[word][0]) begin
+            if (item.request_known)
+              scoreboard.counts.write_freeze(merged[0], item.request_edge + WRITE_EDGE);
+            else
+              scoreboard.counts.lose_freeze();
+          end
           registers[word] = merged;
         end
       end else if (column >= 0) begin
-        if (!counter_matches(transmit, column, item.read_data, item.first_edge, item.last_edge, range))
-          error($sformatf("%s_COUNT%0d reads %h, expected %s", transmit ? "TX" : "RX", column, item.read_data, range));
+        check_counter(item, transmit, column);
       end else if (item.read_data !== registers[word]) begin
         error($sformatf("register %h reads %h, expected %h", item.address, item.read_data, registers[word]));
       end
     endfunction
 
+    // A counter read is exact where the bench knows edge q of the read and of
+    // every write since the core reset, and checked against a range of edges
+    // otherwise, which holds only while FREEZE has stayed 0.
+    function void check_counter(apb_transfer_t item, bit transmit, int column);
+      string       name = $sformatf("%s_COUNT%0d", transmit ? "TX" : "RX", column);
+      logic [31:0] expected;
+      string       range;
+
+      if (item.request_known && scoreboard.counts.exact(transmit, column)) begin
+        exact_reads++;
+        expected = scoreboard.counts.value_after(transmit, column, item.request_edge + READ_EDGE);
+        if (item.read_data !== expected)
+          error($sformatf("%s reads %h, expected %h, its value after edge %0d", name, item.read_data, expected,
+                          item.request_edge + READ_EDGE));
+      end else if (!scoreboard.counts.freeze_known || scoreboard.counts.freeze_edges.size() > 0) begin
+        error($sformatf("%s reads %h, which cannot be judged: FREEZE was set and an edge q is not known", name,
+                        item.read_data));
+      end else begin
+        range_reads++;
+        if (!counter_matches(transmit, column, item.read_data, item.first_edge, item.last_edge, range))
+          error($sformatf("%s reads %h, expected %s", name, item.read_data, range));
+      end
+    endfunction
+
     task write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
       apb_transfer_t item;
 
@@ -817,7 +861,7 @@ package xbar_row_test_pkg;
     endtask
 
     task run_registers();
-      logic [11:0]   unmapped [] = '{12'h00C, 12'h0FC, 12'h110, 12'h1FC, 12'h200, 12'hFFC};
+      logic [11:0]   unmapped [] = '{12'h010, 12'h0FC, 12'h110, 12'h1FC, 12'h200, 12'hFFC};
       logic [11:0]   aliases [] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A};
       logic [31:0]   value;
       apb_transfer_t item;
@@ -1551,6 +1595,198 @@ package xbar_row_test_pkg;
       input_alternation_phase();
     endtask
 
+    // counter freeze
+
+    // A COUNT_CTRL write whose edge q the bench must know, and the edge at which it takes effect
+    task write_count_control(logic [31:0] value, logic [3:0] strobe, output longint effect);
+      apb_transfer_t item;
+
+      apb_transfer(1, COUNT_CTRL_ADDRESS, value, strobe, 0, item);
+      register_check(item);
+      effect = item.request_edge + WRITE_EDGE;
+      if (item.status == APB_OK && !item.request_known)
+        error($sformatf("COUNT_CTRL write of %h in %0d pclk cycles: edge q not known", value, item.cycles));
+    endtask
+
+    // A FREEZE change is seen one edge early or late only by counters that
+    // count at the edges beside it, so most of them must
+    function void check_edge_load(string change, longint effect);
+      int counting [2] = '{0, 0};
+
+      for (int c = 0; c < 8; c++)
+        for (int t = 0; t < 2; t++) begin
+          if (scoreboard.counts.counts_at(t, c, effect))
+            counting[0]++;
+          if (scoreboard.counts.counts_at(t, c, effect + 1))
+            counting[1]++;
+        end
+      $display("%s at edge %0d: %0d and %0d of 16 counters count a flit at edges %0d and %0d",
+               change, effect, counting[0], counting[1], effect, effect + 1);
+      if (counting[0] < 10 || counting[1] < 10)
+        error($sformatf("%s at edge %0d: only %0d and %0d of 16 counters count at the edges beside it", change,
+                        effect, counting[0], counting[1]));
+    endfunction
+
+    task expect_counter(bit transmit, int column, logic [31:0] expected, string when);
+      apb_transfer_t item;
+
+      apb_transfer(0, tile_address(column, 2 + transmit), 0, 4'h0, 0, item);
+      if (item.status != APB_OK)
+        error($sformatf("%s_COUNT%0d read %s ended as %s", transmit ? "TX" : "RX", column, when, item.status.name()));
+      else if (item.read_data !== expected)
+        error($sformatf("%s_COUNT%0d reads %h %s, expected %h", transmit ? "TX" : "RX", column, item.read_data, when,
+                        expected));
+    endtask
+
+    // All sixteen counters, one transfer each, against their values after the freeze edge
+    task read_frozen(longint frozen);
+      for (int c = 0; c < 8; c++)
+        for (int t = 0; t < 2; t++)
+          expect_counter(t, c, scoreboard.counts.value_after(t, c, frozen), $sformatf("frozen at edge %0d", frozen));
+    endtask
+
+    // Writes while frozen take the written value exactly, by byte lane, and keep it
+    task frozen_writes(longint frozen);
+      logic [31:0] full = random.next();
+      logic [31:0] lanes = random.next();
+      logic [31:0] merged = scoreboard.counts.value_after(1, (row + 1) % 8, frozen);
+      int          wrapping = (row + 2) % 8;
+
+      merged[7:0] = lanes[7:0];
+      merged[23:16] = lanes[23:16];
+      write_register(tile_address(row, 2), full, 4'hF);
+      write_register(tile_address((row + 1) % 8, 3), lanes, 4'b0101);
+      write_register(tile_address(wrapping, 3), 32'hFFFF_FFFF, 4'hF);
+      write_register(tile_address(wrapping, 2), 32'hFFFF_FFFF, 4'hF);
+      wait_edges(100);
+      expect_counter(0, row, full, "after a write while frozen");
+      expect_counter(1, (row + 1) % 8, merged, "after a write of lanes 0 and 2 while frozen");
+      expect_counter(1, wrapping, 32'hFFFF_FFFF, "after a write while frozen");
+      expect_counter(0, wrapping, 32'hFFFF_FFFF, "after a write while frozen");
+    endtask
+
+    // Freeze in mid-traffic, read all sixteen, optionally write some, and let them count again
+    task freeze_round(bit write_while_frozen);
+      longint frozen;
+      longint cleared;
+
+      write_count_control(32'h0000_0001, 4'hF, frozen);
+      check_edge_load("FREEZE set", frozen);
+      read_frozen(frozen);
+      if (write_while_frozen)
+        frozen_writes(frozen);
+      else
+        read_frozen(frozen);
+      read_register(COUNT_CTRL_ADDRESS);
+      write_count_control(32'h0000_0000, 4'hF, cleared);
+      check_edge_load("FREEZE cleared", cleared);
+      check_counters();
+    endtask
+
+    // Full load in each of two patterns, the row's resets, and transfers in the
+    // first pclk cycle after each reset
+    task run_freeze();
+      longint        frozen;
+      longint        cleared;
+      apb_transfer_t item;
+      apb_transfer_t check;
+
+      // ID, COUNT_CTRL, its unused bits and pstrb[0]
+      apb.avoid_coincidence = 1;
+      read_register(ID_ADDRESS);
+      for (int offset = 0; offset < 4; offset++)
+        read_register(COUNT_CTRL_ADDRESS + 12'(offset));
+      write_register(COUNT_CTRL_ADDRESS, 32'hFFFF_FFFE, 4'hF);
+      read_register(COUNT_CTRL_ADDRESS);
+      write_register(COUNT_CTRL_ADDRESS, 32'hFFFF_FFFF, 4'hF);
+      read_register(COUNT_CTRL_ADDRESS);
+      write_register(COUNT_CTRL_ADDRESS, 32'h0000_0000, 4'b1110);
+      read_register(COUNT_CTRL_ADDRESS);
+      write_register(COUNT_CTRL_ADDRESS, 32'h0000_0000, 4'b0000);
+      read_register(COUNT_CTRL_ADDRESS);
+      write_register(COUNT_CTRL_ADDRESS, 32'hFFFF_FFFE, 4'b0001);
+      read_register(COUNT_CTRL_ADDRESS);
+      write_register(COUNT_CTRL_ADDRESS, 32'h0000_0001, 4'b1110);
+      read_register(COUNT_CTRL_ADDRESS);
+      write_register(COUNT_CTRL_ADDRESS, 32'h5A5A_5A5B, 4'b0001);
+      read_register(COUNT_CTRL_ADDRESS + 12'h2);
+      write_register(COUNT_CTRL_ADDRESS, 32'hFFFF_FF00, 4'hF);
+      read_register(COUNT_CTRL_ADDRESS);
+
+      // Every input streams at the full limits to its own link_tx c + 3, so
+      // that every counter counts at every edge
+      set_limits(LIMIT_FULL);
+      for (int c = 0; c < 8; c++) begin
+        spine.link_traffic(c, 1.0, 1, 4, c % 2);
+        single_destination(c, address_of(row, (c + 3) % 8));
+      end
+      wait_edges(200);
+      freeze_round(1);
+      wait_edges(37);
+      freeze_round(0);
+      drain(2000);
+
+      // uniform full load
+      set_limits(LIMIT_RESET);
+      spine.uniform_load(1, 4);
+      wait_edges(400);
+      freeze_round(0);
+
+      // FREEZE across a core reset between two reads of the frozen set, with
+      // a read in the first cycle after the reset ends
+      write_count_control(32'h0000_0001, 4'hF, frozen);
+      expect_counter(0, row, scoreboard.counts.value_after(0, row, frozen), "before the core reset");
+      core_reset(64);
+      while (now < release_edge + RESET_LATENCY)
+        wait_edges(1);
+      apb_transfer(0, COUNT_CTRL_ADDRESS, 0, 4'h0, 0, item);
+      if (item.status == APB_OK && item.read_data !== 32'h0)
+        error($sformatf("COUNT_CTRL reads %h in the first cycle after the core reset, expected 0", item.read_data));
+      if (item.status != APB_OK && item.status != APB_ERROR)
+        error($sformatf("COUNT_CTRL read after the core reset ended as %s", item.status.name()));
+      settle();
+      read_register(COUNT_CTRL_ADDRESS);
+      wait_edges(100);
+      check_counters();
+
+      // A freezing write aborted by an APB reset has taken effect or not, and
+      // COUNT_CTRL tells which. Then FREEZE across an APB reset alone, with a
+      // transfer in the first cycle after it.
+      apb_transfer(1, COUNT_CTRL_ADDRESS, 32'h0000_0001, 4'hF, 2, item);
+      apb_transfer(0, COUNT_CTRL_ADDRESS, 0, 4'h0, 0, check);
+      if (item.status != APB_ABORTED || check.status != APB_OK) begin
+        error($sformatf("freezing write with an APB reset in its second cycle ended as %s, the read after it as %s",
+                        item.status.name(), check.status.name()));
+      end else if (check.read_data === 32'h0000_0001 && item.request_edge >= 0) begin
+        frozen = item.request_edge + WRITE_EDGE;
+        scoreboard.counts.write_freeze(1, frozen);
+        registers[word_of(COUNT_CTRL_ADDRESS)] = 32'h0000_0001;
+      end else if (check.read_data === 32'h0000_0000) begin
+        write_count_control(32'h0000_0001, 4'hF, frozen);
+      end else begin
+        error($sformatf("COUNT_CTRL reads %h after an aborted freezing write", check.read_data));
+      end
+      read_frozen(frozen);
+      apb_reset_pulse();
+      apb_transfer(0, COUNT_CTRL_ADDRESS, 0, 4'h0, 0, item);
+      if (item.first_pclk != apb.presetn_rise + 1)
+        error("the COUNT_CTRL read after the APB reset did not start in its first cycle");
+      register_check(item);
+      read_frozen(frozen);
+      apb_reset_pulse();
+      apb_transfer(1, COUNT_CTRL_ADDRESS, 32'h0000_0000, 4'hF, 0, item);
+      if (item.first_pclk != apb.presetn_rise + 1)
+        error("the COUNT_CTRL write after the APB reset did not start in its first cycle");
+      register_check(item);
+      if (item.status == APB_OK && !item.request_known)
+        error("COUNT_CTRL write after the APB reset: edge q not known");
+      cleared = item.request_edge + WRITE_EDGE;
+      check_edge_load("FREEZE cleared after the APB reset", cleared);
+      wait_edges(50);
+      check_counters();
+      drain(3000);
+    endtask
+
     // test mode
 
     // Scan cycles from the bench's scan clocks
@@ -1594,14 +1830,8 @@ package xbar_row_test_pkg;
     endtask
 
 
-    task run();
-      // both resets from time zero, released together
-      wait_edges(70);
-      rst_request = 0;
-      apb.reset_request = 0;
-      settle();
-
-      case (name)
+    task run_named(string test_name);
+      case (test_name)
         "workload":     run_workload(0);
         "long_packets": run_workload(1);
         "latency":      run_latency();
@@ -1614,8 +1844,24 @@ package xbar_row_test_pkg;
         "random":       run_random();
         "rules":        run_rules();
         "scan_capture": run_scan_capture();
-        default:        error($sformatf("unknown test %s", name));
+        "freeze":       run_freeze();
+        default:        error($sformatf("unknown test %s", test_name));
       endcase
+    endtask
+
+    // A run may add a second test after the first with +then=NAME
+    task run();
+      string next;
+
+      // both resets from time zero, released together
+      wait_edges(70);
+      rst_request = 0;
+      apb.reset_request = 0;
+      settle();
+
+      run_named(name);
+      if ($value$plusargs("then=%s", next))
+        run_named(next);
 
       settle();
       if (name == "workload" || name == "registers" || name == "random") begin
@@ -1631,6 +1877,7 @@ package xbar_row_test_pkg;
       else
         read_register(LIMIT_ADDRESS);
       wait_edges(20);
+      $display("counter reads: %0d exact, %0d within a range of edges", exact_reads, range_reads);
     endtask
 
   endclass
