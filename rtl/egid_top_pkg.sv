// Constants of the copy's own logic
// They stay out of egid_pkg, which the frozen tile also reads.
package egid_top_pkg;

  import egid_pkg::TILES;
  import egid_pkg::SUM_BITS;

  localparam int TILE_PAIRS = TILES / 2;

  // The row's tower total holds a crossing's sum in cycles 36 to 42, and the
  // new rho must not reach a tile pin before that crossing's ISO latch.
  localparam int RHO_CAPTURE_CYCLE = 37;
  localparam int RHO_DIVIDE_CYCLE = RHO_CAPTURE_CYCLE + 1;
  localparam int RHO_PUBLISH_CYCLE = RHO_DIVIDE_CYCLE + 1;

  // rho sums of a tile, half the row and the whole row
  localparam int RHO_TILE_BITS = SUM_BITS + 2;
  localparam int RHO_HALF_BITS = RHO_TILE_BITS + 3;
  localparam int RHO_TOTAL_BITS = RHO_HALF_BITS + 1;

  // settings on the cfg bus: seed threshold, shape k, five 4-bit windows and
  // the two isolation limits
  localparam int SETTINGS_BITS = 10 + 8 + 5 * 4 + 2 * SUM_BITS;

endpackage
