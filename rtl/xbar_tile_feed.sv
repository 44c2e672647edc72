// Reset and configuration retiming beside one tile. The register file sits at
// the west end, up to 700 um from the far tile, so each tile gets its first
// reset stage and a copy of its configuration from registers placed next to it.
module xbar_tile_feed
  import xbar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [2*ROW_LIMIT_W-1:0]      row_limit,
  input  logic [2*COL_LIMIT_W-1:0]      col_limit,
  input  logic [TILES*WEIGHT_W-1:0]     sub_weight,
  input  logic [OFFSETS*WEIGHT_W-1:0]   out_weight,
  output logic                          tile_rst_n,
  output logic [2*ROW_LIMIT_W-1:0]      tile_row_limit,
  output logic [2*COL_LIMIT_W-1:0]      tile_col_limit,
  output logic [TILES*WEIGHT_W-1:0]     tile_sub_weight,
  output logic [OFFSETS*WEIGHT_W-1:0]   tile_out_weight
);

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    tile_row_limit <= row_limit;
    tile_col_limit <= col_limit;
    tile_sub_weight <= sub_weight;
    tile_out_weight <= out_weight;
  end

endmodule
