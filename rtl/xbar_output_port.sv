// Output port of a tile. Each row offset has a column buffer shared by both
// VCs. A column buffer's oldest flit of a VC may go while the output link
// holds a credit for that VC and the VC is free or owned by that buffer, and
// one offer a cycle is picked by weighted round robin into the link register.
module xbar_output_port
  import xbar_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,
  input  logic [OFFSETS*WEIGHT_W-1:0]     out_weight,

  // column channels by row offset, offset 0 from the own subswitch
  input  logic [OFFSETS-1:0][FLIT_W-1:0]  column_flit,
  output logic [OFFSETS-1:0][1:0]         column_credit,

  // output link
  output logic [FLIT_W-1:0]               link_flit,
  input  logic [1:0]                      link_credit
);

  // bits that hold the values 0 to n
  function automatic int width_for(int n);
    int width;
    width = 1;
    while ((1 << width) <= n) begin
      width++;
    end
    return width;
  endfunction

  localparam int WIDTH = 2 + DATA_W;
  localparam int CREDIT_W = width_for(LINK_CREDITS);

  logic [OFFSETS-1:0][1:0]              head_valid;
  logic [OFFSETS-1:0][1:0]              head_first;
  logic [OFFSETS-1:0][1:0]              allowed;
  logic [OFFSETS-1:0]                   offer_valid;
  logic [OFFSETS-1:0]                   offer_vc;
  logic [OFFSETS-1:0][WIDTH-1:0]        offer_word;
  logic [OFFSETS-1:0]                   grant;
  logic [1:0]                           link_credit_q;
  logic [1:0][CREDIT_W-1:0]             link_credits;
  logic [1:0][CREDIT_W-1:0]             link_credits_kept;
  logic [1:0][CREDIT_W-1:0]             link_credits_next;
  logic [1:0]                           link_ready;
  logic [1:0]                           link_ready_next;
  logic [1:0]                           link_busy;
  logic [1:0][OFFSETS-1:0]              link_owner;
  logic [FLIT_W-1:0]                    next_flit;
  logic [1:0]                           sent;

  // column buffers, stored word {head, tail, data} and tag {head}
  for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_column
    logic [1:0]            unused_next_valid;
    logic [1:0][WIDTH-1:0] next_word;

    xbar_shared_buffer #(
      .DEPTH (COL_DEPTH),
      .WIDTH (WIDTH),
      .TAG_W (1)
    ) u_buffer (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (scan_en),
      .write_valid (column_flit[offset][BIT_VALID]),
      .write_vc    (column_flit[offset][BIT_VC]),
      .write_word  ({column_flit[offset][BIT_HEAD], column_flit[offset][BIT_TAIL], column_flit[offset][DATA_W-1:0]}),
      .write_tag   (column_flit[offset][BIT_HEAD]),
      .head_valid  (head_valid[offset]),
      .head_tag    (head_first[offset]),
      .next_valid  (unused_next_valid),
      .next_word   (next_word),
      .next_tag    ({next_word[1][WIDTH-1], next_word[0][WIDTH-1]}),
      .allowed     (allowed[offset]),
      .offer_valid (offer_valid[offset]),
      .offer_vc    (offer_vc[offset]),
      .offer_word  (offer_word[offset]),
      .grant       (grant[offset]),
      .credit      (column_credit[offset])
    );
  end

  // flits allowed onto the link
  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int vc = 0; vc < 2; vc++) begin
        allowed[offset][vc] = head_valid[offset][vc]
                            & link_ready[vc]
                            & (head_first[offset][vc] ? ~link_busy[vc] : link_owner[vc][offset]);
      end
    end
  end

  xbar_wrr_arbiter #(
    .REQUESTERS (OFFSETS)
  ) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .weight  (out_weight),
    .request (offer_valid),
    .grant   (grant)
  );

  // link multiplexer
  always_comb begin
    next_flit = '0;
    next_flit[BIT_VALID] = |grant;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      if (grant[offset]) begin
        next_flit[BIT_HEAD] = next_flit[BIT_HEAD] | offer_word[offset][WIDTH-1];
        next_flit[BIT_TAIL] = next_flit[BIT_TAIL] | offer_word[offset][WIDTH-2];
        next_flit[BIT_VC] = next_flit[BIT_VC] | offer_vc[offset];
        next_flit[DATA_W-1:0] = next_flit[DATA_W-1:0] | offer_word[offset][DATA_W-1:0];
      end
    end
    sent[0] = next_flit[BIT_VALID] & ~next_flit[BIT_VC];
    sent[1] = next_flit[BIT_VALID] & next_flit[BIT_VC];
  end

  // link register
  always_ff @(posedge clk) begin
    link_flit <= next_flit;
    if (!reset_n) begin
      link_flit[BIT_VALID] <= 1'b0;
    end
  end

  // The returning link credits are registered at the pin and counted a cycle
  // later, which the partner's 16 slots a VC cover.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_credit_q <= '0;
    end else begin
      link_credit_q <= link_credit;
    end
  end

  // link credits and ownership
  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      link_credits_kept[vc] = link_credits[vc] + CREDIT_W'(link_credit_q[vc]);
      link_credits_next[vc] = sent[vc] ? link_credits_kept[vc] - 1'b1 : link_credits_kept[vc];
      link_ready_next[vc] = sent[vc] ? link_credits_kept[vc] != CREDIT_W'(1) : link_credits_kept[vc] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_credits <= {2{CREDIT_W'(LINK_CREDITS)}};
      link_ready <= '1;
      link_busy <= '0;
      link_owner <= '0;
    end else begin
      link_credits <= link_credits_next;
      for (int vc = 0; vc < 2; vc++) begin
        link_ready[vc] <= link_ready_next[vc];
        if (sent[vc] && next_flit[BIT_TAIL]) begin
          link_busy[vc] <= 1'b0;
          link_owner[vc] <= '0;
        end else if (sent[vc] && next_flit[BIT_HEAD]) begin
          link_busy[vc] <= 1'b1;
          link_owner[vc] <= grant;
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
  for (genvar vc = 0; vc < 2; vc++) begin : g_check
    credits_in_range: assert property (@(posedge clk) disable iff (checks_off) link_credits[vc] <= CREDIT_W'(LINK_CREDITS));
    one_owner: assert property (@(posedge clk) disable iff (checks_off) ((link_owner[vc] & (link_owner[vc] - 1'b1)) == '0) && (link_busy[vc] == |link_owner[vc]));
  end
`endif

endmodule
