// Rho from the tower sums of the previous crossing
// Each tile's four tower sums are added beside it, and two register chains
// carry half-row sums along the row, from tile 0 to tile 5 and from tile 11 to
// tile 6, one link a tile. The middle adds the halves, captures the total S of
// a crossing, computes floor(S / 48) and publishes it after that crossing's ISO
// latch, and two repeater chains carry rho back out to every tile's pin.
module egid_rho import egid_pkg::*, egid_top_pkg::*; (
  input  logic                      clk,
  input  logic [TILE_PAIRS-1:0]     tile_rst_n,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [TILES*SUM_BITS-1:0] tower_data,
  input  logic [TILES-1:0]          tower_valid,
  input  logic                      capture,
  input  logic                      divide,
  input  logic                      publish,
  output logic [TILES*SUM_BITS-1:0] tile_rho
);

  localparam int MIDDLE = TILES / 2;
  localparam int QUOTIENT_BITS = RHO_TOTAL_BITS - 4;
  localparam int PART_BITS = QUOTIENT_BITS + 4;
  localparam int PRODUCT_BITS = 32;
  localparam int SHIFT = 17;

  logic [RHO_HALF_BITS-1:0]  chain [TILES];
  logic [SUM_BITS-1:0]       repeated [TILES];
  logic [RHO_TOTAL_BITS-1:0] total;
  logic [RHO_TOTAL_BITS-1:0] crossing_sum;
  logic [QUOTIENT_BITS-1:0]  sixteenths;
  logic [PART_BITS-1:0]      times_ten;
  logic [PART_BITS-1:0]      times_eleven;
  logic [PRODUCT_BITS-1:0]   product;
  logic                      quotient_clock;
  logic                      rho_clock;
  logic [SUM_BITS-1:0]       rho_value;

  // registers beside each tile
  for (genvar k = 0; k < TILES; k++) begin : gen_tile
    localparam bit OUTER = (k == 0) || (k == TILES - 1);

    logic [RHO_HALF_BITS-1:0] chain_in;
    logic [SUM_BITS-1:0]      rho_in;

    if (OUTER) begin : gen_end
      assign chain_in = '0;
    end else if (k < MIDDLE) begin : gen_west_link
      assign chain_in = chain[k-1];
    end else begin : gen_east_link
      assign chain_in = chain[k+1];
    end

    if (k == MIDDLE - 1 || k == MIDDLE) begin : gen_middle
      assign rho_in = rho_value;
    end else if (k < MIDDLE) begin : gen_west_repeat
      assign rho_in = repeated[k+1];
    end else begin : gen_east_repeat
      assign rho_in = repeated[k-1];
    end

    egid_rho_stage #(
      .OUTER (OUTER)
    ) u_stage (
      .clk         (clk),
      .rst_n       (tile_rst_n[k/2]),
      .tower_data  (tower_data[k*SUM_BITS +: SUM_BITS]),
      .tower_valid (tower_valid[k]),
      .chain_in    (chain_in),
      .chain_out   (chain[k]),
      .rho_in      (rho_in),
      .rho_out     (repeated[k])
    );

    assign tile_rho[k*SUM_BITS +: SUM_BITS] = repeated[k];
  end

  // crossing sum
  // The halves meet wherever placement puts the back end, up to 200 um from the
  // registers beside tiles 5 and 6 (-52.2 ps into total in run top_route_10), so
  // each half takes one more register on its way there.
  logic [RHO_HALF_BITS-1:0] west_half;
  logic [RHO_HALF_BITS-1:0] east_half;

  always_ff @(posedge clk) begin
    west_half <= chain[MIDDLE-1];
    east_half <= chain[MIDDLE];
    total <= RHO_TOTAL_BITS'(west_half) + RHO_TOTAL_BITS'(east_half);
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      crossing_sum <= total;
    end
  end

  // divide by 48 as floor(floor(S / 16) / 3), with 43691 = 0xAAAB = 10 * 0x1110 + 11
  // and a shift by 17, which is exact below 2^16
  assign sixteenths = crossing_sum[RHO_TOTAL_BITS-1:4];

  egid_clock_gate u_quotient_gate (
    .clk     (clk),
    .enable  (divide),
    .scan_en (scan_en),
    .gclk    (quotient_clock)
  );

  always_ff @(posedge quotient_clock) begin
    times_ten <= (PART_BITS'(sixteenths) << 3) + (PART_BITS'(sixteenths) << 1);
    times_eleven <= (PART_BITS'(sixteenths) << 3) + (PART_BITS'(sixteenths) << 1) + PART_BITS'(sixteenths);
  end

  assign product = (PRODUCT_BITS'(times_ten) << 4)
                 + (PRODUCT_BITS'(times_ten) << 8)
                 + (PRODUCT_BITS'(times_ten) << 12)
                 + PRODUCT_BITS'(times_eleven);

  // publish
  egid_clock_gate u_rho_gate (
    .clk     (clk),
    .enable  (publish | ~rst_n),
    .scan_en (scan_en),
    .gclk    (rho_clock)
  );

  always_ff @(posedge rho_clock) begin
    if (!rst_n) begin
      rho_value <= '0;
    end else begin
      rho_value <= SUM_BITS'(product >> SHIFT);
    end
  end

endmodule
