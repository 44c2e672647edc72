// Scan enable register on the last stagger group's clock
module xbar_scan_enable (
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic scan_enable
);

  logic scan_en_q;

  always_ff @(posedge scan_clk) begin
    scan_en_q <= scan_en;
  end

  assign scan_enable = scan_en_q & test_mode;

endmodule
