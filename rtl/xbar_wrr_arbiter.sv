// Weighted round-robin arbiter with a one-hot pointer and a grant count.
// The grant goes to the first requester at or after the pointer. The pointer
// stays on a requester for as many grants as its weight, and a grant that
// passes over the pointer restarts the count at the winner.
module xbar_wrr_arbiter
  import xbar_pkg::*;
#(
  parameter int REQUESTERS = 8
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic [REQUESTERS*WEIGHT_W-1:0] weight,
  input  logic [REQUESTERS-1:0]          request,
  output logic [REQUESTERS-1:0]          grant
);

  logic [REQUESTERS-1:0]                 pointer;
  logic [WEIGHT_W-1:0]                   count;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] ahead;
  logic [REQUESTERS-1:0]                 blocked;
  logic [WEIGHT_W-1:0]                   pointer_weight;
  logic [WEIGHT_W:0]                     count_next;
  logic                                  pointer_done;
  logic [REQUESTERS-1:0]                 moves_on;
  logic [REQUESTERS-1:0][WEIGHT_W-1:0]   winner_count;
  logic [REQUESTERS-1:0]                 granted_pointer;
  logic [WEIGHT_W-1:0]                   granted_count;

  // Requester j is ahead of k when the pointer lies in the cyclic range from
  // k+1 to j. The matrix depends on registers only, which keeps the grant a
  // few gate levels behind the requests.
  always_comb begin
    for (int j = 0; j < REQUESTERS; j++) begin
      for (int k = 0; k < REQUESTERS; k++) begin
        ahead[j][k] = 1'b0;
        for (int step = 1; step < REQUESTERS; step++) begin
          if (step <= (j - k + REQUESTERS) % REQUESTERS) begin
            ahead[j][k] = ahead[j][k] | pointer[(k + step) % REQUESTERS];
          end
        end
      end
    end
  end

  // grant
  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      blocked[k] = 1'b0;
      for (int j = 0; j < REQUESTERS; j++) begin
        if (j != k) begin
          blocked[k] = blocked[k] | (request[j] & ahead[j][k]);
        end
      end
    end
    grant = request & ~blocked;
  end

  // pointer and count for each possible winner
  always_comb begin
    pointer_weight = '0;
    for (int j = 0; j < REQUESTERS; j++) begin
      pointer_weight = pointer_weight | (pointer[j] ? weight[j*WEIGHT_W +: WEIGHT_W] : '0);
    end
    count_next = {1'b0, count} + 1'b1;
    pointer_done = count_next >= {1'b0, pointer_weight};
    for (int j = 0; j < REQUESTERS; j++) begin
      moves_on[j] = pointer[j] ? pointer_done : (weight[j*WEIGHT_W +: WEIGHT_W] <= WEIGHT_W'(1));
      if (moves_on[j]) begin
        winner_count[j] = '0;
      end else if (pointer[j]) begin
        winner_count[j] = count_next[WEIGHT_W-1:0];
      end else begin
        winner_count[j] = WEIGHT_W'(1);
      end
    end
  end

  // state after a grant
  always_comb begin
    granted_count = '0;
    for (int j = 0; j < REQUESTERS; j++) begin
      granted_pointer[j] = (grant[j] & ~moves_on[j]) | (grant[(j + REQUESTERS - 1) % REQUESTERS] & moves_on[(j + REQUESTERS - 1) % REQUESTERS]);
      granted_count = granted_count | (grant[j] ? winner_count[j] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= REQUESTERS'(1);
      count <= '0;
    end else if (|request) begin
      pointer <= granted_pointer;
      count <= granted_count;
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
  pointer_one_hot: assert property (@(posedge clk) disable iff (checks_off) (pointer != '0) && ((pointer & (pointer - 1'b1)) == '0));
  grant_one_hot: assert property (@(posedge clk) disable iff (checks_off) (grant & (grant - 1'b1)) == '0);
  grant_when_requested: assert property (@(posedge clk) disable iff (checks_off) (|request) == (|grant));
`endif

endmodule
