// Test sequences and register model of the row bench
package xbar_row_test_pkg;

  import xbar_pkg::*;
  import xbar_ref_pkg::*;
  import xbar_scoreboard_pkg::*;
  import xbar_spine_pkg::*;
  import xbar_apb_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] ROW_ADDRESS = 12'h004;
  localparam logic [11:0] LIMIT_ADDRESS = 12'h008;
  localparam logic [31:0] LIMIT_RESET = {16'h0, 4'(COL_DEPTH - 1), 4'(COL_DEPTH - 1), 8'h55};
  localparam logic [31:0] LIMIT_FULL = {16'h0, 4'(COL_DEPTH), 4'(COL_DEPTH), 8'h66};
  localparam logic [31:0] WEIGHT_RESET = 32'h1111_1111;

  typedef struct {
    bit     channel;
    int     column;
    int     offset;
    flit_t  flit;
    longint sampled;
    bit     record;
  } injection_t;

  // The bench's engine runs at the falling edge of clk and shares its reset
  // state through this object; the tests act at rising edges.
  class xbar_row_test;

    virtual xbar_bench_if vif;
    xbar_random      random;
    xbar_row_model   model;
    xbar_scoreboard  scoreboard;
    xbar_spine_model spine;
    xbar_apb_driver  apb;
    string           name;
    int              seed;
    int              row;
    int              settle_edges;

    // shared with the engine
    longint          now;
    bit              rst_request;
    bit              rst_level;
    longint          reset_edge;
    longint          release_edge;
    bit              check_credit_timing;
    injection_t      injections [$];

    // registers as the bench expects them
    logic [31:0]     registers [1024];
    int              exact_reads;
    int              range_reads;
    logic [31:0]     counter_base [2][8];
    longint          counter_first [2][8];
    longint          counter_last [2][8];

    function new(virtual xbar_bench_if bench, string test_name, int test_seed, int row_index, real period_ns);
      vif = bench;
      name = test_name;
      seed = test_seed;
      row = row_index;
      settle_edges = int'(40.0 / period_ns) + 2;
      random = new(64'(seed) * 1000 + 64'(row));
      model = new(row);
      scoreboard = new(model);
      spine = new(random, row);
      apb = new(bench);
      now = 0;
      rst_request = 1;
      rst_level = 0;
      reset_edge = 1;
      release_edge = NEVER;
      check_credit_timing = 0;
      exact_reads = 0;
      range_reads = 0;
      registers_reset();
    endfunction

    function void error(string text);
      scoreboard.error(text);
    endfunction

    function int errors();
      return scoreboard.errors + apb.errors;
    endfunction

    task wait_edges(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    // Outcomes are open from the reset's start to 4 pclk cycles after it acts
    function bit core_unsettled();
      return rst_level ? now < release_edge + RESET_LATENCY + settle_edges
                       : now < reset_edge + RESET_LATENCY + settle_edges;
    endfunction

    // registers
    static function int word_of(logic [11:0] address);
      return int'(address[11:2]);
    endfunction

    static function logic [11:0] tile_address(int column, int index);
      return 12'(12'h100 + 32 * column + 4 * index);
    endfunction

    static function bit mapped(logic [11:0] address);
      if (address[11:2] <= 3)
        return 1;
      return address[11:8] == 4'h1 && !address[4];
    endfunction

    static function bit read_only(logic [11:0] address);
      return address[11:2] <= 1;
    endfunction

    static function int counter_of(logic [11:0] address, output bit transmit);
      transmit = address[2];
      if (address[11:8] != 4'h1 || address[4] || !address[3])
        return -1;
      return int'(address[7:5]);
    endfunction

    static function logic [31:0] writable_bits(logic [11:0] address);
      if (address[11:2] == 2)
        return 32'h0000_FF77;
      if (address[11:2] == word_of(COUNT_CTRL_ADDRESS))
        return COUNT_CTRL_BITS;
      if (mapped(address) && !read_only(address))
        return 32'hFFFF_FFFF;
      return 32'h0;
    endfunction

    static function bit in_range(logic [3:0] field, int depth);
      return field >= 4'd1 && int'(field) <= depth;
    endfunction

    static function bit legal(logic [11:0] address, logic [31:0] value);
      if (address[11:2] == 2)
        return in_range(value[2:0], ROW_DEPTH) && in_range(value[6:4], ROW_DEPTH) &&
               in_range(value[11:8], COL_DEPTH) && in_range(value[15:12], COL_DEPTH);
      if (address[11:8] == 4'h1 && address[4:3] == 2'b00)
        for (int i = 0; i < 8; i++)
          if (value[4*i +: 4] == 4'h0)
            return 0;
      return 1;
    endfunction

    function logic [31:0] reset_value(logic [11:0] address);
      bit transmit;

      if (address[11:2] == 0)
        return ID_VALUE;
      if (address[11:2] == 1)
        return {12'h0, 4'(COL_DEPTH), 4'h0, 4'(ROW_DEPTH), 5'h0, 3'(row)};
      if (address[11:2] == 2)
        return LIMIT_RESET;
      if (address[11:2] == word_of(COUNT_CTRL_ADDRESS))
        return 32'h0;
      if (mapped(address) && counter_of(address, transmit) < 0)
        return WEIGHT_RESET;
      return 32'h0;
    endfunction

    function void apply_column_limits();
      int limit [2];

      limit[0] = int'(registers[2][11:8]);
      limit[1] = int'(registers[2][15:12]);
      for (int c = 0; c < 8; c++)
        for (int d = 1; d < 8; d++) begin
          spine.far_sender[c][d].limit = limit;
          spine.far_receiver[c][d].limit = limit;
        end
    endfunction

    function void registers_reset();
      for (int i = 0; i < 1024; i++)
        registers[i] = reset_value(12'(4 * i));
      for (int t = 0; t < 2; t++)
        for (int c = 0; c < 8; c++) begin
          counter_base[t][c] = 32'h0;
          counter_first[t][c] = 0;
          counter_last[t][c] = 0;
        end
      apply_column_limits();
    endfunction

    // The engine's view of a core reset starting at edge reset_edge
    function void core_reset_starts();
      spine.reset();
      scoreboard.flush();
      registers_reset();
    endfunction

    // Range of a counter read: the write and the read each fall somewhere in
    // their transfer, and a flit in the cycle of the write still counts
    function bit counter_matches(bit transmit, int column, logic [31:0] value,
                                 longint read_first, longint read_last, output string range);
      int low = scoreboard.count_between(column, transmit, counter_last[transmit][column] + 2, read_first - 2);
      int high = scoreboard.count_between(column, transmit, counter_first[transmit][column] - 2, read_last + 2);
      logic [31:0] delta = value - counter_base[transmit][column];

      range = $sformatf("%h plus %0d to %0d", counter_base[transmit][column], low, high);
      return delta >= 32'(low) && delta <= 32'(high);
    endfunction

    task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                      input logic [3:0] strobe, input int reset_after, output apb_transfer_t item);
      item.write = write;
      item.address = address;
      item.data = data;
      item.strobe = strobe;
      item.reset_after = reset_after;
      item.reset_length = 2;
      item.status = APB_HUNG;
      item.read_data = '0;
      item.cycles = 0;
      item.relaxed = 0;
      item.first_edge = 0;
      item.last_edge = 0;
      item.first_pclk = 0;
      apb.transfer(item);
    endtask

    // One transfer checked against the register model. Near a core reset
    // only its form is checked, and the caller settles what it did.
    function void register_check(apb_transfer_t item);
      int          word = word_of(item.address);
      bit          transmit;
      int          column = counter_of(item.address, transmit);
      bit          expect_error;
      logic [31:0] merged = registers[word];
      string       range;
      string       kind = item.write ? "write" : "read";

      for (int lane = 0; lane < 4; lane++)
        if (item.strobe[lane])
          merged[8*lane +: 8] = item.data[8*lane +: 8];
      merged &= writable_bits(item.address);
      expect_error = !mapped(item.address) ||
                     (item.write && (read_only(item.address) || !legal(item.address, merged)));

      if (item.status == APB_HUNG || item.status == APB_ABORTED) begin
        error($sformatf("APB %s at %h ended as %s", kind, item.address, item.status.name()));
        return;
      end
      if (item.status == APB_ERROR && !item.write && item.read_data !== 32'h0)
        error($sformatf("read of %h failed with prdata %h, expected 0", item.address, item.read_data));
      if (item.relaxed) begin
        if (item.write && column >= 0)
          scoreboard.counts.lose(transmit, column);
        return;
      end
      if (!rst_level)
        expect_error = 1;

      if ((item.status == APB_ERROR) != expect_error) begin
        error($sformatf("APB %s of %h (data %h, pstrb %b) %s, expected %s", kind, item.address, item.data,
                        item.strobe, item.status == APB_ERROR ? "failed" : "completed",
                        expect_error ? "pslverr" : "no error"));
        return;
      end
      if (item.status == APB_ERROR)
        return;

      if (item.write) begin
        if (column >= 0) begin
          counter_base[transmit][column] = merged;
          counter_first[transmit][column] = item.first_edge;
          counter_last[transmit][column] = item.last_edge;
          if (item.request_known)
            scoreboard.counts.write(transmit, column, item.data, item.strobe, item.request_edge + WRITE_EDGE);
          else
            scoreboard.counts.lose(transmit, column);
        end else begin
          if (item.address[11:2] == word_of(COUNT_CTRL_ADDRESS) && merged[0] != registers[word][0]) begin
            if (item.request_known)
              scoreboard.counts.write_freeze(merged[0], item.request_edge + WRITE_EDGE);
            else
              scoreboard.counts.lose_freeze();
          end
          registers[word] = merged;
        end
      end else if (column >= 0) begin
        check_counter(item, transmit, column);
      end else if (item.read_data !== registers[word]) begin
        error($sformatf("register %h reads %h, expected %h", item.address, item.read_data, registers[word]));
      end
    endfunction

    // A counter read is exact where the bench knows edge q of the read and of
    // every write since the core reset, and checked against a range of edges
    // otherwise, which holds only while FREEZE has stayed 0.
    function void check_counter(apb_transfer_t item, bit transmit, int column);
      string       name = $sformatf("%s_COUNT%0d", transmit ? "TX" : "RX", column);
      logic [31:0] expected;
      string       range;

      if (item.request_known && scoreboard.counts.exact(transmit, column)) begin
        exact_reads++;
        expected = scoreboard.counts.value_after(transmit, column, item.request_edge + READ_EDGE);
        if (item.read_data !== expected)
          error($sformatf("%s reads %h, expected %h, its value after edge %0d", name, item.read_data, expected,
                          item.request_edge + READ_EDGE));
      end else if (!scoreboard.counts.freeze_known || scoreboard.counts.freeze_edges.size() > 0) begin
        error($sformatf("%s reads %h, which cannot be judged: FREEZE was set and an edge q is not known", name,
                        item.read_data));
      end else begin
        range_reads++;
        if (!counter_matches(transmit, column, item.read_data, item.first_edge, item.last_edge, range))
          error($sformatf("%s reads %h, expected %s", name, item.read_data, range));
      end
    endfunction

    task write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      apb_transfer_t item;

      apb_transfer(1, address, data, strobe, 0, item);
      register_check(item);
    endtask

    task read_register(logic [11:0] address);
      apb_transfer_t item;

      apb_transfer(0, address, 32'h0, 4'h0, 0, item);
      register_check(item);
    endtask

    // A new column limit is checked against the higher of both until it applies
    task set_limits(logic [31:0] value);
      for (int c = 0; c < 8; c++)
        for (int d = 1; d < 8; d++) begin
          spine.far_receiver[c][d].limit[0] = int'(value[11:8] > registers[2][11:8] ? value[11:8] : registers[2][11:8]);
          spine.far_receiver[c][d].limit[1] = int'(value[15:12] > registers[2][15:12] ? value[15:12] : registers[2][15:12]);
        end
      write_register(LIMIT_ADDRESS, value, 4'hF);
      wait_edges(4);
      apply_column_limits();
    endtask

    task check_counters();
      for (int c = 0; c < 8; c++) begin
        read_register(tile_address(c, 2));
        read_register(tile_address(c, 3));
      end
    endtask

    task check_configuration();
      read_register(LIMIT_ADDRESS);
      for (int c = 0; c < 8; c++) begin
        read_register(tile_address(c, 0));
        read_register(tile_address(c, 1));
      end
    endtask

    task settle();
      while (!rst_level || now < release_edge + RESET_LATENCY + settle_edges)
        wait_edges(1);
    endtask

    // Stops new packets and waits until every flit and credit is back
    task drain(int limit);
      spine.stop();
      for (int i = 0; i < limit && !(model.outstanding == 0 && spine.drained()); i++)
        wait_edges(1);
      if (model.outstanding != 0)
        error($sformatf("%0d flits not delivered after draining: %s", model.outstanding, model.oldest(now, -1)));
      else if (!spine.drained())
        error("credits not all returned after draining");
      wait_edges(16);
    endtask

    function int port_of(int source, int destination);
      return model.route(source, flit_t'(destination));
    endfunction

    static function int address_of(int destination_row, int destination_column);
      return (destination_row % 8) * 8 + destination_column;
    endfunction

    function void single_destination(int column, int destination);
      spine.link_sender[column].destinations.delete();
      spine.link_sender[column].destinations.push_back(destination);
    endfunction

    static function real lower(real a, real b);
      return a < b ? a : b;
    endfunction

    static function logic [31:0] limits_of(int row0, int row1, int column0, int column1);
      return {16'h0, 4'(column1), 4'(column0), 1'b0, 3'(row1), 1'b0, 3'(row0)};
    endfunction

    // One VC through a shared buffer streams at its limit over the credit loop
    static function real stream_rate(int limit, int loop);
      return limit >= loop ? 1.0 : real'(limit) / real'(loop);
    endfunction

    // workload
    task run_workload(bit long_packets);
      real lowest = 1.0;
      int  window = 3000;

      if (long_packets)
        spine.uniform_load(8, 24);
      else
        spine.uniform_load(1, 4);
      wait_edges(long_packets ? 800 : 600);
      scoreboard.start_window(now + 2, window);
      wait_edges(window + 2);
      for (int c = 0; c < 8; c++) begin
        $display("link_tx%0d: %.4f flits per cycle", c, scoreboard.rate(c));
        lowest = lower(lowest, scoreboard.rate(c));
      end
      if (long_packets) begin
        $display("FIGURE output_link_rate_long_packets %.4f", lowest);
      end else begin
        $display("FIGURE output_link_rate_min %.4f", lowest);
        if (lowest < 0.9)
          error($sformatf("lowest output link rate %.4f under uniform load, goal 0.9", lowest));
      end
      drain(4000);
    endtask

    // Input i sends to link_tx i + phase a packet on one VC with a flit
    // every 11 to 12 cycles, and single flits on the other VC in the odd
    // cycles between. Nothing waits, so every flit keeps its exact latency,
    // including those right after the open VC's credits return.
    task open_packet_phase(int phase);
      longint start = now + 3;
      int     open_times [6] = '{0, 11, 23, 34, 46, 57};

      for (int i = 0; i < 8; i++) begin
        int destination = address_of(row, (i + phase) % 8);
        int open_vc = (i + phase / 8) % 2;

        for (int k = 0; k < 6; k++) begin
          logic [23:0] data = k == 0 ? {6'(i), 12'(random.next()), 6'(destination)} : 24'(random.next());

          inject(0, i, 0, {1'b1, k == 0, k == 5, 1'(open_vc), data}, start + open_times[k], 1);
        end
        for (int t = 1; t < 57; t += 2)
          if (!(t inside {11, 23}))
            inject(0, i, 0, {1'b1, 1'b1, 1'b1, 1'(1 - open_vc), 6'(i), 12'(random.next()), 6'(destination)}, start + t, 1);
      end
      wait_edges(60);
      drain(200);
    endtask

    // latency
    task run_latency();
      // Credits show at the pin after edge e + 2 on a link and e + 3 on a
      // channel, for a flit sampled at edge e that leaves without waiting.
      scoreboard.check_latency = 1;
      check_credit_timing = 1;
      for (int c = 0; c < 8; c++) begin
        spine.link_sender[c].credit_latency = 2;
        for (int d = 1; d < 8; d++)
          spine.far_sender[c][d].credit_latency = 3;
      end

      for (int c = 0; c < 8; c++) begin
        spine.link_sender[c].add_packet(address_of(row + random.range(1, 7), random.range(0, 7)),
                                        random.range(0, 1), random.range(1, 4));
        wait_edges(24);
        spine.link_sender[c].add_packet(address_of(row, random.range(0, 7)), random.range(0, 1), random.range(1, 4));
        wait_edges(24);
      end
      for (int c = 0; c < 8; c++)
        for (int d = 1; d < 8; d++) begin
          spine.far_sender[c][d].add_packet(address_of(row, c), random.range(0, 1), random.range(1, 3));
          wait_edges(14);
        end

      // Bursts of short packets with gaps, eight paths at a time and none
      // shared, so every column output and column buffer meets a partly held
      // buffer after idle cycles. At most four flits in six cycles keep the
      // row buffers within their credits.
      for (int round = 0; round < 23; round++) begin
        for (int step = 0; step < 6; step++) begin
          for (int i = 0; i < 8; i++) begin
            if (round < 16)
              spine.link_sender[i].add_packet(address_of(row + i + 2 * round, (i + round) % 8), random.range(0, 1),
                                              random.range(1, 2));
            else
              spine.far_sender[i][round - 15].add_packet(address_of(row, i), random.range(0, 1), random.range(1, 2));
          end
          wait_edges(random.range(3, 5));
        end
        wait_edges(20);
      end
      drain(500);
      for (int phase = 0; phase < 16; phase++)
        open_packet_phase(phase);

      $display("latency: %0d flits checked", scoreboard.latency_checked);
      if (scoreboard.latency_checked < 100)
        error("too few flits reached the latency check");
      scoreboard.check_latency = 0;
      check_credit_timing = 0;
      for (int c = 0; c < 8; c++) begin
        spine.link_sender[c].credit_latency = 0;
        for (int d = 1; d < 8; d++)
          spine.far_sender[c][d].credit_latency = 0;
      end
    endtask

    // Full load from one source to one output; offset 0 means link_rx<column>
    task rate_phase(string name, int column, int offset, int destination, int vc_choice,
                    real expected, real tolerance);
      int  port;
      real rate;
      real vc_rate [2];

      if (offset > 0) begin
        spine.far_traffic(column, offset, 1.0, 1, 4, vc_choice);
        port = column;
      end else begin
        spine.link_traffic(column, 1.0, 1, 4, vc_choice);
        single_destination(column, destination);
        port = port_of(column, destination);
      end
      wait_edges(120);
      scoreboard.start_window(now + 2, 240);
      wait_edges(242);
      rate = scoreboard.rate(port);
      vc_rate[0] = scoreboard.vc_rate(port, 0);
      vc_rate[1] = scoreboard.vc_rate(port, 1);
      $display("%s: %.4f flits per cycle (VC 0 %.4f, VC 1 %.4f), expected %.4f", name, rate, vc_rate[0], vc_rate[1],
               expected);
      if (rate < expected - tolerance || rate > expected + tolerance)
        error($sformatf("%s: %.4f flits per cycle, expected %.4f", name, rate, expected));
      // with both VCs saturated every buffer alternates between them
      if (vc_choice == 2 && (vc_rate[0] < 0.4 || vc_rate[1] < 0.4))
        error($sformatf("%s: the VCs do not alternate (%.4f and %.4f)", name, vc_rate[0], vc_rate[1]));
      drain(2000);
    endtask

    task run_stream();
      int far_row = address_of(row + 3, 5);
      int here = address_of(row, 7);

      rate_phase("chan_rx3_2 to link_tx3 at the reset limits", 3, 2, 0, 0, stream_rate(COL_DEPTH - 1, 8), 0.012);
      rate_phase("link_rx0 to link_tx7 at the reset limits", 0, 0, here, 1, 5.0 / 6.0, 0.012);
      rate_phase("link_rx1 to chan_tx5_3 at the reset limits", 1, 0, far_row, 0, 5.0 / 6.0, 0.012);
      set_limits(limits_of(6, 6, 7, 7));
      rate_phase("chan_rx3_2 to link_tx3 at column limit 7", 3, 2, 0, 1, 7.0 / 8.0, 0.012);
      rate_phase("link_rx1 to chan_tx5_3 at row limit 6, column limit 7", 1, 0, far_row, 0, 7.0 / 8.0, 0.012);
      rate_phase("link_rx0 to link_tx7 at row limit 6, column limit 7", 0, 0, here, 0, 1.0, 0.005);
      set_limits(limits_of(6, 6, 3, 3));
      rate_phase("link_rx0 to link_tx7 at column limit 3", 0, 0, here, 1, 3.0 / 4.0, 0.012);
      set_limits(LIMIT_FULL);
      rate_phase("chan_rx3_2 to link_tx3 at the full limits", 3, 2, 0, 0, 1.0, 0.005);
      rate_phase("link_rx0 to link_tx7 at the full limits", 0, 0, here, 0, 1.0, 0.005);
      rate_phase("link_rx1 to chan_tx5_3 at the full limits", 1, 0, far_row, 1, 1.0, 0.005);
      set_limits(LIMIT_RESET);
    endtask

    // Input i feeds row buffer i of tile i + phase with both VCs toward a
    // slow far row. The first ten flits fill the channel in the order the
    // input port sends them. Then each returned credit frees one slot while
    // both VCs wait at the row buffer, which alternates between them starting
    // with VC 0, the VC after that of the tenth flit.
    task alternation_phase(int phase);
      int destination [8];

      for (int i = 0; i < 8; i++) begin
        int tile = (i + phase) % 8;
        int offset = 1 + i % 7;

        destination[i] = address_of(row + offset, tile);
        spine.far_receiver[tile][offset].delay_min = 24;
        spine.far_receiver[tile][offset].delay_max = 24;
        for (int k = 0; k < 12; k++) begin
          spine.link_sender[i].add_packet(destination[i], 0, 1);
          spine.link_sender[i].add_packet(destination[i], 1, 1);
        end
      end
      scoreboard.start_window(now + 2, 64);
      wait_edges(66);
      for (int i = 0; i < 8; i++) begin
        int port = port_of(i, destination[i]);

        if (scoreboard.window_flits[port] < COL_DEPTH + 4) begin
          error($sformatf("row buffer %0d of tile %0d: %0d flits in 64 cycles toward a slow far row, expected 20",
                          i, (i + phase) % 8, scoreboard.window_flits[port]));
          continue;
        end
        for (int k = 0; k < 4; k++)
          if (scoreboard.window_vcs[port][COL_DEPTH + k] != k % 2) begin
            error($sformatf("row buffer %0d of tile %0d: flit %0d after the channel filled on VC %0d, expected VC %0d",
                            i, (i + phase) % 8, k, scoreboard.window_vcs[port][COL_DEPTH + k], k % 2));
            break;
          end
      end
      drain(1000);
      for (int i = 0; i < 8; i++) begin
        spine.far_receiver[(i + phase) % 8][1 + i % 7].delay_min = 4;
        spine.far_receiver[(i + phase) % 8][1 + i % 7].delay_max = 4;
      end
    endtask

    task run_both_vcs();
      for (int phase = 0; phase < 8; phase++)
        alternation_phase(phase);
      rate_phase("both VCs link_rx2 to link_tx5", 2, 0, address_of(row, 5), 2, 1.0, 0.02);
      rate_phase("both VCs chan_rx6_4 to link_tx6", 6, 4, 0, 2, 1.0, 0.02);
      rate_phase("both VCs link_rx4 to chan_tx1_5", 4, 0, address_of(row + 5, 1), 2, 1.0, 0.02);
    endtask

    // resets
    function flit_t single_flit(int tag, int vc, int destination);
      return {1'b1, 1'b1, 1'b1, 1'(vc), 6'(tag), 12'(random.next()), 6'(destination)};
    endfunction

    function void inject(bit channel, int column, int offset, flit_t flit, longint sampled, bit record);
      injection_t item;

      item.channel = channel;
      item.column = column;
      item.offset = offset;
      item.flit = flit;
      item.sampled = sampled;
      item.record = record;
      injections.push_back(item);
    endfunction

    // A core reset of `length` cycles. On a link and a channel, a flit
    // sampled at edge u + 1 must be ignored and one at u + 2 delivered.
    task core_reset(int length);
      int link = random.range(0, 7);
      int column = random.range(0, 7);
      int offset = random.range(1, 7);
      int source = xbar_row_model::channel_port(column, offset);

      rst_request = 1;
      wait_edges(length);
      rst_request = 0;
      wait_edges(1);
      inject(0, link, 0, single_flit(63 - link, 0, random.range(0, 63)), release_edge + 1, 0);
      inject(1, column, offset, single_flit(source, 1, address_of(row, column)), release_edge + 1, 0);
      inject(0, link, 0, single_flit(link, 1, random.range(0, 63)), release_edge + 2, 1);
      inject(1, column, offset, single_flit(source, 0, address_of(row, column)), release_edge + 2, 1);
    endtask

    // Core reset landing in pclk cycle `cycle` of a transfer
    task reset_during_transfer(bit write, int cycle);
      logic [11:0]   address = tile_address(cycle % 8, 1);
      logic [31:0]   old_value = 32'h2222_2222 + 32'(cycle);
      logic [31:0]   new_value = 32'h3333_3333 + 32'(cycle);
      logic [31:0]   reset = reset_value(address);
      apb_transfer_t item;
      apb_transfer_t check;
      longint        setups;

      write_register(address, old_value, 4'hF);
      setups = apb.setups;
      fork
        apb_transfer(write, address, new_value, 4'hF, 0, item);
        begin
          while (apb.setups == setups)
            @(posedge vif.pclk);
          repeat (cycle) @(posedge vif.pclk);
          core_reset(64);
        end
      join
      settle();

      if (item.status != APB_OK && item.status != APB_ERROR)
        error($sformatf("transfer with a core reset in cycle %0d ended as %s", cycle, item.status.name()));
      apb_transfer(0, address, 0, 0, 0, check);
      if (check.status != APB_OK) begin
        error($sformatf("read after a core reset failed (%s)", check.status.name()));
      end else if (write) begin
        // a write that completes after the reset may have taken effect on either side of it
        if (item.status == APB_ERROR && check.read_data !== reset)
          error($sformatf("failed write in reset cycle %0d left %h, expected %h", cycle, check.read_data, reset));
        if (item.status == APB_OK && check.read_data !== reset &&
            !(check.read_data === new_value && item.last_edge >= release_edge + RESET_LATENCY))
          error($sformatf("write in reset cycle %0d left %h", cycle, check.read_data));
      end else begin
        if (check.read_data !== reset)
          error($sformatf("register %h holds %h after a core reset", address, check.read_data));
        if (item.status == APB_OK && item.read_data !== old_value && item.read_data !== reset)
          error($sformatf("read in reset cycle %0d returned %h", cycle, item.read_data));
      end
      registers[word_of(address)] = check.read_data;
    endtask

    // A write starting `cycle` pclk cycles after the core reset ends
    task transfer_after_reset(int cycle);
      logic [11:0]   address = tile_address(7 - cycle % 8, 0);
      logic [31:0]   new_value = 32'h4545_4545 + 32'(cycle);
      apb_transfer_t item;
      apb_transfer_t check;

      core_reset(64);
      while (now < release_edge + RESET_LATENCY)
        wait_edges(1);
      repeat (cycle) @(posedge vif.pclk);
      apb_transfer(1, address, new_value, 4'hF, 0, item);
      settle();
      apb_transfer(0, address, 0, 0, 0, check);
      if (item.status == APB_OK && check.read_data !== new_value)
        error($sformatf("write %0d cycles after reset completed but left %h", cycle, check.read_data));
      if (item.status == APB_ERROR && check.read_data !== WEIGHT_RESET)
        error($sformatf("write %0d cycles after reset failed but left %h", cycle, check.read_data));
      if (item.status != APB_OK && item.status != APB_ERROR)
        error($sformatf("write %0d cycles after reset ended as %s", cycle, item.status.name()));
      registers[word_of(address)] = check.read_data;
    endtask

    task apb_reset_pulse();
      @(posedge vif.pclk);
      apb.reset_request = 1;
      repeat (2) @(posedge vif.pclk);
      apb.reset_request = 0;
    endtask

    // Both resets in the order given by `order`, with a write in progress
    task both_resets(int order);
      apb_transfer_t item;
      longint        setups = apb.setups;

      fork
        apb_transfer(1, tile_address(order, 1), 32'h5656_5656, 4'hF, 0, item);
        begin
          while (apb.setups == setups)
            @(posedge vif.pclk);
          case (order)
            0: begin
              apb.reset_request = 1;
              rst_request = 1;
              repeat (2) @(posedge vif.pclk);
              apb.reset_request = 0;
              wait_edges(64);
              core_reset(1);
            end
            1: begin
              rst_request = 1;
              wait_edges(20);
              apb_reset_pulse();
              wait_edges(60);
              core_reset(1);
            end
            2: begin
              apb.reset_request = 1;
              @(posedge vif.pclk);
              core_reset(64);
              apb.reset_request = 0;
            end
            default: begin
              rst_request = 1;
              wait_edges(60);
              apb.reset_request = 1;
              core_reset(8);
              repeat (3) @(posedge vif.pclk);
              apb.reset_request = 0;
            end
          endcase
        end
      join
      if (item.status == APB_HUNG)
        error($sformatf("transfer hangs with both resets in order %0d", order));
      settle();
      read_register(LIMIT_ADDRESS);
      read_register(tile_address(order, 1));
    endtask

    task run_resets();
      apb_transfer_t item;
      apb_transfer_t check;
      logic [31:0]   old_value;
      logic [31:0]   new_value;

      // core reset alone in mid-traffic, at its minimum length
      spine.uniform_load(1, 4);
      wait_edges(300);
      core_reset(64);
      wait_edges(300);
      drain(3000);
      settle();
      check_counters();

      // APB reset alone in each cycle of a write, with traffic running
      spine.uniform_load(1, 4);
      write_register(tile_address(3, 0), 32'h2345_6789, 4'hF);
      for (int cycle = 1; cycle <= 10; cycle++) begin
        old_value = registers[2];
        new_value = old_value ^ 32'h0000_0033;
        apb_transfer(1, LIMIT_ADDRESS, new_value, 4'hF, cycle, item);
        apb_transfer(0, LIMIT_ADDRESS, 0, 0, 0, check);
        if (check.status != APB_OK)
          error($sformatf("read after the APB reset ended as %s", check.status.name()));
        if (item.status == APB_ABORTED) begin
          if (check.read_data !== old_value && check.read_data !== new_value)
            error($sformatf("aborted write left VC_LIMIT %h", check.read_data));
          if (check.first_pclk != apb.presetn_rise + 1)
            error("the transfer after the APB reset did not start in its first cycle");
        end else if (item.status != APB_OK || check.read_data !== new_value) begin
          error($sformatf("write before the APB reset ended as %s and left %h", item.status.name(), check.read_data));
        end
        registers[2] = check.read_data;
      end
      read_register(tile_address(3, 0));
      write_register(LIMIT_ADDRESS, LIMIT_RESET, 4'hF);
      drain(3000);

      // core reset in each cycle of a write and of a read
      for (int cycle = 0; cycle <= 9; cycle++)
        reset_during_transfer(1, cycle);
      for (int cycle = 0; cycle <= 9; cycle += 2)
        reset_during_transfer(0, cycle);
      for (int cycle = 0; cycle <= 5; cycle++)
        transfer_after_reset(cycle);

      // both resets, with traffic
      spine.uniform_load(1, 4);
      for (int order = 0; order < 4; order++)
        both_resets(order);
      wait_edges(200);
      drain(3000);
    endtask

    // registers
    task share_phase(string name, bit far, int first, int second, int column,
                     logic [31:0] weights, real expected);
      int  port = column;
      int  source [2];
      int  counts [2];
      real share;

      write_register(tile_address(column, far ? 1 : 0), weights, 4'hF);
      if (far) begin
        spine.far_traffic(column, first, 1.0, 1, 1, 1);
        spine.far_traffic(column, second, 1.0, 1, 1, 1);
        source[0] = xbar_row_model::channel_port(column, first);
        source[1] = xbar_row_model::channel_port(column, second);
      end else begin
        spine.link_traffic(first, 1.0, 1, 1, 0);
        spine.link_traffic(second, 1.0, 1, 1, 0);
        single_destination(first, address_of(row, column));
        single_destination(second, address_of(row, column));
        source[0] = first;
        source[1] = second;
      end
      wait_edges(200);
      scoreboard.start_window(now + 2, 480);
      wait_edges(482);
      counts[0] = scoreboard.window_source_flits[port][source[0]];
      counts[1] = scoreboard.window_source_flits[port][source[1]];
      share = real'(counts[0]) / real'(counts[0] + counts[1] > 0 ? counts[0] + counts[1] : 1);
      $display("%s: %0d and %0d flits, share %.4f, expected %.4f", name, counts[0], counts[1], share, expected);
      if (share < expected - 0.03 || share > expected + 0.03)
        error($sformatf("%s: share %.4f, expected %.4f", name, share, expected));
      drain(2000);
      write_register(tile_address(column, far ? 1 : 0), WEIGHT_RESET, 4'hF);
    endtask

    task run_registers();
      logic [11:0]   unmapped [] = '{12'h010, 12'h0FC, 12'h110, 12'h1FC, 12'h200, 12'hFFC};
      logic [11:0]   aliases [] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A};
      logic [31:0]   value;
      apb_transfer_t item;

      // reset values; paddr[1:0] and pprot are ignored
      foreach (aliases[i])
        read_register(aliases[i]);
      check_configuration();

      // unmapped and read-only
      foreach (unmapped[i]) begin
        read_register(unmapped[i]);
        write_register(unmapped[i], random.next(), 4'hF);
      end
      write_register(ID_ADDRESS, 32'hFFFF_FFFF, 4'hF);
      write_register(ROW_ADDRESS, 32'hFFFF_FFFF, 4'hF);
      read_register(ID_ADDRESS);
      read_register(ROW_ADDRESS);

      // VC limits: range, unused bits and byte lanes
      write_register(LIMIT_ADDRESS, 32'hFFFF_88EE, 4'hF);
      read_register(LIMIT_ADDRESS);
      write_register(LIMIT_ADDRESS, 32'h0000_1111, 4'hF);
      read_register(LIMIT_ADDRESS);
      for (int field = 0; field < 4; field++) begin
        int shift = 4 * field;
        int depth = field < 2 ? ROW_DEPTH : COL_DEPTH;

        write_register(LIMIT_ADDRESS, (LIMIT_RESET & ~(32'hF << shift)), 4'hF);
        write_register(LIMIT_ADDRESS, (LIMIT_RESET & ~(32'hF << shift)) | (32'(depth + 1) << shift), 4'hF);
        write_register(LIMIT_ADDRESS, (LIMIT_RESET & ~(32'hF << shift)) | (32'(depth) << shift), 4'hF);
        read_register(LIMIT_ADDRESS);
      end
      write_register(LIMIT_ADDRESS, 32'h0000_0034, 4'b0001);
      write_register(LIMIT_ADDRESS, 32'h0000_0000, 4'b0010);
      write_register(LIMIT_ADDRESS, 32'h0000_2500, 4'b0010);
      write_register(LIMIT_ADDRESS, 32'hFFFF_FFFF, 4'b1100);
      write_register(LIMIT_ADDRESS, 32'h0000_0000, 4'b0000);
      read_register(LIMIT_ADDRESS);
      write_register(LIMIT_ADDRESS, LIMIT_RESET, 4'hF);
      read_register(LIMIT_ADDRESS);

      // weights
      for (int c = 0; c < 8; c++)
        for (int index = 0; index < 2; index++) begin
          logic [11:0] address = tile_address(c, index);

          value = 32'(random.next()) | 32'h1111_1111;
          write_register(address, value, 4'hF);
          if (c == row || c == 7 - row) begin
            write_register(address, value & ~(32'hF << (4 * random.range(0, 7))), 4'hF);
            write_register(address, 32'(random.next()) & 32'hF0F0_F0F0, 4'(1 << random.range(0, 3)));
          end
          read_register(address);
        end
      for (int c = 0; c < 8; c++) begin
        write_register(tile_address(c, 0), WEIGHT_RESET, 4'hF);
        write_register(tile_address(c, 1), WEIGHT_RESET, 4'hF);
      end

      // counters: read back, byte lanes and wrap-around
      for (int c = 0; c < 8; c++) begin
        write_register(tile_address(c, 2), random.next(), 4'hF);
        write_register(tile_address(c, 3), random.next(), 4'(random.range(0, 15)));
      end
      check_counters();
      write_register(tile_address(2, 2), 32'hFFFF_FFFE, 4'hF);
      write_register(tile_address(4, 3), 32'hFFFF_FFFF, 4'hF);
      for (int i = 0; i < 3; i++) begin
        spine.link_sender[2].add_packet(address_of(row, 4), i % 2, 1);
        wait_edges(8);
      end
      drain(200);
      read_register(tile_address(2, 2));
      read_register(tile_address(4, 3));

      // Every counter written while its link carries a flit in every cycle.
      // The low two bytes are all ones, so that the flit of the write's cycle
      // carries into the written upper bytes.
      for (int c = 0; c < 8; c++) begin
        spine.link_traffic(c, 1.0, 1, 4, 2);
        single_destination(c, address_of(row, (c + 3) % 8));
      end
      wait_edges(100);
      for (int c = 0; c < 8; c++) begin
        write_register(tile_address(c, 2), {8'(random.next()), 8'(random.range(0, 254)), 16'hFFFF}, 4'hF);
        write_register(tile_address(c, 3), {8'(random.next()), 8'(random.range(0, 254)), 16'hFFFF}, 4'hF);
      end
      read_register(tile_address(3, 2));
      drain(1000);
      check_counters();

      // transfers meet the core in reset
      rst_request = 1;
      wait_edges(80);
      read_register(LIMIT_ADDRESS);
      write_register(LIMIT_ADDRESS, 32'h0000_3333, 4'hF);
      read_register(tile_address(5, 2));
      write_register(tile_address(6, 0), 32'h2222_2222, 4'hF);
      rst_request = 0;
      settle();
      read_register(LIMIT_ADDRESS);
      read_register(tile_address(6, 0));
      read_register(tile_address(5, 1));
      read_register(tile_address(5, 2));
      read_register(tile_address(2, 3));

      // weighted round robin of a column output
      share_phase("row buffers 1 and 4 at weights 3 and 1", 0, 1, 4, 6, 32'h1111_1131, 0.75);
    endtask

    // arbiters
    function logic [31:0] random_weights();
      logic [31:0] weights;

      for (int j = 0; j < 8; j++)
        weights[4*j +: 4] = 4'(random.range(1, 15));
      return weights;
    endfunction

    // 16 - w for every weight, so that each weight bit is seen at both values
    static function logic [31:0] mirrored_weights(logic [31:0] weights);
      logic [31:0] mirrored;

      for (int j = 0; j < 8; j++)
        mirrored[4*j +: 4] = 4'(16 - int'(weights[4*j +: 4]));
      return mirrored;
    endfunction

    // With every requester ready the grants come in runs: each requester in
    // cyclic order of its index wins as many times in a row as its weight.
    // The runs cut by the window's ends are not judged.
    function void check_runs(string name, int port, int sources [8], logic [3:0] weights [8], int count);
      int runs_source [$];
      int runs_length [$];

      foreach (scoreboard.window_sources[port][i]) begin
        int source = scoreboard.window_sources[port][i];

        if (runs_source.size() > 0 && runs_source[$] == source) begin
          runs_length[$]++;
        end else begin
          runs_source.push_back(source);
          runs_length.push_back(1);
        end
      end
      for (int r = 1; r < runs_source.size() - 1; r++) begin
        int index = -1;
        int previous = -1;

        for (int i = 0; i < count; i++) begin
          if (sources[i] == runs_source[r])
            index = i;
          if (sources[i] == runs_source[r - 1])
            previous = i;
        end
        if (index < 0) begin
          error($sformatf("%s: grant to source %0d, which does not request", name, runs_source[r]));
          return;
        end
        if (runs_length[r] != int'(weights[index])) begin
          error($sformatf("%s: source %0d won %0d times in a row at weight %0d", name, runs_source[r],
                          runs_length[r], weights[index]));
          return;
        end
        if (r > 1 && previous >= 0 && index != (previous + 1) % count) begin
          error($sformatf("%s: source %0d followed source %0d out of turn", name, runs_source[r], runs_source[r - 1]));
          return;
        end
      end
    endfunction

    task check_output_ports(logic [31:0] weights [8]);
      int         sources [8];
      logic [3:0] shares [8];

      scoreboard.start_window(now + 2, 320);
      wait_edges(322);
      for (int c = 0; c < 8; c++) begin
        for (int d = 0; d < 8; d++) begin
          sources[d] = d == 0 ? c : xbar_row_model::channel_port(c, d);
          shares[d] = weights[c][4*d +: 4];
        end
        check_shares($sformatf("link_tx%0d", c), c, sources, shares, 8);
        check_runs($sformatf("link_tx%0d", c), c, sources, shares, 8);
      end
    endtask

    // Sources that all stay ready share an output in proportion to their
    // weights, give or take one round at each end of the window
    function void check_shares(string name, int port, int sources [8], logic [3:0] weights [8], int count);
      int total = 0;
      int sum = 0;

      for (int i = 0; i < count; i++) begin
        total += scoreboard.window_source_flits[port][sources[i]];
        sum += int'(weights[i]);
      end
      for (int i = 0; i < count; i++) begin
        int  flits = scoreboard.window_source_flits[port][sources[i]];
        real expected = real'(total) * real'(weights[i]) / real'(sum);

        if (real'(flits) < expected - real'(weights[i]) - 2.0 || real'(flits) > expected + real'(weights[i]) + 2.0)
          error($sformatf("%s: source %0d at weight %0d has %0d of %0d flits, expected %.1f",
                          name, sources[i], weights[i], flits, total, expected));
      end
    endfunction

    // Requesters that all stay ready at one column output on one VC
    task column_output_window(int tile, int offset, int port, int sources [8], logic [3:0] shares [8], int count);
      string name = $sformatf("tile %0d column output %0d from %0d inputs", tile, offset, count);

      scoreboard.start_window(now + 2, 96);
      wait_edges(98);
      if (scoreboard.rate(port) < 0.98)
        error($sformatf("%s: %.4f flits per cycle, expected 1", name, scoreboard.rate(port)));
      check_shares(name, port, sources, shares, count);
      // column buffer 0 mixes the two VCs again before link_tx
      if (offset > 0)
        check_runs(name, port, sources, shares, count);
    endtask

    task run_arbiters();
      logic [31:0] weights [8];
      int          sources [8];
      logic [3:0]  shares [8];

      // Each output port: the seven far rows and its own column buffer on VC 0
      // toward a slow link partner, which also holds the row to its credits.
      // A buffer stops offering while its VC has no credit, so one VC keeps
      // every requester ready.
      set_limits(LIMIT_FULL);
      for (int c = 0; c < 8; c++) begin
        weights[c] = random_weights();
        write_register(tile_address(c, 1), weights[c], 4'hF);
        spine.link_traffic(c, 1.0, 1, 1, 0);
        single_destination(c, address_of(row, c));
        spine.link_receiver[c].delay_min = 24;
        spine.link_receiver[c].delay_max = 24;
        for (int d = 1; d < 8; d++)
          spine.far_traffic(c, d, 1.0, 1, 1, 0);
      end
      wait_edges(150);
      check_output_ports(weights);
      for (int c = 0; c < 8; c++) begin
        weights[c] = mirrored_weights(weights[c]);
        write_register(tile_address(c, 1), weights[c], 4'hF);
      end
      wait_edges(60);
      check_output_ports(weights);
      drain(3000);

      // Both VCs into full column buffers, for their order. The link
      // partners return credits after 16 to 96 cycles, so that the VCs leave
      // the buffers in an irregular mix and free slots out of order.
      for (int c = 0; c < 8; c++) begin
        spine.link_traffic(c, 1.0, 1, 3, 2);
        spine.link_receiver[c].delay_min = 16;
        spine.link_receiver[c].delay_max = 96;
        for (int d = 1; d < 8; d++)
          spine.far_traffic(c, d, 1.0, 1, 3, 2);
      end
      wait_edges(600);
      drain(3000);
      for (int c = 0; c < 8; c++) begin
        spine.link_receiver[c].delay_min = 1;
        spine.link_receiver[c].delay_max = 1;
      end

      // Each column output with seven of the eight inputs on one VC, so that
      // the pointer also rests on an idle input, and then with all eight. The
      // link partners use four credits per VC, so that a phase drains quickly
      // and every row buffer still stays full.
      for (int t = 0; t < 8; t++) begin
        weights[t] = random_weights();
        write_register(tile_address(t, 0), weights[t], 4'hF);
        spine.link_sender[t].credit_cap = 4;
      end
      for (int phase = 0; phase < 64; phase++) begin
        int tile = phase % 8;
        int offset = phase / 8;
        int idle = (tile + offset + 1) % 8;
        int port = port_of(0, address_of(row + offset, tile));
        int count = 0;

        if (phase == 32)
          for (int t = 0; t < 8; t++) begin
            weights[t] = mirrored_weights(weights[t]);
            write_register(tile_address(t, 0), weights[t], 4'hF);
          end
        for (int i = 0; i < 8; i++) begin
          if (i == idle)
            continue;
          spine.link_traffic(i, 1.0, 1, 1, offset % 2);
          single_destination(i, address_of(row + offset, tile));
          sources[count] = i;
          shares[count] = weights[tile][4*i +: 4];
          count++;
        end
        wait_edges(20);
        column_output_window(tile, offset, port, sources, shares, count);
        spine.link_traffic(idle, 1.0, 1, 1, offset % 2);
        single_destination(idle, address_of(row + offset, tile));
        for (int i = 0; i < 8; i++) begin
          sources[i] = i;
          shares[i] = weights[tile][4*i +: 4];
        end
        wait_edges(20);
        column_output_window(tile, offset, port, sources, shares, 8);
        drain(1000);
      end
      for (int i = 0; i < 8; i++)
        spine.link_sender[i].credit_cap = LINK_CREDITS;

      // Every column output alone at the full rate, one VC and then both.
      // In phase k input i feeds tile i + k at offset i + 2k, so that over the
      // phases every input meets every tile and every column output is used.
      for (int phase = 0; phase < 16; phase++) begin
        for (int i = 0; i < 8; i++) begin
          spine.link_traffic(i, 1.0, 1, 4, phase < 8 ? (i + phase) % 2 : 2);
          single_destination(i, address_of(row + i + 2 * phase, (i + phase) % 8));
        end
        wait_edges(30);
        scoreboard.start_window(now + 2, 80);
        wait_edges(82);
        for (int i = 0; i < 8; i++) begin
          int port = port_of(i, address_of(row + i + 2 * phase, (i + phase) % 8));

          if (scoreboard.window_flits[port] != 80)
            error($sformatf("tile %0d column output %0d: %0d flits in 80 cycles from input %0d alone",
                            (i + phase) % 8, (i + 2 * phase) % 8, scoreboard.window_flits[port], i));
        end
        drain(1000);
      end
      set_limits(LIMIT_RESET);
    endtask

    // One VC from each input through its own tile toward a far row; the
    // rate is the lower of the two limits over their credit loops
    task limit_streams(logic [31:0] limits);
      set_limits(limits);
      for (int vc = 0; vc < 2; vc++) begin
        real expected = lower(stream_rate(int'(limits[4*vc +: 3]), 6), stream_rate(int'(limits[8 + 4*vc +: 4]), 8));

        for (int i = 0; i < 8; i++) begin
          spine.link_traffic(i, 1.0, 1, 4, vc);
          single_destination(i, address_of(row + 1 + i % 7, i));
        end
        wait_edges(60);
        scoreboard.start_window(now + 2, 96);
        wait_edges(98);
        for (int i = 0; i < 8; i++) begin
          int port = port_of(i, address_of(row + 1 + i % 7, i));

          if (scoreboard.rate(port) < expected - 0.011 || scoreboard.rate(port) > expected + 0.011)
            error($sformatf("tile %0d VC %0d at limits %h: %.4f flits per cycle, expected %.4f",
                            i, vc, limits, scoreboard.rate(port), expected));
        end
        drain(2000);
      end
    endtask

    // Rule 3 at the input port, at the full limits. Input i holds a packet
    // open on one VC toward output i + phase and streams the other VC behind
    // it, which may then use five of the row buffer's six slots over its
    // credit loop of six cycles.
    task reservation_phase(int phase);
      int destination [8];
      int open_vc [8];

      for (int i = 0; i < 8; i++) begin
        destination[i] = address_of(row, (i + phase) % 8);
        open_vc[i] = (i + phase / 8) % 2;
        inject(0, i, 0, {1'b1, 1'b1, 1'b0, 1'(open_vc[i]), 6'(i), 12'(random.next()), 6'(destination[i])}, now + 3, 1);
      end
      wait_edges(4);
      for (int i = 0; i < 8; i++) begin
        spine.link_traffic(i, 1.0, 1, 4, 1 - open_vc[i]);
        single_destination(i, destination[i]);
      end
      wait_edges(40);
      scoreboard.start_window(now + 2, 48);
      wait_edges(50);
      for (int i = 0; i < 8; i++) begin
        real rate = scoreboard.vc_rate(port_of(i, destination[i]), 1 - open_vc[i]);

        if (rate < 5.0 / 6.0 - 0.025 || rate > 5.0 / 6.0 + 0.025)
          error($sformatf("input %0d to output %0d: VC %0d at %.4f flits per cycle beside an open VC %0d packet, expected %.4f",
                          i, (i + phase) % 8, 1 - open_vc[i], rate, open_vc[i], 5.0 / 6.0));
      end
      spine.stop();
      for (int i = 0; i < 8; i++)
        inject(0, i, 0, {1'b1, 1'b0, 1'b1, 1'(open_vc[i]), 24'(random.next())}, now + 3, 1);
      drain(1000);
    endtask

    // limits
    task run_limits();
      int target = address_of(row + 2, 4);

      // rule 3 at the input ports
      set_limits(LIMIT_FULL);
      for (int phase = 0; phase < 16; phase++)
        reservation_phase(phase);

      // each tile's copy of the limits, every bit at both values
      limit_streams(limits_of(3, 4, COL_DEPTH, COL_DEPTH));
      limit_streams(limits_of(4, 3, COL_DEPTH, COL_DEPTH));
      limit_streams(limits_of(ROW_DEPTH, ROW_DEPTH, 5, 2));
      limit_streams(limits_of(ROW_DEPTH, ROW_DEPTH, 2, 5));

      // lowered below the occupancy in mid-traffic, then limit 1
      for (int c = 0; c < 6; c++) begin
        spine.link_traffic(c, 1.0, 1, 4, c < 4 ? 0 : 2);
        single_destination(c, target);
      end
      wait_edges(300);
      set_limits(32'h0000_7255);
      wait_edges(300);
      set_limits(32'h0000_7211);
      wait_edges(300);
      set_limits(32'h0000_1111);
      wait_edges(300);
      set_limits(LIMIT_FULL);
      wait_edges(200);
      set_limits(32'h0000_1811);
      wait_edges(200);
      set_limits(LIMIT_RESET);
      drain(4000);

      // VC 1 keeps a packet open with no slot held while VC 0 streams into
      // a slow far row at the full limits: the last slot stays with VC 1
      set_limits(LIMIT_FULL);
      spine.far_receiver[5][3].delay_min = 24;
      spine.far_receiver[5][3].delay_max = 24;
      spine.link_traffic(1, 1.0, 1, 4, 0);
      single_destination(1, address_of(row + 3, 5));
      wait_edges(150);
      for (int k = 0; k < 16; k++) begin
        logic [23:0] data = k == 0 ? {6'd2, 12'(random.next()), 6'(address_of(row + 3, 5))} : 24'(random.next());

        inject(0, 2, 0, {1'b1, k == 0, k == 15, 1'b1, data}, now + 3, 1);
        wait_edges(40);
      end
      drain(2000);
      spine.far_receiver[5][3].delay_min = 4;
      spine.far_receiver[5][3].delay_max = 4;
      set_limits(LIMIT_RESET);

      // A partner withholds VC 0 credits until a VC 1 packet arrives. VC 0
      // fills the buffers on the paths of both VC 1 packets.
      spine.link_receiver[6].withhold = 1;
      for (int c = 0; c < 4; c++) begin
        spine.link_traffic(c, 1.0, 1, 4, 0);
        single_destination(c, address_of(row, 6));
      end
      for (int d = 1; d < 4; d++)
        spine.far_traffic(6, d, 1.0, 1, 4, 0);
      wait_edges(400);
      spine.link_sender[0].add_packet(address_of(row, 6), 1, 3);
      spine.far_sender[6][1].add_packet(address_of(row, 6), 1, 2);
      for (int i = 0; i < 600 && spine.link_receiver[6].withhold; i++)
        wait_edges(1);
      if (spine.link_receiver[6].withhold)
        error("VC 1 packet blocked behind VC 0 at the reset limits: the row hangs");
      drain(4000);
    endtask

    // random traffic, limits and weights
    task program_random();
      logic [31:0] limits = limits_of(random.range(1, ROW_DEPTH), random.range(1, ROW_DEPTH),
                                      random.range(1, COL_DEPTH), random.range(1, COL_DEPTH));

      set_limits(limits);
      for (int c = 0; c < 8; c++) begin
        logic [31:0] weights [2];

        foreach (weights[i])
          for (int j = 0; j < 8; j++)
            weights[i][4*j +: 4] = 4'(random.range(1, 15));
        write_register(tile_address(c, 0), weights[0], 4'hF);
        write_register(tile_address(c, 1), weights[1], 4'hF);
      end
    endtask

    task random_traffic();
      for (int c = 0; c < 8; c++) begin
        int pattern = random.range(0, 3);
        int shortest = random.range(1, 3);
        int port = random.range(0, 63);

        spine.link_traffic(c, 0.25 * random.range(1, 4), shortest, shortest + random.range(0, 6), random.range(0, 2));
        spine.link_sender[c].destinations.delete();
        for (int p = 0; p < 64; p++)
          if (pattern == 0 || (pattern == 1 && p == port) || (pattern == 2 && p / 8 == row) ||
              (pattern == 3 && p % 8 == port % 8))
            spine.link_sender[c].destinations.push_back(p);
        spine.link_receiver[c].delay_min = random.range(1, 4);
        spine.link_receiver[c].delay_max = spine.link_receiver[c].delay_min + random.range(0, 16);
        for (int d = 1; d < 8; d++) begin
          shortest = random.range(1, 4);
          if (random.range(0, 3) > 0)
            spine.far_traffic(c, d, 0.05 * random.range(0, 6), shortest, shortest + random.range(0, 4), random.range(0, 2));
          spine.far_receiver[c][d].delay_min = 4;
          spine.far_receiver[c][d].delay_max = 4 + random.range(0, 10);
        end
      end
    endtask

    task run_random();
      program_random();
      random_traffic();
      wait_edges(500);
      program_random();
      wait_edges(500);
      if (seed % 2 == 1) begin
        core_reset(random.range(64, 160));
        settle();
        program_random();
        random_traffic();
        wait_edges(800);
      end
      drain(6000);
    endtask

    // rules at the column outputs and input ports

    // Far column output d of tile t takes the flits of input t + d, so that
    // one phase uses every far column output once and every input toward
    // seven tiles
    static function int feeding_input(int tile, int offset);
      return (tile + offset) % 8;
    endfunction

    function void hold_far_credits(bit hold);
      for (int c = 0; c < 8; c++)
        for (int d = 1; d < 8; d++)
          spine.far_receiver[c][d].hold_credits = hold;
    endfunction

    // One single-flit packet on `vc` from each feeding input to each far column output
    function void far_round(int vc);
      for (int t = 0; t < 8; t++)
        for (int d = 1; d < 8; d++)
          spine.link_sender[feeding_input(t, d)].add_packet(address_of(row + d, t), vc, 1);
    endfunction

    // Cycle 0 or 1 for the pair of tile t, so that tiles t and t + span,
    // whose pairs share an input, never send in the same cycle
    static function int pair_cycle(int tile, int span);
      int group = 1;

      while (span % (2 * group) == 0)
        group *= 2;
      for (int m = 0; m < 8; m++)
        if ((tile % group + span * m) % 8 == tile)
          return m % 2;
      return 0;
    endfunction

    // Tile t sweeps column output 1 + t mod 7 through every pointer
    // position p and every pair of requesters k and j with p in the cyclic
    // range from k + 1 to j, at weight 1. A lone flit from input p - 1 moves
    // the pointer to p, then k and j request in the same cycle and j, the
    // first at or after p, must win. The sweep is rotated by the tile, so
    // that the lone flits of one slot come from eight different inputs.
    task pointer_sweep();
      int sources [8][$];
      int port [8];
      int slots = 8 * 28;

      for (int t = 0; t < 8; t++)
        port[t] = port_of(0, address_of(row + 1 + t % 7, t));
      scoreboard.start_window(now + 2, 6 * slots + 40);
      for (int k = 0; k < 8; k++)
        for (int span = 1; span < 8; span++)
          for (int step = 1; step <= span; step++) begin
            longint start = now + 3;

            for (int t = 0; t < 8; t++) begin
              int setter = (k + step + t + 7) % 8;
              int winner = (k + span + t) % 8;
              int loser = (k + t) % 8;
              int destination = address_of(row + 1 + t % 7, t);
              longint pair = start + 2 + pair_cycle(t, span);

              inject(0, setter, 0, single_flit(setter, 0, destination), start, 1);
              inject(0, winner, 0, single_flit(winner, 0, destination), pair, 1);
              inject(0, loser, 0, single_flit(loser, 0, destination), pair, 1);
              sources[t].push_back(setter);
              sources[t].push_back(winner);
              sources[t].push_back(loser);
            end
            wait_edges(6);
          end
      wait_edges(42);
      $display("pointer sweep: %0d slots of three grants at each of eight column outputs", slots);
      for (int t = 0; t < 8; t++) begin
        if (scoreboard.window_sources[port[t]].size() != sources[t].size()) begin
          error($sformatf("tile %0d column output %0d: %0d flits in the pointer sweep, expected %0d", t, 1 + t % 7,
                          scoreboard.window_sources[port[t]].size(), sources[t].size()));
          continue;
        end
        foreach (sources[t][n])
          if (scoreboard.window_sources[port[t]][n] != sources[t][n]) begin
            error($sformatf("tile %0d column output %0d: grant %0d of the pointer sweep to input %0d, expected input %0d",
                            t, 1 + t % 7, n, scoreboard.window_sources[port[t]][n], sources[t][n]));
            break;
          end
      end
      drain(1000);
    endtask

    // Rule 2 at every far column output. With the far credits held back,
    // `vc` takes eight slots beside two of the other VC, and its limit then
    // drops to 2. The credits return, first for both VCs in one cycle and
    // then for `vc` alone, and `vc` must wait until it holds one slot; the
    // far rows check every flit against the new limit.
    task lowered_limit_phase(int vc);
      int lowered [2] = '{COL_DEPTH - 1, COL_DEPTH - 1};

      lowered[vc] = 2;
      hold_far_credits(1);
      for (int k = 0; k < 2; k++)
        far_round(1 - vc);
      wait_edges(40);
      for (int k = 0; k < 10; k++)
        far_round(vc);
      wait_edges(120);
      set_limits(limits_of(ROW_DEPTH - 1, ROW_DEPTH - 1, lowered[0], lowered[1]));
      hold_far_credits(0);
      wait_edges(60);
      set_limits(LIMIT_RESET);
      drain(2000);
    endtask

    // Rule 3 at every far column output. The other VC has a limit of 1 and
    // holds one slot with a second flit waiting, so it is active, and `vc`
    // streams single flits with the far credits held back. The other VC
    // holds a slot, so `vc` may take the last one and ends with nine.
    task last_slot_phase(int vc);
      int other = 1 - vc;
      int limit [2] = '{COL_DEPTH - 1, COL_DEPTH - 1};

      limit[other] = 1;
      set_limits(limits_of(ROW_DEPTH - 1, ROW_DEPTH - 1, limit[0], limit[1]));
      hold_far_credits(1);
      for (int k = 0; k < 2; k++)
        far_round(other);
      wait_edges(40);
      for (int k = 0; k < 10; k++)
        far_round(vc);
      wait_edges(150);
      for (int t = 0; t < 8; t++)
        for (int d = 1; d < 8; d++)
          if (spine.far_receiver[t][d].held[vc] != COL_DEPTH - 1 || spine.far_receiver[t][d].held[other] != 1)
            error($sformatf("chan_tx%0d_%0d: VC %0d holds %0d slots and VC %0d %0d, expected %0d and 1",
                            t, d, vc, spine.far_receiver[t][d].held[vc], other, spine.far_receiver[t][d].held[other],
                            COL_DEPTH - 1));
      set_limits(LIMIT_RESET);
      hold_far_credits(0);
      drain(2000);
    endtask

    // Rule 1 at every input port, toward the row buffer in tile i + phase.
    // At row limits of 1 and 6 and column limits of 1 and 9, and with the
    // far credits held back, VC 0 keeps one slot of the row buffer and VC 1
    // fills the other five, with flits of both VCs still waiting. The input
    // port must not send into the full row buffer.
    task full_row_buffer_phase(int phase);
      hold_far_credits(1);
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < 3; k++)
          spine.link_sender[i].add_packet(address_of(row + 1 + (i + phase) % 7, (i + phase) % 8), 0, 1);
      wait_edges(20);
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < 16; k++)
          spine.link_sender[i].add_packet(address_of(row + 1 + (i + phase) % 7, (i + phase) % 8), 1, 1);
      wait_edges(80);
      hold_far_credits(0);
      drain(1000);
    endtask

    // The VC choice of every input port. Both VCs wait at the input behind a
    // full row buffer, and the far row returns one credit every four cycles.
    // Each frees one slot for both VCs, and the input port must alternate
    // between them, as the VCs of its link credits show.
    task input_alternation_phase();
      set_limits(limits_of(ROW_DEPTH, ROW_DEPTH, COL_DEPTH - 1, COL_DEPTH - 1));
      hold_far_credits(1);
      for (int i = 0; i < 8; i++) begin
        spine.far_receiver[(i + 1) % 8][1 + i % 7].credit_gap = 4;
        for (int k = 0; k < 20; k++) begin
          spine.link_sender[i].add_packet(address_of(row + 1 + i % 7, (i + 1) % 8), 0, 1);
          spine.link_sender[i].add_packet(address_of(row + 1 + i % 7, (i + 1) % 8), 1, 1);
        end
      end
      wait_edges(100);
      for (int i = 0; i < 8; i++)
        spine.link_sender[i].credit_vcs.delete();
      hold_far_credits(0);
      wait_edges(64);
      for (int i = 0; i < 8; i++) begin
        int vcs [$] = spine.link_sender[i].credit_vcs;

        if (vcs.size() < 10) begin
          error($sformatf("link_rx%0d: %0d credits while one slot a time frees, expected at least 10", i, vcs.size()));
          continue;
        end
        for (int n = 1; n < 10; n++)
          if (vcs[n] == vcs[n - 1]) begin
            error($sformatf("link_rx%0d: credits %0d and %0d both on VC %0d, expected the VCs to alternate",
                            i, n - 1, n, vcs[n]));
            break;
          end
        spine.far_receiver[(i + 1) % 8][1 + i % 7].credit_gap = 0;
      end
      set_limits(LIMIT_RESET);
      drain(2000);
    endtask

    task run_rules();
      pointer_sweep();
      for (int vc = 0; vc < 2; vc++)
        lowered_limit_phase(vc);
      for (int vc = 0; vc < 2; vc++)
        last_slot_phase(vc);
      set_limits(limits_of(1, ROW_DEPTH, 1, COL_DEPTH - 1));
      for (int phase = 0; phase < 8; phase++)
        full_row_buffer_phase(phase);
      input_alternation_phase();
    endtask

    // counter freeze

    // A COUNT_CTRL write whose edge q the bench must know, and the edge at which it takes effect
    task write_count_control(logic [31:0] value, logic [3:0] strobe, output longint effect);
      apb_transfer_t item;

      apb_transfer(1, COUNT_CTRL_ADDRESS, value, strobe, 0, item);
      register_check(item);
      effect = item.request_edge + WRITE_EDGE;
      if (item.status == APB_OK && !item.request_known)
        error($sformatf("COUNT_CTRL write of %h in %0d pclk cycles: edge q not known", value, item.cycles));
    endtask

    // A FREEZE change is seen one edge early or late only by counters that
    // count at the edges beside it, so most of them must
    function void check_edge_load(string change, longint effect);
      int counting [2] = '{0, 0};

      for (int c = 0; c < 8; c++)
        for (int t = 0; t < 2; t++) begin
          if (scoreboard.counts.counts_at(t, c, effect))
            counting[0]++;
          if (scoreboard.counts.counts_at(t, c, effect + 1))
            counting[1]++;
        end
      $display("%s at edge %0d: %0d and %0d of 16 counters count a flit at edges %0d and %0d",
               change, effect, counting[0], counting[1], effect, effect + 1);
      if (counting[0] < 10 || counting[1] < 10)
        error($sformatf("%s at edge %0d: only %0d and %0d of 16 counters count at the edges beside it", change,
                        effect, counting[0], counting[1]));
    endfunction

    task expect_counter(bit transmit, int column, logic [31:0] expected, string when);
      apb_transfer_t item;

      apb_transfer(0, tile_address(column, 2 + transmit), 0, 4'h0, 0, item);
      if (item.status != APB_OK)
        error($sformatf("%s_COUNT%0d read %s ended as %s", transmit ? "TX" : "RX", column, when, item.status.name()));
      else if (item.read_data !== expected)
        error($sformatf("%s_COUNT%0d reads %h %s, expected %h", transmit ? "TX" : "RX", column, item.read_data, when,
                        expected));
    endtask

    // All sixteen counters, one transfer each, against their values after the freeze edge
    task read_frozen(longint frozen);
      for (int c = 0; c < 8; c++)
        for (int t = 0; t < 2; t++)
          expect_counter(t, c, scoreboard.counts.value_after(t, c, frozen), $sformatf("frozen at edge %0d", frozen));
    endtask

    // Writes while frozen take the written value exactly, by byte lane, and keep it
    task frozen_writes(longint frozen);
      logic [31:0] full = random.next();
      logic [31:0] lanes = random.next();
      logic [31:0] merged = scoreboard.counts.value_after(1, (row + 1) % 8, frozen);
      int          wrapping = (row + 2) % 8;

      merged[7:0] = lanes[7:0];
      merged[23:16] = lanes[23:16];
      write_register(tile_address(row, 2), full, 4'hF);
      write_register(tile_address((row + 1) % 8, 3), lanes, 4'b0101);
      write_register(tile_address(wrapping, 3), 32'hFFFF_FFFF, 4'hF);
      write_register(tile_address(wrapping, 2), 32'hFFFF_FFFF, 4'hF);
      wait_edges(100);
      expect_counter(0, row, full, "after a write while frozen");
      expect_counter(1, (row + 1) % 8, merged, "after a write of lanes 0 and 2 while frozen");
      expect_counter(1, wrapping, 32'hFFFF_FFFF, "after a write while frozen");
      expect_counter(0, wrapping, 32'hFFFF_FFFF, "after a write while frozen");
    endtask

    // Freeze in mid-traffic, read all sixteen, optionally write some, and let them count again
    task freeze_round(bit write_while_frozen);
      longint frozen;
      longint cleared;

      write_count_control(32'h0000_0001, 4'hF, frozen);
      check_edge_load("FREEZE set", frozen);
      read_frozen(frozen);
      if (write_while_frozen)
        frozen_writes(frozen);
      else
        read_frozen(frozen);
      read_register(COUNT_CTRL_ADDRESS);
      write_count_control(32'h0000_0000, 4'hF, cleared);
      check_edge_load("FREEZE cleared", cleared);
      check_counters();
    endtask

    // Full load in each of two patterns, the row's resets, and transfers in the
    // first pclk cycle after each reset
    task run_freeze();
      longint        frozen;
      longint        cleared;
      apb_transfer_t item;
      apb_transfer_t check;

      // ID, COUNT_CTRL, its unused bits and pstrb[0]
      apb.avoid_coincidence = 1;
      read_register(ID_ADDRESS);
      for (int offset = 0; offset < 4; offset++)
        read_register(COUNT_CTRL_ADDRESS + 12'(offset));
      write_register(COUNT_CTRL_ADDRESS, 32'hFFFF_FFFE, 4'hF);
      read_register(COUNT_CTRL_ADDRESS);
      write_register(COUNT_CTRL_ADDRESS, 32'hFFFF_FFFF, 4'hF);
      read_register(COUNT_CTRL_ADDRESS);
      write_register(COUNT_CTRL_ADDRESS, 32'h0000_0000, 4'b1110);
      read_register(COUNT_CTRL_ADDRESS);
      write_register(COUNT_CTRL_ADDRESS, 32'h0000_0000, 4'b0000);
      read_register(COUNT_CTRL_ADDRESS);
      write_register(COUNT_CTRL_ADDRESS, 32'hFFFF_FFFE, 4'b0001);
      read_register(COUNT_CTRL_ADDRESS);
      write_register(COUNT_CTRL_ADDRESS, 32'h0000_0001, 4'b1110);
      read_register(COUNT_CTRL_ADDRESS);
      write_register(COUNT_CTRL_ADDRESS, 32'h5A5A_5A5B, 4'b0001);
      read_register(COUNT_CTRL_ADDRESS + 12'h2);
      write_register(COUNT_CTRL_ADDRESS, 32'hFFFF_FF00, 4'hF);
      read_register(COUNT_CTRL_ADDRESS);

      // Every input streams at the full limits to its own link_tx c + 3, so
      // that every counter counts at every edge
      set_limits(LIMIT_FULL);
      for (int c = 0; c < 8; c++) begin
        spine.link_traffic(c, 1.0, 1, 4, c % 2);
        single_destination(c, address_of(row, (c + 3) % 8));
      end
      wait_edges(200);
      freeze_round(1);
      wait_edges(37);
      freeze_round(0);
      drain(2000);

      // uniform full load
      set_limits(LIMIT_RESET);
      spine.uniform_load(1, 4);
      wait_edges(400);
      freeze_round(0);

      // FREEZE across a core reset between two reads of the frozen set, with
      // a read in the first cycle after the reset ends
      write_count_control(32'h0000_0001, 4'hF, frozen);
      expect_counter(0, row, scoreboard.counts.value_after(0, row, frozen), "before the core reset");
      core_reset(64);
      while (now < release_edge + RESET_LATENCY)
        wait_edges(1);
      apb_transfer(0, COUNT_CTRL_ADDRESS, 0, 4'h0, 0, item);
      if (item.status == APB_OK && item.read_data !== 32'h0)
        error($sformatf("COUNT_CTRL reads %h in the first cycle after the core reset, expected 0", item.read_data));
      if (item.status != APB_OK && item.status != APB_ERROR)
        error($sformatf("COUNT_CTRL read after the core reset ended as %s", item.status.name()));
      settle();
      read_register(COUNT_CTRL_ADDRESS);
      wait_edges(100);
      check_counters();

      // A freezing write aborted by an APB reset has taken effect or not, and
      // COUNT_CTRL tells which. Then FREEZE across an APB reset alone, with a
      // transfer in the first cycle after it.
      apb_transfer(1, COUNT_CTRL_ADDRESS, 32'h0000_0001, 4'hF, 2, item);
      apb_transfer(0, COUNT_CTRL_ADDRESS, 0, 4'h0, 0, check);
      if (item.status != APB_ABORTED || check.status != APB_OK) begin
        error($sformatf("freezing write with an APB reset in its second cycle ended as %s, the read after it as %s",
                        item.status.name(), check.status.name()));
      end else if (check.read_data === 32'h0000_0001 && item.request_edge >= 0) begin
        frozen = item.request_edge + WRITE_EDGE;
        scoreboard.counts.write_freeze(1, frozen);
        registers[word_of(COUNT_CTRL_ADDRESS)] = 32'h0000_0001;
      end else if (check.read_data === 32'h0000_0000) begin
        write_count_control(32'h0000_0001, 4'hF, frozen);
      end else begin
        error($sformatf("COUNT_CTRL reads %h after an aborted freezing write", check.read_data));
      end
      read_frozen(frozen);
      apb_reset_pulse();
      apb_transfer(0, COUNT_CTRL_ADDRESS, 0, 4'h0, 0, item);
      if (item.first_pclk != apb.presetn_rise + 1)
        error("the COUNT_CTRL read after the APB reset did not start in its first cycle");
      register_check(item);
      read_frozen(frozen);
      apb_reset_pulse();
      apb_transfer(1, COUNT_CTRL_ADDRESS, 32'h0000_0000, 4'hF, 0, item);
      if (item.first_pclk != apb.presetn_rise + 1)
        error("the COUNT_CTRL write after the APB reset did not start in its first cycle");
      register_check(item);
      if (item.status == APB_OK && !item.request_known)
        error("COUNT_CTRL write after the APB reset: edge q not known");
      cleared = item.request_edge + WRITE_EDGE;
      check_edge_load("FREEZE cleared after the APB reset", cleared);
      wait_edges(50);
      check_counters();
      drain(3000);
    endtask

    // VC pointers

    // Sampled edge of each flit in the window at one port, in the order of
    // window_sources, as polled at every edge; the engine records at edge now
    // the flits that edge now + 1 samples
    longint arrivals [$];

    function void note_arrivals(int port);
      while (arrivals.size() < scoreboard.window_sources[port].size())
        arrivals.push_back(now + 1);
    endfunction

    // Index in the window of the flit after `earlier` others of `source` on `vc` at `port`
    function int find_flit(int port, int source, int vc, int earlier);
      foreach (scoreboard.window_sources[port][n])
        if (scoreboard.window_sources[port][n] == source && scoreboard.window_vcs[port][n] == vc) begin
          if (earlier == 0)
            return n;
          earlier--;
        end
      return -1;
    endfunction

    // Polls until that flit shows or edge `last` passes
    task follow(int port, int source, int vc, int earlier, longint last, output int index);
      index = find_flit(port, source, vc, earlier);
      while (index < 0 && now < last) begin
        wait_edges(1);
        note_arrivals(port);
        index = find_flit(port, source, vc, earlier);
      end
    endtask

    // A core reset of `length` cycles with no flit placed after it
    task quiet_reset(int length);
      rst_request = 1;
      wait_edges(length);
      rst_request = 0;
      settle();
    endtask

    // Row buffer 1 of tile 4 streams VC 0 to column output 1, which nothing
    // else requests, and row buffers 3 and 6 keep column output 4 busy,
    // granted in turn. A VC 1 flit of input 1 to column output 4 must win
    // there within one round of its three requesters. Its bound counts from
    // the edge that samples it at link_rx1: 7 edges to chan_tx without
    // contention, one cycle at the input port behind a VC 0 flit, one VC 0
    // grant at the row buffer before its pointer turns to VC 1, and two
    // offers lost to row buffers 3 and 6 at weight 1, so 11 edges. The first
    // VC 1 flit is sampled at cycle 150 and seven more 64 and 65 cycles
    // apart in turn, so that they reach the row buffer in both phases of the
    // turns of row buffers 3 and 6, which a grant to row buffer 1 shifts by
    // one cycle.
    task run_row_buffer_pointer();
      int     near_port = address_of(row + 1, 4);
      int     shared_port = address_of(row + 4, 4);
      int     port = port_of(1, shared_port);
      int     bound = 11;
      longint start = now;

      spine.link_traffic(1, 1.0, 1, 1, 0);
      single_destination(1, near_port);
      spine.link_traffic(3, 1.0, 1, 1, 0);
      single_destination(3, shared_port);
      spine.link_traffic(6, 1.0, 1, 1, 1);
      single_destination(6, shared_port);
      scoreboard.start_window(now + 1, 2000);
      arrivals.delete();
      for (int trial = 0; trial < 8; trial++) begin
        longint sampled = start + 150 + 64 * trial + trial / 2;
        int     index;

        inject(0, 1, 0, single_flit(1, 1, shared_port), sampled, 1);
        follow(port, 1, 1, trial, sampled + bound, index);
        if (index >= 0) begin
          $display("row buffer pointer: VC 1 flit %0d left after %0d edges, bound %0d", trial, arrivals[index] - sampled,
                   bound);
          continue;
        end
        error($sformatf("row buffer 1 of tile 4: VC 1 flit %0d of link_rx1 sampled at edge %0d not on chan_tx4_4 after %0d edges, the bound for one round of three requesters at weight 1",
                        trial, sampled, bound));
        follow(port, 1, 1, trial, sampled + 600, index);
        if (index < 0)
          $display("row buffer pointer: VC 1 flit %0d still waits after 600 cycles", trial);
        else
          $display("row buffer pointer: VC 1 flit %0d left after %0d edges", trial, arrivals[index] - sampled);
        break;
      end
      drain(3000);
    endtask

    // Edge of the first tail of a packet of `length` flits from `source` at `port` at or after edge `first`
    function longint tail_after(int port, int source, int length, longint first);
      int flits = 0;

      foreach (arrivals[n])
        if (scoreboard.window_sources[port][n] == source) begin
          flits++;
          if (flits % length == 0 && arrivals[n] >= first)
            return arrivals[n];
        end
      return NEVER;
    endfunction

    // Input 7's single VC 1 flits reach tile 5's own column buffer, and
    // chan_rx5_4 streams packets of four VC 0 flits, so that link_tx5
    // alternates between column buffers 0 and 4 in a pattern of 8 cycles.
    // VC 0 is free in the cycle after each tail, which column buffer 0 wins,
    // and in the next, which column buffer 4 wins with its next head. A VC 0
    // flit of input 7 can leave 8 edges after link_rx7 samples it. From then
    // it must wait only for the tail of the packet in progress, after which
    // column buffer 4 has just been granted at weight 1 and the round robin
    // reaches column buffer 0 next: the bound is the edge after that tail.
    // The first VC 0 flit is sampled at cycle 150, and seven more each 65
    // cycles later, one cycle further on in the pattern each time, so that
    // one of them arrives as column buffer 4 takes the free VC 0.
    task run_column_buffer_pointer();
      int     target = address_of(row, 5);
      int     packets = xbar_row_model::channel_port(5, 4);
      longint start = now;

      scoreboard.start_window(now + 1, 2000);
      arrivals.delete();
      spine.link_traffic(7, 1.0, 1, 1, 1);
      single_destination(7, target);
      spine.far_traffic(5, 4, 1.0, 4, 4, 0);
      for (int trial = 0; trial < 8; trial++) begin
        longint sampled = start + 150 + 65 * trial;
        longint deadline = NEVER;
        int     index = -1;

        inject(0, 7, 0, single_flit(7, 0, target), sampled, 1);
        while (index < 0) begin
          wait_edges(1);
          note_arrivals(5);
          index = find_flit(5, 7, 0, trial);
          if (deadline == NEVER && tail_after(5, packets, 4, sampled + 8) != NEVER)
            deadline = tail_after(5, packets, 4, sampled + 8) + 1;
          if (index < 0 && now + 1 >= deadline)
            break;
          if (index < 0 && now > sampled + 600)
            break;
        end
        if (index >= 0 && arrivals[index] <= deadline) begin
          $display("column buffer pointer: VC 0 flit %0d left at edge %0d, %0d edges after it was sampled, %s", trial,
                   arrivals[index], arrivals[index] - sampled,
                   deadline == NEVER ? "before any tail" : $sformatf("bound edge %0d", deadline));
          continue;
        end
        if (deadline == NEVER) begin
          error($sformatf("column buffer pointer: no tail of chan_rx5_4 on link_tx5 within 600 cycles of edge %0d", sampled));
          break;
        end
        error($sformatf("column buffer 0 of tile 5: VC 0 flit %0d of link_rx7 sampled at edge %0d not on link_tx5 by edge %0d, the edge after the tail of chan_rx5_4's packet in progress",
                        trial, sampled, deadline));
        follow(5, 7, 0, trial, sampled + 600, index);
        if (index < 0)
          $display("column buffer pointer: VC 0 flit %0d still waits after 600 cycles", trial);
        else
          $display("column buffer pointer: VC 0 flit %0d left after %0d edges", trial, arrivals[index] - sampled);
        break;
      end
      drain(3000);
    endtask

    // VCs of the flits of four rounds as pairs, such as "01 10 01 10"
    static function string round_order(int vcs [$]);
      string text = "";

      foreach (vcs[n])
        text = {text, n > 0 && n % 2 == 0 ? " " : "", $sformatf("%0d", vcs[n])};
      return text;
    endfunction

    function void check_rounds(string name, int vcs [$]);
      string order = round_order(vcs);

      if (order != "01 01 01 01")
        error($sformatf("%s: VCs of four rounds in the order %s, expected 01 01 01 01, each round starting with VC 0",
                        name, order));
      else
        $display("%s: VCs of four rounds in the order %s", name, order);
    endfunction

    // Column buffer 6 of `tile` after a reset. Column buffer 3 uses up the
    // 16 credits per VC of the tile's link, whose partner then holds its
    // credits, so that column buffer 6 has had no grant when it fills with
    // both VCs. Each round the partner returns one credit per VC in one
    // cycle, `round_edges` apart. With rounds in consecutive cycles the next
    // VC 0 credit arrives as VC 0 goes, so that both VCs stay allowed after
    // each VC 0 grant and only the pointer turns the buffer to VC 1.
    task column_buffer_order(int tile, int round_edges);
      int destination = address_of(row, tile);
      int vcs [$];

      quiet_reset(64);
      spine.link_receiver[tile].hold_credits = 1;
      for (int k = 0; k < LINK_CREDITS; k++) begin
        spine.far_sender[tile][3].add_packet(destination, 0, 1);
        spine.far_sender[tile][3].add_packet(destination, 1, 1);
      end
      wait_edges(120);
      if (spine.link_receiver[tile].held[0] != LINK_CREDITS || spine.link_receiver[tile].held[1] != LINK_CREDITS)
        error($sformatf("link_tx%0d: %0d and %0d flits held on the VCs, expected %0d each", tile,
                        spine.link_receiver[tile].held[0], spine.link_receiver[tile].held[1], LINK_CREDITS));
      for (int k = 0; k < 5; k++) begin
        spine.far_sender[tile][6].add_packet(destination, 0, 1);
        spine.far_sender[tile][6].add_packet(destination, 1, 1);
      end
      wait_edges(40);
      scoreboard.start_window(now + 2, 80);
      for (int round = 0; round < 4; round++) begin
        spine.link_receiver[tile].pass_credits = '{1, 1};
        wait_edges(round_edges);
      end
      wait_edges(20);
      vcs = scoreboard.window_vcs[tile];
      check_rounds($sformatf("column buffer 6 of tile %0d to link_tx%0d", tile, tile), vcs);
      spine.link_receiver[tile].hold_credits = 0;
      drain(2000);
    endtask

    // Row buffer 1 of tile 5 after a reset, at column limits of 5. Input 4
    // fills the far column buffer of column output 3 with five flits of each
    // VC, whose far row then holds its credits, and input 1 fills its row
    // buffer with both VCs. Each round returns one credit per VC in one
    // cycle, so that both VCs may go, and after one has gone it is at its
    // limit and the other goes alone.
    task row_buffer_order();
      int destination = address_of(row + 3, 5);
      int vcs [$];

      quiet_reset(64);
      set_limits(limits_of(ROW_DEPTH - 1, ROW_DEPTH - 1, 5, 5));
      spine.far_receiver[5][3].hold_credits = 1;
      for (int k = 0; k < 5; k++) begin
        spine.link_sender[4].add_packet(destination, 0, 1);
        spine.link_sender[4].add_packet(destination, 1, 1);
      end
      wait_edges(60);
      if (spine.far_receiver[5][3].held[0] != 5 || spine.far_receiver[5][3].held[1] != 5)
        error($sformatf("chan_tx5_3: %0d and %0d flits held on the VCs, expected 5 each", spine.far_receiver[5][3].held[0],
                        spine.far_receiver[5][3].held[1]));
      for (int k = 0; k < 6; k++) begin
        spine.link_sender[1].add_packet(destination, 0, 1);
        spine.link_sender[1].add_packet(destination, 1, 1);
      end
      wait_edges(40);
      scoreboard.start_window(now + 2, 100);
      for (int round = 0; round < 4; round++) begin
        spine.far_receiver[5][3].pass_credits = '{1, 1};
        wait_edges(20);
      end
      wait_edges(20);
      vcs = scoreboard.window_vcs[xbar_row_model::channel_port(5, 3)];
      check_rounds("row buffer 1 of tile 5 to chan_tx5_3", vcs);
      spine.far_receiver[5][3].hold_credits = 0;
      drain(2000);
      set_limits(LIMIT_RESET);
    endtask

    // Input port 2 after a reset, VC 0 toward tile 3 and VC 1 toward tile 6.
    // The far rows hold their credits, and VC 0 fills its far column buffer,
    // its row buffer to the limit and part of its queue before any VC 1 flit
    // comes, so that the pointer is where a reset leaves it. Each round both
    // far rows return one credit in one cycle, both row buffers send a flit
    // and return a credit in one cycle, and the input port may send either
    // VC and then the other alone. The link credits show the order.
    task input_port_order();
      int near = address_of(row + 1, 3);
      int far = address_of(row + 2, 6);
      int vcs [$];

      quiet_reset(64);
      spine.far_receiver[3][1].hold_credits = 1;
      spine.far_receiver[6][2].hold_credits = 1;
      for (int k = 0; k < 20; k++)
        spine.link_sender[2].add_packet(near, 0, 1);
      wait_edges(100);
      for (int k = 0; k < 20; k++)
        spine.link_sender[2].add_packet(far, 1, 1);
      wait_edges(100);
      if (spine.far_receiver[3][1].held[0] != COL_DEPTH - 1 || spine.far_receiver[6][2].held[1] != COL_DEPTH - 1)
        error($sformatf("chan_tx3_1 holds %0d VC 0 flits and chan_tx6_2 %0d VC 1 flits, expected %0d each",
                        spine.far_receiver[3][1].held[0], spine.far_receiver[6][2].held[1], COL_DEPTH - 1));
      spine.link_sender[2].credit_vcs.delete();
      for (int round = 0; round < 4; round++) begin
        spine.far_receiver[3][1].pass_credits = '{1, 0};
        spine.far_receiver[6][2].pass_credits = '{0, 1};
        wait_edges(20);
      end
      wait_edges(20);
      vcs = spine.link_sender[2].credit_vcs;
      check_rounds("input port 2 to tiles 3 and 6", vcs);
      spine.far_receiver[3][1].hold_credits = 0;
      spine.far_receiver[6][2].hold_credits = 0;
      drain(2000);
    endtask

    task run_vc_order();
      column_buffer_order(2, 16);
      column_buffer_order(0, 1);
      row_buffer_order();
      input_port_order();
    endtask

    // slot age

    // Single-flit packets of input 7 to tile 5's own column buffer, and
    // time for them to be written there
    task slot_age_send(int vc, int count);
      for (int k = 0; k < count; k++)
        spine.link_sender[7].add_packet(address_of(row, 5), vc, 1);
      wait_edges(20 + 2 * count);
    endtask

    // Credits of link_tx5 that let the oldest flits of a VC go
    task slot_age_pass(int vc, int count);
      spine.link_receiver[5].pass_credits[vc] += count;
      wait_edges(16 + count);
    endtask

    // Column buffer 0 of tile 5 with the flit behind the oldest of `vc` in
    // slot `second` and the flit after it in the lower slot `first`. The
    // other VC takes slots 0 to first - 1 and `vc` slot `first`; the other
    // VC's oldest goes, and `vc` takes slot 0, the other VC the slots up to
    // second - 1 and `vc` slot `second`. The oldest of `vc` goes and a new
    // flit of `vc` takes slot `first`. The four flits must leave in the
    // order of their writes.
    task slot_age_round(int vc, int first, int second);
      int other = 1 - vc;
      int delivered = 0;

      scoreboard.start_window(now + 1, 400);
      slot_age_send(other, first);
      slot_age_send(vc, 1);
      slot_age_pass(other, 1);
      slot_age_send(vc, 1);
      slot_age_send(other, second - first - 1);
      slot_age_send(vc, 1);
      slot_age_pass(vc, 1);
      slot_age_send(vc, 1);
      slot_age_pass(vc, 3);
      slot_age_pass(other, second - 2);
      foreach (scoreboard.window_sources[5][n])
        if (scoreboard.window_sources[5][n] == 7 && scoreboard.window_vcs[5][n] == vc)
          delivered++;
      if (delivered != 4)
        error($sformatf("column buffer 0 of tile 5: %0d of 4 VC %0d flits of link_rx7 on link_tx5 in order, with the flit behind the oldest in slot %0d and the next in slot %0d",
                        delivered, vc, second, first));
      else
        $display("slot age: VC %0d flits of link_rx7 in order from slots %0d and %0d", vc, second, first);
    endtask

    // Column buffer 3 uses up the 16 credits per VC of link_tx5, whose
    // partner then holds its credits and lets them go one at a time. The
    // five rounds are the VCs and pairs of slots that no other run of the
    // row reaches at this buffer.
    task run_slot_age();
      int destination = address_of(row, 5);

      spine.link_receiver[5].hold_credits = 1;
      spine.link_receiver[5].pass_credits = '{0, 0};
      for (int k = 0; k < LINK_CREDITS; k++) begin
        spine.far_sender[5][3].add_packet(destination, 0, 1);
        spine.far_sender[5][3].add_packet(destination, 1, 1);
      end
      wait_edges(120);
      if (spine.link_receiver[5].held[0] != LINK_CREDITS || spine.link_receiver[5].held[1] != LINK_CREDITS)
        error($sformatf("link_tx5: %0d and %0d flits held on the VCs, expected %0d each", spine.link_receiver[5].held[0],
                        spine.link_receiver[5].held[1], LINK_CREDITS));
      slot_age_round(0, 7, 8);
      slot_age_round(0, 8, 9);
      slot_age_round(1, 3, 9);
      slot_age_round(0, 6, 8);
      slot_age_round(1, 6, 9);
      spine.link_receiver[5].hold_credits = 0;
      drain(1000);
    endtask

    // APB response across a core reset

    // Illegal accesses, each with a core reset of the minimum 64 cycles
    // starting at every clk edge from before its setup phase to well after
    // pready. The transfer is asked for at a rising edge of pclk, so that its
    // setup phase is sampled about 11 clk edges later and its edge q about
    // 12, and the resets start from about edge q - 11 to q + 69, the
    // acknowledge rising at q + 5 and pready some 45 edges after q. Every
    // access must complete with pslverr, a read with prdata 0. Each access
    // meets every offset, or with +stride=N every Nth, the accesses in turn,
    // which takes 1/N of the time.
    task run_apb_error_reset();
      localparam int LAST_OFFSET = 80;
      localparam int ACCESSES = 4;
      bit          write [ACCESSES] = '{1, 1, 1, 0};
      logic [11:0] address [ACCESSES] = '{LIMIT_ADDRESS, ID_ADDRESS, 12'h200, 12'h200};
      logic [31:0] data [ACCESSES] = '{32'h0000_9920, 32'h1234_5678, 32'h5555_AAAA, 32'h0};
      int          failed [ACCESSES] = '{0, 0, 0, 0};
      longint      earliest = NEVER;
      longint      latest = -NEVER;
      longint      ready = -NEVER;
      int          stride = 1;

      void'($value$plusargs("stride=%d", stride));
      for (int a = 0; a < ACCESSES; a++) begin
        string kind = write[a] ? $sformatf("write of %h to %h", data[a], address[a]) : $sformatf("read of %h", address[a]);

        for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
          apb_transfer_t item;
          longint        start;

          if ((offset + a) % stride != 0)
            continue;
          settle();
          wait_edges(4);
          @(posedge vif.pclk);
          fork
            apb_transfer(write[a], address[a], data[a], 4'hF, 0, item);
            begin
              wait_edges(offset);
              rst_request = 1;
              wait_edges(64);
              rst_request = 0;
            end
          join
          start = reset_edge - item.request_edge;
          if (item.request_edge >= 0 && start < earliest)
            earliest = start;
          if (item.request_edge >= 0 && start > latest)
            latest = start;
          if (item.request_edge >= 0 && item.last_edge < reset_edge && item.last_edge - item.request_edge > ready)
            ready = item.last_edge - item.request_edge;
          if (item.status != APB_ERROR) begin
            if (failed[a] == 0)
              error($sformatf("APB %s completed %s with a core reset from edge %s, expected pslverr", kind,
                              item.status == APB_OK ? "OKAY" : item.status.name(),
                              item.request_edge < 0 ? $sformatf("%0d (edge q not known)", reset_edge)
                              : $sformatf("q %s %0d, the acknowledge rising at edge q + 5", start < 0 ? "-" : "+",
                                          start < 0 ? -start : start)));
            failed[a]++;
          end else if (!write[a] && item.read_data !== 32'h0) begin
            error($sformatf("APB %s failed with prdata %h, expected 0", kind, item.read_data));
          end
        end
        $display("apb error reset: %s: %0d offsets of %0d completed without pslverr", kind, failed[a],
                 (LAST_OFFSET + stride - a % stride) / stride);
      end
      settle();
      $display("apb error reset: core resets from edge q - %0d to q + %0d, transfers before them completing by edge q + %0d",
               -earliest, latest, ready);
    endtask

    // test mode

    // Scan cycles from the bench's scan clocks
    task scan_cycles(int count);
      vif.scan_cycles = count;
      while (vif.scan_cycles != 0)
        #1.0;
    endtask

    // clk and pclk both low, so that the clock muxes switch without an edge
    task functional_clocks_low();
      @(negedge vif.pclk);
      @(negedge vif.clk);
    endtask

    // Capture cycles in test mode with no traffic and no transfer. Each is a
    // functional cycle on the scan clocks, so every register keeps its value.
    // scan_en reaches the clock gates only through its register on
    // scan_clk3, which samples it low before test_mode rises.
    task run_scan_capture();
      set_limits(limits_of(4, 3, 8, 7));
      for (int c = 0; c < 8; c++) begin
        write_register(tile_address(c, 0), random_weights(), 4'hF);
        write_register(tile_address(c, 1), random_weights(), 4'hF);
      end

      vif.scan_en = 1'b0;
      scan_cycles(1);
      functional_clocks_low();
      vif.test_mode = 1'b1;
      scan_cycles(4);
      functional_clocks_low();
      vif.test_mode = 1'b0;
      wait_edges(8);

      check_configuration();
      spine.uniform_load(1, 4);
      wait_edges(100);
      drain(2000);
      set_limits(LIMIT_RESET);
    endtask


    task run_named(string test_name);
      case (test_name)
        "workload":              run_workload(0);
        "long_packets":          run_workload(1);
        "latency":               run_latency();
        "stream":                run_stream();
        "both_vcs":              run_both_vcs();
        "resets":                run_resets();
        "registers":             run_registers();
        "limits":                run_limits();
        "arbiters":              run_arbiters();
        "random":                run_random();
        "rules":                 run_rules();
        "scan_capture":          run_scan_capture();
        "freeze":                run_freeze();
        "row_buffer_pointer":    run_row_buffer_pointer();
        "column_buffer_pointer": run_column_buffer_pointer();
        "vc_order":              run_vc_order();
        "slot_age":              run_slot_age();
        "apb_error_reset":       run_apb_error_reset();
        default:                 error($sformatf("unknown test %s", test_name));
      endcase
    endtask

    // A run may add tests after the first with +then=NAME,NAME
    task run();
      string next;

      // both resets from time zero, released together
      wait_edges(70);
      rst_request = 0;
      apb.reset_request = 0;
      settle();

      run_named(name);
      if ($value$plusargs("then=%s", next)) begin
        while (next.len() > 0) begin
          int comma = -1;

          for (int i = 0; i < next.len(); i++) begin
            if (next[i] == ",") begin
              comma = i;
              break;
            end
          end
          if (comma < 0) begin
            run_named(next);
            next = "";
          end else begin
            run_named(next.substr(0, comma - 1));
            next = next.substr(comma + 1, next.len() - 1);
            settle();
          end
        end
      end

      settle();
      if (name == "workload" || name == "registers" || name == "random") begin
        check_counters();
      end else begin
        read_register(tile_address(row, 2));
        read_register(tile_address(row, 3));
        read_register(tile_address(7 - row, 2));
        read_register(tile_address(7 - row, 3));
      end
      if (name == "random")
        check_configuration();
      else
        read_register(LIMIT_ADDRESS);
      wait_edges(20);
      $display("counter reads: %0d exact, %0d within a range of edges", exact_reads, range_reads);
    endtask

  endclass

endpackage
