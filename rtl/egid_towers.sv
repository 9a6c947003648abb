// Sums of the tile's four 5x5 towers, and their exchange with the neighbors.
// Each core row's five crystals are added as the row enters the window, and the
// row sums are accumulated over the five rows of a tower, saturating once at
// the end. A finished tower goes out on both halo ports and to the top in one
// cycle, and the towers we send and receive are kept in shift registers that
// hold the whole crossing until the next crossing's first tower.
module egid_towers
  import egid_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              scan_en,
  input  logic [4:0]        row_count,
  input  logic [4:0][9:0]   window_row,
  input  logic [13:0]       west_in_tower,
  input  logic [13:0]       east_in_tower,
  output logic [13:0]       west_out_tower,
  output logic [13:0]       east_out_tower,
  output logic [13:0]       tower_out_data,
  output logic              tower_out_valid,
  output logic [3:0][13:0]  tower_own,
  output logic [3:0][13:0]  tower_west,
  output logic [3:0][13:0]  tower_east
);

  // Row r is summed in copy cycle r + 4 and added to the tower sum in r + 5,
  // where row_count is r + 3. Tower t starts with row 2 + 5t (row_count
  // 5 + 5t), is complete in cycle 12 + 5t (row_count 10 + 5t) and is sent in
  // cycle 13 + 5t.
  localparam int FIRST_COUNT = 5;
  localparam int DONE_COUNT = 10;
  localparam int STORE_COUNT = 11;
  localparam int TOWER_STEP = 5;

  function automatic logic tower_phase(input logic [4:0] count, input int first);
    logic hit;
    hit = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (count == 5'(first + TOWER_STEP * t)) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  logic        active;
  logic        active_clock;
  logic [12:0] row_sum;
  logic [14:0] tower_sum;
  logic        tower_first;
  logic        tower_done;
  logic        tower_store;
  logic        store_clock;
  logic [13:0] tower_send;

  assign active = row_count != '0;
  assign tower_first = tower_phase(row_count, FIRST_COUNT);
  assign tower_done = tower_phase(row_count, DONE_COUNT);
  assign tower_store = tower_phase(row_count, STORE_COUNT);

  // row sums and the running tower sum
  egid_clock_gate u_sum_gate (
    .clk     (clk_core),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (active_clock)
  );

  always_ff @(posedge active_clock) begin
    row_sum <= 13'(window_row[0]) + 13'(window_row[1]) + 13'(window_row[2]) + 13'(window_row[3])
               + 13'(window_row[4]);
    tower_sum <= (tower_first ? 15'd0 : tower_sum) + 15'(row_sum);
  end

  // finished tower to both neighbors and the top
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tower_send <= '0;
      tower_out_valid <= 1'b0;
    end else begin
      tower_send <= '0;
      tower_out_valid <= tower_done;
      if (tower_done) begin
        tower_send <= tower_sum > 15'(SUM_MAX) ? 14'(SUM_MAX) : tower_sum[13:0];
      end
    end
  end

  // One flop group drives the west, east and north pins. A copy per pin would
  // have the same input and is merged by synthesis anyway.
  assign west_out_tower = tower_send;
  assign east_out_tower = tower_send;
  assign tower_out_data = tower_send;

  // tower stores, tower 0 ends up in entry 0
  egid_clock_gate u_store_gate (
    .clk     (clk_core),
    .enable  (tower_store),
    .scan_en (scan_en),
    .gclk    (store_clock)
  );

  always_ff @(posedge store_clock) begin
    tower_own <= {tower_send, tower_own[3:1]};
    tower_west <= {west_in_tower, tower_west[3:1]};
    tower_east <= {east_in_tower, tower_east[3:1]};
  end

endmodule
