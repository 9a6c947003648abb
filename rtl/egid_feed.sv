// South port registers of the crystal feed
module egid_feed import egid_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [COLUMNS*ET_BITS-1:0] xtal_data,
  input  logic                       xtal_valid,
  input  logic                       xtal_start,
  output logic [COLUMNS*ET_BITS-1:0] row_data,
  output logic                       row_valid,
  output logic                       row_start
);

  localparam int TILE_BITS = TILE_COLUMNS * ET_BITS;

  // one group per tile, placed under that tile
  for (genvar k = 0; k < TILES; k++) begin : gen_tile
    logic [TILE_BITS-1:0] row;

    always_ff @(posedge clk) begin
      row <= xtal_data[k*TILE_BITS +: TILE_BITS];
    end

    assign row_data[k*TILE_BITS +: TILE_BITS] = row;
  end

  // row valid and start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_start <= 1'b0;
    end else begin
      row_valid <= xtal_valid;
      row_start <= xtal_start;
    end
  end

endmodule
