`timescale 1ns/1fs

// Self-checking testbench of one EGID copy. We load a case from
// tests/cases/<test>/, drive its rows, tracks, APB operations and resets, and
// compare every candidate burst, APB response and reset window with what the
// case expects. One process runs each clock and does all of that clock's work,
// so the order of drive and sample never depends on the simulator.
module egid_tb;

  localparam int MAX_LINES = 8192;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_CROSSINGS = 1024;
  localparam int WORDS = 6;
  localparam int FIRST_CASE_EDGE = 40;
  localparam int LATENCY_BOUND = 74;
  localparam int CAND_FIRST_CYCLE = 66;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int KNOWN_FROM_CYCLE = 10;
  localparam int CORE_RESET_SETTLE = 5;
  localparam int APB_RESET_SETTLE = 4;
  localparam real PCLK_PERIOD = 10.0;
  localparam int MIN_PERIOD_PS = 500;
  localparam int MAX_PERIOD_PS = 20000;
  localparam longint PCLK_PERIOD_HALF_PS = 20000;
  localparam real SAMPLE_AHEAD = 0.001;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_CORE_RESET = 4'd3;
  localparam logic [3:0] OP_APB_RESET = 4'd4;
  localparam logic [3:0] OP_READ_ERROR = 4'd5;
  localparam logic [3:0] OP_WRITE_ERROR = 4'd6;
  localparam logic [3:0] OP_END = 4'd7;
  localparam logic [3:0] OP_STRAY_INPUTS = 4'd8;
  localparam logic [3:0] OP_READ_EITHER = 4'd9;
  localparam logic [3:0] OP_OR_VALUE = 4'd10;

  typedef struct packed {
    logic spare;
    logic xtal_valid;
    logic xtal_start;
    logic trk_valid;
    logic [31:0] trk_data;
    logic [599:0] xtal_data;
  } stimulus_line_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [3:0] op;
    logic [11:0] addr;
    logic [31:0] data;
  } case_event_t;

  typedef struct packed {
    logic [31:0] start;
    logic [0:WORDS-1][47:0] words;
  } crossing_t;

  typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS} apb_phase_t;

  // design ports
  logic clk_core;
  logic pclk;
  logic rst_core_n;
  logic presetn;
  logic [599:0] xtal_data;
  logic xtal_valid;
  logic xtal_start;
  logic [31:0] trk_data;
  logic trk_valid;
  wire [47:0] cand_data;
  wire cand_valid;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [19:0] west_in_xtal;
  wire [3:0] west_in_mask;
  wire [19:0] west_in_sat;
  wire [13:0] west_in_tower;
  wire [19:0] west_out_xtal;
  wire [3:0] west_out_mask;
  wire [19:0] west_out_sat;
  wire [13:0] west_out_tower;
  wire [19:0] east_in_xtal;
  wire [3:0] east_in_mask;
  wire [19:0] east_in_sat;
  wire [13:0] east_in_tower;
  wire [19:0] east_out_xtal;
  wire [3:0] east_out_mask;
  wire [19:0] east_out_sat;
  wire [13:0] east_out_tower;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  // halo: a ring of one copy, or open edges
  logic ring;

  assign west_in_xtal = ring ? east_out_xtal : '0;
  assign west_in_mask = ring ? east_out_mask : '0;
  assign west_in_sat = ring ? east_out_sat : '0;
  assign west_in_tower = ring ? east_out_tower : '0;
  assign east_in_xtal = ring ? west_out_xtal : '0;
  assign east_in_mask = ring ? west_out_mask : '0;
  assign east_in_sat = ring ? west_out_sat : '0;
  assign east_in_tower = ring ? west_out_tower : '0;

  egid dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .rst_core_n(rst_core_n),
    .presetn(presetn),
    .xtal_data(xtal_data),
    .xtal_valid(xtal_valid),
    .xtal_start(xtal_start),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .west_in_xtal(west_in_xtal),
    .west_in_mask(west_in_mask),
    .west_in_sat(west_in_sat),
    .west_in_tower(west_in_tower),
    .west_out_xtal(west_out_xtal),
    .west_out_mask(west_out_mask),
    .west_out_sat(west_out_sat),
    .west_out_tower(west_out_tower),
    .east_in_xtal(east_in_xtal),
    .east_in_mask(east_in_mask),
    .east_in_sat(east_in_sat),
    .east_in_tower(east_in_tower),
    .east_out_xtal(east_out_xtal),
    .east_out_mask(east_out_mask),
    .east_out_sat(east_out_sat),
    .east_out_tower(east_out_tower),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test_name;
  string folder;
  real period;
  longint period_ps;
  logic [31:0] params [8];
  real period_given;
  stimulus_line_t stimulus [MAX_LINES];
  case_event_t case_events [MAX_EVENTS];
  crossing_t expected [MAX_CROSSINGS];
  int line_count;
  int event_count;
  int crossing_count;
  logic workload;
  longint end_cycle;

  // run state
  logic finished;
  logic end_reached;
  int core_event;
  longint core_reset_until;
  longint stray_until;
  int core_low_edges;
  int crossing_index;
  int burst_words;
  logic burst_just_ended;
  longint latency;
  longint first_word_cycle;
  longint last_word_cycle;
  int words_checked;

  int apb_event;
  int reset_event;
  longint apb_reset_until;
  int apb_low_edges;
  apb_phase_t apb_phase;
  logic apb_finished;
  int apb_done_count;
  logic next_presetn;
  logic next_psel;
  logic next_penable;
  logic next_pwrite;
  logic [11:0] next_paddr;
  logic [31:0] next_pwdata;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endtask

  task automatic wait_until(input real time_ns);
    #(time_ns - $realtime);
  endtask

  // field access through a copy, which Icarus needs for arrays of structs
  function automatic longint event_cycle(input int index);
    case_event_t entry;
    entry = case_events[index];
    return longint'(entry.cycle);
  endfunction

  function automatic logic [3:0] event_op(input int index);
    case_event_t entry;
    entry = case_events[index];
    return entry.op;
  endfunction

  function automatic logic [11:0] event_addr(input int index);
    case_event_t entry;
    entry = case_events[index];
    return entry.addr;
  endfunction

  function automatic longint event_data(input int index);
    case_event_t entry;
    entry = case_events[index];
    return longint'(entry.data);
  endfunction

  function automatic longint expected_start(input int index);
    crossing_t entry;
    entry = expected[index];
    return longint'(entry.start);
  endfunction

  function automatic logic is_apb_op(input logic [3:0] op);
    return op == OP_WRITE || op == OP_READ || op == OP_READ_ERROR || op == OP_WRITE_ERROR || op == OP_READ_EITHER;
  endfunction

  // The first pclk edge at or after core edge 'cycle', in whole half
  // picoseconds, because a core edge falls on half a picosecond and rounding
  // it to the simulator's precision could move it past a pclk edge.
  function automatic longint pclk_edge_at_or_after(input longint cycle);
    longint core_half_ps;
    longint after;
    core_half_ps = (2 * (FIRST_CASE_EDGE + cycle) + 1) * period_ps;
    after = core_half_ps - PCLK_PERIOD_HALF_PS / 2;
    return after <= 0 ? 0 : (after + PCLK_PERIOD_HALF_PS - 1) / PCLK_PERIOD_HALF_PS;
  endfunction

  // case loading
  task automatic require_file(input string name);
    int handle;
    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s/%s", folder, name));
    else
      $fclose(handle);
  endtask

  task automatic load_case();
    require_file("params.hex");
    require_file("stim.hex");
    require_file("events.hex");
    require_file("expect.hex");
    if (finished)
      return;

    // An entry that no line reached keeps all ones, which no real line can be.
    foreach (params[index])
      params[index] = '1;
    $readmemh({folder, "/params.hex"}, params);
    if (params[5] === '1 || $isunknown(params[5]) || params[6] !== '1)
      fail("params.hex does not hold six words");
    if (params[0] > 1 || params[4] > 1)
      fail($sformatf("params.hex: halo mode %0d or workload flag %0d out of range", params[0], params[4]));
    if (params[1] == 0 || params[1] > MAX_LINES)
      fail($sformatf("params.hex: %0d stimulus lines, the bench holds 1 to %0d", params[1], MAX_LINES));
    if (params[2] == 0 || params[2] > MAX_EVENTS)
      fail($sformatf("params.hex: %0d events, the bench holds 1 to %0d", params[2], MAX_EVENTS));
    if (params[3] > MAX_CROSSINGS)
      fail($sformatf("params.hex: %0d crossings, the bench holds up to %0d", params[3], MAX_CROSSINGS));
    if (params[5] < MIN_PERIOD_PS || params[5] > MAX_PERIOD_PS)
      fail($sformatf("params.hex: clk_core period of %0d ps, the bench runs %0d to %0d ps", params[5], MIN_PERIOD_PS, MAX_PERIOD_PS));
    if (finished)
      return;
    ring = params[0][0];
    line_count = int'(params[1]);
    event_count = int'(params[2]);
    crossing_count = int'(params[3]);
    workload = params[4][0];
    period_ps = longint'(params[5]);
    period = real'(period_ps) / 1000.0;

    foreach (stimulus[index])
      stimulus[index] = '1;
    foreach (case_events[index])
      case_events[index] = '1;
    foreach (expected[index])
      expected[index] = '1;
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/events.hex"}, case_events);
    if (crossing_count > 0)
      $readmemh({folder, "/expect.hex"}, expected);

    // line counts against params.hex
    if (stimulus[line_count - 1] === '1 || $isunknown(stimulus[line_count - 1]))
      fail($sformatf("stim.hex holds fewer than %0d lines", line_count));
    if (line_count < MAX_LINES && stimulus[line_count] !== '1)
      fail($sformatf("stim.hex holds more than %0d lines", line_count));
    if (case_events[event_count - 1] === '1 || $isunknown(case_events[event_count - 1]))
      fail($sformatf("events.hex holds fewer than %0d lines", event_count));
    if (event_count < MAX_EVENTS && case_events[event_count] !== '1)
      fail($sformatf("events.hex holds more than %0d lines", event_count));
    if (crossing_count > 0 && (expected[crossing_count - 1] === '1 || $isunknown(expected[crossing_count - 1])))
      fail($sformatf("expect.hex holds fewer than %0d lines", crossing_count));
    if (crossing_count < MAX_CROSSINGS && expected[crossing_count] !== '1)
      fail($sformatf("expect.hex holds more than %0d lines", crossing_count));
    if (finished)
      return;

    // event list
    end_cycle = -1;
    for (int index = 0; index < event_count; index++) begin
      if (event_op(index) == 4'd0 || event_op(index) > OP_OR_VALUE)
        fail($sformatf("events.hex line %0d: unknown op %0d", index + 1, event_op(index)));
      if (event_op(index) == OP_READ_EITHER
          && (index + 1 >= event_count || event_op(index + 1) != OP_OR_VALUE || event_cycle(index + 1) != event_cycle(index)))
        fail($sformatf("events.hex line %0d: a read of either value without its second value", index + 1));
      if (event_op(index) == OP_OR_VALUE && (index == 0 || event_op(index - 1) != OP_READ_EITHER))
        fail($sformatf("events.hex line %0d: a second value without its read", index + 1));
      if (event_op(index) == OP_STRAY_INPUTS && event_data(index) == 0)
        fail($sformatf("events.hex line %0d: stray inputs for 0 cycles", index + 1));
      if (index > 0 && event_cycle(index) < event_cycle(index - 1))
        fail($sformatf("events.hex line %0d: not sorted by cycle", index + 1));
      if ((event_op(index) == OP_CORE_RESET || event_op(index) == OP_APB_RESET) && event_data(index) == 0)
        fail($sformatf("events.hex line %0d: reset of length 0", index + 1));
      if (event_op(index) == OP_END && end_cycle < 0)
        end_cycle = event_cycle(index);
    end
    if (end_cycle < 0)
      fail("events.hex has no end of run");
    if (workload && crossing_count < 2)
      fail("a workload needs at least two crossings for its interval");
  endtask

  // core domain: drive on the falling edge, sample just ahead of the rising one
  task automatic drive_core(input longint cycle);
    stimulus_line_t line;
    while (core_event < event_count && event_cycle(core_event) <= cycle) begin
      if (event_op(core_event) == OP_CORE_RESET && event_cycle(core_event) == cycle)
        core_reset_until = cycle + event_data(core_event);
      if (event_op(core_event) == OP_STRAY_INPUTS && event_cycle(core_event) == cycle)
        stray_until = cycle + event_data(core_event);
      core_event++;
    end
    rst_core_n = cycle >= core_reset_until;

    if (cycle >= 0 && cycle < line_count) begin
      line = stimulus[cycle];
      xtal_data = line.xtal_data;
      xtal_valid = line.xtal_valid;
      xtal_start = line.xtal_start;
      trk_data = line.trk_data;
      trk_valid = line.trk_valid;
    end else begin
      xtal_data = '0;
      xtal_valid = 1'b0;
      xtal_start = 1'b0;
      trk_data = '0;
      trk_valid = 1'b0;
    end

    // rows and tracks outside every crossing, which the counters take
    if (cycle >= 0 && cycle < stray_until) begin
      xtal_valid = 1'b1;
      trk_valid = 1'b1;
    end
  endtask

  function automatic logic halo_quiet();
    return {west_out_xtal, west_out_mask, west_out_sat, west_out_tower,
            east_out_xtal, east_out_mask, east_out_sat, east_out_tower} === '0;
  endfunction

  function automatic logic outputs_unknown();
    return $isunknown({cand_data, cand_valid, apb_prdata, apb_pready, apb_pslverr,
                       west_out_xtal, west_out_mask, west_out_sat, west_out_tower,
                       east_out_xtal, east_out_mask, east_out_sat, east_out_tower, scan_out});
  endfunction

  function automatic logic [47:0] expected_word(input crossing_t crossing, input int index);
    logic [WORDS*48-1:0] words;
    words = crossing.words;
    return words[48 * (WORDS - 1 - index) +: 48];
  endfunction

  task automatic check_word(input longint cycle);
    crossing_t crossing;
    longint this_latency;

    if (crossing_index >= crossing_count) begin
      fail($sformatf("cycle %0d: cand_valid with no crossing left to expect (%0d expected)", cycle, crossing_count));
      return;
    end
    crossing = expected[crossing_index];

    // first word: latency
    if (burst_words == 0) begin
      this_latency = cycle - longint'(crossing.start);
      if (this_latency <= 0 || this_latency > LATENCY_BOUND)
        fail($sformatf("cycle %0d: crossing %0d (start %0d) begins after %0d cycles, outside 1 to %0d",
                       cycle, crossing_index, crossing.start, this_latency, LATENCY_BOUND));
      else if (this_latency != CAND_FIRST_CYCLE)
        fail($sformatf("cycle %0d: crossing %0d (start %0d) begins after %0d cycles, not %0d",
                       cycle, crossing_index, crossing.start, this_latency, CAND_FIRST_CYCLE));
      latency = this_latency;
      if (crossing_index == 0)
        first_word_cycle = cycle;
      last_word_cycle = cycle;
    end

    if (cand_data !== expected_word(crossing, burst_words))
      fail($sformatf("cycle %0d: crossing %0d (start %0d) word %0d is %012h, expected %012h",
                     cycle, crossing_index, crossing.start, burst_words, cand_data, expected_word(crossing, burst_words)));
    words_checked++;
    burst_words++;
    if (burst_words == WORDS) begin
      burst_words = 0;
      burst_just_ended = 1'b1;
      crossing_index++;
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("egid_tb: %s: %0d of %0d crossings, %0d words and %0d APB operations checked",
             test_name, crossing_index, crossing_count, words_checked, apb_done_count);
    if (crossing_count > 0)
      $display("FIGURE latency_cycles %0d", latency);
    if (workload)
      $display("FIGURE crossing_interval_cycles %0d",
               (2 * (last_word_cycle - first_word_cycle) + (crossing_count - 1)) / (2 * (crossing_count - 1)));
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic sample_core(input longint cycle);
    if (cycle >= KNOWN_FROM_CYCLE && outputs_unknown())
      fail($sformatf("cycle %0d: an output is X or Z", cycle));

    // reset window
    if (!rst_core_n) begin
      if (core_low_edges >= CORE_RESET_SETTLE && (cand_valid !== 1'b0 || !halo_quiet()))
        fail($sformatf("cycle %0d: cand_valid or a halo output is not zero %0d cycles into a core reset",
                       cycle, core_low_edges));
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end

    // candidate bursts
    if (cycle >= 0) begin
      if (cand_valid === 1'b1) begin
        if (burst_just_ended)
          fail($sformatf("cycle %0d: crossing %0d sent more than %0d words", cycle, crossing_index - 1, WORDS));
        else
          check_word(cycle);
      end else begin
        burst_just_ended = 1'b0;
        if (burst_words != 0)
          fail($sformatf("cycle %0d: crossing %0d (start %0d) sent %0d words, not %0d",
                         cycle, crossing_index, expected_start(crossing_index), burst_words, WORDS));
      end
    end

    // end of run
    if (cycle == end_cycle) begin
      end_reached = 1'b1;
      if (crossing_index < crossing_count)
        fail($sformatf("end at cycle %0d: %0d of %0d crossings came out, crossing %0d (start %0d) is missing",
                       cycle, crossing_index, crossing_count, crossing_index, expected_start(crossing_index)));
    end
    if (end_reached && apb_finished && !finished)
      finish_run();
  endtask

  task automatic run_core();
    longint cycle;
    for (longint edge_index = 0; ; edge_index++) begin
      cycle = edge_index - FIRST_CASE_EDGE;
      wait_until((edge_index + 0.5) * period - SAMPLE_AHEAD);
      sample_core(cycle);
      wait_until((edge_index + 0.5) * period);
      clk_core = 1'b1;
      wait_until((edge_index + 1.0) * period);
      clk_core = 1'b0;
      drive_core(cycle + 1);
    end
  endtask

  // APB domain: decide at each edge, drive on the following falling edge
  task automatic complete_apb(input longint pclk_edge);
    case_event_t operation;
    longint other;
    operation = case_events[apb_event];
    case (operation.op)
      OP_WRITE, OP_READ, OP_READ_EITHER:
        if (apb_pslverr !== 1'b0)
          fail($sformatf("pclk edge %0d: %s of 0x%03h (event at cycle %0d) ended with pslverr %b, expected 0",
                         pclk_edge, operation.op == OP_WRITE ? "write" : "read", operation.addr, operation.cycle, apb_pslverr));
      default:
        if (apb_pslverr !== 1'b1)
          fail($sformatf("pclk edge %0d: %s of 0x%03h (event at cycle %0d) ended with pslverr %b, expected 1",
                         pclk_edge, operation.op == OP_WRITE_ERROR ? "write" : "read", operation.addr, operation.cycle, apb_pslverr));
    endcase
    if (operation.op == OP_READ && apb_prdata !== operation.data)
      fail($sformatf("pclk edge %0d: read of 0x%03h (event at cycle %0d) returned %08h, expected %08h",
                     pclk_edge, operation.addr, operation.cycle, apb_prdata, operation.data));

    // a read that may return either of two snapshots, each register whole
    if (operation.op == OP_READ_EITHER) begin
      other = event_data(apb_event + 1);
      if (apb_prdata !== operation.data && apb_prdata !== other[31:0])
        fail($sformatf("pclk edge %0d: read of 0x%03h (event at cycle %0d) returned %08h, expected %08h or %08h",
                       pclk_edge, operation.addr, operation.cycle, apb_prdata, operation.data, other[31:0]));
    end
    apb_done_count++;
    apb_event++;
  endtask

  task automatic sample_apb(input longint pclk_edge);
    case_event_t operation;

    // pready while presetn is low
    if (!presetn) begin
      apb_low_edges++;
      if (apb_low_edges >= APB_RESET_SETTLE && apb_pready !== 1'b0)
        fail($sformatf("pclk edge %0d: apb_pready is %b %0d cycles into an APB reset", pclk_edge, apb_pready, apb_low_edges));
    end else begin
      apb_low_edges = 0;
    end

    // APB resets that start at this edge
    while (reset_event < event_count
           && pclk_edge_at_or_after(event_cycle(reset_event)) <= pclk_edge) begin
      if (event_op(reset_event) == OP_APB_RESET)
        apb_reset_until = pclk_edge + event_data(reset_event);
      reset_event++;
    end
    next_presetn = pclk_edge + 1 > apb_reset_until;

    // transfer in progress
    case (apb_phase)
      APB_SETUP: begin
        apb_phase = APB_ACCESS;
        next_penable = 1'b1;
      end
      APB_ACCESS:
        if (apb_pready === 1'b1) begin
          complete_apb(pclk_edge);
          apb_phase = APB_IDLE;
        end
      default: ;
    endcase

    // next transfer
    if (apb_phase == APB_IDLE) begin
      while (apb_event < event_count && !is_apb_op(event_op(apb_event)))
        apb_event++;
      next_psel = 1'b0;
      next_penable = 1'b0;
      next_pwrite = 1'b0;
      next_paddr = '0;
      next_pwdata = '0;
      if (apb_event >= event_count) begin
        apb_finished = 1'b1;
      end else begin
        operation = case_events[apb_event];
        if (pclk_edge_at_or_after(longint'(operation.cycle)) <= pclk_edge) begin
          apb_phase = APB_SETUP;
          next_psel = 1'b1;
          next_pwrite = operation.op == OP_WRITE || operation.op == OP_WRITE_ERROR;
          next_paddr = operation.addr;
          next_pwdata = next_pwrite ? operation.data : '0;
        end
      end
    end
  endtask

  task automatic run_apb();
    for (longint pclk_edge = 0; ; pclk_edge++) begin
      wait_until((pclk_edge + 0.5) * PCLK_PERIOD - SAMPLE_AHEAD);
      sample_apb(pclk_edge);
      wait_until((pclk_edge + 0.5) * PCLK_PERIOD);
      pclk = 1'b1;
      wait_until((pclk_edge + 1.0) * PCLK_PERIOD);
      pclk = 1'b0;
      presetn = next_presetn;
      apb_psel = next_psel;
      apb_penable = next_penable;
      apb_pwrite = next_pwrite;
      apb_paddr = next_paddr;
      apb_pwdata = next_pwdata;
    end
  endtask

  task automatic run_watchdog();
    wait_until((FIRST_CASE_EDGE + end_cycle + WATCHDOG_CYCLES + 0.5) * period);
    if (apb_finished)
      fail($sformatf("time-out %0d cycles after the end at cycle %0d, with %0d of %0d crossings out",
                     WATCHDOG_CYCLES, end_cycle, crossing_index, crossing_count));
    else
      fail($sformatf("time-out %0d cycles after the end at cycle %0d: the APB operation of events.hex line %0d (0x%03h) never completed",
                     WATCHDOG_CYCLES, end_cycle, apb_event + 1, event_addr(apb_event)));
  endtask

  initial begin
    // quiet ports, both resets asserted
    clk_core = 1'b0;
    pclk = 1'b0;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    xtal_data = '0;
    xtal_valid = 1'b0;
    xtal_start = 1'b0;
    trk_data = '0;
    trk_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ring = 1'b0;

    // run state
    finished = 1'b0;
    end_reached = 1'b0;
    core_event = 0;
    core_reset_until = 0;
    stray_until = 0;
    core_low_edges = 0;
    crossing_index = 0;
    burst_words = 0;
    burst_just_ended = 1'b0;
    latency = 0;
    first_word_cycle = 0;
    last_word_cycle = 0;
    words_checked = 0;
    apb_event = 0;
    reset_event = 0;
    apb_reset_until = 1;
    apb_low_edges = 0;
    apb_phase = APB_IDLE;
    apb_finished = 1'b0;
    apb_done_count = 0;
    next_presetn = 1'b0;
    next_psel = 1'b0;
    next_penable = 1'b0;
    next_pwrite = 1'b0;
    next_paddr = '0;
    next_pwdata = '0;
    line_count = 0;
    event_count = 0;
    crossing_count = 0;
    workload = 1'b0;
    end_cycle = 0;

    // options
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=<run> given");
    folder = {"tests/cases/", test_name};

    if (!finished)
      load_case();

    // The case was timed for its own clk_core period, so a +period_ns must
    // give the same one. The first +period_ns on the command line counts.
    if (!finished && $value$plusargs("period_ns=%f", period_given)
        && longint'($rtoi(period_given * 1000.0 + 0.5)) != period_ps)
      fail($sformatf("+period_ns=%0.3f, but the case was made for a clk_core period of %0d ps", period_given, period_ps));
    if (!finished)
      fork
        run_core();
        run_apb();
        run_watchdog();
      join_none
  end

endmodule
