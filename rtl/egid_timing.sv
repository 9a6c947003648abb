// Crossing acceptance and the strobes of each crossing
// A start is accepted once the core has been out of reset long enough and the
// last accepted start is at least CROSSING_INTERVAL cycles back. Two phase
// counters follow the current and the previous crossing in copy cycles (cycle 0
// is the start at the south port), and every strobe to the tiles, the rho
// steps and tile 0's chain input are decoded from them. The strobes to the
// tiles leave as next values, for the registers beside each tile pair
// (egid_broadcast). Every strobe falls
// within twice CROSSING_INTERVAL of its start, so two counters are enough.
module egid_timing import egid_pkg::*, egid_top_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic row_valid,
  input  logic row_start,
  input  logic settings_pending,
  output logic accept,
  output logic track_window,
  output logic settings_apply,
  output logic tile_valid_d,
  output logic tile_start_d,
  output logic cfg_load_d,
  output logic chain_valid,
  output logic rho_capture,
  output logic rho_divide,
  output logic rho_publish,
  output logic event_crossing,
  output logic event_rejected,
  output logic event_row_error
);

  localparam int PHASE_BITS = 6;
  localparam int WORDS = 6;
  localparam logic [PHASE_BITS-1:0] PHASE_IDLE = '1;
  localparam logic [PHASE_BITS-1:0] PHASE_FIRST = PHASE_BITS'(2);
  localparam logic [PHASE_BITS-1:0] CHAIN_FIRST = PHASE_BITS'(CHAIN_START_CYCLE - 1);
  localparam logic [PHASE_BITS-1:0] CHAIN_LAST = PHASE_BITS'(CHAIN_START_CYCLE + WORDS - 2);
  localparam logic [PHASE_BITS-1:0] RHO_CAPTURE = PHASE_BITS'(RHO_CAPTURE_CYCLE - 1);
  localparam logic [PHASE_BITS-1:0] RHO_DIVIDE = PHASE_BITS'(RHO_DIVIDE_CYCLE - 1);
  localparam logic [PHASE_BITS-1:0] RHO_PUBLISH = PHASE_BITS'(RHO_PUBLISH_CYCLE - 1);

  // The counter leaves reset with the logic, four cycles after rst_core_n is
  // sampled high, and a start is decided one cycle after the pin, so a start
  // at pin cycle READY_CYCLES sees READY_CYCLES - 3.
  localparam logic [PHASE_BITS-1:0] READY_COUNT = PHASE_BITS'(READY_CYCLES - 3);

  function automatic logic [PHASE_BITS-1:0] advance(input logic [PHASE_BITS-1:0] phase);
    return (phase == PHASE_IDLE) ? phase : phase + 1'b1;
  endfunction

  function automatic logic in_range(input logic [PHASE_BITS-1:0] phase, input logic [PHASE_BITS-1:0] first,
                                    input logic [PHASE_BITS-1:0] last);
    return (phase >= first) && (phase <= last);
  endfunction

  logic [PHASE_BITS-1:0] ready_count;
  logic                  ready;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] previous_phase;
  logic                  current_loaded;
  logic                  spaced;
  logic                  held;
  logic                  in_rows;

  // ready after reset
  assign ready = ready_count == READY_COUNT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
    end else if (!ready) begin
      ready_count <= ready_count + 1'b1;
    end
  end

  // acceptance
  assign spaced = phase > PHASE_BITS'(CROSSING_INTERVAL);
  assign accept = row_valid & row_start & ready & spaced;

  // Only the current crossing can still be inside the settings hold, because
  // the one before it started at least twice CROSSING_INTERVAL ago.
  assign held = current_loaded & (phase <= PHASE_BITS'(CFG_HOLD_CYCLES));
  assign settings_apply = accept & settings_pending & ~held;

  // windows of the current crossing
  assign in_rows = accept | (phase <= PHASE_BITS'(ROWS));
  assign track_window = accept | (phase <= PHASE_BITS'(TRACK_WINDOW));

  // counter events
  assign event_crossing = accept;
  assign event_rejected = row_valid & row_start & ~accept;
  assign event_row_error = row_valid ^ in_rows;

  // phase counters, the decision for a start is made in copy cycle 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      previous_phase <= PHASE_IDLE;
      current_loaded <= 1'b0;
    end else if (accept) begin
      phase <= PHASE_FIRST;
      previous_phase <= advance(phase);
      current_loaded <= settings_apply;
    end else begin
      phase <= advance(phase);
      previous_phase <= advance(previous_phase);
    end
  end

  // Each strobe register is set in the cycle before the copy cycle that it marks.
  // The tile strobes' registers sit beside the tile pairs, so their synchronous
  // reset is applied here.
  assign tile_valid_d = rst_n & row_valid & in_rows;
  assign tile_start_d = rst_n & accept;
  assign cfg_load_d = rst_n & settings_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      rho_capture <= 1'b0;
      rho_divide <= 1'b0;
      rho_publish <= 1'b0;
    end else begin
      chain_valid <= in_range(phase, CHAIN_FIRST, CHAIN_LAST) | in_range(previous_phase, CHAIN_FIRST, CHAIN_LAST);
      rho_capture <= (phase == RHO_CAPTURE) | (previous_phase == RHO_CAPTURE);
      rho_divide <= (phase == RHO_DIVIDE) | (previous_phase == RHO_DIVIDE);
      rho_publish <= (phase == RHO_PUBLISH) | (previous_phase == RHO_PUBLISH);
    end
  end

endmodule
