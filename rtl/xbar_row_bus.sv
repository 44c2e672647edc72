// Row-bus stage with one register per bus, fanned out to every tile with its own valid bit
module xbar_row_bus
  import xbar_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [TILES-1:0][BUS_W-1:0]           bus_in,
  output logic [TILES-1:0][TILES*BUS_RX_W-1:0]  bus_out
);

  localparam int FIELDS_W = BUS_RX_W - 1;

  logic [TILES-1:0][TILES-1:0]    valid_q;
  logic [TILES-1:0][FIELDS_W-1:0] fields_q;

  // valid per target tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < TILES; i++) begin
        valid_q[i] <= bus_in[i][BUS_W-1:FIELDS_W];
      end
    end
  end

  // head, tail, vc, offset and data
  always_ff @(posedge clk) begin
    for (int i = 0; i < TILES; i++) begin
      fields_q[i] <= bus_in[i][FIELDS_W-1:0];
    end
  end

  // bus i as tile c sees it
  for (genvar c = 0; c < TILES; c++) begin : g_target
    for (genvar i = 0; i < TILES; i++) begin : g_bus
      assign bus_out[c][BUS_RX_W*i +: BUS_RX_W] = {valid_q[i][c], fields_q[i]};
    end
  end

endmodule
