diff --git a/tb/xbar_apb_driver.sv b/tb/xbar_apb_driver.sv
index 1164b93..8a18429 100644
--- a/tb/xbar_apb_driver.sv
+++ b/tb/xbar_apb_driver.sv
@@ -22,13 +22,19 @@ package xbar_apb_pkg;
     longint      first_edge;
     longint      last_edge;
     longint      first_pclk;
+    longint      request_edge;
+    bit          request_known;
   } apb_transfer_t;
 
   // The bench calls step at each falling edge of pclk with the slave's
   // outputs and drives the pins from the fields below. The driver owns
   // presetn: a transfer can ask for an APB reset a number of pclk cycles
   // after its setup phase, and reset_request holds one from outside. The
-  // bench keeps clk_edge and core_unsettled up to date.
+  // bench keeps clk_edge and core_unsettled up to date. A transfer of five
+  // cycles records its edge q, the first clk edge after the pclk edge that
+  // samples its setup phase, where the request rises. With avoid_coincidence
+  // set, a setup phase that a clk edge would sample at the same instant as
+  // pclk waits one cycle, so that every five-cycle transfer has its edge q.
   class xbar_apb_driver;
 
     localparam int HANG_CYCLES = 40;
@@ -54,6 +60,11 @@ package xbar_apb_pkg;
     bit            reset_request;
     longint        clk_edge;
     bit            core_unsettled;
+    bit            avoid_coincidence;
+    realtime       clk_rise;
+    realtime       clk_period;
+    realtime       pclk_fall;
+    realtime       pclk_period;
     longint        pclk_edges;
     longint        presetn_rise;
     longint        setups;
@@ -72,6 +83,11 @@ package xbar_apb_pkg;
       reset_request = 1;
       clk_edge = 0;
       core_unsettled = 1;
+      avoid_coincidence = 0;
+      clk_rise = 0;
+      clk_period = 0;
+      pclk_fall = 0;
+      pclk_period = 0;
       pclk_edges = 0;
       presetn_rise = 0;
       setups = 0;
@@ -147,12 +163,30 @@ package xbar_apb_pkg;
       end
     endfunction
 
+    // The bench calls this at every rising edge of clk
+    function void clock_rise();
+      clk_period = $realtime - clk_rise;
+      clk_rise = $realtime;
+    endfunction
+
+    // Whether a setup phase driven now is sampled on a clk edge, so that its edge q would stay open
+    function bit coincides();
+      realtime offset = $realtime + pclk_period / 2 - clk_rise;
+
+      if (clk_period <= 0 || pclk_period <= 0)
+        return 0;
+      offset = offset - clk_period * $floor(offset / clk_period);
+      return offset < 0.001 || clk_period - offset < 0.001;
+    endfunction
+
     // One falling edge of pclk, with the slave's outputs
     function void step(logic [31:0] read_data, logic ready, logic slave_error);
       prdata = read_data;
       pready = ready;
       pslverr = slave_error;
       pclk_edges++;
+      pclk_period = $realtime - pclk_fall;
+      pclk_fall = $realtime;
 
       // the rising edge sampled presetn low
       if (!presetn) begin
@@ -165,7 +199,7 @@ package xbar_apb_pkg;
           current.relaxed = 1;
         case (phase)
           IDLE:
-            if (pending && !reset_request && reset_hold == 0)
+            if (pending && !reset_request && reset_hold == 0 && !(avoid_coincidence && coincides()))
               start();
           SETUP, ACCESS:
             access();
@@ -190,16 +224,47 @@ package xbar_apb_pkg;
         reset_hold--;
     endfunction
 
+    // Edge q of the transfer whose setup phase the current pclk edge samples.
+    // A clk edge within a picosecond of it leaves q open, because simulators
+    // may order two edges of one instant either way.
+    task request_edge();
+      realtime setup_time = $realtime;
+      realtime first_time;
+      longint  first_edge;
+
+      @(posedge vif.clk);
+      first_time = $realtime;
+      first_edge = clk_edge + 1;
+      @(posedge vif.clk);
+      if (first_time - setup_time < 0.001 || setup_time - (2 * first_time - $realtime) < 0.001)
+        return;
+      current.request_edge = first_edge;
+      current.request_known = 1;
+    endtask
+
     task transfer(inout apb_transfer_t item);
+      longint setups_before;
+
       while (busy)
         @(posedge vif.pclk);
       busy = 1;
       current = item;
       current.status = APB_HUNG;
       current.cycles = 0;
+      current.request_edge = -1;
+      current.request_known = 0;
+      setups_before = setups;
       pending = 1;
+      while (pending && setups == setups_before)
+        @(posedge vif.pclk);
+      if (setups != setups_before)
+        request_edge();
       while (pending)
         @(posedge vif.pclk);
+
+      // a longer transfer raised its request later
+      if (current.status != APB_OK || current.cycles != 5)
+        current.request_known = 0;
       item = current;
       busy = 0;
     endtask
diff --git a/tb/xbar_ref_model.sv b/tb/xbar_ref_model.sv
index a4ae555..504c278 100644
--- a/tb/xbar_ref_model.sv
+++ b/tb/xbar_ref_model.sv
@@ -26,6 +26,122 @@ package xbar_ref_pkg;
     return int'(flit[5:0]);
   endfunction
 
+  // registers of version 1.1
+  localparam logic [31:0] ID_VALUE = 32'h5842_0101;
+  localparam logic [11:0] COUNT_CTRL_ADDRESS = 12'h00C;
+  localparam logic [31:0] COUNT_CTRL_BITS = 32'h0000_0001;
+
+  // edges of a register access after edge q of its transfer
+  localparam int READ_EDGE = 3;
+  localparam int WRITE_EDGE = 4;
+
+  // The sixteen flit counters and FREEZE, edge by edge. A flit sampled at a
+  // link pin at edge s is counted at edge s + 1, which closes the cycle that
+  // edge s starts. A counter counts the flit of edge e unless FREEZE stands
+  // at 1 after edge e - 1, and a write at edge e takes the written value and
+  // adds that flit by the same rule.
+  class xbar_counter_model;
+
+    localparam int LINKS = 8;
+    localparam int COUNT_LATENCY = 1;
+
+    // per counter (RX_COUNT at index 0, TX_COUNT at 1): its value after the
+    // last write or reset, that edge, and the edges that count a flit since
+    logic [31:0] base [2][LINKS];
+    longint      base_edge [2][LINKS];
+    longint      counted [2][LINKS][$];
+    bit          known [2][LINKS];
+
+    // FREEZE from each edge at which a write took effect, since the core reset
+    longint      freeze_edges [$];
+    bit          freeze_values [$];
+    bit          freeze_known;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      for (int t = 0; t < 2; t++)
+        for (int c = 0; c < LINKS; c++) begin
+          base[t][c] = 32'h0;
+          base_edge[t][c] = -1;
+          counted[t][c].delete();
+          known[t][c] = 1;
+        end
+      freeze_edges.delete();
+      freeze_values.delete();
+      freeze_known = 1;
+    endfunction
+
+    // A flit whose valid a link pin samples at edge `sampled`
+    function void flit(bit transmit, int link, longint sampled);
+      counted[transmit][link].push_back(sampled + COUNT_LATENCY);
+    endfunction
+
+    function bit counts_at(bit transmit, int link, longint at);
+      foreach (counted[transmit][link][i])
+        if (counted[transmit][link][i] == at)
+          return 1;
+      return 0;
+    endfunction
+
+    function bit freeze_after(longint at);
+      bit value = 0;
+
+      foreach (freeze_edges[i])
+        if (freeze_edges[i] <= at)
+          value = freeze_values[i];
+      return value;
+    endfunction
+
+    function logic [31:0] value_after(bit transmit, int link, longint at);
+      logic [31:0] value = base[transmit][link];
+
+      foreach (counted[transmit][link][i]) begin
+        longint counting = counted[transmit][link][i];
+
+        if (counting > at)
+          break;
+        if (counting >= base_edge[transmit][link] && !freeze_after(counting - 1))
+          value++;
+      end
+      return value;
+    endfunction
+
+    // A write taking effect at edge `at`, merged by byte lane with the value before it
+    function void write(bit transmit, int link, logic [31:0] data, logic [3:0] strobe, longint at);
+      logic [31:0] merged = value_after(transmit, link, at - 1);
+
+      for (int lane = 0; lane < 4; lane++)
+        if (strobe[lane])
+          merged[8*lane +: 8] = data[8*lane +: 8];
+      base[transmit][link] = merged;
+      base_edge[transmit][link] = at;
+      while (counted[transmit][link].size() > 0 && counted[transmit][link][0] < at)
+        void'(counted[transmit][link].pop_front());
+    endfunction
+
+    function void write_freeze(bit value, longint at);
+      freeze_edges.push_back(at);
+      freeze_values.push_back(value);
+    endfunction
+
+    // writes whose edge is not known
+    function void lose(bit transmit, int link);
+      known[transmit][link] = 0;
+    endfunction
+
+    function void lose_freeze();
+      freeze_known = 0;
+    endfunction
+
+    function bit exact(bit transmit, int link);
+      return known[transmit][link] && freeze_known;
+    endfunction
+
+  endclass
+
   // Flits wait per output, VC and source, so the order of one source on one
   // VC toward one output is kept while sources may overtake each other. An
   // output VC belongs to one source from its head to its tail.
diff --git a/tb/xbar_row_tb.sv b/tb/xbar_row_tb.sv
index 4eb8f5b..a15e21f 100644
--- a/tb/xbar_row_tb.sv
+++ b/tb/xbar_row_tb.sv
@@ -396,6 +396,10 @@ module xbar_row_tb;
   always @(posedge clk)
     edge_index <= edge_index + 1;
 
+  always @(posedge clk)
+    if (engine_on)
+      test.apb.clock_rise();
+
   function automatic void error(string text);
     test.error(text);
   endfunction
diff --git a/tb/xbar_scoreboard.sv b/tb/xbar_scoreboard.sv
index 26f3266..0990960 100644
--- a/tb/xbar_scoreboard.sv
+++ b/tb/xbar_scoreboard.sv
@@ -6,6 +6,7 @@ package xbar_scoreboard_pkg;
   class xbar_scoreboard;
 
     xbar_ref_model model;
+    xbar_counter_model counts;
     int            errors;
     int            error_print_limit;
     longint        now;
@@ -32,6 +33,7 @@ package xbar_scoreboard_pkg;
 
     function new(xbar_ref_model reference);
       model = reference;
+      counts = new();
       errors = 0;
       error_print_limit = 20;
       now = 0;
@@ -71,6 +73,7 @@ package xbar_scoreboard_pkg;
     // Core reset: everything in flight is lost
     function void flush();
       model.flush();
+      counts.reset();
       clear_counts();
     endfunction
 
@@ -87,8 +90,10 @@ package xbar_scoreboard_pkg;
 
       if (problem != "")
         error(problem);
-      if (source < 8)
+      if (source < 8) begin
         rx_stamps[source].push_back(sampled);
+        counts.flit(0, source, sampled);
+      end
     endfunction
 
     // Flit at an output pin, sampled by the partner at edge sampled
@@ -101,8 +106,10 @@ package xbar_scoreboard_pkg;
         error(problem);
         return;
       end
-      if (destination < 8)
+      if (destination < 8) begin
         tx_stamps[destination].push_back(sampled - 1);
+        counts.flit(1, destination, sampled);
+      end
 
       if (check_latency) begin
         int expected = latency[source >= 8][destination >= 8];
