// Row buffer of one row input, six slots shared by both VCs and read by the subswitch
module xbar_row_buffer
  import xbar_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // row bus slice {valid, head, tail, vc, offset, data}
  input  logic [BUS_RX_W-1:0]        bus,

  // oldest flit of each VC, as column output (zero when none) and head flag
  output logic [1:0][OFFSETS-1:0]    head_route,
  output logic [1:0]                 head_first,

  // column outputs of the oldest, next-oldest and arriving flits of each VC
  output logic [1:0][OFFSETS-1:0]    waiting_route,

  // offer to the subswitch
  input  logic [1:0]                 allowed,
  output logic [OFFSETS-1:0]         offer_route,
  output logic [FLIT_W-2:0]          offer_flit,
  input  logic                       grant,
  output logic [1:0]                 credit
);

  localparam int WIDTH = 5 + DATA_W;
  localparam int TAG_W = 1 + OFFSETS;

  logic [WIDTH-1:0]        write_word;
  logic [TAG_W-1:0]        write_tag;
  logic [1:0]              head_valid;
  logic [1:0][TAG_W-1:0]   head_tag;
  logic [1:0]              next_valid;
  logic [1:0][WIDTH-1:0]   next_word;
  logic [1:0][TAG_W-1:0]   next_tag;
  logic                    offer_valid;
  logic                    offer_vc;
  logic [WIDTH-1:0]        offer_word;

  // stored word {head, offset, tail, data}, tag {head, column output}
  always_comb begin
    write_word = {bus[29], bus[26:24], bus[28], bus[DATA_W-1:0]};
    write_tag[OFFSETS] = bus[29];
    for (int offset = 0; offset < OFFSETS; offset++) begin
      write_tag[offset] = bus[26:24] == offset[2:0];
    end
    for (int vc = 0; vc < 2; vc++) begin
      next_tag[vc][OFFSETS] = next_word[vc][WIDTH-1];
      for (int offset = 0; offset < OFFSETS; offset++) begin
        next_tag[vc][offset] = next_word[vc][WIDTH-2:WIDTH-4] == offset[2:0];
      end
    end
  end

  xbar_shared_buffer #(
    .DEPTH (ROW_DEPTH),
    .WIDTH (WIDTH),
    .TAG_W (TAG_W)
  ) u_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .write_valid (bus[30]),
    .write_vc    (bus[27]),
    .write_word  (write_word),
    .write_tag   (write_tag),
    .head_valid  (head_valid),
    .head_tag    (head_tag),
    .next_valid  (next_valid),
    .next_word   (next_word),
    .next_tag    (next_tag),
    .allowed     (allowed),
    .offer_valid (offer_valid),
    .offer_vc    (offer_vc),
    .offer_word  (offer_word),
    .grant       (grant),
    .credit      (credit)
  );

  // routes
  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      head_first[vc] = head_tag[vc][OFFSETS];
      head_route[vc] = head_tag[vc][OFFSETS-1:0];
      waiting_route[vc] = head_route[vc]
                        | (next_valid[vc] ? next_tag[vc][OFFSETS-1:0] : '0)
                        | ((bus[30] && bus[27] == vc[0]) ? write_tag[OFFSETS-1:0] : '0);
    end
  end

  // offered flit {head, tail, vc, data}
  assign offer_route = offer_valid ? head_route[offer_vc] : '0;
  assign offer_flit = {offer_word[WIDTH-1], offer_word[DATA_W], offer_vc, offer_word[DATA_W-1:0]};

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
  route_when_valid: assert property (@(posedge clk) disable iff (checks_off) (head_route[0] != '0) == head_valid[0] && (head_route[1] != '0) == head_valid[1]);
`endif

endmodule
