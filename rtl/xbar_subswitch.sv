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

  logic [OFFSETS-1:0][1:0][HELD_W-1:0]  held;
  logic [OFFSETS-1:0][HELD_W-1:0]       held_total;
  logic [OFFSETS-1:0][1:0][HELD_W-1:0]  held_next;
  logic [OFFSETS-1:0][HELD_W-1:0]       held_total_next;
  logic [OFFSETS-1:0][1:0][HELD_W-1:0]  held_kept;
  logic [OFFSETS-1:0][HELD_W-1:0]       total_kept;
  logic [COL_LIMIT_W-1:0]               limit;
  logic                                 ok_if_none;
  logic                                 ok_if_this;
  logic                                 ok_if_other;
  logic [OFFSETS-1:0][1:0]              credit_ok;
  logic [OFFSETS-1:0][1:0]              credit_ok_next;
  logic [OFFSETS-1:0][1:0]              active_next;
  logic [OFFSETS-1:0][1:0]              busy;
  logic [OFFSETS-1:0][1:0][TILES-1:0]   owner;
  logic [OFFSETS-1:0][TILES-1:0]        request;
  logic [OFFSETS-1:0][TILES-1:0]        column_grant;
  logic [OFFSETS-1:0][FLIT_W-1:0]       next_flit;
  logic [OFFSETS-1:0][1:0]              sent;

  // A VC is active at a column output with a packet in progress or a flit
  // waiting for it. The flag is taken from the oldest, next-oldest and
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

  // credit counters
  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int vc = 0; vc < 2; vc++) begin
        held_kept[offset][vc] = held[offset][vc] - HELD_W'(column_credit[offset][vc]);
        held_next[offset][vc] = sent[offset][vc] ? held_kept[offset][vc] + 1'b1 : held_kept[offset][vc];
      end
      total_kept[offset] = held_total[offset] - HELD_W'(column_credit[offset][0]) - HELD_W'(column_credit[offset][1]);
      held_total_next[offset] = |sent[offset] ? total_kept[offset] + 1'b1 : total_kept[offset];
    end
  end

  // The credit rule is registered per column output and VC from the next
  // counts, worked out for each outcome of this cycle's grant and then
  // selected, as the grant comes late. The limits are compared as they
  // arrive from the register file, so that a new limit applies as early as
  // through a configuration register.
  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int vc = 0; vc < 2; vc++) begin
        limit = col_limit[vc*COL_LIMIT_W +: COL_LIMIT_W];
        // The other VC's limit check is left out, as it holds no slot here
        // and a limit is at least 1.
        ok_if_none = (total_kept[offset] != HELD_W'(COL_DEPTH))
                   & (held_kept[offset][vc] < limit)
                   & ~((total_kept[offset] == HELD_W'(COL_DEPTH - 1)) & (held_kept[offset][1-vc] == '0) & active_next[offset][1-vc]);
        ok_if_this = (total_kept[offset] != HELD_W'(COL_DEPTH - 1))
                   & (held_kept[offset][vc] + 1'b1 < limit)
                   & ~((total_kept[offset] == HELD_W'(COL_DEPTH - 2)) & (held_kept[offset][1-vc] == '0) & active_next[offset][1-vc]);
        ok_if_other = (total_kept[offset] != HELD_W'(COL_DEPTH - 1))
                    & (held_kept[offset][vc] < limit);
        if (sent[offset][vc]) begin
          credit_ok_next[offset][vc] = ok_if_this;
        end else if (sent[offset][1-vc]) begin
          credit_ok_next[offset][vc] = ok_if_other;
        end else begin
          credit_ok_next[offset][vc] = ok_if_none;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
      held_total <= '0;
      credit_ok <= '1;
    end else begin
      held <= held_next;
      held_total <= held_total_next;
      credit_ok <= credit_ok_next;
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

  // invariants
  for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_check
    for (genvar vc = 0; vc < 2; vc++) begin : g_vc
      held_in_range: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) held[offset][vc] <= HELD_W'(COL_DEPTH));
      credit_for_held: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !column_credit[offset][vc] || (held[offset][vc] != '0));
      one_owner: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ((owner[offset][vc] & (owner[offset][vc] - 1'b1)) == '0) && (busy[offset][vc] == |owner[offset][vc]));
    end
    total_matches: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) held_total[offset] == held[offset][0] + held[offset][1]);
  end

endmodule
