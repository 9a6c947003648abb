// APB3 slave: staging registers, commit and status readback
module egid_apb import egid_pkg::*; (
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic             commit,
  output logic [9:0]       seed_thr,
  output logic [7:0]       shape_k,
  output logic [3:0]       match_deta,
  output logic [3:0]       match_dphi,
  output logic [3:0]       cone_deta,
  output logic [3:0]       cone_dphi,
  output logic [3:0]       trk_qual,
  output logic [13:0]      trk_iso,
  output logic [13:0]      tower_iso,
  input  logic             busy,
  input  logic [3:0][31:0] status
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SEED = 12'h008;
  localparam logic [11:0] ADDR_MATCH = 12'h00C;
  localparam logic [11:0] ADDR_ISO = 12'h010;
  localparam logic [11:0] ADDR_CROSSINGS = 12'h020;
  localparam logic [11:0] ADDR_TRACKS_DROPPED = 12'h024;
  localparam logic [11:0] ADDR_REJECTED = 12'h028;
  localparam logic [11:0] ADDR_ROW_ERRORS = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'hE61D_0100 | 32'(TRACK_SLOTS);

  logic        mapped;
  logic        writable;
  logic [31:0] read_data;
  logic        access;
  logic        write;
  logic        seed_clock;
  logic        match_clock;
  logic        iso_clock;

  // No wait states, so the slave is ready exactly when it is out of reset.
  assign pready = rst_n;

  // address decode
  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_data = '0;
    case (paddr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CTRL: begin
        writable = 1'b1;
        read_data = {30'd0, busy, 1'b0};
      end
      ADDR_SEED: begin
        writable = 1'b1;
        read_data = {8'd0, shape_k, 6'd0, seed_thr};
      end
      ADDR_MATCH: begin
        writable = 1'b1;
        read_data = {12'd0, trk_qual, cone_dphi, cone_deta, match_dphi, match_deta};
      end
      ADDR_ISO: begin
        writable = 1'b1;
        read_data = {2'd0, tower_iso, 2'd0, trk_iso};
      end
      ADDR_CROSSINGS: begin
        read_data = status[0];
      end
      ADDR_TRACKS_DROPPED: begin
        read_data = status[1];
      end
      ADDR_REJECTED: begin
        read_data = status[2];
      end
      ADDR_ROW_ERRORS: begin
        read_data = status[3];
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // access phase
  assign access = psel & penable & pready;
  assign write = access & pwrite & writable;
  assign pslverr = access & (~mapped | (pwrite & ~writable));
  assign prdata = (psel & ~pwrite) ? read_data : '0;
  assign commit = write & (paddr == ADDR_CTRL) & pwdata[0];

  // staging registers
  egid_clock_gate u_seed_gate (
    .clk     (pclk),
    .enable  ((write & (paddr == ADDR_SEED)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    if (!rst_n) begin
      seed_thr <= SEED_THR_DEFAULT;
      shape_k <= SHAPE_K_DEFAULT;
    end else begin
      seed_thr <= pwdata[9:0];
      shape_k <= pwdata[23:16];
    end
  end

  egid_clock_gate u_match_gate (
    .clk     (pclk),
    .enable  ((write & (paddr == ADDR_MATCH)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (match_clock)
  );

  always_ff @(posedge match_clock) begin
    if (!rst_n) begin
      match_deta <= MATCH_DETA_DEFAULT;
      match_dphi <= MATCH_DPHI_DEFAULT;
      cone_deta <= CONE_DETA_DEFAULT;
      cone_dphi <= CONE_DPHI_DEFAULT;
      trk_qual <= TRK_QUAL_DEFAULT;
    end else begin
      match_deta <= pwdata[3:0];
      match_dphi <= pwdata[7:4];
      cone_deta <= pwdata[11:8];
      cone_dphi <= pwdata[15:12];
      trk_qual <= pwdata[19:16];
    end
  end

  egid_clock_gate u_iso_gate (
    .clk     (pclk),
    .enable  ((write & (paddr == ADDR_ISO)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (iso_clock)
  );

  always_ff @(posedge iso_clock) begin
    if (!rst_n) begin
      trk_iso <= TRK_ISO_DEFAULT;
      tower_iso <= TOWER_ISO_DEFAULT;
    end else begin
      trk_iso <= pwdata[13:0];
      tower_iso <= pwdata[29:16];
    end
  end

endmodule
