// Halyard-ALF top-level testbench

module halyard_alf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Array size of the build under test. Both follow the RTL's COLUMNS.
  localparam int COLUMNS = 12;
  localparam int PHASES = (90 + COLUMNS - 1) / COLUMNS;

  // Segments and frames
  localparam int SEGMENT_BEATS = 256;
  localparam int SEGMENT_BLOCKS = 60;
  localparam int SEGMENT_CYCLES = SEGMENT_BLOCKS * 16 * PHASES;
  localparam int SEGMENT_SLACK = 8;
  localparam int SEGMENT_NEW_SAMPLES = 1280;
  localparam int FRAME_WORDS = 475;

  // Resets: three synchronizer cycles, then 250 clearing cycles
  localparam real RESET_MIN_NS = 10.0;
  localparam int CLEAR_EDGES = 3 + 250;
  localparam real EDGE_CLEAR_NS = 0.1;

  // A start write's request passes two synchronizer stages before an edge can perform it, and the ready
  // outputs rise at the second edge after that one, so they are first sampled high at the sixth clk edge
  // after csr_req rises at the earliest.
  localparam int START_FIRST_EDGE = 6;
  localparam real CFG_PERIOD_NS = 5.0;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERRORS = 8'h03;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h04;
  localparam logic [7:0] REG_DROPPED = 8'h05;
  localparam logic [7:0] REG_PICTURE = 8'h08;
  localparam logic [7:0] REG_CTU = 8'h09;
  localparam logic [7:0] REG_SEAM0 = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h414C4631;
  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_DRAINING = 32'h02;
  localparam logic [31:0] STATUS_CLEARING = 32'h04;
  localparam logic [31:0] STATUS_BAND_DONE = 32'h08;
  localparam logic [31:0] STATUS_CORE_DONE = 32'h10;
  localparam logic [31:0] STATUS_STARTED = 32'h20;
  localparam logic [31:0] STATUS_BAND_SEEKING = 32'h40;
  localparam logic [31:0] STATUS_CORE_SEEKING = 32'h80;
  localparam logic [31:0] STATUS_ALL = 32'hFF;
  localparam logic [31:0] CONTROL_APPLY = 32'h1;
  localparam logic [31:0] CONTROL_START = 32'h2;
  localparam logic [31:0] CONTROL_NO_SEEK = 32'h4;
  localparam logic [31:0] ERRORS_RESET = 32'h10;

  // Reset sweep through one block period of the array
  localparam int BLOCK_CYCLES = 16 * PHASES;
  localparam int SWEEP_RESETS = 16;
  localparam int SWEEP_STEP = (BLOCK_CYCLES + SWEEP_RESETS - 1) / SWEEP_RESETS;
  localparam int SWEEP_FROM = BLOCK_CYCLES * 3 / 2;
  localparam logic [2:0] SEAM_NONE = 3'd6;
  localparam logic [6:0] INDEX_NONE = 7'd127;
  localparam logic [31:0] EMPTY_FRAME_ERRORS = 32'h6;

  // Case size limits
  localparam int MAX_BAND = 1 << 16;
  localparam int MAX_CORE = 1 << 18;
  localparam int MAX_CSR = 1 << 12;
  localparam int MAX_WORDS = 1 << 14;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_SEGMENTS = 1 << 12;

  // Watchdog
  localparam longint STALL_CYCLES = 100000;
  localparam longint RUN_CYCLES = 400000;
  localparam int ERRORS_SHOWN = 20;
  localparam int FAILURE_LIMIT = 100;

  // Solver port ready modes
  localparam int READY_RANDOM = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_LOW = 2;

  // Frame orders for the end-marker holds
  localparam int BAND_FIRST = 0;
  localparam int CORE_FIRST = 1;

  // Reset cases: procedures that reach the reset point, and the lines of resync.hex
  localparam int SCENARIO_BAND_DONE = 1;
  localparam int SCENARIO_CORE_DONE = 2;
  localparam int SCENARIO_MID = 3;
  localparam int SCENARIO_BETWEEN = 4;
  localparam int SCENARIO_RESTART = 5;
  localparam int SCENARIO_DRAIN = 6;
  localparam int SCENARIO_RUN_AHEAD = 7;
  localparam int SCENARIO_STAND = 8;
  localparam int RESYNC_LINES = 64;
  localparam int RESYNC_FIXED = 21;
  localparam int RESYNC_EXTENSION = 8;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;
  localparam int WAIT_CHECK_CYCLES = 300;
  localparam int STALL_SEEN_CYCLES = 200;
  localparam int DRAIN_HOLD_CYCLES = 1500;
  localparam int AHEAD_LIMIT = SEGMENT_BEATS + 2;

  // Reset cases with lines after the tag comparisons: the first register access after the reset, and the
  // sources that offer their beat as it falls. Such a case stops waiting, and fails, once no port has
  // moved for three segments' work.
  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_STATUS = 1;
  localparam int ACCESS_ERRORS = 2;
  localparam int ACCESS_DROPPED = 3;
  localparam int ACCESS_WRITE = 4;
  localparam logic [31:0] OFFER_BAND = 32'h1;
  localparam logic [31:0] OFFER_CORE = 32'h2;
  localparam longint GIVE_UP_CYCLES = 3 * SEGMENT_CYCLES;

  // Ports
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic band_valid;
  wire band_ready;
  logic [127:0] band_data;
  logic core_valid;
  wire core_ready;
  logic [63:0] core_data;
  wire sol_valid;
  logic sol_ready;
  wire [255:0] sol_data;
  logic csr_req;
  wire csr_ack;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  wire [31:0] csr_rdata;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  halyard_alf dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .band_valid(band_valid),
    .band_ready(band_ready),
    .band_data(band_data),
    .core_valid(core_valid),
    .core_ready(core_ready),
    .core_data(core_data),
    .sol_valid(sol_valid),
    .sol_ready(sol_ready),
    .sol_data(sol_data),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  int seed;
  real period_ns;
  real clk_phase_ns;
  real clk_rise_ns;
  real cfg_phase_ns;
  bit run_started;
  bit checks_on;
  bit finished;
  int failures;
  longint cycle;
  longint progress_cycle;
  int unsigned random_state;

  // Case data
  logic [31:0] meta [0:5];
  logic [127:0] band_beats [0:MAX_BAND-1];
  logic [63:0] core_beats [0:MAX_CORE-1];
  logic [47:0] csr_entries [0:MAX_CSR-1];
  logic [255:0] expect_words [0:MAX_WORDS-1];
  int band_count;
  int core_count;
  int csr_count;
  int expect_count;
  logic [31:0] expect_errors;
  int frames;
  bit clean_case;
  int band_known;
  int core_known;
  int words_known;
  int empty_frame;
  int entries_in_frame [0:MAX_FRAMES];
  longint case_first_cycle;

  // Band framing as the block sees it
  byte unsigned band_frame_of_beat [0:MAX_BAND-1];
  shortint segment_of_beat [0:MAX_BAND-1];  // segment whose last beat this is
  int band_frame_start [0:MAX_FRAMES];
  int band_frame_end [0:MAX_FRAMES-1];
  int band_last_segment [0:MAX_FRAMES-1];
  int segments;
  int segment_start [0:MAX_SEGMENTS-1];
  int segment_frame [0:MAX_SEGMENTS-1];
  int segment_in_frame [0:MAX_SEGMENTS-1];
  bit segment_complete [0:MAX_SEGMENTS-1];
  longint segment_taken_cycle [0:MAX_SEGMENTS-1];

  // Core framing
  byte unsigned core_frame_of_beat [0:MAX_CORE-1];
  int core_frame_start [0:MAX_FRAMES];
  int core_frame_last [0:MAX_FRAMES-1];

  // Band source
  int band_next;
  int band_offer;
  bit band_offering;
  int band_limit;
  int band_gap;
  int band_idle_percent;
  bit band_rewind;
  int band_rewind_to;
  bit segment_gaps;
  int band_frame_begun;

  // Core source
  int core_next;
  int core_offer;
  bit core_offering;
  int core_limit;
  int core_idle_percent;
  bit core_rewind;
  int core_rewind_to;

  // Solver sink
  int sol_index;
  int drain_seen;
  int sol_ready_mode;
  int sol_ready_percent;
  bit sol_waiting;
  logic [255:0] sol_waiting_data;
  longint frame_done_cycle [0:MAX_FRAMES-1];
  longint drain_start_cycle;
  int replay_base;
  bit errors_lost;

  // Reset tracking
  bit rst_low;
  real rst_fall_ns;
  real rst_rise_ns;
  bit clk_quiet;
  bit quiet_reported;
  int edges_since_rise;
  int clk_resets;
  int clears_done;
  longint band_ready_rise_cycle;
  longint band_first_take_cycle;
  bit cfg_low;
  real cfg_fall_ns;
  int host_resets;
  int all_resets;

  // Register port
  int csr_tickets;
  int csr_serving;
  int csr_raises;
  bit background_reads;
  bit host_start;
  bit host_done;
  int host_state;
  bit host_write;
  logic [7:0] host_address;
  logic [31:0] host_data;
  logic [31:0] host_read_data;
  bit host_acknowledged;
  int csr_written;
  int csr_next_frame;
  bit csr_pause;
  bit csr_writer_busy;
  logic [31:0] shadow [0:255];
  logic ack_before;
  int ack_rise_resets;

  // Port start: the ports stay stopped from rst_n until a start write acts, which needs ERRORS.RESET
  // cleared first
  bit ports_stopped;
  bit stopped_reported;
  bit reset_pending;
  bit start_watch;
  real start_raise_ns;
  int start_edges;
  int resets_at_start;
  int expect_dropped;
  int expect_voided;

  // Resynchronization after rst_n, from resync.hex
  logic [31:0] resync [0:RESYNC_LINES-1];
  int scenario;
  int band_discard_until;
  int core_discard_until;
  int step_count;
  int resync_steps;
  int step_band [0:15];
  int step_core [0:15];
  bit seek_checks;
  bit seek_reported;
  bit resync_extended;
  int extension;
  bit first_access_done;
  int frame_mismatches;

  // Solver frames as the solver counts them, and the band's run-ahead
  int solver_open;
  int solver_voided;
  longint band_last_take_cycle;
  int ahead_at_drain_end [0:MAX_FRAMES-1];

  // Failures and the verdict

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    failures++;
    if (failures <= ERRORS_SHOWN) begin
      $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, message);
    end
    if (failures == ERRORS_SHOWN) begin
      $display("[%s] further failures are counted but not shown", test_name);
    end
  endfunction

  function automatic void finish_run(string reason);
    if (finished) begin
      return;
    end
    finished = 1;
    if (reason != "") begin
      failures++;
      $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, reason);
    end
    $display("[%s] %0d of %0d solver words checked, %0d clk cycles, %0d failures", test_name, sol_index,
             expect_count, cycle, failures);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Random numbers that do not depend on the simulator

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 0) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic real random_offset_ns();
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    return real'(20 + random_below(period_ps - 40)) / 1000.0;
  endfunction

  // Case loading and framing

  task automatic load_case();
    string folder;
    folder = $sformatf("tests/cases/%s", case_name);
    for (int i = 0; i < 6; i++) begin
      meta[i] = '0;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    band_count = int'(meta[0]);
    core_count = int'(meta[1]);
    csr_count = int'(meta[2]);
    expect_count = int'(meta[3]);
    expect_errors = meta[4];
    frames = int'(meta[5]);
    clean_case = (expect_errors == 0);
    band_known = band_count;
    core_known = core_count;
    words_known = expect_count;
    if (frames == 0 || frames > MAX_FRAMES || band_count > MAX_BAND || core_count > MAX_CORE
        || csr_count > MAX_CSR || expect_count > MAX_WORDS || expect_count != frames * FRAME_WORDS) begin
      finish_run($sformatf("case %s has an unreadable or oversized meta.hex", case_name));
      return;
    end
    $readmemh({folder, "/band.hex"}, band_beats);
    $readmemh({folder, "/core.hex"}, core_beats);
    $readmemh({folder, "/csr.hex"}, csr_entries);
    $readmemh({folder, "/expect.hex"}, expect_words);
    for (int f = 0; f <= MAX_FRAMES; f++) begin
      entries_in_frame[f] = 0;
    end
    for (int i = 0; i < csr_count; i++) begin
      if (int'(csr_entries[i][47:40]) <= MAX_FRAMES) begin
        entries_in_frame[int'(csr_entries[i][47:40])]++;
      end
    end
    $display("[%s] case %s: %0d band beats, %0d core beats, %0d register writes, %0d frames, register 0x03 ends at 0x%0h",
             test_name, case_name, band_count, core_count, csr_count, frames, expect_errors);
  endtask

  // Reset point and outcome of a reset case
  task automatic load_resync();
    for (int i = 0; i < RESYNC_LINES; i++) begin
      resync[i] = NONE;
    end
    $readmemh({"tests/cases/", case_name, "/resync.hex"}, resync);
    scenario = int'(resync[0]);
    resync_steps = int'(resync[20]);
    if (scenario < SCENARIO_BAND_DONE || scenario > SCENARIO_STAND || resync_steps < 1 || resync_steps > 16) begin
      finish_run($sformatf("case %s has no readable resync.hex", case_name));
      return;
    end
    for (int k = 0; k < resync_steps; k++) begin
      step_band[k] = int'(resync[RESYNC_FIXED + 2 * k]);
      step_core[k] = int'(resync[RESYNC_FIXED + 2 * k + 1]);
    end

    // Lines after the tag comparisons: resets, first access, band stop and offers
    extension = RESYNC_FIXED + 2 * resync_steps;
    resync_extended = resync[extension] != NONE;
    if (resync_extended && (extension + RESYNC_EXTENSION > RESYNC_LINES
                            || resync[extension + RESYNC_EXTENSION - 1] == NONE)) begin
      finish_run($sformatf("case %s has a short resync.hex", case_name));
      return;
    end
    if (!resync_extended && scenario > SCENARIO_DRAIN) begin
      finish_run($sformatf("case %s names procedure %0d without its lines", case_name, scenario));
      return;
    end
    if (resync_extended) begin
      $display("[%s] resets %0d (1 both), first access %0d raised in reset %0d, expected to read 0x%08h; band beats %0d to %0d taken at the reset, core beat %0d",
               test_name, resync[extension], resync[extension + 1], resync[extension + 2], resync[extension + 3],
               resync[extension + 4], resync[extension + 5], resync[extension + 6]);
    end
    $display("[%s] reset in frame %0d with band beat %0d to %0d, core beat %0d to %0d and %0d to %0d solver words taken; the ports run from band beat %0d and core beat %0d (frame %0d), DROPPED %0d",
             test_name, resync[1], resync[2], resync[3], resync[4], resync[5], resync[6], resync[7], resync[10],
             resync[11], resync[12], resync[13]);
  endtask

  // Frames end where the block sees them: a SEG_FIRST beat always starts a segment, a beat outside a
  // segment is dropped, and a complete segment flagged FRAME_LAST ends the band's frame.
  task automatic frame_case();
    int frame;
    int count;
    int start;
    bit in_segment;
    bit last;
    frame = 0;
    count = 0;
    start = 0;
    in_segment = 0;
    last = 0;
    segments = 0;
    band_frame_start[0] = 0;
    for (int i = 0; i < band_count; i++) begin
      band_frame_of_beat[i] = 8'(frame);
      segment_of_beat[i] = -1;
      if (band_beats[i][120]) begin
        in_segment = 1;
        count = 1;
        start = i;
        last = band_beats[i][125];
        segment_start[segments] = i;
        segment_frame[segments] = frame;
        segment_in_frame[segments] = 0;
        for (int s = segments - 1; s >= 0 && segment_frame[s] == frame; s--) begin
          segment_in_frame[segments]++;
        end
        segment_complete[segments] = 0;
        segment_taken_cycle[segments] = 0;
        segments++;
      end else if (in_segment) begin
        count++;
      end
      if (in_segment && count == SEGMENT_BEATS) begin
        in_segment = 0;
        segment_complete[segments - 1] = 1;
        segment_of_beat[i] = 16'(segments - 1);
        if (last && frame < MAX_FRAMES) begin
          band_last_segment[frame] = start;
          band_frame_end[frame] = i + 1;
          frame++;
          band_frame_start[frame] = i + 1;
        end
      end
    end
    if (frame < frames) begin
      finish_run($sformatf("band.hex ends %0d frames, meta.hex says %0d", frame, frames));
    end
    frame = 0;
    core_frame_start[0] = 0;
    for (int i = 0; i < core_count; i++) begin
      core_frame_of_beat[i] = 8'(frame);
      if (core_beats[i][60] && frame < MAX_FRAMES) begin
        core_frame_last[frame] = i;
        frame++;
        core_frame_start[frame] = i + 1;
      end
    end
    if (frame < frames) begin
      finish_run($sformatf("core.hex ends %0d frames, meta.hex says %0d", frame, frames));
    end
    for (int f = 0; f < frames; f++) begin
      $display("[%s] frame %0d: band beats %0d to %0d (last segment at %0d), core beats %0d to %0d", test_name, f,
               band_frame_start[f], band_frame_end[f] - 1, band_last_segment[f], core_frame_start[f],
               core_frame_last[f]);
    end
  endtask

  // Reset pulses. Each is asserted between clock edges and marks the window in which no port may transfer.

  task automatic assert_reset(bit clk_domain, bit cfg_domain);
    all_resets++;
    checks_on = 1;
    if (clk_domain) begin
      rst_n = 1'b0;
      rst_low = 1;
      rst_fall_ns = $realtime;
      clk_quiet = 1;
      quiet_reported = 0;
      edges_since_rise = 0;
      band_ready_rise_cycle = 0;
      band_first_take_cycle = 0;
      sol_waiting = 0;
      ports_stopped = 1;
      stopped_reported = 0;
      reset_pending = 1;
      start_watch = 0;
      clk_resets++;
    end
    if (cfg_domain) begin
      cfg_rst_n = 1'b0;
      cfg_low = 1;
      cfg_fall_ns = $realtime;
      host_resets++;
      csr_req <= 1'b0;
    end
  endtask

  function automatic bit clear_of_clk_edge();
    real since;
    since = $realtime - clk_rise_ns;
    return since > EDGE_CLEAR_NS && since < period_ns - EDGE_CLEAR_NS;
  endfunction

  // Keep the rise of rst_n clear of a clk edge, so that the edge that first samples it high is known
  // and the ready edge can be checked exactly
  task automatic release_reset(bit clk_domain, bit cfg_domain);
    if (clk_domain) begin
      while (!clear_of_clk_edge()) begin
        #(EDGE_CLEAR_NS);
      end
      rst_n = 1'b1;
      rst_low = 0;
      rst_rise_ns = $realtime;
    end
    if (cfg_domain) begin
      cfg_rst_n = 1'b1;
      cfg_low = 0;
    end
  endtask

  task automatic pulse_reset(bit clk_domain, bit cfg_domain, real length_ns);
    assert_reset(clk_domain, cfg_domain);
    #(length_ns);
    release_reset(clk_domain, cfg_domain);
  endtask

  task automatic at_random_point();
    @(posedge clk);
    #(random_offset_ns());
  endtask

  task automatic wait_cleared();
    wait (clears_done == clk_resets);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_words(int count);
    wait (sol_index >= count);
  endtask

  // Sources start again at a frame's first beat. Offers made during the reset stay up, so that the
  // bench sees them refused.
  task automatic restart_at_frame(int frame, bit offer);
    band_rewind_to = band_frame_start[frame];
    band_rewind = 1;
    core_rewind_to = core_frame_start[frame];
    core_rewind = 1;
    if (!offer) begin
      band_limit = band_frame_start[frame];
      core_limit = core_frame_start[frame];
    end
    sol_index = frame * FRAME_WORDS;
    drain_seen = frame;
    band_frame_begun = frame;
    replay_base = frame;
    csr_written = frame;
    csr_next_frame = frame + 1;
    sol_waiting = 0;
    for (int f = 0; f < frame; f++) begin
      frame_done_cycle[f] = 0;
    end
    errors_lost = 1;
  endtask

  task automatic release_sources();
    band_limit = band_count;
    core_limit = core_count;
  endtask

  // Register host: four-phase on cfg_clk. A reset of the register port drops the access.

  // Accesses queue in the order they are asked for
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    int ticket;
    ticket = csr_tickets;
    csr_tickets++;
    wait (csr_serving == ticket);
    wait (cfg_rst_n === 1'b1);
    host_write = write;
    host_address = address;
    host_data = data;
    host_acknowledged = 0;
    host_done = 0;
    host_start = 1;
    wait (host_done);
    read_data = host_read_data;
    acknowledged = host_acknowledged;
    progress_cycle = cycle;
    csr_serving++;
  endtask

  function automatic bit is_geometry(logic [7:0] address);
    return address == REG_PICTURE || address == REG_CTU || (address >= REG_SEAM0 && address <= REG_SEAM0 + 5);
  endfunction

  task automatic csr_set(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    csr_access(1'b1, address, data, unused, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("write of 0x%08h to register 0x%02h was not acknowledged", data, address));
    end
    if (is_geometry(address)) begin
      shadow[address] = data;
    end
  endtask

  task automatic csr_get(logic [7:0] address, output logic [31:0] data);
    bit acknowledged;
    csr_access(1'b0, address, '0, data, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("read of register 0x%02h was not acknowledged", address));
    end
  endtask

  task automatic csr_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    csr_get(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     expected, mask));
    end
  endtask

  task automatic expect_geometry(string what);
    csr_expect(REG_PICTURE, shadow[REG_PICTURE], '1, what);
    csr_expect(REG_CTU, shadow[REG_CTU], '1, what);
    for (int s = 0; s < 6; s++) begin
      csr_expect(REG_SEAM0 + 8'(s), shadow[REG_SEAM0 + s], '1, what);
    end
  endtask

  // Write every entry up to a frame, in file order, then APPLY
  task automatic program_frame(int frame);
    for (int f = 0; f <= frame; f++) begin
      for (int i = 0; i < csr_count; i++) begin
        if (int'(csr_entries[i][47:40]) == f) begin
          csr_set(csr_entries[i][39:32], csr_entries[i][31:0]);
        end
      end
    end
    csr_set(REG_CONTROL, 32'h1);
    csr_written = frame;
    csr_next_frame = frame + 1;
  endtask

  // Start write alone
  task automatic start_write(bit no_seek);
    csr_set(REG_CONTROL, CONTROL_START | (no_seek ? CONTROL_NO_SEEK : 32'h0));
  endtask

  // The host's sequence after rst_n: clear ERRORS.RESET, write the geometry and APPLY, then the start
  // write, and read STATUS. NO_SEEK is set only when neither source has sent a beat since rst_n.
  task automatic start_ports(int frame, bit no_seek);
    logic [31:0] status;
    int attempts;
    attempts = 0;
    if (clk_resets != resets_at_start) begin
      csr_expect(REG_ERRORS, ERRORS_RESET, ERRORS_RESET, "ERRORS.RESET after rst_n");
    end
    // Start again only after a reset that came during the sequence
    do begin
      resets_at_start = clk_resets;
      csr_set(REG_ERRORS, ERRORS_RESET);
      program_frame(frame);
      start_write(no_seek);
      csr_get(REG_STATUS, status);
      attempts++;
    end while (status[5] !== 1'b1 && clk_resets != resets_at_start && attempts < 4);
    if (status[5] !== 1'b1) begin
      fail($sformatf("STATUS reads 0x%08h after %0d start sequences, STARTED never set", status, attempts));
    end
    expect_dropped = no_seek ? 0 : -1;
  endtask

  // Entries of frame f go in once frame f-1 has taken its first band beat, and at least 30 cycles after
  // frame f-2 has drained, so that they land in the pending set of frame f-1.
  function automatic bit entries_due(int frame);
    if (frame < 1 || frame >= frames || band_frame_begun < frame) begin
      return 0;
    end
    if (frame == 1) begin
      return 1;
    end
    return sol_index >= (frame - 1) * FRAME_WORDS && frame_done_cycle[frame - 2] != 0
           && cycle >= frame_done_cycle[frame - 2] + 30;
  endfunction

  task automatic csr_entry_writer();
    int frame;
    forever begin
      @(posedge cfg_clk);
      if (!csr_pause && !finished && entries_due(csr_next_frame)) begin
        csr_writer_busy = 1;
        frame = csr_next_frame;
        for (int i = 0; i < csr_count; i++) begin
          if (int'(csr_entries[i][47:40]) == frame) begin
            csr_set(csr_entries[i][39:32], csr_entries[i][31:0]);
          end
        end
        csr_written = frame;
        csr_next_frame = frame + 1;
        $display("[%s] frame %0d register writes done at cycle %0d", test_name, frame, cycle);
        csr_writer_busy = 0;
      end
    end
  endtask

  task automatic pause_entry_writer();
    csr_pause = 1;
    wait (!csr_writer_busy);
  endtask

  // Traffic tasks

  // The core's FRAME_LAST beat of frame g waits until the entries of frame g+1 are written
  function automatic bit core_beat_allowed(int index);
    int frame;
    if (!core_beats[index][60]) begin
      return 1;
    end
    frame = int'(core_frame_of_beat[index]);
    return frame + 1 >= frames || csr_written >= frame + 1 || entries_in_frame[frame + 1] == 0;
  endfunction

  function automatic int next_segment_gap(int taken);
    int frame;
    if (!segment_gaps) begin
      return 0;
    end
    frame = int'(band_frame_of_beat[taken]);
    if (taken + 1 == band_frame_end[frame]) begin
      return SEGMENT_CYCLES * 3 / 2;
    end
    case (random_below(3))
      0: return SEGMENT_CYCLES + 100 + random_below(1000);
      1: return 20 + random_below(700);
      default: return random_below(5);
    endcase
  endfunction

  function automatic bit band_waits_at(int index);
    for (int k = 0; k < step_count; k++) begin
      if (step_band[k] == index) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit core_waits_at(int index);
    for (int k = 0; k < step_count; k++) begin
      if (step_core[k] == index) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit ends_segment(int index);
    return index + 1 >= band_count || band_beats[index + 1][120];
  endfunction

  // Datapath ports: sources, sink and checks, on the clk edge

  always @(posedge clk) begin : datapath
    bit band_take;
    bit core_take;
    bit sol_take;
    int frame;
    int segment;
    if (run_started && !finished) begin
      cycle = cycle + 1;
      band_take = band_valid === 1'b1 && band_ready === 1'b1;
      core_take = core_valid === 1'b1 && core_ready === 1'b1;
      sol_take = sol_valid === 1'b1 && sol_ready === 1'b1;

      // No transfer from the edge after rst_n falls to the end of clearing
      if (checks_on && clk_quiet && $realtime > rst_fall_ns) begin
        if ((band_ready !== 1'b0 || core_ready !== 1'b0 || sol_valid !== 1'b0) && !quiet_reported) begin
          fail($sformatf("band_ready %b core_ready %b sol_valid %b %s", band_ready, core_ready, sol_valid,
                         rst_low ? "while rst_n is low" : $sformatf("%0d edges after rst_n rose", edges_since_rise)));
          quiet_reported = 1;
        end
      end
      if (clk_quiet && !rst_low && $realtime > rst_rise_ns) begin
        edges_since_rise++;
        if (edges_since_rise >= CLEAR_EDGES) begin
          clk_quiet = 0;
          clears_done = clk_resets;
          $display("[%s] clearing done %0d edges after rst_n rose, cycle %0d", test_name, edges_since_rise, cycle);
        end
      end

      // The ports stay stopped until a start write acts. Both ready outputs then rise at one edge, and
      // before csr_ack rises for the write.
      if (checks_on && ports_stopped && !clk_quiet && !rst_low) begin
        if (start_watch) begin
          if ($realtime > start_raise_ns) begin
            start_edges++;
          end
          if (band_ready === 1'b1 || core_ready === 1'b1) begin
            if (band_ready !== 1'b1 || core_ready !== 1'b1) begin
              fail($sformatf("band_ready %b core_ready %b at the first edge after the start write at which either is high",
                             band_ready, core_ready));
            end
            if (start_edges < START_FIRST_EDGE) begin
              fail($sformatf("ready outputs high at clk edge %0d after the start write's request, before edge %0d",
                             start_edges, START_FIRST_EDGE));
            end
            $display("[%s] ports started: ready outputs first high at clk edge %0d after the start write's request, cycle %0d",
                     test_name, start_edges, cycle);
            band_ready_rise_cycle = cycle;
            ports_stopped = 0;
            start_watch = 0;
          end else if (csr_ack === 1'b1) begin
            fail("csr_ack rose for the start write while band_ready and core_ready were still low");
            ports_stopped = 0;
            start_watch = 0;
          end
        end else if ((band_ready !== 1'b0 || core_ready !== 1'b0) && !stopped_reported) begin
          fail($sformatf("band_ready %b core_ready %b with the ports stopped, and no start write acted on since rst_n",
                         band_ready, core_ready));
          stopped_reported = 1;
        end
      end

      // A seeking port stays ready. Only the beat at which it waits may be refused.
      if (seek_checks && checks_on && !ports_stopped && !clk_quiet && !rst_low && !seek_reported) begin
        if (band_next < band_discard_until && !band_waits_at(band_next) && band_ready !== 1'b1) begin
          fail($sformatf("band_ready %b while the band port seeks, at band beat %0d", band_ready, band_next));
          seek_reported = 1;
        end
        if (core_next < core_discard_until && !core_waits_at(core_next) && core_ready !== 1'b1) begin
          fail($sformatf("core_ready %b while the core port seeks, at core beat %0d", core_ready, core_next));
          seek_reported = 1;
        end
      end

      // Band beat taken
      if (band_take) begin
        progress_cycle = cycle;
        band_last_take_cycle = cycle;
        if (band_first_take_cycle == 0) begin
          band_first_take_cycle = cycle;
        end

        // A waiting port takes its beat only once the other port waits too
        for (int k = 0; k < step_count; k++) begin
          if (band_offer == step_band[k] && core_next < step_core[k]) begin
            fail($sformatf("band beat %0d, at which the band port waits, taken before the core port reached core beat %0d (at %0d)",
                           band_offer, step_core[k], core_next));
          end
        end

        // One segment of the next frame, and two beats more in the skid buffer. Beats discarded while
        // seeking are exempt.
        frame = int'(band_frame_of_beat[band_offer]);
        if (clean_case && band_offer >= band_discard_until && frame > drain_seen
            && band_offer >= band_frame_start[frame] + SEGMENT_BEATS + 2) begin
          fail($sformatf("band beat %0d of frame %0d taken before frame %0d started to drain, past the segment and two beats allowed",
                         band_offer, frame, frame - 1));
        end
        if (band_offer == band_frame_start[frame] && band_frame_begun < frame + 1) begin
          band_frame_begun = frame + 1;
        end
        band_next = band_offer + 1;
        band_offering = 0;
        if (ends_segment(band_offer)) begin
          band_gap = next_segment_gap(band_offer);
        end
        segment = int'(segment_of_beat[band_offer]);
        if (segment >= 0) begin
          segment_taken_cycle[segment] = cycle;
          $display("[%s] band segment %0d (frame %0d) taken by cycle %0d", test_name, segment, frame, cycle);
        end
      end

      // Core beat taken. The core port is held from FRAME_LAST until the drain ends.
      if (core_take) begin
        progress_cycle = cycle;
        for (int k = 0; k < step_count; k++) begin
          if (core_offer == step_core[k] && band_next < step_band[k]) begin
            fail($sformatf("core beat %0d, at which the core port waits, taken before the band port reached band beat %0d (at %0d)",
                           core_offer, step_band[k], band_next));
          end
        end
        frame = int'(core_frame_of_beat[core_offer]);
        if (core_offer >= core_discard_until && frame > drain_seen) begin
          fail($sformatf("core beat %0d of frame %0d taken before frame %0d started to drain", core_offer, frame,
                         frame - 1));
        end
        core_next = core_offer + 1;
        core_offering = 0;
      end

      // A solver word waits unchanged until it is taken
      if (checks_on && sol_waiting && !clk_quiet) begin
        if (sol_valid !== 1'b1) begin
          fail($sformatf("sol_valid fell before solver word %0d was taken", sol_index));
        end else if (sol_data !== sol_waiting_data) begin
          fail($sformatf("sol_data changed while solver word %0d waited", sol_index));
        end
      end
      sol_waiting = sol_valid === 1'b1 && sol_ready !== 1'b1;
      sol_waiting_data = sol_data;
      if (sol_valid === 1'b1 && drain_seen < sol_index / FRAME_WORDS + 1) begin
        drain_seen = sol_index / FRAME_WORDS + 1;
        drain_start_cycle = cycle;
      end

      // Solver word taken
      if (sol_take) begin
        progress_cycle = cycle;

        // Count frames as the solver does: at FRAME_LAST, and a class 0, word 0 voids an open frame
        if (sol_data[249:240] == 10'h0 && solver_open > 0) begin
          solver_voided++;
          solver_open = 0;
        end
        solver_open = sol_data[250] ? 0 : solver_open + 1;

        if (sol_index >= words_known) begin
          fail($sformatf("solver word %0d beyond the %0d expected: %h", sol_index, words_known, sol_data));
        end else begin
          if (sol_data !== expect_words[sol_index]) begin
            if (!resync_extended || frame_mismatches == 0) begin
              fail($sformatf("solver word %0d (frame %0d, class %0d, word %0d): got %h, expected %h", sol_index,
                             sol_index / FRAME_WORDS, (sol_index % FRAME_WORDS) / 19, sol_index % 19, sol_data,
                             expect_words[sol_index]));
            end
            frame_mismatches++;
          end
          sol_index++;
          if (sol_index % FRAME_WORDS == 0) begin
            // Cases with extra lines name a wrong frame once, so that the case still runs to its end
            if (resync_extended && frame_mismatches > 1) begin
              fail($sformatf("frame %0d: %0d of %0d solver words differ", sol_index / FRAME_WORDS - 1,
                             frame_mismatches, FRAME_WORDS));
            end
            frame_mismatches = 0;
            frame_done_cycle[sol_index / FRAME_WORDS - 1] = cycle;
            if (sol_index / FRAME_WORDS < frames) begin
              ahead_at_drain_end[sol_index / FRAME_WORDS - 1] = band_next - band_frame_start[sol_index / FRAME_WORDS];
            end
            $display("[%s] frame %0d drained at cycle %0d in %0d cycles, %0d of %0d words checked", test_name,
                     sol_index / FRAME_WORDS - 1, cycle, cycle - drain_start_cycle + 1, sol_index, words_known);
          end
        end
      end

      // Restarts asked for during a reset
      if (band_rewind) begin
        band_rewind = 0;
        band_next = band_rewind_to;
        band_offering = 0;
        band_gap = 0;
      end
      if (core_rewind) begin
        core_rewind = 0;
        core_next = core_rewind_to;
        core_offering = 0;
      end

      // Next band offer
      if (!band_offering) begin
        if (band_gap > 0) begin
          band_gap--;
        end else if (band_next < band_limit && band_next < band_known && !chance(band_idle_percent)) begin
          band_offering = 1;
          band_offer = band_next;
        end
      end
      band_valid <= band_offering;
      band_data <= band_offering ? band_beats[band_offer] : {4{random_word()}};

      // Next core offer
      if (!core_offering && core_next < core_limit && core_next < core_known && core_beat_allowed(core_next)
          && !chance(core_idle_percent)) begin
        core_offering = 1;
        core_offer = core_next;
      end
      core_valid <= core_offering;
      core_data <= core_offering ? core_beats[core_offer] : {2{random_word()}};

      // Solver ready
      case (sol_ready_mode)
        READY_HIGH: sol_ready <= 1'b1;
        READY_LOW: sol_ready <= 1'b0;
        default: sol_ready <= chance(sol_ready_percent);
      endcase

      // Watchdog
      if (cycle - progress_cycle > STALL_CYCLES) begin
        finish_run($sformatf("time-out: no transfer on any port for %0d cycles (%0d of %0d words, band beat %0d, core beat %0d)",
                             STALL_CYCLES, sol_index, expect_count, band_next, core_next));
      end else if (cycle - case_first_cycle > RUN_CYCLES) begin
        finish_run($sformatf("time-out: case %s exceeded %0d cycles", case_name, RUN_CYCLES));
      end else if (failures >= FAILURE_LIMIT) begin
        finish_run("too many failures");
      end
    end
  end

  // Register host, four-phase on the cfg_clk edge. It drives the port from a static process, because an
  // assignment made after a timing control in a task can reach the design on the same edge. A reset of
  // the register port drops the access.
  localparam int HOST_IDLE = 0;
  localparam int HOST_WAIT_ACK = 1;
  localparam int HOST_WAIT_LOW = 2;

  always @(posedge cfg_clk) begin : register_host
    if (!cfg_rst_n) begin
      csr_req <= 1'b0;
      if (host_state != HOST_IDLE || host_start) begin
        host_state = HOST_IDLE;
        host_start = 0;
        host_done = 1;
      end
    end else begin
      case (host_state)
        HOST_WAIT_ACK: begin
          if (csr_ack === 1'b1) begin
            host_read_data = csr_rdata;
            host_acknowledged = 1;
            if (host_write && host_address == REG_ERRORS && (host_data & ERRORS_RESET) != 0) begin
              reset_pending = 0;
            end
            csr_req <= 1'b0;
            host_state = HOST_WAIT_LOW;
          end
        end
        HOST_WAIT_LOW: begin
          if (csr_ack !== 1'b1) begin
            host_state = HOST_IDLE;
            host_done = 1;
          end
        end
        default: begin
          if (host_start) begin
            host_start = 0;
            csr_write <= host_write;
            csr_addr <= host_address;
            csr_wdata <= host_data;
            csr_req <= 1'b1;
            csr_raises++;
            host_state = HOST_WAIT_ACK;

            // A start write acts when the ports are stopped and ERRORS.RESET is clear
            if (host_write && host_address == REG_CONTROL && (host_data & CONTROL_START) != 0 && ports_stopped
                && !reset_pending && !rst_low) begin
              start_watch = 1;
              start_raise_ns = $realtime;
              start_edges = 0;
            end
          end
        end
      endcase
    end
  end

  // Register port checks on the cfg_clk edge
  always @(posedge cfg_clk) begin : register_port
    if (run_started && !finished && checks_on) begin
      if (csr_ack !== 1'b0 && ((cfg_low && $realtime > cfg_fall_ns) || (clk_quiet && $realtime > rst_fall_ns))) begin
        fail($sformatf("csr_ack %b while the register port or the clk domain is in reset or clearing", csr_ack));
      end else if (csr_ack === 1'b1 && ack_before !== 1'b1 && csr_req !== 1'b1) begin
        fail("csr_ack rose without a request");
      end else if (csr_ack === 1'b0 && ack_before === 1'b1 && csr_req === 1'b1 && ack_rise_resets == all_resets) begin
        fail("csr_ack fell while the request was still high");
      end
      if (csr_ack === 1'b1 && ack_before !== 1'b1) begin
        ack_rise_resets = all_resets;
      end
      ack_before = csr_ack;
    end
  end

  // Common endings

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string what);
    csr_expect(REG_STATUS, expected, mask, $sformatf("STATUS %s", what));
  endtask

  // Final checks: no extra word, every beat taken, and the registers after the last frame
  task automatic close_run();
    sol_ready_mode = READY_HIGH;
    wait_cycles(200);
    if (sol_index != expect_count) begin
      fail($sformatf("%0d solver words taken, expected %0d", sol_index, expect_count));
    end
    if (sol_valid !== 1'b0) begin
      fail("sol_valid still high after the last expected word");
    end
    // A clean case sets no error, replayed or not
    if (clean_case || !errors_lost) begin
      csr_expect(REG_ERRORS, expect_errors, '1, "ERRORS after the last frame");
    end
    csr_expect(REG_FRAME_COUNT, 32'(frames - replay_base), '1, "FRAME_COUNT after the last frame");
    if (band_next == band_count && core_next == core_count && band_frame_end[frames - 1] == band_count
        && core_frame_last[frames - 1] == core_count - 1) begin
      expect_status(STATUS_STARTED, STATUS_ALL, "after the last frame");
    end
    if (expect_dropped >= 0) begin
      csr_expect(REG_DROPPED, 32'(expect_dropped), '1, "DROPPED after the last frame");
    end
    if (expect_voided >= 0 && solver_voided != expect_voided) begin
      fail($sformatf("the solver voided %0d frames, expected %0d", solver_voided, expect_voided));
    end
  endtask

  task automatic report_throughput();
    int pairs;
    longint total;
    longint interval;
    longint first;
    longint last;
    real rate;
    pairs = 0;
    total = 0;
    first = 0;
    last = 0;
    for (int s = 1; s < segments; s++) begin
      if (segment_frame[s] == segment_frame[s - 1] && segment_in_frame[s - 1] >= 2 && segment_complete[s]
          && segment_complete[s - 1]) begin
        interval = segment_taken_cycle[s] - segment_taken_cycle[s - 1];
        if (interval < SEGMENT_CYCLES - SEGMENT_SLACK || interval > SEGMENT_CYCLES + SEGMENT_SLACK) begin
          fail($sformatf("segment %0d taken %0d cycles after segment %0d, expected %0d (one sample every %0d cycles)",
                         s, interval, s - 1, SEGMENT_CYCLES, PHASES));
        end
        if (pairs == 0) begin
          first = segment_taken_cycle[s - 1];
        end
        last = segment_taken_cycle[s];
        pairs++;
        total += interval;
      end
    end
    if (pairs == 0) begin
      fail("no pair of steady-state segments to measure the band rate");
      return;
    end
    rate = real'(pairs) * SEGMENT_NEW_SAMPLES * 1000.0 / (real'(total) * period_ns);
    $display("[%s] %0d steady segments in %0d cycles, %0.1f cycles each", test_name, pairs, total,
             real'(total) / pairs);
    $display("FIGURE band_msamples_per_s %0.1f", rate);
    $display("FIGURE steady_from_ns %0.1f", clk_phase_ns + real'(first - 1) * period_ns);
    $display("FIGURE steady_to_ns %0.1f", clk_phase_ns + real'(last - 1) * period_ns);
  endtask

  // Runs

  // Start of every run: both resets together, at the given length
  task automatic open_run(real reset_ns);
    #0.1;
    pulse_reset(1'b1, 1'b1, reset_ns);
  endtask

  // workload: sources always valid and sol_ready always high; measures the band rate and checks that a
  // segment is taken every 60 x 16 x PHASES cycles in steady state.
  // vertical, horizontal, crossings: random gaps on both inputs, random sol_ready.
  // collide: core sums and block flushes on the same words, backpressure on every port and sol_ready
  // toggling through the drain.
  task automatic run_plain();
    open_run(20.0);
    start_ports(0, 1'b1);
    release_sources();
    wait_words(expect_count);
    close_run();
  endtask

  // malformed: every malformed beat, then ERRORS cleared bit by bit (RW1C)
  task automatic run_malformed();
    logic [31:0] errors;
    logic [31:0] remaining;
    run_plain();
    csr_get(REG_ERRORS, errors);
    csr_set(REG_ERRORS, 32'h0);
    csr_expect(REG_ERRORS, errors, '1, "ERRORS after writing 0");
    remaining = errors;
    for (int b = 0; b < 4; b++) begin
      if (errors[b]) begin
        csr_set(REG_ERRORS, 32'h1 << b);
        remaining[b] = 1'b0;
        csr_expect(REG_ERRORS, remaining, '1, $sformatf("ERRORS after writing 1 to bit %0d", b));
      end
    end
    csr_set(REG_ERRORS, 32'hF);
    csr_expect(REG_ERRORS, 32'h0, '1, "ERRORS after writing 0xF");
  endtask

  // The end-marker holds of an ordered frame sequence. A band-first frame holds the core's FRAME_LAST
  // beat, a core-first frame holds the band's last segment.
  function automatic int order_of(int frame, int first);
    return (frame % 2 == 0) ? first : 1 - first;
  endfunction

  function automatic int band_hold_from(int frame, int first);
    for (int f = frame; f < frames; f++) begin
      if (order_of(f, first) == CORE_FIRST) begin
        return band_last_segment[f];
      end
    end
    return band_count;
  endfunction

  function automatic int core_hold_from(int frame, int first);
    for (int f = frame; f < frames; f++) begin
      if (order_of(f, first) == BAND_FIRST) begin
        return core_frame_last[f];
      end
    end
    return core_count;
  endfunction

  task automatic run_ordered_frames(int first);
    band_limit = band_hold_from(0, first);
    core_limit = core_hold_from(0, first);
    for (int f = 0; f < frames; f++) begin
      if (order_of(f, first) == BAND_FIRST) begin
        // Band ends first: wait for its end, and one segment of the next frame where there is one
        wait (band_next >= band_frame_end[f]);
        if (f + 1 < frames && band_limit >= band_frame_end[f] + SEGMENT_BEATS) begin
          wait (band_next >= band_frame_end[f] + SEGMENT_BEATS);
          wait_cycles(SEGMENT_CYCLES + 600);
        end else begin
          wait_cycles(2 * SEGMENT_CYCLES + 600);
        end
        $display("[%s] frame %0d: band ended, core's FRAME_LAST beat let go at cycle %0d", test_name, f, cycle);
        core_limit = core_hold_from(f + 1, first);
      end else begin
        // Core ends first, with the next frame's core beats offered behind it
        wait (core_next > core_frame_last[f] && band_next >= band_limit);
        wait_cycles(2 * SEGMENT_CYCLES + 600);
        $display("[%s] frame %0d: core ended, band's last segment let go at cycle %0d", test_name, f, cycle);
        band_limit = band_hold_from(f + 1, first);
      end
      wait_words((f + 1) * FRAME_WORDS);
    end
  endtask

  // two_frames: geometry change through the pending set. Pass 1 ends frame 0 on the band well before
  // the core, pass 2 on the core well before the band, each with the next frame's traffic queued on
  // both ports; frame 1 takes the other order. rst_n alone separates the passes.
  task automatic run_two_frames();
    open_run(20.0);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        at_random_point();
        assert_reset(1'b1, 1'b0);
        restart_at_frame(0, 1'b0);
        #(RESET_MIN_NS);
        release_reset(1'b1, 1'b0);
        errors_lost = 0;
        wait_cleared();
      end
      $display("[%s] pass %0d: frame 0 ends on the %s first", test_name, pass + 1, pass == 0 ? "band" : "core");
      start_ports(0, 1'b1);
      run_ordered_frames(pass == 0 ? BAND_FIRST : CORE_FIRST);
      wait_cycles(40);
      csr_expect(REG_FRAME_COUNT, 32'(frames), '1, $sformatf("FRAME_COUNT after pass %0d", pass + 1));
    end
    close_run();
  endtask

  // gaps: gaps between segments, some longer than a segment, a long gap after each frame's last
  // segment, and the core's FRAME_LAST beat sent last, after the array has gone idle.
  task automatic run_gaps();
    open_run(20.0);
    start_ports(0, 1'b1);
    segment_gaps = 1;
    band_limit = band_count;
    core_limit = core_frame_last[0];
    for (int f = 0; f < frames; f++) begin
      wait (band_next >= band_frame_end[f]);
      wait_cycles(2 * SEGMENT_CYCLES);
      $display("[%s] frame %0d: core's FRAME_LAST beat let go at cycle %0d", test_name, f, cycle);
      core_limit = (f + 1 < frames) ? core_frame_last[f + 1] : core_count;
      wait_words((f + 1) * FRAME_WORDS);
    end
    close_run();
  endtask

  // Append an empty frame after the case's last: one segment of a seam index above 5 and one core beat
  // of an index above 91, both flagged FRAME_LAST with the case's tag. Nothing is added, so every
  // accumulator drains as zero.
  task automatic add_empty_frame();
    logic [1:0] tag;
    logic [127:0] beat;
    if (frames >= MAX_FRAMES || band_count + SEGMENT_BEATS > MAX_BAND || core_count >= MAX_CORE
        || expect_count + FRAME_WORDS > MAX_WORDS) begin
      finish_run($sformatf("case %s leaves no room for an empty frame", case_name));
      return;
    end
    empty_frame = frames;
    band_known = band_count + SEGMENT_BEATS;
    core_known = core_count + 1;
    tag = band_beats[band_frame_start[0]][127:126];
    for (int n = 0; n < SEGMENT_BEATS; n++) begin
      beat = {random_word(), random_word(), random_word(), random_word()};
      beat[120] = n == 0;
      if (n == 0) begin
        beat[123:121] = SEAM_NONE;
        beat[124] = 1'b1;
        beat[125] = 1'b1;
        beat[127:126] = tag;
      end
      band_beats[band_count + n] = beat;
      band_frame_of_beat[band_count + n] = 8'(empty_frame);
      segment_of_beat[band_count + n] = -1;
    end
    core_beats[core_count] = {1'b0, tag, 1'b1, 5'd0, INDEX_NONE, 48'h1};
    core_frame_of_beat[core_count] = 8'(empty_frame);
    band_frame_start[empty_frame] = band_count;
    band_frame_end[empty_frame] = band_count + SEGMENT_BEATS;
    band_last_segment[empty_frame] = band_count;
    core_frame_start[empty_frame] = core_count;
    core_frame_last[empty_frame] = core_count;
    for (int c = 0; c < 25; c++) begin
      for (int w = 0; w < 19; w++) begin
        expect_words[expect_count + 19 * c + w] = {3'b000, tag, c == 24 && w == 18, 5'(w), 5'(c), 240'h0};
      end
    end
  endtask

  // Step rst_n through one block period of the array, starting a block and a half after the edge that
  // takes the first segment's last beat. The first block ends at least one block after that edge, so the
  // sweep meets a block end wherever the first one falls up to two and a half blocks after it. Each reset
  // clears the accumulators, so each is followed by the empty frame, whose drain shows any sum that
  // survived it, and then by a reset while idle.
  task automatic sweep_block_resets();
    int offset;
    add_empty_frame();
    $display("[%s] sweeping rst_n over %0d points, %0d to %0d cycles after the first segment", test_name,
             SWEEP_RESETS, SWEEP_FROM, SWEEP_FROM + (SWEEP_RESETS - 1) * SWEEP_STEP);
    for (int k = 0; k < SWEEP_RESETS && !finished; k++) begin
      offset = SWEEP_FROM + k * SWEEP_STEP;

      // Start the frame again and reset it part-way
      start_ports(0, 1'b1);
      release_sources();
      wait (band_next >= band_frame_start[0] + SEGMENT_BEATS);
      wait_cycles(offset);

      // Assert between edges
      #(period_ns * 0.4);
      $display("[%s] sweep reset %0d, %0d cycles after the first segment, cycle %0d", test_name, k, offset, cycle);
      assert_reset(1'b1, 1'b0);
      restart_at_frame(empty_frame, 1'b0);
      #(RESET_MIN_NS);
      release_reset(1'b1, 1'b0);
      wait_cleared();

      // Empty frame
      start_ports(0, 1'b1);
      words_known = expect_count + FRAME_WORDS;
      band_limit = band_frame_end[empty_frame];
      core_limit = core_count + 1;
      wait_words(expect_count + FRAME_WORDS);
      wait_cycles(40);
      csr_expect(REG_ERRORS, EMPTY_FRAME_ERRORS, '1, $sformatf("ERRORS after the empty frame of sweep reset %0d", k));
      csr_expect(REG_FRAME_COUNT, 32'h1, '1, $sformatf("FRAME_COUNT after the empty frame of sweep reset %0d", k));
      words_known = expect_count;

      // Reset while idle
      at_random_point();
      assert_reset(1'b1, 1'b0);
      restart_at_frame(0, 1'b0);
      #(RESET_MIN_NS);
      release_reset(1'b1, 1'b0);
      wait_cleared();
    end
  endtask

  // reset_clk: rst_n alone, at the minimum length. Reset A comes in the middle of a band transfer with
  // the array mid-block. A band beat is offered through it and the start write, and must be taken on the
  // first edge that band_ready is high, and a register read is raised in the first cycle after it. Reset B comes with a
  // register read in flight, which completes after clearing. A sweep of resets through one block period
  // follows, each checked by an empty frame. Reset C comes in the middle of the drain, and a register
  // read follows in the first cycle after clearing. After each, the sources start the frame again from
  // its first beat, and the last run of the frame is checked word for word.
  task automatic run_reset_clk();
    int target;
    logic [31:0] data;
    bit acknowledged;
    open_run(20.0);
    start_ports(0, 1'b1);
    band_idle_percent = 0;
    release_sources();

    // Reset A
    target = band_frame_start[0] + SEGMENT_BEATS + 1 + random_below(SEGMENT_BEATS - 2);
    if (target >= band_frame_end[0]) begin
      target = band_frame_end[0] - 1;
    end
    wait (band_next >= target);
    pause_entry_writer();
    at_random_point();
    $display("[%s] reset A at band beat %0d, cycle %0d", test_name, band_next, cycle);
    assert_reset(1'b1, 1'b0);
    restart_at_frame(0, 1'b1);
    #(RESET_MIN_NS);
    release_reset(1'b1, 1'b0);
    csr_access(1'b0, REG_ID, '0, data, acknowledged);
    if (!acknowledged || data !== ID_VALUE) begin
      fail($sformatf("ID read raised in the first cycle after rst_n reads 0x%08h", data));
    end
    wait_cleared();
    start_ports(0, 1'b1);
    wait (band_first_take_cycle != 0);
    if (band_first_take_cycle != band_ready_rise_cycle) begin
      fail($sformatf("band beat offered through clearing taken at cycle %0d, band_ready rose at cycle %0d",
                     band_first_take_cycle, band_ready_rise_cycle));
    end
    wait_cycles(300);
    band_limit = band_next;
    core_limit = core_next;
    wait_cycles(4);

    // Reset B, with an ID read in flight
    fork
      begin
        csr_access(1'b0, REG_ID, '0, data, acknowledged);
        if (!acknowledged || data !== ID_VALUE) begin
          fail($sformatf("ID read across rst_n reads 0x%08h", data));
        end
      end
      begin
        wait (csr_req === 1'b1);
        #(random_below(30000) / 1000.0);
        $display("[%s] reset B with a register read in flight, cycle %0d", test_name, cycle);
        assert_reset(1'b1, 1'b0);
        restart_at_frame(0, 1'b0);
        #(RESET_MIN_NS);
        release_reset(1'b1, 1'b0);
      end
    join
    wait_cleared();
    sweep_block_resets();
    start_ports(0, 1'b1);
    errors_lost = 0;
    csr_pause = 0;
    release_sources();

    // Reset C, in the middle of the drain
    target = (frames - 1) * FRAME_WORDS + 1 + random_below(FRAME_WORDS - 2);
    wait (sol_index >= target);
    pause_entry_writer();
    at_random_point();
    $display("[%s] reset C at solver word %0d, cycle %0d", test_name, sol_index, cycle);
    assert_reset(1'b1, 1'b0);
    restart_at_frame(frames - 1, 1'b1);
    #(RESET_MIN_NS);
    release_reset(1'b1, 1'b0);
    restart_at_frame(frames - 1, 1'b0);
    wait_cleared();
    expect_status(32'h0, STATUS_ALL, "read in the first cycle after clearing");
    start_ports(frames - 1, 1'b1);
    csr_pause = 0;
    release_sources();
    wait_words(expect_count);
    close_run();
  endtask

  // reset_cfg: cfg_rst_n alone, at the minimum length, swept over every phase of the four-phase
  // handshake across many transfers while the datapath runs a frame. csr_ack stays low in reset, an
  // access raised in the first cycle after it completes, an interrupted write leaves the old or the
  // new value, and the frame's result is unchanged.
  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [31:0] result;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [7:0] address;
    bit acknowledged;
    bit interrupted_acknowledged;
    bit write;
    real start_ns;
    real handshake_ns;
    real offset_ns;
    int raises;
    int transfers;
    open_run(20.0);
    start_ports(0, 1'b1);
    band_limit = band_count;
    core_limit = core_frame_last[0];
    pause_entry_writer();

    // Measure one handshake
    start_ns = $realtime;
    csr_expect(REG_ID, ID_VALUE, '1, "ID");
    handshake_ns = $realtime - start_ns;
    transfers = 48;
    $display("[%s] one register read takes %0.1f ns; sweeping cfg_rst_n over %0d transfers", test_name,
             handshake_ns, transfers);

    for (int k = 0; k < transfers; k++) begin
      write = k % 2 == 1;
      address = (k % 4 == 1) ? REG_PICTURE : (k % 4 == 3) ? REG_SEAM0 + 8'(k % 6) : REG_ID;
      old_value = shadow[address];
      new_value = old_value ^ ((address == REG_PICTURE) ? 32'h0004_0004 : 32'h0000_0004);
      offset_ns = real'(k) * (handshake_ns + 2.0 * CFG_PERIOD_NS) / transfers + real'(1 + random_below(299)) / 1000.0;
      raises = csr_raises;
      fork
        csr_access(write, address, new_value, data, interrupted_acknowledged);
        begin
          wait (csr_raises != raises);
          #(offset_ns);
          assert_reset(1'b0, 1'b1);
          #(RESET_MIN_NS);
          release_reset(1'b0, 1'b1);
        end
      join

      // Access in the first cycle after the reset
      csr_access(1'b0, address, '0, result, acknowledged);
      if (!acknowledged) begin
        fail($sformatf("read raised in the first cycle after cfg_rst_n (transfer %0d) was not acknowledged", k));
      end else if (address == REG_ID) begin
        if (result !== ID_VALUE || (interrupted_acknowledged && data !== ID_VALUE)) begin
          fail($sformatf("ID read around cfg_rst_n (transfer %0d) reads 0x%08h", k, result));
        end
      end else if (result !== new_value && (result !== old_value || interrupted_acknowledged)) begin
        fail($sformatf("register 0x%02h reads 0x%08h after a write of 0x%08h cut by cfg_rst_n %0.1f ns in (old 0x%08h)",
                       address, result, new_value, offset_ns, old_value));
      end
      if (is_geometry(address)) begin
        shadow[address] = result;
      end
      $display("[%s] transfer %0d: %s register 0x%02h, cfg_rst_n %0.2f ns after the request, %sacknowledged, then reads 0x%08h",
               test_name, k, write ? "write" : "read", address, offset_ns, interrupted_acknowledged ? "" : "not ", result);
    end

    // Put the pending set back, then let the frame end
    program_frame(0);
    expect_geometry("pending geometry after the cfg_rst_n sweep");
    csr_pause = 0;
    core_limit = core_count;
    wait_words(expect_count);
    close_run();
  endtask

  task automatic read_id_in_background();
    logic [31:0] data;
    bit acknowledged;
    while (background_reads) begin
      csr_access(1'b0, REG_ID, '0, data, acknowledged);
      if (acknowledged && data !== ID_VALUE) begin
        fail($sformatf("ID read during traffic reads 0x%08h", data));
      end
    end
  endtask

  // reset_both: both resets together at the minimum length, from the run's very start with no reset
  // before it, then at a random point of the traffic with register reads in flight, then at a random
  // point of the drain; a full frame follows and is checked.
  task automatic run_reset_both();
    int target;
    open_run(RESET_MIN_NS);
    start_ports(0, 1'b1);
    release_sources();

    // Random point of the traffic
    background_reads = 1;
    fork
      read_id_in_background();
    join_none
    wait_cycles(100 + random_below(12000));
    pause_entry_writer();
    at_random_point();
    $display("[%s] both resets at band beat %0d, core beat %0d, cycle %0d", test_name, band_next, core_next, cycle);
    assert_reset(1'b1, 1'b1);
    background_reads = 0;
    restart_at_frame(0, 1'b1);
    #(RESET_MIN_NS);
    release_reset(1'b1, 1'b1);
    restart_at_frame(0, 1'b0);
    start_ports(0, 1'b1);
    errors_lost = 0;
    csr_pause = 0;
    release_sources();

    // Random point of the drain
    target = (frames - 1) * FRAME_WORDS + 1 + random_below(FRAME_WORDS - 2);
    wait (sol_index >= target);
    wait_cycles(random_below(20));
    at_random_point();
    $display("[%s] both resets at solver word %0d, cycle %0d", test_name, sol_index, cycle);
    pause_entry_writer();
    assert_reset(1'b1, 1'b1);
    restart_at_frame(frames - 1, 1'b1);
    #(RESET_MIN_NS);
    release_reset(1'b1, 1'b1);
    restart_at_frame(frames - 1, 1'b0);
    start_ports(frames - 1, 1'b1);
    csr_pause = 0;
    release_sources();
    wait_words(expect_count);
    close_run();
  endtask

  // registers: ID, unmapped indices, pending geometry read-back, STATUS bits through a frame, APPLY
  // ignored while BUSY, and FRAME_COUNT after each frame.
  task automatic run_registers();
    logic [7:0] unmapped [0:17];
    logic [31:0] saved [0:255];
    unmapped = '{8'h06, 8'h07, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0F, 8'h16, 8'h17, 8'h18, 8'h1F, 8'h20, 8'h3F,
                 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    open_run(20.0);

    // Reset values and read-only registers
    csr_expect(REG_ID, ID_VALUE, '1, "ID");
    csr_set(REG_ID, 32'h0);
    csr_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_status(32'h0, STATUS_ALL, "after reset");
    csr_expect(REG_ERRORS, ERRORS_RESET, '1, "ERRORS after reset");
    csr_expect(REG_FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after reset");
    csr_expect(REG_DROPPED, 32'h0, '1, "DROPPED after reset");
    expect_geometry("geometry after reset");

    // Unmapped indices read 0 and ignore writes, and so does DROPPED
    csr_set(REG_DROPPED, 32'hFFFF_FFFF);
    csr_expect(REG_DROPPED, 32'h0, '1, "DROPPED after a write");
    csr_set(8'h17, 32'hFFFF_FFFF);
    csr_set(8'hFF, 32'hFFFF_FFFF);
    for (int i = 0; i < 18; i++) begin
      csr_expect(unmapped[i], 32'h0, '1, "unmapped index");
    end

    // Pending geometry reads back
    start_ports(0, 1'b1);
    expect_geometry("pending geometry");

    // Frame 0 with both end markers held
    band_limit = band_last_segment[0];
    core_limit = core_frame_last[0];
    wait (band_frame_begun >= 1);
    expect_status(STATUS_STARTED | STATUS_BUSY, STATUS_ALL, "after the first band beat");

    // APPLY while BUSY is ignored: garbage geometry would show in every later block
    pause_entry_writer();
    for (int a = 0; a < 256; a++) begin
      saved[a] = shadow[a];
    end
    for (int s = 0; s < 6; s++) begin
      csr_set(REG_SEAM0 + 8'(s), 32'h0);
    end
    csr_set(REG_PICTURE, 32'h0020_0020);
    csr_set(REG_CONTROL, 32'h1);
    expect_geometry("pending geometry after APPLY while BUSY");
    for (int s = 0; s < 6; s++) begin
      csr_set(REG_SEAM0 + 8'(s), saved[REG_SEAM0 + s]);
    end
    csr_set(REG_PICTURE, saved[REG_PICTURE]);
    expect_geometry("pending geometry put back");
    csr_pause = 0;
    csr_expect(REG_ID, ID_VALUE, '1, "ID during traffic");

    // End markers one at a time
    wait (band_next >= band_limit && core_next >= core_limit);
    wait_cycles(8);
    expect_status(STATUS_STARTED | STATUS_BUSY, STATUS_ALL, "before either end marker");
    core_limit = core_frame_last[0] + 1;
    wait (core_next > core_frame_last[0]);
    wait_cycles(8);
    expect_status(STATUS_STARTED | STATUS_BUSY | STATUS_CORE_DONE, STATUS_ALL, "after the core's FRAME_LAST beat");
    sol_ready_mode = READY_LOW;
    band_limit = band_frame_end[0];
    wait (band_next >= band_frame_end[0]);
    wait_cycles(8);
    expect_status(STATUS_STARTED | STATUS_BUSY | STATUS_BAND_DONE | STATUS_CORE_DONE, STATUS_ALL,
                  "after the band's last segment");

    // Drain held by sol_ready
    wait (sol_valid === 1'b1);
    wait_cycles(30);
    expect_status(STATUS_BUSY | STATUS_DRAINING, STATUS_BUSY | STATUS_DRAINING | STATUS_CLEARING,
                  "while the drain waits for sol_ready");
    sol_ready_mode = READY_RANDOM;
    release_sources();

    // FRAME_COUNT after each frame
    for (int f = 0; f < frames; f++) begin
      wait_words((f + 1) * FRAME_WORDS);
      wait_cycles(40);
      csr_expect(REG_FRAME_COUNT, 32'(f + 1), '1, $sformatf("FRAME_COUNT after frame %0d", f));
      expect_geometry($sformatf("pending geometry after frame %0d", f));
    end
    close_run();
  endtask

  // Several cases in one run. Each starts with both resets, and the next case is loaded while they
  // are asserted.
  task automatic clear_case_state();
    band_next = 0;
    band_offer = 0;
    band_offering = 0;
    band_limit = 0;
    band_gap = 0;
    band_rewind = 0;
    segment_gaps = 0;
    band_frame_begun = 0;
    core_next = 0;
    core_offer = 0;
    core_offering = 0;
    core_limit = 0;
    core_rewind = 0;
    sol_index = 0;
    drain_seen = 0;
    sol_waiting = 0;
    sol_ready_mode = READY_RANDOM;
    replay_base = 0;
    errors_lost = 0;
    csr_written = 0;
    csr_next_frame = 1;
    empty_frame = -1;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_done_cycle[f] = 0;
      ahead_at_drain_end[f] = 0;
    end
    for (int a = 0; a < 256; a++) begin
      shadow[a] = '0;
    end
    band_discard_until = 0;
    core_discard_until = 0;
    step_count = 0;
    seek_checks = 0;
    seek_reported = 0;
    resync_extended = 0;
    extension = 0;
    first_access_done = 0;
    frame_mismatches = 0;
    solver_open = 0;
    solver_voided = 0;
    expect_dropped = -1;
    expect_voided = -1;
    band_last_take_cycle = cycle;
    progress_cycle = cycle;
    case_first_cycle = cycle;
  endtask

  task automatic next_case(string name);
    pause_entry_writer();
    #0.1;
    assert_reset(1'b1, 1'b1);
    case_name = name;
    clear_case_state();
    load_case();
    if (!finished) begin
      frame_case();
    end
    set_traffic(name);
    #(20.0);
    release_reset(1'b1, 1'b1);
    csr_pause = 0;
  endtask

  // pictures: the vertical, horizontal and crossings cases in turn, as run_plain runs each
  task automatic run_pictures();
    string names [3];
    names = '{"vertical", "horizontal", "crossings"};
    for (int i = 0; i < 3 && !finished; i++) begin
      next_case(names[i]);
      start_ports(0, 1'b1);
      release_sources();
      wait_words(expect_count);
      close_run();
      $display("[%s] case %s done, %0d failures so far", test_name, names[i], failures);
    end
  endtask

  // Reset cases

  task automatic wait_band_stall(int last);
    while (cycle - band_last_take_cycle < STALL_SEEN_CYCLES && band_next <= last && !finished) begin
      @(posedge clk);
    end
  endtask

  // First register access after the reset, checked against the value of resync.hex. A write of 1 to
  // ERRORS.RESET is the host's first step, so the start sequence need not find RESET set after it.
  task automatic reset_first_access(int kind, logic [31:0] expected);
    real raised_ns;
    raised_ns = $realtime;
    case (kind)
      ACCESS_STATUS: expect_status(expected, STATUS_ALL, "read first after the reset");
      ACCESS_ERRORS: csr_expect(REG_ERRORS, expected, '1, "ERRORS read first after the reset");
      ACCESS_DROPPED: csr_expect(REG_DROPPED, expected, '1, "DROPPED read first after the reset");
      default: begin
        csr_set(REG_ERRORS, ERRORS_RESET);
        resets_at_start = clk_resets;
        csr_expect(REG_ERRORS, expected, '1, "ERRORS after a write of 1 to ERRORS.RESET first after the reset");
      end
    endcase
    $display("[%s] first register access %0d after the reset done %0.1f ns after it was asked for, cycle %0d",
             test_name, kind, $realtime - raised_ns, cycle);
    first_access_done = 1;
  endtask

  // A waiting port stands at its beat with ready low, and takes it only once the other port waits
  task automatic check_waiting(bit band, int index);
    if (band) begin
      wait (band_next > index || (band_next == index && band_offering)
            || (resync_extended && cycle - progress_cycle > GIVE_UP_CYCLES));
      wait_cycles(WAIT_CHECK_CYCLES);
      if (band_next != index || band_ready !== 1'b0) begin
        fail($sformatf("band port at beat %0d with band_ready %b, where it waits at beat %0d", band_next,
                       band_ready, index));
      end
    end else begin
      wait (core_next > index || (core_next == index && core_offering)
            || (resync_extended && cycle - progress_cycle > GIVE_UP_CYCLES));
      wait_cycles(WAIT_CHECK_CYCLES);
      if (core_next != index || core_ready !== 1'b0) begin
        fail($sformatf("core port at beat %0d with core_ready %b, where it waits at beat %0d", core_next,
                       core_ready, index));
      end
    end
  endtask

  // rst_n alone at the case's reset point, then the host's sequence without NO_SEEK. One source is held
  // before its first frame end marker, so that the other port is seen waiting, and both are then let go.
  task automatic reset_into_resync();
    int lock;
    bit hold_band;
    bit both;
    int access;
    bit access_in_reset;
    both = resync_extended && resync[extension] != 0;
    access = resync_extended ? int'(resync[extension + 1]) : ACCESS_NONE;
    access_in_reset = access != ACCESS_NONE && resync[extension + 2] != 0;
    if (band_next < int'(resync[2]) || band_next > int'(resync[3]) || core_next < int'(resync[4])
        || core_next > int'(resync[5]) || sol_index < int'(resync[6]) || sol_index > int'(resync[7])) begin
      fail($sformatf("reset point missed: band beat %0d (%0d to %0d), core beat %0d (%0d to %0d), solver word %0d (%0d to %0d)",
                     band_next, resync[2], resync[3], core_next, resync[4], resync[5], sol_index, resync[6],
                     resync[7]));
    end
    $display("[%s] rst_n at band beat %0d, core beat %0d, solver word %0d, cycle %0d", test_name, band_next,
             core_next, sol_index, cycle);
    if (both) begin
      $display("[%s] cfg_rst_n with it", test_name);
    end
    assert_reset(1'b1, both);

    // Sources go on in order, or start again at a frame's first beat
    if (resync[8] != NONE) begin
      band_rewind_to = int'(resync[8]);
      band_rewind = 1;
    end
    if (resync[9] != NONE) begin
      core_rewind_to = int'(resync[9]);
      core_rewind = 1;
    end
    hold_band = resync[16] != 0;
    band_limit = hold_band ? int'(resync[18]) - 1 : band_count;
    core_limit = hold_band ? core_count : int'(resync[19]) - 1;

    // Expect the frames from the one that the ports agree on
    lock = int'(resync[12]);
    sol_index = lock * FRAME_WORDS;
    frame_mismatches = 0;
    drain_seen = lock;
    replay_base = lock;
    band_frame_begun = lock;
    csr_written = frames;
    csr_next_frame = frames;
    band_discard_until = int'(resync[10]);
    core_discard_until = int'(resync[11]);
    step_count = resync_steps;
    seek_checks = 1;
    expect_errors = resync[15];
    first_access_done = access == ACCESS_NONE;
    if (access_in_reset) begin
      fork
        reset_first_access(access, resync[extension + 3]);
      join_none
    end
    #(RESET_MIN_NS);
    release_reset(1'b1, both);
    if (access != ACCESS_NONE && !access_in_reset) begin
      reset_first_access(access, resync[extension + 3]);
    end
    wait_cleared();
    wait (first_access_done);

    // Put back the idle shares that an offer at the reset set to 0
    if (resync_extended) begin
      set_traffic(case_name);
    end
    start_ports(lock, 1'b0);
    expect_dropped = int'(resync[13]);
    expect_voided = int'(resync[17]);

    // One port waits while the other seeks
    check_waiting(!hold_band, hold_band ? int'(resync[19]) : int'(resync[18]));
    expect_status(STATUS_STARTED | STATUS_BAND_SEEKING | STATUS_CORE_SEEKING, STATUS_ALL,
                  "while one port waits and the other seeks");
    csr_expect(REG_DROPPED, resync[14], '1, "DROPPED while one port waits");
    csr_expect(REG_ERRORS, 32'h0, '1, "ERRORS while the ports seek");
    csr_expect(REG_FRAME_COUNT, 32'h0, '1, "FRAME_COUNT while the ports seek");
    $display("[%s] %s port waits at its beat %0d, the other seeks; both let go at cycle %0d", test_name,
             hold_band ? "core" : "band", hold_band ? resync[19] : resync[18], cycle);
    band_limit = band_count;
    core_limit = core_count;
    if (resync_extended) begin
      wait (sol_index >= expect_count || cycle - progress_cycle > GIVE_UP_CYCLES);
      if (sol_index < expect_count) begin
        fail($sformatf("no transfer for %0d cycles with %0d of %0d solver words taken (band beat %0d, core beat %0d)",
                       GIVE_UP_CYCLES, sol_index, expect_count, band_next, core_next));
      end
    end else begin
      wait_words(expect_count);
    end
    close_run();
    $display("[%s] case %s: %0d frames drained after the reset, %0d voided by the solver, %0d failures so far",
             test_name, case_name, frames - lock, solver_voided, failures);
  endtask

  // resync_*: a reset case from tests/cases, brought up without seeking and run to its reset point
  task automatic run_resync_case(string name);
    int frame;
    int target;
    next_case(name);
    load_resync();
    if (finished) begin
      return;
    end
    frame = int'(resync[1]);
    start_ports(0, 1'b1);

    case (scenario)
      SCENARIO_BAND_DONE: begin
        // Band done with the frame and full, cores part-way through it
        band_limit = band_count;
        core_limit = int'(resync[5]);
        wait (band_next >= band_frame_end[frame] + SEGMENT_BEATS && core_next >= core_limit);
        wait_band_stall(int'(resync[3]));
        wait_cycles(random_below(2000));
      end
      SCENARIO_CORE_DONE: begin
        // Core done with the frame and holding the next one's first beat, band part-way through it
        band_limit = (int'(resync[2]) + int'(resync[3])) / 2;
        core_limit = core_count;
        wait (band_next >= band_limit && core_next > core_frame_last[frame]);
        wait_cycles(STALL_SEEN_CYCLES);
      end
      SCENARIO_MID: begin
        band_limit = (int'(resync[2]) + int'(resync[3])) / 2;
        core_limit = (int'(resync[4]) + int'(resync[5])) / 2;
        wait (band_next >= band_limit && core_next >= core_limit);
        wait_cycles(random_below(STALL_SEEN_CYCLES));
      end
      SCENARIO_BETWEEN, SCENARIO_RESTART: begin
        // The frame has drained and both sources stand at the next frame's first beat
        band_limit = band_frame_end[frame];
        core_limit = core_frame_last[frame] + 1;
        wait_words((frame + 1) * FRAME_WORDS);
        wait_cycles(50 + random_below(STALL_SEEN_CYCLES));
      end
      SCENARIO_RUN_AHEAD: begin
        // Cores part-way through the frame, band let run until its port stops. The stall counts only from
        // the fewest beats that the port may take, so that a pause on the way is not taken for the stop.
        band_limit = band_count;
        core_limit = int'(resync[extension + 6]);
        wait ((band_next >= int'(resync[extension + 4]) && core_next >= core_limit)
              || cycle - progress_cycle > GIVE_UP_CYCLES);
        wait_band_stall(int'(resync[extension + 5]));
        wait_cycles(random_below(2000));
      end
      SCENARIO_STAND: begin
        // Both sources stopped at given beats
        band_limit = int'(resync[extension + 4]);
        core_limit = int'(resync[extension + 6]);
        wait ((band_next >= band_limit && core_next >= core_limit) || cycle - progress_cycle > GIVE_UP_CYCLES);
        wait_cycles(STALL_SEEN_CYCLES + random_below(STALL_SEEN_CYCLES));
      end
      default: begin
        // During the drain
        band_limit = band_count;
        core_limit = core_count;
        target = int'(resync[6]) + random_below(int'(resync[7]) - int'(resync[6]) - 20);
        wait (sol_index >= target);
      end
    endcase
    pause_entry_writer();

    // The band port stops where the interface says, and the named sources offer their beat at the edge
    // before the reset falls, so that the reset refuses it. The limits change off the edge, so that the
    // datapath sees them at the next one.
    if (resync_extended) begin
      @(negedge clk);
      if (band_next < int'(resync[extension + 4]) || band_next > int'(resync[extension + 5])) begin
        fail($sformatf("band port stopped with %0d band beats taken, expected %0d to %0d", band_next,
                       resync[extension + 4], resync[extension + 5]));
      end
      if ((resync[extension + 7] & OFFER_BAND) != 0) begin
        band_idle_percent = 0;
        band_limit = band_next + 1;
      end
      if ((resync[extension + 7] & OFFER_CORE) != 0) begin
        core_idle_percent = 0;
        core_limit = core_next + 1;
      end
    end
    at_random_point();
    if (resync_extended && resync[extension + 7] != 0) begin
      $display("[%s] band source offering %0d, core source offering %0d as the reset falls", test_name,
               band_offering, core_offering);
    end
    reset_into_resync();
  endtask

  // start_caught: rst_n pulsed while the bring-up start write is in flight, before it can reach the clk
  // domain, with both sources offering their first beats. The write completes after the clearing and is
  // ignored. A start write while ERRORS.RESET is set is ignored too. The host's whole sequence then
  // starts the ports, a second start write without NO_SEEK changes nothing, and both frames drain.
  task automatic run_start_caught();
    logic [31:0] data;
    bit acknowledged;
    int raises;
    next_case("start_caught");
    release_sources();
    csr_set(REG_ERRORS, ERRORS_RESET);
    program_frame(0);

    raises = csr_raises;
    fork
      csr_access(1'b1, REG_CONTROL, CONTROL_START | CONTROL_NO_SEEK, data, acknowledged);
      begin
        wait (csr_raises != raises);
        #(real'(200 + random_below(500)) / 1000.0);
        $display("[%s] rst_n with the start write's request in flight, cycle %0d", test_name, cycle);
        assert_reset(1'b1, 1'b0);
        #(RESET_MIN_NS);
        release_reset(1'b1, 1'b0);
      end
    join
    if (!acknowledged) begin
      fail("start write held through rst_n was not acknowledged");
    end
    if (band_next != 0 || core_next != 0) begin
      fail($sformatf("%0d band and %0d core beats taken around a start write caught by rst_n", band_next, core_next));
    end
    expect_status(32'h0, STATUS_ALL, "after a start write caught by rst_n");
    csr_expect(REG_ERRORS, ERRORS_RESET, '1, "ERRORS after a start write caught by rst_n");

    // Ignored while ERRORS.RESET is set
    start_write(1'b1);
    wait_cycles(100);
    expect_status(32'h0, STATUS_ALL, "after a start write with ERRORS.RESET set");
    if (band_next != 0 || core_next != 0) begin
      fail("beats taken after a start write with ERRORS.RESET set");
    end

    // The whole sequence again, then a start write while started
    start_ports(0, 1'b1);
    wait (band_next >= band_frame_start[0] + 100);
    start_write(1'b0);
    expect_status(STATUS_STARTED, STATUS_STARTED | STATUS_BAND_SEEKING | STATUS_CORE_SEEKING,
                  "after a start write while started");
    wait_words(expect_count);
    close_run();
  endtask

  // band_ahead: sources that never stall, and frame 0's drain held by sol_ready for a while after it
  // starts, so that the band port has time to fill whatever it may. The figure is the number of band
  // beats of frame 1 taken before frame 0's last solver word.
  task automatic run_band_ahead();
    int held;
    next_case("band_ahead");
    start_ports(0, 1'b1);
    release_sources();
    wait (drain_seen >= 1);
    sol_ready_mode = READY_LOW;
    wait_cycles(DRAIN_HOLD_CYCLES);
    held = band_next - band_frame_start[1];
    expect_status(STATUS_DRAINING, STATUS_DRAINING, "while the drain is held");
    sol_ready_mode = READY_HIGH;
    wait_words(FRAME_WORDS);
    $display("[%s] band beats of frame 1 taken before frame 0's drain ended: %0d, %0d of them while the drain was held for %0d cycles",
             test_name, ahead_at_drain_end[0], held, DRAIN_HOLD_CYCLES);
    $display("FIGURE band_run_ahead_beats %0d", ahead_at_drain_end[0]);
    if (ahead_at_drain_end[0] > AHEAD_LIMIT) begin
      fail($sformatf("the band port took %0d beats of the next frame before the drain ended, more than one segment and two beats (%0d)",
                     ahead_at_drain_end[0], AHEAD_LIMIT));
    end
    wait_words(expect_count);
    close_run();
  endtask

  // resync: every reset case, the start write caught by rst_n and the band's run-ahead, in one run
  task automatic run_resync();
    string names [7];
    names = '{"resync_band_done", "resync_core_done", "resync_mid", "resync_between", "resync_restart",
              "resync_drain", "resync_wrap"};
    for (int i = 0; i < 7 && !finished; i++) begin
      run_resync_case(names[i]);
    end
    if (!finished) begin
      run_start_caught();
    end
    if (!finished) begin
      run_band_ahead();
    end
  endtask

  // resync_short: the reset cases of short next frames, of the reset at a segment's first, middle and last
  // beat and in a drain, and of both resets together, each with a register access first after the reset
  task automatic run_resync_short();
    string names [8];
    names = '{"resync_next_one", "resync_next_two", "resync_next_three", "resync_first_beat", "resync_mid_segment",
              "resync_last_beat", "resync_drain_short", "resync_both_short"};
    for (int i = 0; i < 8 && !finished; i++) begin
      run_resync_case(names[i]);
    end
  endtask

  // resync_all: the resync run and then the resync_short run in one simulation, for a list of twelve runs
  task automatic run_resync_all();
    run_resync();
    if (!finished) begin
      run_resync_short();
    end
  endtask

  // Reset runs
  `include "runs_reset.svh"

  // Traffic settings per run or case
  task automatic set_traffic(string name);
    sol_ready_mode = READY_RANDOM;
    case (name)
      "workload", "band_ahead": begin
        band_idle_percent = 0;
        core_idle_percent = 0;
        sol_ready_mode = READY_HIGH;
      end
      "collide": begin
        band_idle_percent = 30;
        core_idle_percent = 30;
        sol_ready_percent = 50;
      end
      "gaps": begin
        band_idle_percent = 5;
        core_idle_percent = 5;
        sol_ready_percent = 90;
      end
      "registers", "reset_clk", "reset_cfg", "reset_both", "start_caught", "resync_band_done", "resync_core_done",
        "resync_mid", "resync_between", "resync_restart", "resync_drain", "resync_wrap", "resync_next_one",
        "resync_next_two", "resync_next_three", "resync_first_beat", "resync_mid_segment", "resync_last_beat",
        "resync_drain_short", "resync_both_short": begin
        band_idle_percent = 10;
        core_idle_percent = 10;
        sol_ready_percent = 80;
      end
      default: begin
        band_idle_percent = 25;
        core_idle_percent = 25;
        sol_ready_percent = 60;
      end
    endcase
  endtask

  // Main sequence
  initial begin : main
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    clk = 1'b0;
    cfg_clk = 1'b0;
    band_valid = 1'b0;
    band_data = '0;
    core_valid = 1'b0;
    core_data = '0;
    sol_ready = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    run_started = 0;
    checks_on = 0;
    finished = 0;
    failures = 0;
    cycle = 0;
    progress_cycle = 0;
    band_next = 0;
    band_offer = 0;
    band_offering = 0;
    band_limit = 0;
    band_gap = 0;
    band_idle_percent = 0;
    band_rewind = 0;
    band_rewind_to = 0;
    segment_gaps = 0;
    band_frame_begun = 0;
    core_next = 0;
    core_offer = 0;
    core_offering = 0;
    core_limit = 0;
    core_idle_percent = 0;
    core_rewind = 0;
    core_rewind_to = 0;
    sol_index = 0;
    drain_seen = 0;
    sol_ready_mode = READY_RANDOM;
    sol_ready_percent = 100;
    sol_waiting = 0;
    sol_waiting_data = '0;
    drain_start_cycle = 0;
    replay_base = 0;
    errors_lost = 0;
    rst_low = 0;
    rst_fall_ns = 0.0;
    rst_rise_ns = 0.0;
    clk_rise_ns = 0.0;
    band_known = 0;
    core_known = 0;
    words_known = 0;
    empty_frame = -1;
    clk_quiet = 0;
    quiet_reported = 0;
    edges_since_rise = 0;
    clk_resets = 0;
    clears_done = 0;
    cfg_low = 0;
    cfg_fall_ns = 0.0;
    host_resets = 0;
    all_resets = 0;
    csr_tickets = 0;
    csr_serving = 0;
    csr_raises = 0;
    background_reads = 0;
    host_start = 0;
    host_done = 0;
    host_state = HOST_IDLE;
    host_write = 0;
    host_address = '0;
    host_data = '0;
    host_read_data = '0;
    host_acknowledged = 0;
    csr_written = 0;
    csr_next_frame = 1;
    csr_pause = 0;
    csr_writer_busy = 0;
    ack_before = 1'b0;
    ack_rise_resets = 0;
    ports_stopped = 0;
    stopped_reported = 0;
    reset_pending = 0;
    start_watch = 0;
    start_raise_ns = 0.0;
    start_edges = 0;
    resets_at_start = 0;
    scenario = 0;
    resync_steps = 0;
    clear_case_state();
    for (int a = 0; a < 256; a++) begin
      shadow[a] = '0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_done_cycle[f] = 0;
    end

    // Plusargs
    test_name = "workload";
    case_name = "workload";
    seed = 1;
    period_ns = 0.842;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    repeat (4) void'(random_word());

    // Clock phases differ by seed
    clk_phase_ns = real'(150 + random_below(int'(period_ns * 1000.0) - 300)) / 1000.0;
    cfg_phase_ns = real'(200 + random_below(4700)) / 1000.0;
    $display("[%s] seed %0d, clk %0.3f ns from %0.3f ns, cfg_clk %0.1f ns from %0.3f ns", test_name, seed,
             period_ns, clk_phase_ns, CFG_PERIOD_NS, cfg_phase_ns);
    fork
      begin
        #(clk_phase_ns);
        forever begin
          clk_rise_ns = $realtime;
          clk = 1'b1;
          #(period_ns / 2.0);
          clk = 1'b0;
          #(period_ns / 2.0);
        end
      end
      begin
        #(cfg_phase_ns);
        forever begin
          cfg_clk = 1'b1;
          #(CFG_PERIOD_NS / 2.0);
          cfg_clk = 1'b0;
          #(CFG_PERIOD_NS / 2.0);
        end
      end
    join_none

    load_case();
    if (!finished) begin
      frame_case();
    end

    set_traffic(test_name);
    run_started = !finished;
    fork
      csr_entry_writer();
    join_none

    if (!finished) begin
      case (test_name)
        "workload": begin
          run_plain();
          report_throughput();
        end
        "vertical", "horizontal", "crossings", "collide": run_plain();
        "malformed": run_malformed();
        "two_frames": run_two_frames();
        "gaps": run_gaps();
        "reset_clk": run_reset_clk();
        "reset_cfg": run_reset_cfg();
        "reset_both": run_reset_both();
        "registers": run_registers();
        "pictures": run_pictures();
        "resync": run_resync();
        "resync_band_done", "resync_core_done", "resync_mid", "resync_between", "resync_restart", "resync_drain",
          "resync_wrap": run_resync_case(test_name);
        "resync_short": run_resync_short();
        "resync_all": run_resync_all();
        "resync_next_one", "resync_next_two", "resync_next_three", "resync_first_beat", "resync_mid_segment",
          "resync_last_beat", "resync_drain_short", "resync_both_short": run_resync_case(test_name);
        "start_caught": run_start_caught();
        "band_ahead": run_band_ahead();
        default: begin
          bit known;
          run_reset_test(test_name, known);
          if (!known) begin
            fail($sformatf("unknown test %s", test_name));
          end
        end
      endcase
    end
    finish_run("");
  end

endmodule
