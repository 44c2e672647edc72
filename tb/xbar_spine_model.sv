// Partners of the row: link partners and the other seven rows at the spine
package xbar_spine_pkg;

  import xbar_pkg::*;
  import xbar_ref_pkg::*;

  // xorshift generator, so that a seed gives the same traffic in every simulator
  class xbar_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return int'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

  endclass

  // Sends packets under credit flow control. A link gives 16 credits per
  // VC, a column channel COL_DEPTH slots shared under the reservation rule.
  // A channel sender launches on a returned credit four cycles after the pin
  // shows it, as a row's column output does (credit in stage, credit
  // register, column output register, out stage).
  class xbar_sender;

    xbar_random random;
    int         source;
    bit         shared;
    int         depth;
    int         limit [2];
    int         credit_delay;
    int         credit_cap;
    int         held [2];
    int         outstanding [2];
    longint     credit_ready [2][$];
    flit_t      waiting [2][$];
    bit         in_packet [2];
    int         last_vc;

    // traffic
    bit         enabled;
    real        rate;
    real        tokens;
    int         min_length;
    int         max_length;
    int         vc_choice;
    int         destinations [$];
    int         backlog_limit;

    // exact credit return, in edges after the edge that sampled the flit
    int         credit_latency;
    longint     credit_due [2][$];

    // VC of each credit pulse, in order
    int         credit_vcs [$];

    function new(xbar_random generator, int index, bit shared_buffer);
      random = generator;
      source = index;
      shared = shared_buffer;
      depth = shared_buffer ? COL_DEPTH : LINK_CREDITS;
      limit = '{depth - 1, depth - 1};
      credit_delay = shared_buffer ? 4 : 0;
      credit_cap = depth;
      enabled = 0;
      rate = 0.0;
      min_length = 1;
      max_length = 4;
      vc_choice = 2;
      backlog_limit = 48;
      credit_latency = 0;
      reset();
    endfunction

    function void reset();
      held = '{0, 0};
      outstanding = '{0, 0};
      in_packet = '{0, 0};
      last_vc = 1;
      tokens = -random.uniform() * 3.0;
      foreach (credit_ready[v]) credit_ready[v].delete();
      foreach (waiting[v]) waiting[v].delete();
      foreach (credit_due[v]) credit_due[v].delete();
      credit_vcs.delete();
    endfunction

    function void stop();
      enabled = 0;
    endfunction

    function int backlog();
      return waiting[0].size() + waiting[1].size();
    endfunction

    function bit drained();
      return held[0] == 0 && held[1] == 0 && outstanding[0] == 0 && outstanding[1] == 0 && backlog() == 0;
    endfunction

    function flit_t make_flit(bit head, bit tail, int vc, logic [23:0] data);
      return {1'b1, head, tail, vc[0], data};
    endfunction

    function void add_packet(int destination, int vc, int length);
      for (int i = 0; i < length; i++) begin
        logic [23:0] data = 24'(random.next());

        if (i == 0)
          data = {6'(source), data[11:0], 6'(destination)};
        waiting[vc].push_back(make_flit(i == 0, i == length - 1, vc, data));
      end
    endfunction

    function void generate_packet();
      int destination = destinations[random.range(0, destinations.size() - 1)];
      int length = random.range(min_length, max_length);
      int vc = vc_choice < 2 ? vc_choice : random.range(0, 1);

      add_packet(destination, vc, length);
      tokens -= length;
    endfunction

    function bit needs_packet();
      if (vc_choice < 2)
        return waiting[vc_choice].size() == 0;
      return waiting[0].size() == 0 || waiting[1].size() == 0;
    endfunction

    // Full load keeps both VCs supplied; a lower rate draws tokens
    function void fill();
      if (!enabled || destinations.size() == 0)
        return;
      if (rate >= 1.0) begin
        while (backlog() < backlog_limit && needs_packet())
          generate_packet();
      end else begin
        tokens += rate;
        if (tokens > 1.0)
          tokens = 1.0;
        if (tokens >= 0.0 && backlog() < backlog_limit)
          generate_packet();
      end
    endfunction

    function bit active(int vc);
      return (in_packet[vc] || waiting[vc].size() > 0) && held[vc] < limit[vc];
    endfunction

    function bit allowed(int vc);
      int free;
      int other = 1 - vc;

      if (waiting[vc].size() == 0)
        return 0;
      if (!shared)
        return held[vc] < credit_cap;
      free = depth - held[0] - held[1];
      if (free <= 0 || held[vc] >= limit[vc])
        return 0;
      return !(free == 1 && held[other] == 0 && active(other));
    endfunction

    // Credit pulse seen at the pin after edge seen
    function string credit(int vc, longint seen);
      credit_vcs.push_back(vc);
      outstanding[vc]--;
      if (outstanding[vc] < 0) begin
        outstanding[vc] = 0;
        return $sformatf("source %0d VC %0d: credit without a flit (more credits than the receiver has slots)", source, vc);
      end
      credit_ready[vc].push_back(seen + credit_delay);
      if (credit_latency > 0) begin
        if (credit_due[vc].size() == 0)
          return $sformatf("source %0d VC %0d: unexpected credit after edge %0d", source, vc, seen);
        if (credit_due[vc][0] != seen) begin
          string problem = $sformatf("source %0d VC %0d: credit after edge %0d, expected after edge %0d",
                                     source, vc, seen, credit_due[vc][0]);
          void'(credit_due[vc].pop_front());
          return problem;
        end
        void'(credit_due[vc].pop_front());
      end
      return "";
    endfunction

    function string missing_credit(longint now);
      foreach (credit_due[v])
        if (credit_due[v].size() > 0 && credit_due[v][0] < now) begin
          string problem = $sformatf("source %0d VC %0d: no credit after edge %0d", source, v, credit_due[v][0]);
          void'(credit_due[v].pop_front());
          return problem;
        end
      return "";
    endfunction

    // A flit the bench places itself, sampled at edge sampled
    function void account(flit_t flit, longint sampled);
      int vc = flit_vc(flit);

      held[vc]++;
      outstanding[vc]++;
      if (credit_latency > 0)
        credit_due[vc].push_back(sampled + credit_latency);
    endfunction

    // Chooses the flit that edge now + 1 samples; valid low when none
    function flit_t step(longint now);
      bit can [2];
      int vc;
      flit_t flit;

      foreach (credit_ready[v])
        while (credit_ready[v].size() > 0 && credit_ready[v][0] <= now) begin
          void'(credit_ready[v].pop_front());
          held[v]--;
        end

      fill();
      can[0] = allowed(0);
      can[1] = allowed(1);
      if (!can[0] && !can[1])
        return '0;

      vc = (can[0] && can[1]) ? 1 - last_vc : (can[0] ? 0 : 1);
      flit = waiting[vc].pop_front();
      last_vc = vc;
      in_packet[vc] = !flit_tail(flit);
      account(flit, now + 1);
      return flit;
    endfunction

  endclass

  // Receives flits, checks the sender's flow control from the receiving
  // side and returns a credit for each flit after a delay. A far row that
  // sends a flit straight on returns its credit four cycles after the flit
  // shows at this row's pin (in stage, column buffer, link register with the
  // credit register, credit out stage).
  class xbar_receiver;

    xbar_random random;
    int         destination;
    bit         shared;
    int         depth;
    int         limit [2];
    int         held [2];
    bit         in_packet [2];
    longint     release_at [2][$];
    int         delay_min;
    int         delay_max;
    bit         withhold;
    bit         hold_credits;
    int         pass_credits [2];
    int         credit_gap;
    longint     next_pulse;

    function new(xbar_random generator, int index, bit shared_buffer);
      random = generator;
      destination = index;
      shared = shared_buffer;
      depth = shared_buffer ? COL_DEPTH : LINK_CREDITS;
      limit = '{depth - 1, depth - 1};
      delay_min = shared_buffer ? 4 : 1;
      delay_max = delay_min;
      withhold = 0;
      hold_credits = 0;
      pass_credits = '{0, 0};
      credit_gap = 0;
      reset();
    endfunction

    function void reset();
      held = '{0, 0};
      in_packet = '{0, 0};
      next_pulse = 0;
      foreach (release_at[v]) release_at[v].delete();
    endfunction

    function bit drained();
      return held[0] == 0 && held[1] == 0;
    endfunction

    // Flit at the pin after edge seen
    function string receive(flit_t flit, longint seen);
      int vc = flit_vc(flit);
      int other = 1 - vc;
      int free = depth - held[0] - held[1];
      string problem = "";

      if (!shared) begin
        if (held[vc] >= depth)
          problem = $sformatf("output %0d VC %0d: flit sent without a credit", destination, vc);
      end else if (free <= 0) begin
        problem = $sformatf("channel %0d VC %0d: flit sent with no free slot (VC 0 holds %0d, VC 1 holds %0d)",
                            destination, vc, held[0], held[1]);
      end else if (held[vc] >= limit[vc]) begin
        problem = $sformatf("channel %0d VC %0d: flit sent while the VC holds %0d slots, limit %0d",
                            destination, vc, held[vc], limit[vc]);
      end else if (free == 1 && held[other] == 0 && in_packet[other]) begin
        problem = $sformatf("channel %0d VC %0d: last slot taken from VC %0d, whose packet is in progress",
                            destination, vc, other);
      end

      held[vc]++;
      if (flit_head(flit))
        in_packet[vc] = 1;
      if (flit_tail(flit))
        in_packet[vc] = 0;
      if (withhold && vc == 1 && flit_tail(flit))
        withhold = 0;
      release_at[vc].push_back(seen + random.range(delay_min, delay_max));
      return problem;
    endfunction

    // Credit pulses that edge now + 1 samples. With hold_credits set none
    // is returned but those that pass_credits still lets through, each VC
    // in the first cycle in which it has one due; with a credit_gap, one
    // credit at a time, the earliest due.
    function logic [1:0] credits(longint now);
      logic [1:0] pulse = 2'b00;
      int         vc;

      if (hold_credits) begin
        foreach (release_at[v])
          if (pass_credits[v] > 0 && release_at[v].size() > 0 && release_at[v][0] <= now) begin
            void'(release_at[v].pop_front());
            held[v]--;
            pass_credits[v]--;
            pulse[v] = 1'b1;
          end
        return pulse;
      end
      if (credit_gap > 0) begin
        if (now < next_pulse)
          return pulse;
        vc = -1;
        foreach (release_at[v])
          if (release_at[v].size() > 0 && release_at[v][0] <= now && !(withhold && v == 0) &&
              (vc < 0 || release_at[v][0] < release_at[vc][0]))
            vc = v;
        if (vc >= 0) begin
          void'(release_at[vc].pop_front());
          held[vc]--;
          pulse[vc] = 1'b1;
          next_pulse = now + credit_gap;
        end
        return pulse;
      end
      foreach (release_at[v]) begin
        if (withhold && v == 0)
          continue;
        if (release_at[v].size() > 0 && release_at[v][0] <= now) begin
          void'(release_at[v].pop_front());
          held[v]--;
          pulse[v] = 1'b1;
        end
      end
      return pulse;
    endfunction

  endclass

  // The row's surroundings: sources and outputs indexed as in xbar_row_model
  class xbar_spine_model;

    xbar_random   random;
    int           row_id;
    xbar_sender   link_sender [8];
    xbar_receiver link_receiver [8];
    xbar_sender   far_sender [8][1:7];
    xbar_receiver far_receiver [8][1:7];

    function new(xbar_random generator, int row);
      random = generator;
      row_id = row;
      for (int c = 0; c < 8; c++) begin
        link_sender[c] = new(random, c, 0);
        link_receiver[c] = new(random, c, 0);
        for (int d = 1; d < 8; d++) begin
          far_sender[c][d] = new(random, xbar_row_model::channel_port(c, d), 1);
          far_receiver[c][d] = new(random, xbar_row_model::channel_port(c, d), 1);
        end
      end
    endfunction

    function void reset();
      for (int c = 0; c < 8; c++) begin
        link_sender[c].reset();
        link_receiver[c].reset();
        for (int d = 1; d < 8; d++) begin
          far_sender[c][d].reset();
          far_receiver[c][d].reset();
        end
      end
    endfunction

    function void stop();
      for (int c = 0; c < 8; c++) begin
        link_sender[c].stop();
        for (int d = 1; d < 8; d++)
          far_sender[c][d].stop();
      end
    endfunction

    function bit drained();
      for (int c = 0; c < 8; c++) begin
        if (!link_sender[c].drained() || !link_receiver[c].drained())
          return 0;
        for (int d = 1; d < 8; d++)
          if (!far_sender[c][d].drained() || !far_receiver[c][d].drained())
            return 0;
      end
      return 1;
    endfunction

    function void link_traffic(int c, real rate, int min_length, int max_length, int vc_choice);
      link_sender[c].enabled = 1;
      link_sender[c].rate = rate;
      link_sender[c].min_length = min_length;
      link_sender[c].max_length = max_length;
      link_sender[c].vc_choice = vc_choice;
    endfunction

    function void far_traffic(int c, int d, real rate, int min_length, int max_length, int vc_choice);
      far_sender[c][d].enabled = 1;
      far_sender[c][d].rate = rate;
      far_sender[c][d].min_length = min_length;
      far_sender[c][d].max_length = max_length;
      far_sender[c][d].vc_choice = vc_choice;
      far_sender[c][d].destinations = '{row_id * 8 + c};
    endfunction

    // Every input link at full load to all 64 ports, every far row at 1/8
    function void uniform_load(int min_length, int max_length);
      for (int c = 0; c < 8; c++) begin
        link_traffic(c, 1.0, min_length, max_length, 2);
        link_sender[c].destinations.delete();
        for (int p = 0; p < 64; p++)
          link_sender[c].destinations.push_back(p);
        for (int d = 1; d < 8; d++)
          far_traffic(c, d, 0.125, min_length, max_length, 2);
      end
    endfunction

  endclass

endpackage
