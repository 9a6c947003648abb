// Reset synchronizers and the core reset tree
module egid_reset import egid_pkg::*, egid_top_pkg::*; (
  input  logic                  clk_core,
  input  logic                  pclk,
  input  logic                  rst_core_n,
  input  logic                  presetn,
  output logic [TILE_PAIRS-1:0] tile_rst_n,
  output logic                  feed_rst_n,
  output logic                  timing_rst_n,
  output logic                  tracks_rst_n,
  output logic                  rho_rst_n,
  output logic                  output_rst_n,
  output logic                  config_rst_n,
  output logic [3:0]            status_rst_n,
  output logic                  apb_rst_n,
  output logic                  apb_seen_n
);

  logic core_sync_n;
  logic reset_stage;
  logic apb_sync_n;

  // raw pins reach only the first synchronizer stage
  egid_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_sync_n)
  );

  egid_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_sync_n)
  );

  // presetn as the core sees it, two core cycles after the pin
  egid_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_seen_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_seen_n)
  );

  // The tiles register their pair's copy once more inside, so our own units
  // take theirs one level later, behind reset_stage. Both paths are then four
  // cycles deep and every core register leaves reset in the same cycle.
  for (genvar p = 0; p < TILE_PAIRS; p++) begin : gen_pair
    egid_reset_copy u_copy (
      .clk (clk_core),
      .d   (core_sync_n),
      .q   (tile_rst_n[p])
    );
  end

  egid_reset_copy u_stage (
    .clk (clk_core),
    .d   (core_sync_n),
    .q   (reset_stage)
  );

  // one copy per unit of the top
  egid_reset_copy u_feed_copy (
    .clk (clk_core),
    .d   (reset_stage),
    .q   (feed_rst_n)
  );

  egid_reset_copy u_timing_copy (
    .clk (clk_core),
    .d   (reset_stage),
    .q   (timing_rst_n)
  );

  egid_reset_copy u_tracks_copy (
    .clk (clk_core),
    .d   (reset_stage),
    .q   (tracks_rst_n)
  );

  egid_reset_copy u_rho_copy (
    .clk (clk_core),
    .d   (reset_stage),
    .q   (rho_rst_n)
  );

  egid_reset_copy u_output_copy (
    .clk (clk_core),
    .d   (reset_stage),
    .q   (output_rst_n)
  );

  egid_reset_copy u_config_copy (
    .clk (clk_core),
    .d   (reset_stage),
    .q   (config_rst_n)
  );

  // The status counters keep their clock gates among their own registers, so
  // each counter gets its own copy.
  for (genvar i = 0; i < 4; i++) begin : gen_status
    egid_reset_copy u_copy (
      .clk (clk_core),
      .d   (reset_stage),
      .q   (status_rst_n[i])
    );
  end

  always_ff @(posedge pclk) begin
    apb_rst_n <= apb_sync_n;
  end

endmodule
