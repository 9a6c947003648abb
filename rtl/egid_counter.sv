// Pipelined 32-bit event counter
// The count is kept in 8-bit segments. Each segment has a terminal-count flag
// that is decoded one cycle ahead, and its carry into the next segment is
// registered, so no path is longer than an 8-bit increment. Segment i of count
// therefore lags the event stream by i cycles. A segment is clocked only when
// it counts.
module egid_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = 8;
  localparam logic [SEGMENT_BITS-1:0] LAST_BUT_ONE = {{(SEGMENT_BITS - 1){1'b1}}, 1'b0};

  logic                event_q;
  logic [SEGMENTS-1:0] carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 1'b0;
    end else begin
      event_q <= increment;
    end
  end

  assign carry[0] = event_q;

  for (genvar i = 0; i < SEGMENTS; i++) begin : gen_segment
    logic                    segment_clock;
    logic [SEGMENT_BITS-1:0] value;

    egid_clock_gate u_gate (
      .clk     (clk),
      .enable  (carry[i] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (segment_clock)
    );

    always_ff @(posedge segment_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count[i*SEGMENT_BITS +: SEGMENT_BITS] = value;

    // terminal count and registered carry
    if (i < SEGMENTS - 1) begin : gen_carry
      logic full;
      logic carry_out;

      always_ff @(posedge segment_clock) begin
        if (!rst_n) begin
          full <= 1'b0;
        end else begin
          full <= value == LAST_BUT_ONE;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          carry_out <= 1'b0;
        end else begin
          carry_out <= carry[i] & full;
        end
      end

      assign carry[i+1] = carry_out;
    end
  end

endmodule
