// Clocks of the row bench, for the classes that wait on them
interface xbar_bench_if (
  input logic clk,
  input logic pclk
);
endinterface
