// Status counters of the core
module egid_status (
  input  logic            clk,
  input  logic [3:0]      rst_n,
  input  logic            scan_en,
  input  logic            event_crossing,
  input  logic            event_dropped,
  input  logic            event_rejected,
  input  logic            event_row_error,
  output logic [3:0][31:0] counts
);

  // same order as the registers
  egid_counter u_crossings (
    .clk       (clk),
    .rst_n     (rst_n[0]),
    .scan_en   (scan_en),
    .increment (event_crossing),
    .count     (counts[0])
  );

  egid_counter u_tracks_dropped (
    .clk       (clk),
    .rst_n     (rst_n[1]),
    .scan_en   (scan_en),
    .increment (event_dropped),
    .count     (counts[1])
  );

  egid_counter u_rejected (
    .clk       (clk),
    .rst_n     (rst_n[2]),
    .scan_en   (scan_en),
    .increment (event_rejected),
    .count     (counts[2])
  );

  egid_counter u_row_errors (
    .clk       (clk),
    .rst_n     (rst_n[3]),
    .scan_en   (scan_en),
    .increment (event_row_error),
    .count     (counts[3])
  );

endmodule
