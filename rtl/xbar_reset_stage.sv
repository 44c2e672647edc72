// Core reset pipeline of the row top's own logic
module xbar_reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign core_rst_n = stage2;

endmodule
