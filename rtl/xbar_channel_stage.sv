// Retiming of one column channel at the spine, its flit one way and its credits the other
module xbar_channel_stage
  import xbar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [FLIT_W-1:0] flit_in,
  output logic [FLIT_W-1:0] flit_out,
  input  logic [1:0]        credit_in,
  output logic [1:0]        credit_out
);

  logic              valid_q;
  logic [FLIT_W-2:0] fields_q;
  logic [1:0]        credit_q;

  // valid and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      credit_q <= 2'b00;
    end else begin
      valid_q <= flit_in[BIT_VALID];
      credit_q <= credit_in;
    end
  end

  // head, tail, vc and data
  always_ff @(posedge clk) begin
    fields_q <= flit_in[FLIT_W-2:0];
  end

  assign flit_out = {valid_q, fields_q};
  assign credit_out = credit_q;

endmodule
