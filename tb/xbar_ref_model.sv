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
