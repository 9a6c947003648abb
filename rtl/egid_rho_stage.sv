// Rho registers beside one tile: its tower sum, a link of the row's reduction
// chain and a repeater of the published rho. The tower sum adds the tile's four
// towers of a crossing and holds them until the next crossing's first tower.
// The link adds it to the half-row sum from the outer neighbor and is a register
// except at the outer tiles, which have no such neighbor. The repeater passes
// rho from the middle neighbor on to this tile's pin.
module egid_rho_stage import egid_pkg::*, egid_top_pkg::*; #(
  parameter bit OUTER = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [SUM_BITS-1:0]      tower_data,
  input  logic                     tower_valid,
  input  logic [RHO_HALF_BITS-1:0] chain_in,
  output logic [RHO_HALF_BITS-1:0] chain_out,
  input  logic [SUM_BITS-1:0]      rho_in,
  output logic [SUM_BITS-1:0]      rho_out
);

  logic [1:0]               towers_seen;
  logic [RHO_TILE_BITS-1:0] tile_sum;
  logic [RHO_HALF_BITS-1:0] link;

  // four towers of the crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      towers_seen <= '0;
    end else if (tower_valid) begin
      towers_seen <= towers_seen + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tower_valid) begin
      tile_sum <= ((towers_seen == '0) ? '0 : tile_sum) + RHO_TILE_BITS'(tower_data);
    end
  end

  // reduction chain
  assign link = chain_in + RHO_HALF_BITS'(tile_sum);

  if (OUTER) begin : gen_outer
    assign chain_out = link;
  end else begin : gen_link
    always_ff @(posedge clk) begin
      chain_out <= link;
    end
  end

  // repeater
  always_ff @(posedge clk) begin
    rho_out <= rho_in;
  end

endmodule
