// Transaction-level reference model of the crossbar ports
package xbar_ref_pkg;

  typedef logic [27:0] flit_t;

  typedef struct {
    flit_t  flit;
    longint sampled;
  } entry_t;

  localparam int PORTS = 64;

  function automatic bit flit_head(flit_t flit);
    return flit[26];
  endfunction

  function automatic bit flit_tail(flit_t flit);
    return flit[25];
  endfunction

  function automatic int flit_vc(flit_t flit);
    return int'(flit[24]);
  endfunction

  function automatic int flit_destination(flit_t flit);
    return int'(flit[5:0]);
  endfunction

  // registers of version 1.1
  localparam logic [31:0] ID_VALUE = 32'h5842_0102;
  localparam logic [11:0] COUNT_CTRL_ADDRESS = 12'h00C;
  localparam logic [31:0] COUNT_CTRL_BITS = 32'h0000_0001;

  // edges of a register access after edge q of its transfer
  localparam int READ_EDGE = 3;
  localparam int WRITE_EDGE = 4;

  // The sixteen flit counters and FREEZE, edge by edge. A flit sampled at a
  // link pin at edge s is counted at edge s + 1, which closes the cycle that
  // edge s starts. A counter counts the flit of edge e unless FREEZE stands
  // at 1 after edge e - 1, and a write at edge e takes the written value and
  // adds that flit by the same rule.
  class xbar_counter_model;

    localparam int LINKS = 8;
    localparam int COUNT_LATENCY = 1;

    // per counter (RX_COUNT at index 0, TX_COUNT at 1): its value after the
    // last write or reset, that edge, and the edges that count a flit since
    logic [31:0] base [2][LINKS];
    longint      base_edge [2][LINKS];
    longint      counted [2][LINKS][$];
    bit          known [2][LINKS];

    // FREEZE from each edge at which a write took effect, since the core reset
    longint      freeze_edges [$];
    bit          freeze_values [$];
    bit          freeze_known;

    function new();
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < 2; t++)
        for (int c = 0; c < LINKS; c++) begin
          base[t][c] = 32'h0;
          base_edge[t][c] = -1;
          counted[t][c].delete();
          known[t][c] = 1;
        end
      freeze_edges.delete();
      freeze_values.delete();
      freeze_known = 1;
    endfunction

    // A flit whose valid a link pin samples at edge `sampled`
    function void flit(bit transmit, int link, longint sampled);
      counted[transmit][link].push_back(sampled + COUNT_LATENCY);
    endfunction

    function bit counts_at(bit transmit, int link, longint at);
      foreach (counted[transmit][link][i])
        if (counted[transmit][link][i] == at)
          return 1;
      return 0;
    endfunction

    function bit freeze_after(longint at);
      bit value = 0;

      foreach (freeze_edges[i])
        if (freeze_edges[i] <= at)
          value = freeze_values[i];
      return value;
    endfunction

    function logic [31:0] value_after(bit transmit, int link, longint at);
      logic [31:0] value = base[transmit][link];

      foreach (counted[transmit][link][i]) begin
        longint counting = counted[transmit][link][i];

        if (counting > at)
          break;
        if (counting >= base_edge[transmit][link] && !freeze_after(counting - 1))
          value++;
      end
      return value;
    endfunction

    // A write taking effect at edge `at`, merged by byte lane with the value before it
    function void write(bit transmit, int link, logic [31:0] data, logic [3:0] strobe, longint at);
      logic [31:0] merged = value_after(transmit, link, at - 1);

      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          merged[8*lane +: 8] = data[8*lane +: 8];
      base[transmit][link] = merged;
      base_edge[transmit][link] = at;
      while (counted[transmit][link].size() > 0 && counted[transmit][link][0] < at)
        void'(counted[transmit][link].pop_front());
    endfunction

    function void write_freeze(bit value, longint at);
      freeze_edges.push_back(at);
      freeze_values.push_back(value);
    endfunction

    // writes whose edge is not known
    function void lose(bit transmit, int link);
      known[transmit][link] = 0;
    endfunction

    function void lose_freeze();
      freeze_known = 0;
    endfunction

    function bit exact(bit transmit, int link);
      return known[transmit][link] && freeze_known;
    endfunction

  endclass

  // Flits wait per output, VC and source, so the order of one source on one
  // VC toward one output is kept while sources may overtake each other. An
  // output VC belongs to one source from its head to its tail.
  class xbar_ref_model;

    entry_t expected [PORTS][2][PORTS][$];
    int     owner [PORTS][2];
    int     packet_output [PORTS][2];
    int     outstanding;

    // Loops run to this variable, not to the constant, so that the compiler
    // does not unroll them over every queue.
    int     ports;

    function new();
      ports = PORTS;
      flush();
    endfunction

    virtual function int route(int source, flit_t head);
      return flit_destination(head);
    endfunction

    function void flush();
      for (int p = 0; p < ports; p++) begin
        for (int v = 0; v < 2; v++) begin
          for (int s = 0; s < ports; s++)
            expected[p][v][s].delete();
          owner[p][v] = -1;
          packet_output[p][v] = -1;
        end
      end
      outstanding = 0;
    endfunction

    // A flit sampled at an input pin
    function string send(int source, flit_t flit, longint sampled);
      int vc = flit_vc(flit);
      int destination;

      if (flit_head(flit)) begin
        if (packet_output[source][vc] >= 0)
          return $sformatf("bench: source %0d VC %0d starts a packet inside a packet", source, vc);
        packet_output[source][vc] = route(source, flit);
      end
      destination = packet_output[source][vc];
      if (destination < 0)
        return $sformatf("bench: source %0d VC %0d sends a body flit outside a packet", source, vc);

      expected[destination][vc][source].push_back('{flit, sampled});
      outstanding++;
      if (flit_tail(flit))
        packet_output[source][vc] = -1;
      return "";
    endfunction

    // A flit seen at an output pin; source and sampled tell where it came from
    function string receive(int destination, flit_t flit, output int source, output longint sampled);
      int vc = flit_vc(flit);

      source = -1;
      sampled = 0;
      if ($isunknown(flit))
        return $sformatf("output %0d carries an unknown flit %h", destination, flit);

      if (owner[destination][vc] < 0) begin
        if (!flit_head(flit))
          return $sformatf("output %0d VC %0d: body flit %h outside a packet", destination, vc, flit);
        for (int s = 0; s < ports; s++) begin
          if (expected[destination][vc][s].size() > 0 && expected[destination][vc][s][0].flit == flit) begin
            source = s;
            break;
          end
        end
        if (source < 0)
          return $sformatf("output %0d VC %0d: head %h is not the next head of any source (misrouted, duplicated or corrupted)%s",
                           destination, vc, flit, expected_heads(destination, vc));
        owner[destination][vc] = source;
      end else begin
        source = owner[destination][vc];
        if (flit_head(flit))
          return $sformatf("output %0d VC %0d: head %h interleaves the packet of source %0d", destination, vc, flit, source);
        if (expected[destination][vc][source].size() == 0)
          return $sformatf("output %0d VC %0d: flit %h after the last flit of source %0d", destination, vc, flit, source);
        if (expected[destination][vc][source][0].flit != flit)
          return $sformatf("output %0d VC %0d: flit %h where source %0d sends %h next",
                           destination, vc, flit, source, expected[destination][vc][source][0].flit);
      end

      sampled = expected[destination][vc][source][0].sampled;
      void'(expected[destination][vc][source].pop_front());
      outstanding--;
      if (flit_tail(flit))
        owner[destination][vc] = -1;
      return "";
    endfunction

    function string expected_heads(int destination, int vc);
      string text = "";
      for (int s = 0; s < ports; s++)
        if (expected[destination][vc][s].size() > 0)
          text = {text, $sformatf(" [source %0d: %h]", s, expected[destination][vc][s][0].flit)};
      return text;
    endfunction

    // The oldest flit still expected, or an empty string
    function string oldest(longint now, longint age_limit);
      for (int o = 0; o < ports; o++)
        for (int v = 0; v < 2; v++)
          for (int s = 0; s < ports; s++)
            if (expected[o][v][s].size() > 0 && now - expected[o][v][s][0].sampled > age_limit)
              return $sformatf("flit %h from source %0d to output %0d VC %0d, sampled at edge %0d, not delivered by edge %0d",
                               expected[o][v][s][0].flit, s, o, v, expected[o][v][s][0].sampled, now);
      return "";
    endfunction

  endclass

  // One row: sources 0 to 7 are link_rx, 8 + 7c + d - 1 is chan_rx<c>_<d>;
  // outputs 0 to 7 are link_tx, 8 + 7c + d - 1 is chan_tx<c>_<d>
  class xbar_row_model extends xbar_ref_model;

    int row_id;

    function new(int row);
      super.new();
      row_id = row;
    endfunction

    static function int channel_port(int column, int offset);
      return 8 + 7 * column + offset - 1;
    endfunction

    virtual function int route(int source, flit_t head);
      int destination_row = int'(head[5:3]);
      int destination_column = int'(head[2:0]);
      int offset = (destination_row - row_id + 8) % 8;

      if (source >= 8)
        return (source - 8) / 7;
      if (offset == 0)
        return destination_column;
      return channel_port(destination_column, offset);
    endfunction

  endclass

endpackage
