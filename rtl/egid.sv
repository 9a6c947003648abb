// One EGID copy: twelve tiles in a row and the top-level control
module egid import egid_pkg::*, egid_top_pkg::*; (
  input  logic                       clk_core,
  input  logic                       pclk,
  input  logic                       rst_core_n,
  input  logic                       presetn,

  input  logic [COLUMNS*ET_BITS-1:0] xtal_data,
  input  logic                       xtal_valid,
  input  logic                       xtal_start,
  input  logic [TRACK_BITS-1:0]      trk_data,
  input  logic                       trk_valid,

  output logic [WORD_BITS-1:0]       cand_data,
  output logic                       cand_valid,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  input  logic [HALO_XTAL_BITS-1:0]  west_in_xtal,
  input  logic [HALO_MASK_BITS-1:0]  west_in_mask,
  input  logic [HALO_SAT_BITS-1:0]   west_in_sat,
  input  logic [HALO_TOWER_BITS-1:0] west_in_tower,
  output logic [HALO_XTAL_BITS-1:0]  west_out_xtal,
  output logic [HALO_MASK_BITS-1:0]  west_out_mask,
  output logic [HALO_SAT_BITS-1:0]   west_out_sat,
  output logic [HALO_TOWER_BITS-1:0] west_out_tower,
  input  logic [HALO_XTAL_BITS-1:0]  east_in_xtal,
  input  logic [HALO_MASK_BITS-1:0]  east_in_mask,
  input  logic [HALO_SAT_BITS-1:0]   east_in_sat,
  input  logic [HALO_TOWER_BITS-1:0] east_in_tower,
  output logic [HALO_XTAL_BITS-1:0]  east_out_xtal,
  output logic [HALO_MASK_BITS-1:0]  east_out_mask,
  output logic [HALO_SAT_BITS-1:0]   east_out_sat,
  output logic [HALO_TOWER_BITS-1:0] east_out_tower,

  input  logic                       scan_en,
  input  logic [CHAINS:0]            scan_in,
  output logic [CHAINS:0]            scan_out
);

  localparam int TILE_BITS = TILE_COLUMNS * ET_BITS;

  // resets
  logic [TILE_PAIRS-1:0] tile_rst_n;
  logic                  feed_rst_n;
  logic                  timing_rst_n;
  logic                  tracks_rst_n;
  logic                  rho_rst_n;
  logic                  output_rst_n;
  logic                  config_rst_n;
  logic [3:0]            status_rst_n;
  logic                  apb_rst_n;
  logic                  apb_seen_n;

  // settings
  logic        commit;
  logic        busy;
  logic [9:0]  staging_seed_thr;
  logic [7:0]  staging_shape_k;
  logic [3:0]  staging_match_deta;
  logic [3:0]  staging_match_dphi;
  logic [3:0]  staging_cone_deta;
  logic [3:0]  staging_cone_dphi;
  logic [3:0]  staging_trk_qual;
  logic [13:0] staging_trk_iso;
  logic [13:0] staging_tower_iso;
  logic        settings_pending;
  logic        settings_apply;
  logic [SETTINGS_BITS-1:0] settings_next;

  // status
  logic [3:0][31:0] status;
  logic [3:0][31:0] counts;
  logic             event_crossing;
  logic             event_dropped;
  logic             event_rejected;
  logic             event_row_error;

  // feed and timing
  logic [COLUMNS*ET_BITS-1:0] row_data;
  logic                       row_valid;
  logic                       row_start;
  logic                       accept;
  logic                       track_window;
  logic                       tile_valid_d;
  logic                       tile_start_d;
  logic                       cfg_load_d;
  logic                       chain_start_valid;
  logic                       rho_capture;
  logic                       rho_divide;
  logic                       rho_publish;

  // tracks, towers and rho
  logic [TRACK_BITS-1:0]      trk_data_d;
  logic                       trk_write_d;
  logic [SLOT_BITS-1:0]       trk_slot_d;
  logic                       trk_bank_d;
  logic                       trk_clear_d;
  logic [TILES*SUM_BITS-1:0]  tower_data;
  logic [TILES-1:0]           tower_valid;
  logic [TILES*SUM_BITS-1:0]  tile_rho;

  // tile to tile
  logic [HALO_XTAL_BITS-1:0]  tile_west_in_xtal [TILES];
  logic [HALO_MASK_BITS-1:0]  tile_west_in_mask [TILES];
  logic [HALO_SAT_BITS-1:0]   tile_west_in_sat [TILES];
  logic [HALO_TOWER_BITS-1:0] tile_west_in_tower [TILES];
  logic [HALO_XTAL_BITS-1:0]  tile_west_out_xtal [TILES];
  logic [HALO_MASK_BITS-1:0]  tile_west_out_mask [TILES];
  logic [HALO_SAT_BITS-1:0]   tile_west_out_sat [TILES];
  logic [HALO_TOWER_BITS-1:0] tile_west_out_tower [TILES];
  logic [HALO_XTAL_BITS-1:0]  tile_east_in_xtal [TILES];
  logic [HALO_MASK_BITS-1:0]  tile_east_in_mask [TILES];
  logic [HALO_SAT_BITS-1:0]   tile_east_in_sat [TILES];
  logic [HALO_TOWER_BITS-1:0] tile_east_in_tower [TILES];
  logic [HALO_XTAL_BITS-1:0]  tile_east_out_xtal [TILES];
  logic [HALO_MASK_BITS-1:0]  tile_east_out_mask [TILES];
  logic [HALO_SAT_BITS-1:0]   tile_east_out_sat [TILES];
  logic [HALO_TOWER_BITS-1:0] tile_east_out_tower [TILES];
  // broadcast registers beside each tile pair
  logic                       pair_valid [TILE_PAIRS];
  logic                       pair_start [TILE_PAIRS];
  logic                       pair_cfg_load [TILE_PAIRS];
  logic [TRACK_BITS-1:0]      pair_trk_data [TILE_PAIRS];
  logic                       pair_trk_write [TILE_PAIRS];
  logic [SLOT_BITS-1:0]       pair_trk_slot [TILE_PAIRS];
  logic                       pair_trk_bank [TILE_PAIRS];
  logic                       pair_trk_clear [TILE_PAIRS];
  logic [SETTINGS_BITS-1:0]   pair_settings [TILE_PAIRS];

  logic [WORD_BITS-1:0]       chain_in_data [TILES];
  logic                       chain_in_valid [TILES];
  logic [WORD_BITS-1:0]       chain_out_data [TILES];
  logic                       chain_out_valid [TILES];

  // Scan chains are stitched after placement, so the RTL ties them off.
  assign scan_out = '0;

  egid_reset u_reset (
    .clk_core     (clk_core),
    .pclk         (pclk),
    .rst_core_n   (rst_core_n),
    .presetn      (presetn),
    .tile_rst_n   (tile_rst_n),
    .feed_rst_n   (feed_rst_n),
    .timing_rst_n (timing_rst_n),
    .tracks_rst_n (tracks_rst_n),
    .rho_rst_n    (rho_rst_n),
    .output_rst_n (output_rst_n),
    .config_rst_n (config_rst_n),
    .status_rst_n (status_rst_n),
    .apb_rst_n    (apb_rst_n),
    .apb_seen_n   (apb_seen_n)
  );

  // pclk domain
  egid_apb u_apb (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .scan_en    (scan_en),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .commit     (commit),
    .seed_thr   (staging_seed_thr),
    .shape_k    (staging_shape_k),
    .match_deta (staging_match_deta),
    .match_dphi (staging_match_dphi),
    .cone_deta  (staging_cone_deta),
    .cone_dphi  (staging_cone_dphi),
    .trk_qual   (staging_trk_qual),
    .trk_iso    (staging_trk_iso),
    .tower_iso  (staging_tower_iso),
    .busy       (busy),
    .status     (status)
  );

  // between the clocks
  egid_config u_config (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .clk_core           (clk_core),
    .core_rst_n         (config_rst_n),
    .apb_seen_n         (apb_seen_n),
    .scan_en            (scan_en),
    .commit             (commit),
    .staging_seed_thr   (staging_seed_thr),
    .staging_shape_k    (staging_shape_k),
    .staging_match_deta (staging_match_deta),
    .staging_match_dphi (staging_match_dphi),
    .staging_cone_deta  (staging_cone_deta),
    .staging_cone_dphi  (staging_cone_dphi),
    .staging_trk_qual   (staging_trk_qual),
    .staging_trk_iso    (staging_trk_iso),
    .staging_tower_iso  (staging_tower_iso),
    .busy               (busy),
    .status             (status),
    .settings_apply     (settings_apply),
    .settings_pending   (settings_pending),
    .settings_next      (settings_next),
    .counts             (counts)
  );

  // core domain
  egid_feed u_feed (
    .clk        (clk_core),
    .rst_n      (feed_rst_n),
    .xtal_data  (xtal_data),
    .xtal_valid (xtal_valid),
    .xtal_start (xtal_start),
    .row_data   (row_data),
    .row_valid  (row_valid),
    .row_start  (row_start)
  );

  egid_timing u_timing (
    .clk              (clk_core),
    .rst_n            (timing_rst_n),
    .row_valid        (row_valid),
    .row_start        (row_start),
    .settings_pending (settings_pending),
    .accept           (accept),
    .track_window     (track_window),
    .settings_apply   (settings_apply),
    .tile_valid_d     (tile_valid_d),
    .tile_start_d     (tile_start_d),
    .cfg_load_d       (cfg_load_d),
    .chain_valid      (chain_start_valid),
    .rho_capture      (rho_capture),
    .rho_divide       (rho_divide),
    .rho_publish      (rho_publish),
    .event_crossing   (event_crossing),
    .event_rejected   (event_rejected),
    .event_row_error  (event_row_error)
  );

  egid_tracks u_tracks (
    .clk           (clk_core),
    .rst_n         (tracks_rst_n),
    .trk_data      (trk_data),
    .trk_valid     (trk_valid),
    .accept        (accept),
    .track_window  (track_window),
    .tile_data_d   (trk_data_d),
    .tile_write_d  (trk_write_d),
    .tile_slot_d   (trk_slot_d),
    .tile_bank_d   (trk_bank_d),
    .tile_clear_d  (trk_clear_d),
    .event_dropped (event_dropped)
  );

  egid_rho u_rho (
    .clk         (clk_core),
    .tile_rst_n  (tile_rst_n),
    .rst_n       (rho_rst_n),
    .scan_en     (scan_en),
    .tower_data  (tower_data),
    .tower_valid (tower_valid),
    .capture     (rho_capture),
    .divide      (rho_divide),
    .publish     (rho_publish),
    .tile_rho    (tile_rho)
  );

  egid_status u_status (
    .clk             (clk_core),
    .rst_n           (status_rst_n),
    .scan_en         (scan_en),
    .event_crossing  (event_crossing),
    .event_dropped   (event_dropped),
    .event_rejected  (event_rejected),
    .event_row_error (event_row_error),
    .counts          (counts)
  );

  egid_output u_output (
    .clk         (clk_core),
    .rst_n       (output_rst_n),
    .chain_data  (chain_out_data[TILES-1]),
    .chain_valid (chain_out_valid[TILES-1]),
    .cand_data   (cand_data),
    .cand_valid  (cand_valid)
  );

  // copy edges
  assign west_out_xtal = tile_west_out_xtal[0];
  assign west_out_mask = tile_west_out_mask[0];
  assign west_out_sat = tile_west_out_sat[0];
  assign west_out_tower = tile_west_out_tower[0];
  assign east_out_xtal = tile_east_out_xtal[TILES-1];
  assign east_out_mask = tile_east_out_mask[TILES-1];
  assign east_out_sat = tile_east_out_sat[TILES-1];
  assign east_out_tower = tile_east_out_tower[TILES-1];

  // broadcast registers, one set beside each tile pair
  for (genvar p = 0; p < TILE_PAIRS; p++) begin : gen_pair
    egid_broadcast u_broadcast (
      .clk            (clk_core),
      .scan_en        (scan_en),
      .tile_valid_d   (tile_valid_d),
      .tile_start_d   (tile_start_d),
      .cfg_load_d     (cfg_load_d),
      .tile_valid     (pair_valid[p]),
      .tile_start     (pair_start[p]),
      .cfg_load       (pair_cfg_load[p]),
      .trk_data_d     (trk_data_d),
      .trk_write_d    (trk_write_d),
      .trk_slot_d     (trk_slot_d),
      .trk_bank_d     (trk_bank_d),
      .trk_clear_d    (trk_clear_d),
      .trk_data       (pair_trk_data[p]),
      .trk_write      (pair_trk_write[p]),
      .trk_slot       (pair_trk_slot[p]),
      .trk_bank       (pair_trk_bank[p]),
      .trk_clear      (pair_trk_clear[p]),
      .settings_apply (settings_apply),
      .settings       (settings_next),
      .applied        (pair_settings[p])
    );
  end

  // the tile row
  for (genvar k = 0; k < TILES; k++) begin : gen_tile
    if (k == 0) begin : gen_west_edge
      assign tile_west_in_xtal[k] = west_in_xtal;
      assign tile_west_in_mask[k] = west_in_mask;
      assign tile_west_in_sat[k] = west_in_sat;
      assign tile_west_in_tower[k] = west_in_tower;
      assign chain_in_data[k] = '0;
      assign chain_in_valid[k] = chain_start_valid;
    end else begin : gen_west_tile
      assign tile_west_in_xtal[k] = tile_east_out_xtal[k-1];
      assign tile_west_in_mask[k] = tile_east_out_mask[k-1];
      assign tile_west_in_sat[k] = tile_east_out_sat[k-1];
      assign tile_west_in_tower[k] = tile_east_out_tower[k-1];
      assign chain_in_data[k] = chain_out_data[k-1];
      assign chain_in_valid[k] = chain_out_valid[k-1];
    end

    if (k == TILES - 1) begin : gen_east_edge
      assign tile_east_in_xtal[k] = east_in_xtal;
      assign tile_east_in_mask[k] = east_in_mask;
      assign tile_east_in_sat[k] = east_in_sat;
      assign tile_east_in_tower[k] = east_in_tower;
    end else begin : gen_east_tile
      assign tile_east_in_xtal[k] = tile_west_out_xtal[k+1];
      assign tile_east_in_mask[k] = tile_west_out_mask[k+1];
      assign tile_east_in_sat[k] = tile_west_out_sat[k+1];
      assign tile_east_in_tower[k] = tile_west_out_tower[k+1];
    end

    egid_tile u_tile (
      .clk_core        (clk_core),
      .rst_core_n      (tile_rst_n[k/2]),
      .tile_index      (4'(k)),
      .xtal_data       (row_data[k*TILE_BITS +: TILE_BITS]),
      .xtal_valid      (pair_valid[k/2]),
      .xtal_start      (pair_start[k/2]),
      .cfg_load        (pair_cfg_load[k/2]),
      // fields in the packing of egid_config's staging set
      .cfg_seed_thr    (pair_settings[k/2][9:0]),
      .cfg_shape_k     (pair_settings[k/2][17:10]),
      .cfg_match_deta  (pair_settings[k/2][21:18]),
      .cfg_match_dphi  (pair_settings[k/2][25:22]),
      .cfg_cone_deta   (pair_settings[k/2][29:26]),
      .cfg_cone_dphi   (pair_settings[k/2][33:30]),
      .cfg_trk_qual    (pair_settings[k/2][37:34]),
      .cfg_trk_iso     (pair_settings[k/2][51:38]),
      .cfg_tower_iso   (pair_settings[k/2][65:52]),
      .rho_value       (tile_rho[k*SUM_BITS +: SUM_BITS]),
      .trk_data        (pair_trk_data[k/2]),
      .trk_write       (pair_trk_write[k/2]),
      .trk_slot        (pair_trk_slot[k/2]),
      .trk_bank        (pair_trk_bank[k/2]),
      .trk_clear       (pair_trk_clear[k/2]),
      .tower_out_data  (tower_data[k*SUM_BITS +: SUM_BITS]),
      .tower_out_valid (tower_valid[k]),
      .chain_in_data   (chain_in_data[k]),
      .chain_in_valid  (chain_in_valid[k]),
      .chain_out_data  (chain_out_data[k]),
      .chain_out_valid (chain_out_valid[k]),
      .west_in_xtal    (tile_west_in_xtal[k]),
      .west_in_mask    (tile_west_in_mask[k]),
      .west_in_sat     (tile_west_in_sat[k]),
      .west_in_tower   (tile_west_in_tower[k]),
      .west_out_xtal   (tile_west_out_xtal[k]),
      .west_out_mask   (tile_west_out_mask[k]),
      .west_out_sat    (tile_west_out_sat[k]),
      .west_out_tower  (tile_west_out_tower[k]),
      .east_in_xtal    (tile_east_in_xtal[k]),
      .east_in_mask    (tile_east_in_mask[k]),
      .east_in_sat     (tile_east_in_sat[k]),
      .east_in_tower   (tile_east_in_tower[k]),
      .east_out_xtal   (tile_east_out_xtal[k]),
      .east_out_mask   (tile_east_out_mask[k]),
      .east_out_sat    (tile_east_out_sat[k]),
      .east_out_tower  (tile_east_out_tower[k]),
      .scan_en         (scan_en),
      .scan_in         ('0),
      .scan_out        ()
    );
  end

endmodule
