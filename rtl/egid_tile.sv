// Hardened tile: one five-column strip of the copy
module egid_tile
  import egid_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic [3:0]                  tile_index,

  input  logic [5*ET_BITS-1:0]        xtal_data,
  input  logic                        xtal_valid,
  input  logic                        xtal_start,

  input  logic                        cfg_load,
  input  logic [ET_BITS-1:0]          cfg_seed_thr,
  input  logic [7:0]                  cfg_shape_k,
  input  logic [3:0]                  cfg_match_deta,
  input  logic [3:0]                  cfg_match_dphi,
  input  logic [3:0]                  cfg_cone_deta,
  input  logic [3:0]                  cfg_cone_dphi,
  input  logic [3:0]                  cfg_trk_qual,
  input  logic [SUM_BITS-1:0]         cfg_trk_iso,
  input  logic [SUM_BITS-1:0]         cfg_tower_iso,
  input  logic [SUM_BITS-1:0]         rho_value,

  input  logic [TRACK_BITS-1:0]       trk_data,
  input  logic                        trk_write,
  input  logic [SLOT_BITS-1:0]        trk_slot,
  input  logic                        trk_bank,
  input  logic                        trk_clear,

  output logic [SUM_BITS-1:0]         tower_out_data,
  output logic                        tower_out_valid,

  input  logic [WORD_BITS-1:0]        chain_in_data,
  input  logic                        chain_in_valid,
  output logic [WORD_BITS-1:0]        chain_out_data,
  output logic                        chain_out_valid,

  input  logic [HALO_XTAL_BITS-1:0]   west_in_xtal,
  input  logic [HALO_MASK_BITS-1:0]   west_in_mask,
  input  logic [HALO_SAT_BITS-1:0]    west_in_sat,
  input  logic [HALO_TOWER_BITS-1:0]  west_in_tower,
  output logic [HALO_XTAL_BITS-1:0]   west_out_xtal,
  output logic [HALO_MASK_BITS-1:0]   west_out_mask,
  output logic [HALO_SAT_BITS-1:0]    west_out_sat,
  output logic [HALO_TOWER_BITS-1:0]  west_out_tower,

  input  logic [HALO_XTAL_BITS-1:0]   east_in_xtal,
  input  logic [HALO_MASK_BITS-1:0]   east_in_mask,
  input  logic [HALO_SAT_BITS-1:0]    east_in_sat,
  input  logic [HALO_TOWER_BITS-1:0]  east_in_tower,
  output logic [HALO_XTAL_BITS-1:0]   east_out_xtal,
  output logic [HALO_MASK_BITS-1:0]   east_out_mask,
  output logic [HALO_SAT_BITS-1:0]    east_out_sat,
  output logic [HALO_TOWER_BITS-1:0]  east_out_tower,

  input  logic                        scan_en,
  input  logic [CHAINS-1:0]           scan_in,
  output logic [CHAINS-1:0]           scan_out
);

  // tile level of the core reset tree
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // clusters, towers and crossing strobes of the front half
  logic [1:0]                 cluster_valid;
  logic [1:0][SUM_BITS-1:0]   cluster_et;
  logic [1:0][2:0]            cluster_col;
  logic [1:0]                 cluster_shape;
  logic [1:0]                 cluster_brem;
  logic [4:0]                 cluster_eta;
  logic                       list_start;
  logic                       list_end;
  logic                       list_load;
  logic [3:0][SUM_BITS-1:0]   tower_own;
  logic [3:0][SUM_BITS-1:0]   tower_west;
  logic [3:0][SUM_BITS-1:0]   tower_east;


  // window, seeds, sums and brem
  logic [6:0][8:0][9:0]       window;
  logic [4:0]                 row_count;
  logic                       crossing_load;
  logic [4:1][4:0]            seed_history;
  logic [4:1][8:0]            claim;
  logic [1:0]                 take_near;
  logic [1:0]                 take_far;
  logic [1:0]                 sum_valid_next;
  logic [1:0][SUM_BITS-1:0]   e5x5_next;
  logic [1:0]                 sum_valid;
  logic [1:0][SUM_BITS-1:0]   e5x5;
  logic [1:0]                 shape;

  egid_window u_window (
    .clk_core       (clk_core),
    .rst_core_n     (rst_n),
    .scan_en        (scan_en),
    .xtal_data      (xtal_data),
    .xtal_valid     (xtal_valid),
    .xtal_start     (xtal_start),
    .cfg_load       (cfg_load),
    .west_in_xtal   (west_in_xtal),
    .east_in_xtal   (east_in_xtal),
    .west_out_xtal  (west_out_xtal),
    .east_out_xtal  (east_out_xtal),
    .window         (window),
    .row_count      (row_count),
    .crossing_start (),
    .crossing_load  (crossing_load)
  );

  egid_seed u_seed (
    .clk_core      (clk_core),
    .rst_core_n    (rst_n),
    .xtal_start    (xtal_start),
    .cfg_load      (cfg_load),
    .cfg_seed_thr  (cfg_seed_thr),
    .row_count     (row_count),
    .window        (window[2:0]),
    .west_in_mask  (west_in_mask),
    .east_in_mask  (east_in_mask),
    .west_out_mask (west_out_mask),
    .east_out_mask (east_out_mask),
    .seed_history  (seed_history),
    .claim         (claim),
    .take_near     (take_near),
    .take_far      (take_far)
  );

  egid_sums u_sums (
    .clk_core       (clk_core),
    .rst_core_n     (rst_n),
    .scan_en        (scan_en),
    .row_count      (row_count),
    .crossing_load  (crossing_load),
    .cfg_shape_k    (cfg_shape_k),
    .window         (window[6:2]),
    .seed_row       (seed_history[1]),
    .claim          (claim),
    .take_near      (take_near),
    .take_far       (take_far),
    .sum_valid_next (sum_valid_next),
    .e5x5_next      (e5x5_next),
    .sum_valid      (sum_valid),
    .e5x5           (e5x5),
    .shape          (shape)
  );

  egid_brem u_brem (
    .clk_core       (clk_core),
    .rst_core_n     (rst_n),
    .scan_en        (scan_en),
    .row_count      (row_count),
    .crossing_load  (crossing_load),
    .sum_valid_next (sum_valid_next),
    .e5x5_next      (e5x5_next),
    .summary_seeds  (seed_history[3]),
    .sum_valid      (sum_valid),
    .e5x5           (e5x5),
    .merge_seeds    (seed_history[4]),
    .shape          (shape),
    .west_in_sat    (west_in_sat),
    .east_in_sat    (east_in_sat),
    .west_out_sat   (west_out_sat),
    .east_out_sat   (east_out_sat),
    .cluster_valid  (cluster_valid),
    .cluster_et     (cluster_et),
    .cluster_col    (cluster_col),
    .cluster_shape  (cluster_shape),
    .cluster_brem   (cluster_brem),
    .cluster_eta    (cluster_eta),
    .list_start     (list_start),
    .list_end       (list_end),
    .list_load      (list_load)
  );

  egid_towers u_towers (
    .clk_core        (clk_core),
    .rst_core_n      (rst_n),
    .scan_en         (scan_en),
    .row_count       (row_count),
    .window_row      (window[0][6:2]),
    .west_in_tower   (west_in_tower),
    .east_in_tower   (east_in_tower),
    .west_out_tower  (west_out_tower),
    .east_out_tower  (east_out_tower),
    .tower_out_data  (tower_out_data),
    .tower_out_valid (tower_out_valid),
    .tower_own       (tower_own),
    .tower_west      (tower_west),
    .tower_east      (tower_east)
  );

  // candidate list
  logic                       handoff;
  logic [5:0][4:0]            match_eta;
  logic [5:0][5:0]            match_phi;
  logic [5:0]                 handoff_valid;
  logic [5:0][SUM_BITS-1:0]   handoff_et;
  logic [5:0][4:0]            handoff_eta;
  logic [5:0][5:0]            handoff_phi;
  logic [5:0]                 handoff_shape;
  logic [5:0]                 handoff_brem;

  egid_list u_list (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tile_index     (tile_index),
    .cluster_valid  (cluster_valid),
    .cluster_et     (cluster_et),
    .cluster_col    (cluster_col),
    .cluster_shape  (cluster_shape),
    .cluster_brem   (cluster_brem),
    .cluster_eta    (cluster_eta),
    .list_start     (list_start),
    .list_end       (list_end),
    .handoff        (handoff),
    .match_eta      (match_eta),
    .match_phi      (match_phi),
    .handoff_valid  (handoff_valid),
    .handoff_et     (handoff_et),
    .handoff_eta    (handoff_eta),
    .handoff_phi    (handoff_phi),
    .handoff_shape  (handoff_shape),
    .handoff_brem   (handoff_brem)
  );

  // matching and isolation
  logic [5:0][SUM_BITS-1:0]   result_tower_iso;
  logic [5:0]                 result_tower_pass;
  logic [5:0]                 result_trk_iso;
  logic [5:0]                 result_matched;
  logic [5:0][2:0]            result_nmatch;

  egid_track_match u_track_match (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .trk_data           (trk_data),
    .trk_write          (trk_write),
    .trk_slot           (trk_slot),
    .trk_bank           (trk_bank),
    .trk_clear          (trk_clear),
    .list_end           (list_end),
    .list_load          (list_load),
    .handoff            (handoff),
    .cfg_match_deta     (cfg_match_deta),
    .cfg_match_dphi     (cfg_match_dphi),
    .cfg_cone_deta      (cfg_cone_deta),
    .cfg_cone_dphi      (cfg_cone_dphi),
    .cfg_trk_qual       (cfg_trk_qual),
    .cfg_trk_iso        (cfg_trk_iso),
    .cfg_tower_iso      (cfg_tower_iso),
    .rho_value          (rho_value),
    .tower_own          (tower_own),
    .tower_west         (tower_west),
    .tower_east         (tower_east),
    .entry_eta          (match_eta),
    .entry_phi          (match_phi),
    .result_tower_iso   (result_tower_iso),
    .result_tower_pass  (result_tower_pass),
    .result_trk_iso     (result_trk_iso),
    .result_matched     (result_matched),
    .result_nmatch      (result_nmatch)
  );

  // candidate chain
  egid_chain u_chain (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .chain_in_data     (chain_in_data),
    .chain_in_valid    (chain_in_valid),
    .chain_out_data    (chain_out_data),
    .chain_out_valid   (chain_out_valid),
    .handoff           (handoff),
    .local_valid       (handoff_valid),
    .local_et          (handoff_et),
    .local_eta         (handoff_eta),
    .local_phi         (handoff_phi),
    .local_shape       (handoff_shape),
    .local_brem        (handoff_brem),
    .local_tower_iso   (result_tower_iso),
    .local_tower_pass  (result_tower_pass),
    .local_trk_iso     (result_trk_iso),
    .local_matched     (result_matched),
    .local_nmatch      (result_nmatch)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
