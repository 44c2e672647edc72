// Flit buffer of DEPTH slots shared by both VCs, in FIFO order per VC.
// A flit goes to the lowest free slot, and an age bit for each pair of slots
// records which was written first. The oldest flit of each VC is kept in
// registers as its slot and a tag that the parent derives from the word, and
// the buffer offers one of the two a cycle. After a grant it prefers the VC
// other than the one that went, and after an offer that lost it keeps its choice.
module xbar_shared_buffer
  import xbar_pkg::*;
#(
  parameter int DEPTH = ROW_DEPTH,
  parameter int WIDTH = 2 + DATA_W,
  parameter int TAG_W = 1
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  // write, with the tag of the written word
  input  logic                  write_valid,
  input  logic                  write_vc,
  input  logic [WIDTH-1:0]      write_word,
  input  logic [TAG_W-1:0]      write_tag,

  // oldest flit of each VC, tag zero when none
  output logic [1:0]            head_valid,
  output logic [1:0][TAG_W-1:0] head_tag,

  // flit behind the oldest of each VC, and its tag
  output logic [1:0]            next_valid,
  output logic [1:0][WIDTH-1:0] next_word,
  input  logic [1:0][TAG_W-1:0] next_tag,

  // offer
  input  logic [1:0]            allowed,
  output logic                  offer_valid,
  output logic                  offer_vc,
  output logic [WIDTH-1:0]      offer_word,
  input  logic                  grant,
  output logic [1:0]            credit
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // bit of the age vector for slots first < second
  function automatic int pair_index(int first, int second);
    return first * DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [DEPTH-1:0]             slot_valid;
  logic [DEPTH-1:0]             slot_vc;
  logic [DEPTH-1:0][WIDTH-1:0]  slot_word;
  logic [PAIRS-1:0]             written_before;
  logic [DEPTH-1:0]             free_slot;
  logic [DEPTH-1:0]             slot_write;
  logic [1:0][DEPTH-1:0]        head_slot;
  logic [1:0][WIDTH-1:0]        head_word;
  logic [1:0][DEPTH-1:0]        candidate;
  logic [1:0][DEPTH-1:0]        next_slot;
  logic [1:0]                   dequeue;
  logic [1:0]                   write_to;
  logic [DEPTH-1:0]             released;
  logic                         prefer;
  logic [1:0]                   take_next;
  logic [1:0]                   take_write;
  logic [1:0]                   kept_valid;
  logic [1:0][DEPTH-1:0]        kept_slot;
  logic [1:0][TAG_W-1:0]        kept_tag;
  logic [1:0][DEPTH-1:0]        written_slot;
  logic [1:0][TAG_W-1:0]        written_tag;

  // slot allocation
  assign free_slot = ~slot_valid & (slot_valid + 1'b1);
  assign slot_write = write_valid ? free_slot : '0;

  // storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clk;
    logic             vc_q;
    logic [WIDTH-1:0] word_q;

    xbar_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      vc_q <= write_vc;
      word_q <= write_word;
    end

    assign slot_vc[slot] = vc_q;
    assign slot_word[slot] = word_q;
  end

  // next oldest flit of each VC
  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        candidate[vc][slot] = slot_valid[slot] & (slot_vc[slot] == vc[0]) & ~head_slot[vc][slot];
      end
      for (int slot = 0; slot < DEPTH; slot++) begin
        next_slot[vc][slot] = candidate[vc][slot];
        for (int other = 0; other < DEPTH; other++) begin
          if (other < slot) begin
            next_slot[vc][slot] = next_slot[vc][slot] & ~(candidate[vc][other] & written_before[pair_index(other, slot)]);
          end
          if (other > slot) begin
            next_slot[vc][slot] = next_slot[vc][slot] & ~(candidate[vc][other] & ~written_before[pair_index(slot, other)]);
          end
        end
      end
      next_valid[vc] = |candidate[vc];
    end
  end

  // reads
  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      head_word[vc] = '0;
      next_word[vc] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        head_word[vc] = head_word[vc] | (head_slot[vc][slot] ? slot_word[slot] : '0);
        next_word[vc] = next_word[vc] | (next_slot[vc][slot] ? slot_word[slot] : '0);
      end
    end
  end

  // offer
  assign offer_valid = |allowed;
  assign offer_vc = allowed[1] & (prefer | ~allowed[0]);
  assign offer_word = offer_vc ? head_word[1] : head_word[0];

  assign dequeue[0] = grant & ~offer_vc;
  assign dequeue[1] = grant & offer_vc;
  assign write_to[0] = write_valid & ~write_vc;
  assign write_to[1] = write_valid & write_vc;
  assign released = (dequeue[0] ? head_slot[0] : '0) | (dequeue[1] ? head_slot[1] : '0);

  // slot state and age
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      written_before <= '0;
    end else begin
      slot_valid <= (slot_valid & ~released) | slot_write;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (slot_write[slot]) begin
          for (int other = 0; other < slot; other++) begin
            written_before[pair_index(other, slot)] <= 1'b1;
          end
          for (int other = slot + 1; other < DEPTH; other++) begin
            written_before[pair_index(slot, other)] <= 1'b0;
          end
        end
      end
    end
  end

  // Oldest flit of each VC. Its next state is worked out for either case of
  // a write to the VC, and the arriving valid and VC bits select last, so that
  // the write port stays a few gates from the pins.
  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      take_next[vc] = dequeue[vc] & next_valid[vc];
      take_write[vc] = ~take_next[vc] & (dequeue[vc] | ~head_valid[vc]);

      kept_valid[vc] = head_valid[vc] & (next_valid[vc] | ~dequeue[vc]);
      kept_slot[vc] = take_next[vc] ? next_slot[vc] : (dequeue[vc] ? '0 : head_slot[vc]);
      kept_tag[vc] = take_next[vc] ? next_tag[vc] : (dequeue[vc] ? '0 : head_tag[vc]);

      written_slot[vc] = take_write[vc] ? free_slot : kept_slot[vc];
      written_tag[vc] = take_write[vc] ? write_tag : kept_tag[vc];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= '0;
      head_slot <= '0;
      head_tag <= '0;
    end else begin
      for (int vc = 0; vc < 2; vc++) begin
        head_valid[vc] <= write_to[vc] | kept_valid[vc];
        head_slot[vc] <= write_to[vc] ? written_slot[vc] : kept_slot[vc];
        head_tag[vc] <= write_to[vc] ? written_tag[vc] : kept_tag[vc];
      end
    end
  end

  // VC pointer (moved by a grant only) and credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefer <= 1'b0;
      credit <= '0;
    end else begin
      if (grant) begin
        prefer <= ~offer_vc;
      end
      credit <= dequeue;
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
  no_overflow: assert property (@(posedge clk) disable iff (checks_off) !(write_valid && (&slot_valid)));
  offer_from_head: assert property (@(posedge clk) disable iff (checks_off) (allowed & ~head_valid) == 2'b00);
  head_in_slot: assert property (@(posedge clk) disable iff (checks_off) ((head_slot[0] | head_slot[1]) & ~slot_valid) == '0);
`endif

endmodule
