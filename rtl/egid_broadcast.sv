// Broadcast registers beside one tile pair
// The crossing strobes, the track broadcast and the applied settings reach all
// twelve tiles with the same value in the same cycle. Each pair of tiles has its
// own copy of these registers, loaded from the same next value in the same
// cycle as the single register that it replaces, so that the long wire along
// the strip lies ahead of a register and only a short one follows it. Copies
// share their inputs, and synthesis merges such registers inside a module, so
// each copy is an instance of its own.
(* keep_hierarchy *)
module egid_broadcast import egid_pkg::*, egid_top_pkg::*; (
  input  logic                     clk,
  input  logic                     scan_en,

  // crossing strobes, with their synchronous reset already applied
  input  logic                     tile_valid_d,
  input  logic                     tile_start_d,
  input  logic                     cfg_load_d,
  output logic                     tile_valid,
  output logic                     tile_start,
  output logic                     cfg_load,

  // track broadcast, write and clear with their synchronous reset applied
  input  logic [TRACK_BITS-1:0]    trk_data_d,
  input  logic                     trk_write_d,
  input  logic [SLOT_BITS-1:0]     trk_slot_d,
  input  logic                     trk_bank_d,
  input  logic                     trk_clear_d,
  output logic [TRACK_BITS-1:0]    trk_data,
  output logic                     trk_write,
  output logic [SLOT_BITS-1:0]     trk_slot,
  output logic                     trk_bank,
  output logic                     trk_clear,

  // applied settings, loaded from the pending set at settings_apply
  input  logic                     settings_apply,
  input  logic [SETTINGS_BITS-1:0] settings,
  output logic [SETTINGS_BITS-1:0] applied
);

  logic applied_clock;

  always_ff @(posedge clk) begin
    tile_valid <= tile_valid_d;
    tile_start <= tile_start_d;
    cfg_load <= cfg_load_d;
  end

  always_ff @(posedge clk) begin
    trk_data <= trk_data_d;
    trk_write <= trk_write_d;
    trk_slot <= trk_slot_d;
    trk_bank <= trk_bank_d;
    trk_clear <= trk_clear_d;
  end

  egid_clock_gate u_applied_gate (
    .clk     (clk),
    .enable  (settings_apply),
    .scan_en (scan_en),
    .gclk    (applied_clock)
  );

  always_ff @(posedge applied_clock) begin
    applied <= settings;
  end

endmodule
