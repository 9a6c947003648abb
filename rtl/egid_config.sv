// Settings transfer into clk_core and status snapshot back into pclk
// A commit copies the staging registers into the committed set, which stays
// still while a four-phase handshake moves it into the core's pending register.
// The core applies the pending set at an accepted start: the registers that
// hold it on the cfg bus sit beside each tile pair (egid_broadcast). The other way, the pclk side keeps asking for snapshots of the counters,
// which the core copies one 8-bit segment a cycle, so that every carry has
// reached the segment before it is copied.
module egid_config import egid_pkg::*, egid_top_pkg::*; (
  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             apb_seen_n,
  input  logic             scan_en,

  // pclk side
  input  logic             commit,
  input  logic [9:0]       staging_seed_thr,
  input  logic [7:0]       staging_shape_k,
  input  logic [3:0]       staging_match_deta,
  input  logic [3:0]       staging_match_dphi,
  input  logic [3:0]       staging_cone_deta,
  input  logic [3:0]       staging_cone_dphi,
  input  logic [3:0]       staging_trk_qual,
  input  logic [13:0]      staging_trk_iso,
  input  logic [13:0]      staging_tower_iso,
  output logic             busy,
  output logic [3:0][31:0] status,

  // core side
  input  logic             settings_apply,
  output logic             settings_pending,
  output logic [SETTINGS_BITS-1:0] settings_next,
  input  logic [3:0][31:0] counts
);

  localparam int SEGMENTS = 4;

  logic [SETTINGS_BITS-1:0] staging;
  logic [SETTINGS_BITS-1:0] committed;
  logic [SETTINGS_BITS-1:0] pending;

  logic transfer_request;
  logic transfer_request_sync;
  logic transfer_ack;
  logic transfer_ack_sync;
  logic load_waiting;
  logic out_of_reset;
  logic core_request;
  logic core_request_sync;
  logic idle;
  logic load;
  logic send;
  logic capture;
  logic accept_set;
  logic committed_clock;
  logic pending_clock;

  logic                snapshot_request;
  logic                snapshot_request_sync;
  logic                snapshot_ack;
  logic                snapshot_ack_sync;
  logic                snapshot_copy;
  logic [SEGMENTS-2:0] copy_step;
  logic [SEGMENTS-1:0] copy_strobe;
  logic [3:0][31:0]    snapshot;
  logic                status_clock;

  assign staging = {staging_tower_iso, staging_trk_iso, staging_trk_qual, staging_cone_dphi,
                    staging_cone_deta, staging_match_dphi, staging_match_deta, staging_shape_k,
                    staging_seed_thr};

  // pclk side

  // A commit, and the defaults after presetn, load the committed set. The
  // core's request only resends it. Either waits for the handshake to be idle.
  assign idle = ~transfer_request & ~transfer_ack_sync;
  assign load = commit | load_waiting;
  assign send = idle & (load | core_request_sync);
  assign busy = ~idle | load_waiting;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      transfer_request <= 1'b0;
      load_waiting <= 1'b1;
    end else begin
      if (send) begin
        transfer_request <= 1'b1;
      end else if (transfer_ack_sync) begin
        transfer_request <= 1'b0;
      end
      if (send) begin
        load_waiting <= 1'b0;
      end else if (commit) begin
        load_waiting <= 1'b1;
      end
    end
  end

  // The committed set has no reset: presetn clears the handshake first and the
  // defaults are loaded from staging by the first send after it, so the set
  // never moves under a transfer that the core may still be capturing.
  egid_clock_gate u_committed_gate (
    .clk     (pclk),
    .enable  (send & load),
    .scan_en (scan_en),
    .gclk    (committed_clock)
  );

  always_ff @(posedge committed_clock) begin
    committed <= staging;
  end

  egid_sync u_transfer_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (transfer_ack),
    .q     (transfer_ack_sync)
  );

  egid_sync u_core_request_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_request),
    .q     (core_request_sync)
  );

  // snapshot requests, one after the other
  assign snapshot_copy = snapshot_request & snapshot_ack_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (~snapshot_request & ~snapshot_ack_sync) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_copy) begin
      snapshot_request <= 1'b0;
    end
  end

  egid_sync u_snapshot_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  egid_clock_gate u_status_gate (
    .clk     (pclk),
    .enable  (snapshot_copy | ~apb_rst_n),
    .scan_en (scan_en),
    .gclk    (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (!apb_rst_n) begin
      status <= '0;
    end else begin
      status <= snapshot;
    end
  end

  // core side

  egid_sync u_transfer_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (transfer_request),
    .q     (transfer_request_sync)
  );

  assign capture = transfer_request_sync & ~transfer_ack;

  // A set that arrives while presetn is low at the pin may be one that the pclk
  // side sent just before presetn reached it, in answer to our request after a
  // core reset. We acknowledge it and drop it, and the defaults follow when
  // presetn ends.
  assign accept_set = capture & apb_seen_n;

  // The core asks for the committed set in its first cycle out of reset, and
  // any set that arrives after that answers it. Raising the request only then,
  // and not during reset, keeps a pclk side that is about to enter reset itself
  // from sending a set that presetn has already replaced.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      transfer_ack <= 1'b0;
      out_of_reset <= 1'b0;
      core_request <= 1'b0;
      settings_pending <= 1'b0;
    end else begin
      transfer_ack <= transfer_request_sync;
      out_of_reset <= 1'b1;
      if (!out_of_reset) begin
        core_request <= 1'b1;
      end else if (capture) begin
        core_request <= 1'b0;
      end
      settings_pending <= accept_set | (settings_pending & ~settings_apply);
    end
  end

  // pending set, replaced by a newer arrival
  egid_clock_gate u_pending_gate (
    .clk     (clk_core),
    .enable  (accept_set),
    .scan_en (scan_en),
    .gclk    (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending <= committed;
  end

  // The set that the next settings_apply loads into the applied registers
  assign settings_next = pending;

  // snapshot, segment i copied i cycles after segment 0
  // The core reset stops only a copy in progress. It leaves the request and
  // acknowledge alone, so an acknowledge that the pclk side may already have
  // seen stays up, and no segment changes, until that side has loaded the
  // snapshot and dropped its request. presetn clears the request, and the
  // acknowledge follows it down, so these flops need no reset of their own.
  egid_sync u_snapshot_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  assign copy_strobe = {copy_step, snapshot_request_sync & ~snapshot_ack & (copy_step == '0)};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      copy_step <= '0;
    end else begin
      copy_step <= copy_strobe[SEGMENTS-2:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (copy_strobe[SEGMENTS-1]) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_request_sync) begin
      snapshot_ack <= 1'b0;
    end
  end

  // The snapshot has no reset, so that a core reset never changes it while
  // the pclk side may be copying it.
  for (genvar i = 0; i < SEGMENTS; i++) begin : gen_segment
    logic            segment_clock;
    logic [3:0][7:0] segment;

    egid_clock_gate u_segment_gate (
      .clk     (clk_core),
      .enable  (copy_strobe[i]),
      .scan_en (scan_en),
      .gclk    (segment_clock)
    );

    always_ff @(posedge segment_clock) begin
      segment <= {counts[3][8*i +: 8], counts[2][8*i +: 8], counts[1][8*i +: 8], counts[0][8*i +: 8]};
    end

    for (genvar c = 0; c < 4; c++) begin : gen_counter
      assign snapshot[c][8*i +: 8] = segment[c];
    end
  end

endmodule
