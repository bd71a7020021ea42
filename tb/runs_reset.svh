// Reset runs

  // Fields of a seam register
  localparam logic [31:0] SEAM_FIELDS = 32'h8001_1FFF;

  // Accesses that a reset is swept across
  localparam int SWEEP_WRITE = 0;
  localparam int SWEEP_READ = 1;
  localparam int SWEEP_START = 2;

  // Sweep settings. A reset falls at least CFG_EDGE_CLEAR_NS from a cfg_clk edge, so that whether the
  // host saw csr_ack before the reset is known exactly.
  localparam int SWEEP_MEASURES = 6;
  localparam int SWEEP_RETRIES = 4;
  localparam int SWEEP_MAX_EDGES = 255;
  localparam real CFG_EDGE_CLEAR_NS = 0.06;

  // Release phases for the exact csr_ack after the clearing. The 254th clk edge is put at each phase
  // after a cfg_clk edge, so that the first two put a cfg_clk edge between the 253rd and 254th edges,
  // where an early release would show. The release edge is picked from RELEASE_CHOICES successive clk
  // edges, which reach every phase to within about 0.03 ns.
  localparam int RELEASE_PHASES = 10;
  localparam real RELEASE_FIRST_NS = 0.2;
  localparam real RELEASE_STEP_NS = 0.5;
  localparam int RELEASE_CHOICES = 96;
  localparam int ACK_CFG_EDGES = 3;
  localparam real SAME_EDGE_NS = 0.001;

  // Sweep state
  bit sweep_ready_seen = 0;
  bit sweep_hit [0:SWEEP_MAX_EDGES];
  real sweep_ack_limit_ns = 0.0;
  real sweep_worst_wait_ns = 0.0;
  int sweep_points = 0;
  int sweep_taken = 0;
  int sweep_dropped = 0;

  // Note whether both ready outputs were seen high, which shows that a start write acted
  always @(posedge clk) begin : ready_watch
    if (band_ready === 1'b1 && core_ready === 1'b1) begin
      sweep_ready_seen = 1;
    end
  end

  // Print the start state and insist on a random one with a fixed seed
  task automatic report_start_state();
    int simulator_seed;
    int reset_mode;
    if (!$value$plusargs("verilator+rand+reset+%d", reset_mode)) begin
      reset_mode = 0;
    end
    if (!$value$plusargs("verilator+seed+%d", simulator_seed)) begin
      simulator_seed = 0;
    end
    $display("[%s] start state: simulator seed %0d, random reset mode %0d, bench seed %0d", test_name,
             simulator_seed, reset_mode, seed);
    if (reset_mode != 2 || simulator_seed == 0) begin
      fail("this run needs a random start state from a fixed seed (+verilator+rand+reset+2 +verilator+seed+N)");
    end
  endtask

  function automatic string negation(bit value);
    if (value) begin
      return "";
    end
    return "not ";
  endfunction

  function automatic logic [31:0] random_seam();
    return random_word() & SEAM_FIELDS;
  endfunction

  function automatic real nearest_cfg_edge(real time_ns);
    return cfg_phase_ns + $floor((time_ns - cfg_phase_ns) / CFG_PERIOD_NS + 0.5) * CFG_PERIOD_NS;
  endfunction

  // Clear the shadow of the pending geometry, which rst_n clears
  task automatic clear_shadow();
    shadow[REG_PICTURE] = '0;
    shadow[REG_CTU] = '0;
    for (int s = 0; s < 6; s++) begin
      shadow[REG_SEAM0 + s] = '0;
    end
  endtask

  // Time one uninterrupted access: clk edges from csr_req rising to csr_ack falling, and ns to csr_ack
  // rising
  task automatic measure_access(output int edges, output real ack_ns);
    logic [31:0] data;
    bit acknowledged;
    int raises;
    real request_ns;
    longint request_cycle;
    raises = csr_raises;
    fork
      csr_access(1'b0, REG_ID, '0, data, acknowledged);
      begin
        wait (csr_raises != raises);
        request_ns = $realtime;
        request_cycle = cycle;
        wait (csr_ack === 1'b1);
        ack_ns = $realtime - request_ns;
        wait (csr_ack === 1'b0);
        edges = int'(cycle - request_cycle);
      end
    join
    if (!acknowledged || data !== ID_VALUE) begin
      fail($sformatf("ID read while idle reads 0x%08h", data));
    end
  endtask

  // Time from the last cfg_clk edge at or before a time, and from the nearest one
  function automatic real cfg_phase_of(real time_ns);
    return time_ns - cfg_phase_ns - $floor((time_ns - cfg_phase_ns) / CFG_PERIOD_NS) * CFG_PERIOD_NS;
  endfunction

  function automatic real cfg_edge_distance(real time_ns);
    real phase;
    phase = cfg_phase_of(time_ns);
    return (phase < CFG_PERIOD_NS - phase) ? phase : CFG_PERIOD_NS - phase;
  endfunction

  // Pick the rise of rst_n, midway between clk edges and at least RESET_MIN_NS after its fall, that puts
  // the 254th clk edge nearest the wanted phase, with it and the 253rd clear of cfg_clk edges
  function automatic real pick_release(real wanted_ns);
    real first_ns;
    real edge_ns;
    real perform_ns;
    real best_ns;
    real best_error;
    real error;
    first_ns = clk_rise_ns + period_ns * $ceil((rst_fall_ns + RESET_MIN_NS + period_ns / 2.0 - clk_rise_ns) / period_ns);
    best_ns = first_ns;
    best_error = CFG_PERIOD_NS;
    for (int j = 0; j < RELEASE_CHOICES; j++) begin
      edge_ns = first_ns + real'(j) * period_ns;
      perform_ns = edge_ns + real'(CLEAR_EDGES) * period_ns;
      error = cfg_phase_of(perform_ns) - wanted_ns;
      if (error < 0.0) begin
        error = -error;
      end
      if (error > CFG_PERIOD_NS - error) begin
        error = CFG_PERIOD_NS - error;
      end
      if (error < best_error && cfg_edge_distance(perform_ns) >= EDGE_CLEAR_NS
          && cfg_edge_distance(perform_ns - period_ns) >= EDGE_CLEAR_NS) begin
        best_ns = edge_ns;
        best_error = error;
      end
    end
    return best_ns - period_ns / 2.0;
  endfunction

  // Raise an ID read while rst_n is low, release rst_n at the picked point, and check that csr_ack rises
  // exactly at the third cfg_clk edge after the 254th clk edge. Points whose edges came closer than
  // EDGE_CLEAR_NS to a cfg_clk edge are not judged.
  task automatic release_point(int index, real wanted_ns, output bit judged, output bit between);
    logic [31:0] data;
    bit acknowledged;
    int raises;
    real release_ns;
    real end_ns;
    real perform_ns;
    real expected_ns;
    real ack_ns;
    string note;
    at_random_point();
    assert_reset(1'b1, 1'b0);
    raises = csr_raises;
    fork
      csr_access(1'b0, REG_ID, '0, data, acknowledged);
      begin
        wait (csr_raises != raises);
        release_ns = pick_release(wanted_ns);
        #(release_ns - $realtime);
        release_reset(1'b1, 1'b0);
        fork
          begin
            wait (csr_ack === 1'b1);
            ack_ns = $realtime;
          end
          begin
            wait_cleared();
            end_ns = $realtime;
            @(posedge clk);
            perform_ns = $realtime;
            repeat (ACK_CFG_EDGES) @(posedge cfg_clk);
            expected_ns = $realtime;
          end
        join
      end
    join
    clear_shadow();
    between = cfg_phase_of(perform_ns) < perform_ns - end_ns;
    judged = cfg_edge_distance(perform_ns) >= EDGE_CLEAR_NS && cfg_edge_distance(end_ns) >= EDGE_CLEAR_NS;
    if (!acknowledged || data !== ID_VALUE) begin
      fail($sformatf("release phase %0d: ID read raised while rst_n was low reads 0x%08h, %sacknowledged", index, data,
                     negation(acknowledged)));
    end
    if (!judged) begin
      $display("[%s] release phase %0d: 254th clk edge %0.3f ns after a cfg_clk edge, too close to judge, tried again",
               test_name, index, cfg_phase_of(perform_ns));
      return;
    end

    // Count in whole cfg_clk edges after the 254th clk edge
    if (ack_ns < expected_ns - SAME_EDGE_NS || ack_ns > expected_ns + SAME_EDGE_NS) begin
      fail($sformatf("release phase %0d: csr_ack rose at %0.3f ns, at cfg_clk edge %0d after the 254th clk edge (%0.3f ns), expected at edge %0d (%0.3f ns)",
                     index, ack_ns, ACK_CFG_EDGES - $rtoi($floor((expected_ns - ack_ns) / CFG_PERIOD_NS + 0.5)),
                     perform_ns, ACK_CFG_EDGES, expected_ns));
    end
    note = "";
    if (between) begin
      note = ", the one before it between the 253rd and 254th";
    end
    $display("[%s] release phase %0d: rst_n rose %0.3f ns and the 254th clk edge %0.3f ns after a cfg_clk edge%s; csr_ack rose %0.3f ns after the 254th",
             test_name, index, cfg_phase_of(rst_rise_ns), cfg_phase_of(perform_ns), note, ack_ns - perform_ns);
  endtask

  // Start write while the ports are stopped. The ready outputs rise at the clk edge after the one at
  // which it is performed, which shows that edge at the ports, and csr_ack must rise at the third
  // cfg_clk edge after it.
  task automatic timed_start_write(output bit judged);
    int raises;
    real ready_ns;
    real ack_ns;
    real perform_ns;
    real expected_ns;
    csr_set(REG_ERRORS, ERRORS_RESET);
    raises = csr_raises;
    fork
      start_write(1'b1);
      begin
        wait (band_ready === 1'b1);
        ready_ns = $realtime;
      end
      begin
        wait (csr_raises != raises);
        wait (csr_ack === 1'b1);
        ack_ns = $realtime;
      end
    join
    perform_ns = ready_ns - period_ns;
    judged = cfg_edge_distance(perform_ns) >= EDGE_CLEAR_NS;
    if (!judged) begin
      $display("[%s] start write performed %0.3f ns after a cfg_clk edge, too close to judge", test_name,
               cfg_phase_of(perform_ns));
      return;
    end
    expected_ns = perform_ns - cfg_phase_of(perform_ns) + real'(ACK_CFG_EDGES) * CFG_PERIOD_NS;
    if (ack_ns < expected_ns - SAME_EDGE_NS || ack_ns > expected_ns + SAME_EDGE_NS) begin
      fail($sformatf("start write performed at %0.3f ns: csr_ack rose at %0.3f ns, expected at the third cfg_clk edge after it, %0.3f ns",
                     perform_ns, ack_ns, expected_ns));
    end
    $display("[%s] start write performed %0.3f ns after a cfg_clk edge, csr_ack rose %0.3f ns after it", test_name,
             cfg_phase_of(perform_ns), ack_ns - perform_ns);
  endtask

  // Sweep the release of rst_n over the phases, each followed by a timed start write
  task automatic sweep_release_phases();
    bit judged;
    bit between;
    bit start_judged;
    int points;
    int betweens;
    int starts;
    $display("[%s] sweeping the release of rst_n over %0d phases of the 254th clk edge against cfg_clk", test_name,
             RELEASE_PHASES);
    points = 0;
    betweens = 0;
    starts = 0;
    for (int k = 0; k < RELEASE_PHASES && !finished; k++) begin
      judged = 0;
      for (int tries = 0; tries < SWEEP_RETRIES && !judged && !finished; tries++) begin
        release_point(k, RELEASE_FIRST_NS + real'(k) * RELEASE_STEP_NS, judged, between);
      end
      if (!judged) begin
        fail($sformatf("release phase %0d was never clear of cfg_clk edges", k));
        continue;
      end
      points++;
      if (between) begin
        betweens++;
      end
      timed_start_write(start_judged);
      if (start_judged) begin
        starts++;
      end
    end
    $display("[%s] csr_ack after the clearing judged at %0d phases, %0d with a cfg_clk edge between the 253rd and 254th clk edges; %0d start writes judged",
             test_name, points, betweens, starts);
    if (betweens == 0) begin
      fail("no release phase put a cfg_clk edge between the 253rd and 254th clk edges");
    end
    if (starts == 0) begin
      fail("no start write was performed clear of a cfg_clk edge");
    end
  endtask

  // Put the reset's fall in clk cycle n of the access, counting the cycle in which csr_req rose as 0 and
  // keeping it clear of cfg_clk edges
  task automatic land_in_cycle(int n);
    real edge_ns;
    real fall_ns;
    real cfg_edge_ns;
    if (n == 0) begin
      #((clk_rise_ns + period_ns - $realtime) * real'(20 + random_below(61)) / 100.0);
      return;
    end
    repeat (n) @(posedge clk);
    edge_ns = $realtime;
    fall_ns = edge_ns + random_offset_ns();
    cfg_edge_ns = nearest_cfg_edge(fall_ns);
    if (fall_ns > cfg_edge_ns - CFG_EDGE_CLEAR_NS && fall_ns < cfg_edge_ns + CFG_EDGE_CLEAR_NS) begin
      if (cfg_edge_ns + CFG_EDGE_CLEAR_NS < edge_ns + period_ns - 0.02) begin
        fall_ns = cfg_edge_ns + CFG_EDGE_CLEAR_NS;
      end else begin
        fall_ns = cfg_edge_ns - CFG_EDGE_CLEAR_NS;
      end
    end
    #(fall_ns - edge_ns);
  endtask

  // One access with a reset in clk cycle n of it, then an access raised in the first cfg_clk cycle after
  // the reset, and the checks that the reset's row of the interface gives. Returns the cycle hit.
  task automatic sweep_point(string label, bit clk_domain, bit cfg_domain, int kind, int n, output int hit);
    logic [7:0] address;
    logic [7:0] other;
    logic [7:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] write_data;
    logic [31:0] data;
    logic [31:0] after_data;
    logic [31:0] after_expected;
    logic [31:0] result;
    bit acknowledged;
    bit after_acknowledged;
    bit ack_seen;
    bit ack_high;
    bit ready_before;
    bit held;
    real request_ns;
    real fall_ns;
    real release_ns;
    real after_raise_ns;
    real wait_ns;
    real clear_end_ns;
    real first_ack_ns;
    longint request_cycle;
    int raises;
    int cfg_cycle;
    string outcome;

    // Pick the swept register, and a neighbour that the access after the reset reads. rst_n cleared the
    // swept one, so give it a value again.
    address = REG_SEAM0 + 8'(n % 6);
    other = REG_SEAM0 + 8'((n + 3) % 6);
    if (clk_domain) begin
      csr_set(address, random_seam());
      if (kind == SWEEP_START) begin
        csr_set(REG_ERRORS, ERRORS_RESET);
      end
    end
    old_value = shadow[address];
    new_value = random_seam();
    if (new_value == old_value) begin
      new_value = old_value ^ 32'h4;
    end
    target = (kind == SWEEP_START) ? REG_CONTROL : address;
    write_data = (kind == SWEEP_START) ? (CONTROL_START | CONTROL_NO_SEEK) : new_value;
    after_expected = clk_domain ? ERRORS_RESET : shadow[other];
    sweep_ready_seen = 0;
    raises = csr_raises;

    // Access, reset, and the access after it
    fork
      csr_access(kind != SWEEP_READ, target, write_data, data, acknowledged);
      begin
        wait (csr_raises != raises);
        request_ns = $realtime;
        request_cycle = cycle;
        land_in_cycle(n);
        fall_ns = $realtime;
        hit = int'(cycle - request_cycle);
        ack_seen = host_acknowledged;
        ack_high = csr_ack === 1'b1;
        ready_before = sweep_ready_seen;
        held = clk_domain && !cfg_domain && !ack_seen;
        assert_reset(clk_domain, cfg_domain);
        #(RESET_MIN_NS);
        release_reset(clk_domain, cfg_domain);
        release_ns = $realtime;
        raises = csr_raises;
        fork
          csr_access(1'b0, clk_domain ? REG_ERRORS : other, '0, after_data, after_acknowledged);
          begin
            wait (csr_raises != raises);
            after_raise_ns = $realtime;
          end
          if (clk_domain) begin
            wait_cleared();
            clear_end_ns = $realtime;
            wait (csr_ack === 1'b1);
            first_ack_ns = $realtime;
          end
        join
      end
    join
    cfg_cycle = int'($floor((fall_ns - request_ns) / CFG_PERIOD_NS));

    // The access after the reset is raised in the first cfg_clk cycle, unless the swept one was held
    if (!held && after_raise_ns > release_ns + CFG_PERIOD_NS) begin
      fail($sformatf("%s point %0d: the access after the reset was raised %0.2f ns after the release", label, n,
                     after_raise_ns - release_ns));
    end
    if (!after_acknowledged || after_data !== after_expected) begin
      fail($sformatf("%s point %0d: read of register 0x%02h raised after the reset %sacknowledged, reads 0x%08h, expected 0x%08h",
                     label, n, clk_domain ? REG_ERRORS : other, negation(after_acknowledged), after_data,
                     after_expected));
    end

    // An access that waited through the clearing completes soon after it
    if (clk_domain) begin
      wait_ns = first_ack_ns - clear_end_ns;
      if (wait_ns > sweep_worst_wait_ns) begin
        sweep_worst_wait_ns = wait_ns;
      end
      if (wait_ns > sweep_ack_limit_ns) begin
        fail($sformatf("%s point %0d: csr_ack rose %0.2f ns after the clearing ended, more than %0.2f ns", label, n,
                       wait_ns, sweep_ack_limit_ns));
      end
    end

    // Outcome of the swept access
    if (clk_domain) begin
      clear_shadow();
    end
    result = old_value;
    if (kind != SWEEP_START) begin
      csr_get(address, result);
    end
    outcome = "";
    case (kind)
      SWEEP_WRITE: begin
        if (cfg_domain && clk_domain) begin
          // The register file is cleared, whether the write was performed or not
          outcome = "cleared";
          if (result !== 32'h0) begin
            fail($sformatf("%s point %0d: register 0x%02h reads 0x%08h after both resets", label, n, address, result));
          end
        end else if (clk_domain) begin
          // A write acknowledged before rst_n was cleared by it, and one still held completes after clearing
          outcome = "held, done after clearing";
          if (ack_seen) begin
            outcome = "done, then cleared";
          end
          if (!acknowledged || result !== (ack_seen ? 32'h0 : new_value)) begin
            fail($sformatf("%s point %0d: write of 0x%08h to register 0x%02h %s, %sacknowledged, reads 0x%08h",
                           label, n, new_value, address, outcome, negation(acknowledged), result));
          end
        end else begin
          // cfg_rst_n alone: performed or dropped, never anything else
          outcome = "dropped";
          if (result === new_value) begin
            outcome = "performed";
          end
          if (result !== new_value && result !== old_value) begin
            fail($sformatf("%s point %0d: register 0x%02h reads 0x%08h, neither the old 0x%08h nor the written 0x%08h",
                           label, n, address, result, old_value, new_value));
          end else if (result !== new_value && (acknowledged || ack_high)) begin
            fail($sformatf("%s point %0d: write to register 0x%02h acknowledged before cfg_rst_n fell but lost",
                           label, n, address));
          end else if (result === new_value && fall_ns < request_ns + CFG_PERIOD_NS) begin
            fail($sformatf("%s point %0d: write to register 0x%02h took effect though cfg_rst_n fell %0.2f ns after csr_req rose, before any cfg_clk edge could take it",
                           label, n, address, fall_ns - request_ns));
          end
        end
        shadow[address] = result;
      end
      SWEEP_READ: begin
        if (cfg_domain) begin
          outcome = "dropped";
          if (acknowledged) begin
            outcome = "completed";
          end
          if (acknowledged && data !== old_value) begin
            fail($sformatf("%s point %0d: read of register 0x%02h acknowledged with 0x%08h, holds 0x%08h", label, n,
                           address, data, old_value));
          end
        end else begin
          // rst_n alone: the read completes on the register file of its time
          outcome = "held, done after clearing";
          if (ack_seen) begin
            outcome = "done before the reset";
          end
          if (!acknowledged || data !== (ack_seen ? old_value : 32'h0)) begin
            fail($sformatf("%s point %0d: read of register 0x%02h %s, %sacknowledged, reads 0x%08h", label, n, address,
                           outcome, negation(acknowledged), data));
          end
        end
        if (result !== (clk_domain ? 32'h0 : old_value)) begin
          fail($sformatf("%s point %0d: register 0x%02h reads 0x%08h after a read cut by the reset", label, n, address,
                         result));
        end
        shadow[address] = result;
      end
      default: begin
        // A start write caught by rst_n starts nothing, whether it was performed before the reset or after
        if (ack_seen) begin
          outcome = "done, then stopped";
        end else if (ready_before) begin
          outcome = "acted on, not acknowledged, then stopped";
        end else if (acknowledged) begin
          outcome = "done after clearing, ignored";
        end else begin
          outcome = "dropped";
        end
        if ((ack_seen || ack_high) && !ready_before) begin
          fail($sformatf("%s point %0d: start write acknowledged before rst_n fell, but the ready outputs never rose",
                         label, n));
        end
        if (held && !acknowledged) begin
          fail($sformatf("%s point %0d: start write held through rst_n was not acknowledged", label, n));
        end
        expect_status(32'h0, STATUS_ALL, $sformatf("%s point %0d after a start write cut by the reset", label, n));
        csr_expect(REG_ERRORS, ERRORS_RESET, '1, $sformatf("ERRORS %s point %0d", label, n));
      end
    endcase
    if (cfg_domain && !clk_domain && kind == SWEEP_WRITE) begin
      if (outcome == "performed") begin
        sweep_taken++;
      end else begin
        sweep_dropped++;
      end
    end
    sweep_points++;
    $display("[%s] %s point %0d: reset in clk cycle %0d, cfg_clk cycle %0d (%0.2f ns after csr_req), %s", test_name,
             label, n, hit, cfg_cycle, fall_ns - request_ns, outcome);
  endtask

  function automatic string access_name(int kind);
    if (kind == SWEEP_WRITE) begin
      return "write";
    end
    if (kind == SWEEP_READ) begin
      return "read";
    end
    return "start";
  endfunction

  // Sweep a reset over every clk cycle of one access, from csr_req rising to csr_ack falling and one
  // cycle beyond, taking the access kinds from first_kind to last_kind in turn. A cycle missed, because
  // the clk phase moved the fall across an edge, is tried again.
  task automatic sweep_access(bit clk_domain, bit cfg_domain, int first_kind, int last_kind, int points);
    string reset_name;
    string label;
    int kind;
    int hit;
    int tries;
    reset_name = "cfg_rst_n";
    if (clk_domain) begin
      reset_name = "rst_n";
      if (cfg_domain) begin
        reset_name = "both";
      end
    end
    $display("[%s] sweeping %s over %0d clk cycles of one access", test_name, reset_name, points);
    for (int n = 0; n <= SWEEP_MAX_EDGES; n++) begin
      sweep_hit[n] = 0;
    end
    for (int n = 0; n < points && !finished; n++) begin
      kind = first_kind + n % (last_kind - first_kind + 1);
      label = {reset_name, " ", access_name(kind)};
      tries = 0;
      while (!sweep_hit[n] && tries < SWEEP_RETRIES && !finished) begin
        sweep_point(label, clk_domain, cfg_domain, kind, n, hit);
        if (hit <= SWEEP_MAX_EDGES) begin
          sweep_hit[hit] = 1;
        end
        tries++;
      end
      if (!sweep_hit[n]) begin
        fail($sformatf("%s: clk cycle %0d of the access was never hit", label, n));
      end
    end
  endtask

  // reset_sweep: from a random start state, rst_n alone at the minimum length, then a register read in the
  // first cfg_clk cycle after it and another in the first after the clearing, and the reset values.
  // A read raised while rst_n is low is then timed to the exact cfg_clk edge of its csr_ack at ten phases
  // of the release, each followed by a timed start write. rst_n alone and both resets together are then
  // swept over every clk cycle of one access, a write, a read or a start write in turn, with the ports
  // stopped, and cfg_rst_n alone over every cycle of a write and of a read while a frame runs. The frame
  // is checked word for word.
  task automatic run_reset_sweep();
    logic [31:0] data;
    bit acknowledged;
    int edges;
    int most_edges;
    real ack_ns;
    real most_ack_ns;
    real clear_end_ns;
    int points;
    report_start_state();

    // rst_n alone from the random start, with cfg_rst_n not asserted before it
    #0.1;
    $display("[%s] rst_n alone for %0.1f ns from the random start state", test_name, RESET_MIN_NS);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    fork
      csr_access(1'b0, REG_ID, '0, data, acknowledged);
      begin
        wait_cleared();
        clear_end_ns = $realtime;
        wait (csr_ack === 1'b1);
        ack_ns = $realtime;
      end
    join
    if (!acknowledged || data !== ID_VALUE) begin
      fail($sformatf("ID read raised in the first cfg_clk cycle after rst_n reads 0x%08h", data));
    end
    $display("[%s] ID read raised in the first cfg_clk cycle after rst_n acknowledged %0.2f ns after the clearing ended",
             test_name, ack_ns - clear_end_ns);

    // Reset values, whatever the start state
    csr_expect(REG_ERRORS, ERRORS_RESET, '1, "ERRORS after rst_n from a random start");
    expect_status(32'h0, STATUS_ALL, "after rst_n from a random start");
    csr_expect(REG_FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after rst_n from a random start");
    csr_expect(REG_DROPPED, 32'h0, '1, "DROPPED after rst_n from a random start");
    expect_geometry("geometry after rst_n from a random start");

    // Access timing while idle
    most_edges = 0;
    most_ack_ns = 0.0;
    for (int k = 0; k < SWEEP_MEASURES; k++) begin
      measure_access(edges, ack_ns);
      if (edges > most_edges) begin
        most_edges = edges;
      end
      if (ack_ns > most_ack_ns) begin
        most_ack_ns = ack_ns;
      end
    end
    points = most_edges + 2;
    if (points > SWEEP_MAX_EDGES) begin
      points = SWEEP_MAX_EDGES;
    end
    sweep_ack_limit_ns = most_ack_ns + 2.0 * CFG_PERIOD_NS;
    $display("[%s] one access: csr_ack rises up to %0.2f ns after csr_req and falls up to %0d clk cycles after it",
             test_name, most_ack_ns, most_edges);

    // Exact csr_ack after the clearing, swept over release phases
    sweep_release_phases();

    // Read in the first cfg_clk cycle after the clearing ends
    at_random_point();
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_cleared();
    clear_end_ns = $realtime;
    csr_expect(REG_ERRORS, ERRORS_RESET, '1, "ERRORS read raised in the first cfg_clk cycle after the clearing");
    $display("[%s] read raised in the first cfg_clk cycle after the clearing done in %0.2f ns", test_name,
             $realtime - clear_end_ns);
    clear_shadow();

    // rst_n alone, then both together, across every cycle of an access with the ports stopped
    sweep_access(1'b1, 1'b0, SWEEP_WRITE, SWEEP_START, points);
    sweep_access(1'b1, 1'b1, SWEEP_WRITE, SWEEP_START, points);
    $display("[%s] csr_ack rose at most %0.2f ns after a clearing ended (limit %0.2f ns)", test_name,
             sweep_worst_wait_ns, sweep_ack_limit_ns);

    // Start from bring-up and run the frame, its core FRAME_LAST beat held
    csr_set(REG_PICTURE, 32'h0);
    csr_set(REG_CTU, 32'h0);
    for (int s = 0; s < 6; s++) begin
      csr_set(REG_SEAM0 + 8'(s), 32'h0);
    end
    start_ports(0, 1'b1);
    pause_entry_writer();
    band_limit = band_count;
    core_limit = core_frame_last[0];

    // cfg_rst_n alone across every cycle of a write and a read, mid-traffic
    sweep_access(1'b0, 1'b1, SWEEP_WRITE, SWEEP_WRITE, points);
    sweep_access(1'b0, 1'b1, SWEEP_READ, SWEEP_READ, points);
    $display("[%s] writes cut by cfg_rst_n: %0d performed, %0d dropped", test_name, sweep_taken, sweep_dropped);

    // Put the pending set back and let the frame end
    program_frame(0);
    expect_geometry("pending geometry after the cfg_rst_n sweep");
    csr_pause = 0;
    core_limit = core_count;
    wait_words(expect_count);
    close_run();
    $display("[%s] %0d reset points swept", test_name, sweep_points);
  endtask

  // Run the named reset test, if it is one of these
  task automatic run_reset_test(string name, output bit known);
    known = 1'b1;
    case (name)
      "reset_sweep": run_reset_sweep();
      default: known = 1'b0;
    endcase
  endtask
