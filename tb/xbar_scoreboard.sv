// Scoreboard: model comparison, latencies, rates and the bench's own counts
package xbar_scoreboard_pkg;

  import xbar_ref_pkg::*;

  class xbar_scoreboard;

    xbar_ref_model model;
    xbar_counter_model counts;
    int            errors;
    int            error_print_limit;
    longint        now;
    longint        age_limit;

    // exact latency in edges by [chan_rx source][chan_tx output]
    bit            check_latency;
    int            latency [2][2];
    int            latency_checked;

    // measurement window over the edges that sample the outputs
    bit            measuring;
    longint        window_start;
    longint        window_end;
    int            window_flits [PORTS];
    int            window_vc_flits [PORTS][2];
    int            window_source_flits [PORTS][PORTS];
    int            window_sources [PORTS][$];
    int            window_vcs [PORTS][$];

    // edges that counted a flit on each link, since the last core reset
    longint        rx_stamps [8][$];
    longint        tx_stamps [8][$];

    function new(xbar_ref_model reference);
      model = reference;
      counts = new();
      errors = 0;
      error_print_limit = 20;
      now = 0;
      age_limit = 3000;
      check_latency = 0;
      latency = '{'{8, 7}, '{3, 3}};
      latency_checked = 0;
      measuring = 0;
      window_start = 0;
      window_end = 0;
      clear_window();
      clear_counts();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_print_limit)
        $display("ERROR edge %0d: %s", now, text);
    endfunction

    function void clear_window();
      for (int o = 0; o < model.ports; o++) begin
        window_flits[o] = 0;
        window_vc_flits[o] = '{0, 0};
        for (int s = 0; s < model.ports; s++)
          window_source_flits[o][s] = 0;
        window_sources[o].delete();
        window_vcs[o].delete();
      end
    endfunction

    function void clear_counts();
      foreach (rx_stamps[c]) rx_stamps[c].delete();
      foreach (tx_stamps[c]) tx_stamps[c].delete();
    endfunction

    // Core reset: everything in flight is lost
    function void flush();
      model.flush();
      counts.reset();
      clear_counts();
    endfunction

    function void start_window(longint first, longint length);
      clear_window();
      window_start = first;
      window_end = first + length;
      measuring = 1;
    endfunction

    // Flit sampled at an input pin at edge sampled
    function void sent(int source, flit_t flit, longint sampled);
      string problem = model.send(source, flit, sampled);

      if (problem != "")
        error(problem);
      if (source < 8) begin
        rx_stamps[source].push_back(sampled);
        counts.flit(0, source, sampled);
      end
    endfunction

    // Flit at an output pin, sampled by the partner at edge sampled
    function void seen(int destination, flit_t flit, longint sampled);
      int source;
      longint entered;
      string problem = model.receive(destination, flit, source, entered);

      if (problem != "") begin
        error(problem);
        return;
      end
      if (destination < 8) begin
        tx_stamps[destination].push_back(sampled - 1);
        counts.flit(1, destination, sampled);
      end

      if (check_latency) begin
        int expected = latency[source >= 8][destination >= 8];

        latency_checked++;
        if (sampled - entered != expected)
          error($sformatf("flit %h from source %0d to output %0d took %0d cycles, expected %0d",
                          flit, source, destination, sampled - entered, expected));
      end

      if (measuring && sampled >= window_start && sampled < window_end) begin
        window_flits[destination]++;
        window_vc_flits[destination][flit_vc(flit)]++;
        window_source_flits[destination][source]++;
        window_sources[destination].push_back(source);
        window_vcs[destination].push_back(flit_vc(flit));
      end
    endfunction

    function real rate(int destination);
      return real'(window_flits[destination]) / real'(window_end - window_start);
    endfunction

    function real vc_rate(int destination, int vc);
      return real'(window_vc_flits[destination][vc]) / real'(window_end - window_start);
    endfunction

    function void check_age();
      string problem = model.oldest(now, age_limit);

      if (problem != "")
        error({"lost or stuck: ", problem});
    endfunction

    // Flits counted on a link at edges first to last
    function int count_between(int link, bit transmit, longint first, longint last);
      int count = 0;

      if (transmit) begin
        for (int i = 0; i < tx_stamps[link].size(); i++)
          if (tx_stamps[link][i] >= first && tx_stamps[link][i] <= last)
            count++;
      end else begin
        for (int i = 0; i < rx_stamps[link].size(); i++)
          if (rx_stamps[link][i] >= first && rx_stamps[link][i] <= last)
            count++;
      end
      return count;
    endfunction

  endclass

endpackage
