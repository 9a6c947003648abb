// Shared constants of the EGID copy and tile
package egid_pkg;

  // sizing
  localparam int TRACK_SLOTS = 6;
  localparam int SLOT_BITS = 4;
  localparam int TILES = 12;
  localparam int TILE_COLUMNS = 5;
  localparam int COLUMNS = 60;
  localparam int ROWS = 24;
  localparam int CORE_ROWS = 20;
  localparam int ET_BITS = 10;
  localparam int SUM_BITS = 14;
  localparam int SUM_MAX = 16383;
  localparam int WORD_BITS = 48;
  localparam int TRACK_BITS = 32;
  localparam int CHAINS = 8;

  // halo groups, bits in each direction
  localparam int HALO_XTAL_BITS = 20;
  localparam int HALO_MASK_BITS = 4;
  localparam int HALO_SAT_BITS = 20;
  localparam int HALO_TOWER_BITS = 14;

  // crossing timing, cycles after the start at the south port
  localparam int CROSSING_INTERVAL = 26;
  localparam int TRACK_WINDOW = 26;
  localparam int READY_CYCLES = 64;
  localparam int CFG_HOLD_CYCLES = 48;
  localparam int LIST_END_CYCLE = 37;
  localparam int ISO_LATCH_CYCLE = LIST_END_CYCLE;
  localparam int CHAIN_START_CYCLE = ISO_LATCH_CYCLE + 4;
  localparam int CAND_FIRST_CYCLE = CHAIN_START_CYCLE + 2 * TILES + 1;

  // settings defaults
  localparam logic [9:0] SEED_THR_DEFAULT = 10'd16;
  localparam logic [7:0] SHAPE_K_DEFAULT = 8'd205;
  localparam logic [3:0] MATCH_DETA_DEFAULT = 4'd2;
  localparam logic [3:0] MATCH_DPHI_DEFAULT = 4'd3;
  localparam logic [3:0] CONE_DETA_DEFAULT = 4'd6;
  localparam logic [3:0] CONE_DPHI_DEFAULT = 4'd8;
  localparam logic [3:0] TRK_QUAL_DEFAULT = 4'd1;
  localparam logic [13:0] TRK_ISO_DEFAULT = 14'd80;
  localparam logic [13:0] TOWER_ISO_DEFAULT = 14'd200;

  // candidate word fields
  localparam int W_ET_LSB = 0;
  localparam int W_ETA_LSB = 14;
  localparam int W_PHI_LSB = 19;
  localparam int W_ISO_LSB = 25;
  localparam int W_VALID = 39;
  localparam int W_SHAPE = 40;
  localparam int W_BREM = 41;
  localparam int W_MATCHED = 42;
  localparam int W_TRK_ISO = 43;
  localparam int W_TOWER_PASS = 44;
  localparam int W_NMATCH_LSB = 45;

endpackage
