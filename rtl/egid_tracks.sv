// Track window, slot assignment and the broadcast to the tiles
// A track belongs to the crossing whose window (start to start + 25) holds its
// port cycle. The first TRACK_SLOTS tracks of a window get slots in arrival
// order in the bank of that crossing, and the others are dropped and counted.
// One register stage drives the same broadcast to all twelve tiles.
module egid_tracks import egid_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TRACK_BITS-1:0] trk_data,
  input  logic                  trk_valid,
  input  logic                  accept,
  input  logic                  track_window,
  output logic [TRACK_BITS-1:0] tile_data,
  output logic                  tile_write,
  output logic [SLOT_BITS-1:0]  tile_slot,
  output logic                  tile_bank,
  output logic                  tile_clear,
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
  // its bank, and the tile keeps the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_write <= 1'b0;
      tile_clear <= 1'b0;
    end else begin
      tile_write <= store;
      tile_clear <= accept;
    end
  end

  always_ff @(posedge clk) begin
    tile_data <= track;
    tile_slot <= slot;
    tile_bank <= bank;
  end

endmodule
