// Clocks of the row bench, for the classes that wait on them, the test pins
// that a test drives and its requests for scan cycles
interface xbar_bench_if (
  input logic clk,
  input logic pclk
);

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int   scan_cycles = 0;

endinterface
