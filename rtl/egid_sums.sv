// Masked 2x5 and 5x5 sums and the shape test of the seeds of one row.
// Same-row seeds are at least three columns apart, so a row has at most one seed
// in columns 0 to 2 (lane 0) and one in columns 3 and 4 (lane 1), and each lane
// has its own adder tree. We first sum each footprint column with claimed
// crystals left out, then add the columns, leaving out those that a same-row
// seed to the west took, and saturate the 5x5 sum once at the end.
module egid_sums
  import egid_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   scan_en,
  input  logic [4:0]             row_count,
  input  logic                   crossing_load,
  input  logic [7:0]             cfg_shape_k,
  input  logic [4:0][8:0][9:0]   window,
  input  logic [4:0]             seed_row,
  input  logic [4:1][8:0]        claim,
  input  logic [1:0]             take_near,
  input  logic [1:0]             take_far,
  output logic [1:0]             sum_valid_next,
  output logic [1:0][13:0]       e5x5_next,
  output logic [1:0]             sum_valid,
  output logic [1:0][13:0]       e5x5,
  output logic [1:0]             shape
);

  // The shape constant is first used in copy cycle 13 (row 2) and last in 32
  // (row 21), so we load it in cycle 12, at row_count 10.
  localparam int SHAPE_LOAD_COUNT = 10;

  logic [7:0] shape_k;

  // shape constant copy
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      shape_k <= SHAPE_K_DEFAULT;
    end else if (row_count == 5'(SHAPE_LOAD_COUNT) && crossing_load) begin
      shape_k <= cfg_shape_k;
    end
  end

  logic [1:0] column_valid;
  logic [4:0][8:0] unclaimed;

  // row c + 2 is never claimed
  assign unclaimed[0] = '1;
  assign unclaimed[1] = ~claim[1];
  assign unclaimed[2] = ~claim[2];
  assign unclaimed[3] = ~claim[3];
  assign unclaimed[4] = ~claim[4];

  // one crystal of the footprint of the lane's seed
  function automatic logic [9:0] footprint_crystal(input logic [4:0] seeds, input logic [8:0] free,
                                                  input logic [8:0][9:0] row, input int column);
    logic [9:0] value;
    value = '0;
    for (int p = 0; p < TILE_COLUMNS; p++) begin
      if (seeds[p] && free[p + column]) begin
        value = value | row[p + column];
      end
    end
    return value;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    localparam int FIRST = 3 * lane;
    localparam int LAST = lane == 0 ? 2 : 4;

    logic [4:0]         lane_seeds;
    logic               lane_seed;
    logic [4:0][4:0][9:0] crystal;
    logic [4:0][10:0]   pair_upper;
    logic [4:0][10:0]   pair_lower;
    logic [4:0][11:0]   rest;
    logic [4:0][10:0]   pair_upper_q;
    logic [4:0][10:0]   pair_lower_q;
    logic [4:0][11:0]   rest_q;
    logic [13:0]        upper_sum;
    logic [13:0]        lower_sum;
    logic [14:0]        rest_sum;
    logic [13:0]        upper_q;
    logic [13:0]        lower_q;
    logic [14:0]        rest_sum_q;
    logic [15:0]        total;
    logic [13:0]        e2x5;
    logic [17:0]        product_low;
    logic [17:0]        product_high;
    logic [17:0]        product_low_q;
    logic [17:0]        product_high_q;
    logic [13:0]        e5x5_q;
    logic [13:0]        e2x5_q;
    logic [13:0]        e2x5_product;
    logic               column_clock;
    logic               sum_clock;
    logic               total_clock;
    logic               product_clock;

    assign lane_seeds = seed_row & 5'(((1 << (LAST + 1)) - 1) & ~((1 << FIRST) - 1));
    assign lane_seed = lane_seeds != '0;

    // footprint crystals with claimed ones left out, crystal[i][j] is row
    // c + 2 - i and column p - 2 + j
    for (genvar i = 0; i < 5; i++) begin : g_row
      for (genvar j = 0; j < 5; j++) begin : g_column
        assign crystal[i][j] = footprint_crystal(lane_seeds, unclaimed[i], window[i], j);
      end
    end

    // column sums
    always_comb begin
      for (int j = 0; j < 5; j++) begin
        pair_upper[j] = 11'(crystal[3][j]) + 11'(crystal[2][j]);
        pair_lower[j] = 11'(crystal[2][j]) + 11'(crystal[1][j]);
        rest[j] = 12'(crystal[4][j]) + 12'(crystal[1][j]) + 12'(crystal[0][j]);
      end
    end

    egid_clock_gate u_column_gate (
      .clk     (clk_core),
      .enable  (lane_seed),
      .scan_en (scan_en),
      .gclk    (column_clock)
    );

    always_ff @(posedge column_clock) begin
      pair_upper_q <= pair_upper;
      pair_lower_q <= pair_lower;
      rest_q <= rest;
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        column_valid[lane] <= 1'b0;
      end else begin
        column_valid[lane] <= lane_seed;
      end
    end

    // take_near and take_far come one cycle after the seed, with the columns
    always_comb begin
      upper_sum = '0;
      lower_sum = '0;
      rest_sum = '0;
      for (int j = 0; j < 5; j++) begin
        if (!(j == 0 && take_far[lane]) && !(j == 1 && take_near[lane])) begin
          upper_sum = upper_sum + 14'(pair_upper_q[j]);
          lower_sum = lower_sum + 14'(pair_lower_q[j]);
          rest_sum = rest_sum + 15'(rest_q[j]);
        end
      end
    end

    egid_clock_gate u_sum_gate (
      .clk     (clk_core),
      .enable  (column_valid[lane]),
      .scan_en (scan_en),
      .gclk    (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      upper_q <= upper_sum;
      lower_q <= lower_sum;
      rest_sum_q <= rest_sum;
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        sum_valid_next[lane] <= 1'b0;
      end else begin
        sum_valid_next[lane] <= column_valid[lane];
      end
    end

    // 5x5 and 2x5, the 2x5 sums stay below 10231 and need no saturation
    assign total = 16'(upper_q) + 16'(rest_sum_q);
    assign e5x5_next[lane] = total > 16'(SUM_MAX) ? 14'(SUM_MAX) : total[13:0];
    assign e2x5 = upper_q >= lower_q ? upper_q : lower_q;

    egid_clock_gate u_total_gate (
      .clk     (clk_core),
      .enable  (sum_valid_next[lane]),
      .scan_en (scan_en),
      .gclk    (total_clock)
    );

    always_ff @(posedge total_clock) begin
      e5x5_q <= e5x5_next[lane];
      e2x5_q <= e2x5;
    end

    assign e5x5[lane] = e5x5_q;

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        sum_valid[lane] <= 1'b0;
      end else begin
        sum_valid[lane] <= sum_valid_next[lane];
      end
    end

    // shape test, 256 * E2x5 >= SHAPE_K * E5x5, with the product in two halves
    assign product_low = 18'(shape_k[3:0]) * 18'(e5x5_q);
    assign product_high = 18'(shape_k[7:4]) * 18'(e5x5_q);

    egid_clock_gate u_product_gate (
      .clk     (clk_core),
      .enable  (sum_valid[lane]),
      .scan_en (scan_en),
      .gclk    (product_clock)
    );

    always_ff @(posedge product_clock) begin
      product_low_q <= product_low;
      product_high_q <= product_high;
      e2x5_product <= e2x5_q;
    end

    // the whole product stays below 2^22
    always_ff @(posedge clk_core) begin
      shape[lane] <= {e2x5_product, 8'd0} >= 22'(product_low_q) + {product_high_q, 4'd0};
    end

  end

endmodule
