// Subswitch of a tile, with eight column outputs fed by the eight row buffers.
// Each column output keeps per VC its owner and its credit count for the
// column buffer at the far end, and from these tells each row buffer whether
// its oldest flit of a VC may go. In the same cycle every column output picks
// one of the offers by weighted round robin and loads it into its register.
module xbar_subswitch
  import xbar_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic [2*COL_LIMIT_W-1:0]           col_limit,
  input  logic [TILES*WEIGHT_W-1:0]          sub_weight,

  // row buffers
  input  logic [TILES-1:0][1:0][OFFSETS-1:0] head_route,
  input  logic [TILES-1:0][1:0]              head_first,
  input  logic [TILES-1:0][1:0][OFFSETS-1:0] waiting_route,
  output logic [TILES-1:0][1:0]              allowed,
  input  logic [TILES-1:0][OFFSETS-1:0]      offer_route,
  input  logic [TILES-1:0][FLIT_W-2:0]       offer_flit,
  output logic [TILES-1:0]                   grant,

  // column outputs by row offset
  output logic [OFFSETS-1:0][FLIT_W-1:0]     column_flit,
  input  logic [OFFSETS-1:0][1:0]            column_credit
);

  localparam int HELD_W = COL_LIMIT_W;

  logic [OFFSETS-1:0][1:0][HELD_W-1:0]       held;
  logic [OFFSETS-1:0][HELD_W-1:0]            held_total;
  logic [OFFSETS-1:0][1:0][HELD_W-1:0]       held_next;
  logic [OFFSETS-1:0][HELD_W-1:0]            held_total_next;
  logic [OFFSETS-1:0][1:0][3:0][HELD_W-1:0]  held_if_none;
  logic [OFFSETS-1:0][1:0][3:0][HELD_W-1:0]  held_if_sent;
  logic [OFFSETS-1:0][3:0][HELD_W-1:0]       total_if_none;
  logic [OFFSETS-1:0][3:0][HELD_W-1:0]       total_if_sent;
  logic [COL_LIMIT_W-1:0]                    limit;
  logic [HELD_W-1:0]                         kept;
  logic [HELD_W-1:0]                         other_kept;
  logic [HELD_W-1:0]                         total_kept;
  logic [OFFSETS-1:0][1:0][3:0]              none_idle;
  logic [OFFSETS-1:0][1:0][3:0]              none_active;
  logic [OFFSETS-1:0][1:0][3:0]              this_idle;
  logic [OFFSETS-1:0][1:0][3:0]              this_active;
  logic [OFFSETS-1:0][1:0][3:0]              other_sent;
  logic [OFFSETS-1:0][1:0]                   ok_idle;
  logic [OFFSETS-1:0][1:0]                   ok_active;
  logic [OFFSETS-1:0][1:0]                   ok_idle_next;
  logic [OFFSETS-1:0][1:0]                   ok_active_next;
  logic [OFFSETS-1:0][1:0]                   credit_ok;
  logic [OFFSETS-1:0][1:0]                   active;
  logic [OFFSETS-1:0][1:0]                   active_next;
  logic [OFFSETS-1:0][1:0]                   busy;
  logic [OFFSETS-1:0][1:0][TILES-1:0]        owner;
  logic [OFFSETS-1:0][TILES-1:0]             request;
  logic [OFFSETS-1:0][TILES-1:0]             column_grant;
  logic [OFFSETS-1:0][FLIT_W-1:0]            next_flit;
  logic [OFFSETS-1:0][1:0]                   sent;

  // A VC is active at a column output with a packet in progress or a flit
  // waiting for it. The flag is registered from the oldest, next-oldest and
  // arriving flits and the ownership before this cycle's grants, so it may
  // stay set one cycle longer than needed but is never late.
  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int vc = 0; vc < 2; vc++) begin
        active_next[offset][vc] = busy[offset][vc];
        for (int row = 0; row < TILES; row++) begin
          active_next[offset][vc] = active_next[offset][vc] | waiting_route[row][vc][offset];
        end
      end
    end
  end

  // The credit rule is kept in two flags per column output and VC, for the
  // other VC idle and active, and the registered activity picks one.
  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int vc = 0; vc < 2; vc++) begin
        credit_ok[offset][vc] = active[offset][1-vc] ? ok_active[offset][vc] : ok_idle[offset][vc];
      end
    end
  end

  // flits allowed to go, from the ownership of the target column output
  always_comb begin
    for (int row = 0; row < TILES; row++) begin
      for (int vc = 0; vc < 2; vc++) begin
        allowed[row][vc] = 1'b0;
        for (int offset = 0; offset < OFFSETS; offset++) begin
          allowed[row][vc] = allowed[row][vc]
                           | (head_route[row][vc][offset]
                              & credit_ok[offset][vc]
                              & (head_first[row][vc] ? ~busy[offset][vc] : owner[offset][vc][row]));
        end
      end
    end
  end

  // arbitration per column output
  for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_arbiter
    for (genvar row = 0; row < TILES; row++) begin : g_request
      assign request[offset][row] = offer_route[row][offset];
    end

    xbar_wrr_arbiter #(
      .REQUESTERS (TILES)
    ) u_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .weight  (sub_weight),
      .request (request[offset]),
      .grant   (column_grant[offset])
    );
  end

  // crossbar
  always_comb begin
    grant = '0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      next_flit[offset] = '0;
      next_flit[offset][BIT_VALID] = |column_grant[offset];
      for (int row = 0; row < TILES; row++) begin
        next_flit[offset][FLIT_W-2:0] = next_flit[offset][FLIT_W-2:0] | (column_grant[offset][row] ? offer_flit[row] : '0);
        grant[row] = grant[row] | column_grant[offset][row];
      end
      sent[offset][0] = next_flit[offset][BIT_VALID] & ~next_flit[offset][BIT_VC];
      sent[offset][1] = next_flit[offset][BIT_VALID] & next_flit[offset][BIT_VC];
    end
  end

  // column output registers
  always_ff @(posedge clk) begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      column_flit[offset] <= next_flit[offset];
      if (!reset_n) begin
        column_flit[offset][BIT_VALID] <= 1'b0;
      end
    end
  end

  // Next counts and rule flags. Each is worked out from the registered
  // counts for every pattern of returning credits and every outcome of this
  // cycle's grant. The credits select first and the late grant last. The
  // limits are compared as they arrive from the register file, so that a new
  // limit applies as early as through a configuration register.
  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int vc = 0; vc < 2; vc++) begin
        limit = col_limit[vc*COL_LIMIT_W +: COL_LIMIT_W];
        for (int returned = 0; returned < 4; returned++) begin
          kept = held[offset][vc] - HELD_W'(returned[vc]);
          other_kept = held[offset][1-vc] - HELD_W'(returned[1-vc]);
          total_kept = held_total[offset] - HELD_W'(returned[0]) - HELD_W'(returned[1]);
          held_if_none[offset][vc][returned] = kept;
          held_if_sent[offset][vc][returned] = kept + 1'b1;
          total_if_none[offset][returned] = total_kept;
          total_if_sent[offset][returned] = total_kept + 1'b1;
          // The other VC's limit check is left out, as it holds no slot here
          // and a limit is at least 1.
          none_idle[offset][vc][returned] = (total_kept != HELD_W'(COL_DEPTH)) & (kept < limit);
          none_active[offset][vc][returned] = none_idle[offset][vc][returned]
                                            & ~((total_kept == HELD_W'(COL_DEPTH - 1)) & (other_kept == '0));
          this_idle[offset][vc][returned] = (total_kept != HELD_W'(COL_DEPTH - 1)) & (kept + 1'b1 < limit);
          this_active[offset][vc][returned] = this_idle[offset][vc][returned]
                                            & ~((total_kept == HELD_W'(COL_DEPTH - 2)) & (other_kept == '0));
          other_sent[offset][vc][returned] = (total_kept != HELD_W'(COL_DEPTH - 1)) & (kept < limit);
        end
      end
    end
  end

  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      held_total_next[offset] = |sent[offset] ? total_if_sent[offset][column_credit[offset]]
                                              : total_if_none[offset][column_credit[offset]];
      for (int vc = 0; vc < 2; vc++) begin
        held_next[offset][vc] = sent[offset][vc] ? held_if_sent[offset][vc][column_credit[offset]]
                                                 : held_if_none[offset][vc][column_credit[offset]];
        if (sent[offset][vc]) begin
          ok_idle_next[offset][vc] = this_idle[offset][vc][column_credit[offset]];
          ok_active_next[offset][vc] = this_active[offset][vc][column_credit[offset]];
        end else if (sent[offset][1-vc]) begin
          ok_idle_next[offset][vc] = other_sent[offset][vc][column_credit[offset]];
          ok_active_next[offset][vc] = other_sent[offset][vc][column_credit[offset]];
        end else begin
          ok_idle_next[offset][vc] = none_idle[offset][vc][column_credit[offset]];
          ok_active_next[offset][vc] = none_active[offset][vc][column_credit[offset]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
      held_total <= '0;
      ok_idle <= '1;
      ok_active <= '1;
      active <= '0;
    end else begin
      held <= held_next;
      held_total <= held_total_next;
      ok_idle <= ok_idle_next;
      ok_active <= ok_active_next;
      active <= active_next;
    end
  end

  // ownership from head to tail
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      owner <= '0;
    end else begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        for (int vc = 0; vc < 2; vc++) begin
          if (sent[offset][vc] && next_flit[offset][BIT_TAIL]) begin
            busy[offset][vc] <= 1'b0;
            owner[offset][vc] <= '0;
          end else if (sent[offset][vc] && next_flit[offset][BIT_HEAD]) begin
            busy[offset][vc] <= 1'b1;
            owner[offset][vc] <= column_grant[offset];
          end
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Checks start one edge after a reset has acted, as every register is
  // unknown before it. The flags start at 0, so that a simulation that fills
  // registers with random values or ones does not start the checks early.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;
  logic checks_off;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  assign checks_off = (checks_on !== 1'b1) || (reset_n !== 1'b1);

  // invariants
  for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_check
    for (genvar vc = 0; vc < 2; vc++) begin : g_vc
      held_in_range: assert property (@(posedge clk) disable iff (checks_off) held[offset][vc] <= HELD_W'(COL_DEPTH));
      credit_for_held: assert property (@(posedge clk) disable iff (checks_off) !column_credit[offset][vc] || (held[offset][vc] != '0));
      one_owner: assert property (@(posedge clk) disable iff (checks_off) ((owner[offset][vc] & (owner[offset][vc] - 1'b1)) == '0) && (busy[offset][vc] == |owner[offset][vc]));
    end
    total_matches: assert property (@(posedge clk) disable iff (checks_off) held_total[offset] == held[offset][0] + held[offset][1]);
  end
`endif

endmodule
