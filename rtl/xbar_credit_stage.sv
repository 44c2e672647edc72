// Row-buffer credit stage, taking tile c's credits for input i to tile i as the credits of column c
module xbar_credit_stage
  import xbar_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [TILES-1:0][2*TILES-1:0]    credit_in,
  output logic [TILES-1:0][2*TILES-1:0]    credit_out
);

  logic [TILES-1:0][2*TILES-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_in;
    end
  end

  for (genvar c = 0; c < TILES; c++) begin : g_source
    for (genvar i = 0; i < TILES; i++) begin : g_input
      assign credit_out[i][2*c +: 2] = credit_q[c][2*i +: 2];
    end
  end

endmodule
