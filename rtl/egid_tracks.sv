// Track window, slot assignment and the broadcast to the tiles
// A track belongs to the crossing whose window (start to start + 25) holds its
// port cycle. The first TRACK_SLOTS tracks of a window get slots in arrival
// order in the bank of that crossing, and the others are dropped and counted.
// The broadcast to the tiles leaves as next values, for the registers beside
// each tile pair (egid_broadcast), which drive the same values to all twelve
// tiles in the same cycle.
module egid_tracks import egid_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TRACK_BITS-1:0] trk_data,
  input  logic                  trk_valid,
  input  logic                  accept,
  input  logic                  track_window,
  output logic [TRACK_BITS-1:0] tile_data_d,
  output logic                  tile_write_d,
  output logic [SLOT_BITS-1:0]  tile_slot_d,
  output logic                  tile_bank_d,
  output logic                  tile_clear_d,
  output logic                  event_dropped
);

  logic [TRACK_BITS-1:0] track;
  logic                  track_valid;
  logic [SLOT_BITS-1:0]  used;
  logic                  next_bank;
  logic [SLOT_BITS-1:0]  slot;
  logic                  free;
  logic                  store;
  logic                  bank;

  // port register
  always_ff @(posedge clk) begin
    track <= trk_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= trk_valid;
    end
  end

  // slot of this track, from 0 again at an accepted start
  assign slot = accept ? '0 : used;
  assign free = accept | (used < SLOT_BITS'(TRACK_SLOTS));
  assign store = track_valid & track_window & free;
  assign event_dropped = track_valid & ~store;

  // bank of the crossing, the parity of accepted starts since reset
  assign bank = accept ? next_bank : ~next_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      next_bank <= 1'b0;
    end else if (accept) begin
      used <= SLOT_BITS'(store);
      next_bank <= ~next_bank;
    end else if (store) begin
      used <= used + 1'b1;
    end
  end

  // A track in the start cycle reaches the tiles together with the clear of
  // its bank, and the tile keeps the write. Write and clear carry their
  // synchronous reset here.
  assign tile_write_d = rst_n & store;
  assign tile_clear_d = rst_n & accept;
  assign tile_data_d = track;
  assign tile_slot_d = slot;
  assign tile_bank_d = bank;

endmodule
