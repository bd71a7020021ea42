// Four-state reset testbench

module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CFG_PERIOD_NS = 5.0;

  // The reset falls between clock edges and lasts its minimum length
  localparam real RESET_START_NS = 20.1;
  localparam real RESET_NS = 10.0;

  // Checks run from the reset until this many clk cycles after the frame
  localparam int TAIL_CYCLES = 300;

  // Limits
  localparam real TIMEOUT_NS = 20000.0;
  localparam int ERRORS_SHOWN = 10;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_ERRORS = 8'h03;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h04;
  localparam logic [7:0] REG_PICTURE = 8'h08;
  localparam logic [7:0] REG_CTU = 8'h09;
  localparam logic [31:0] ID_VALUE = 32'h414C4631;

  // One frame of a segment on a disabled seam and a single core sum
  localparam int SEGMENT_BEATS = 256;
  localparam int FRAME_WORDS = 475;
  localparam int WORDS = 19;
  localparam logic [47:0] CORE_SUM = 48'h0000_0012_3456;

  logic clk;
  logic cfg_clk;
  logic rst_n;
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
  wire [15:0] scan_out;

  halyard_alf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .band_valid (band_valid),
    .band_ready (band_ready),
    .band_data  (band_data),
    .core_valid (core_valid),
    .core_ready (core_ready),
    .core_data  (core_data),
    .sol_valid  (sol_valid),
    .sol_ready  (sol_ready),
    .sol_data   (sol_data),
    .csr_req    (csr_req),
    .csr_ack    (csr_ack),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // The clk period is the speed grade's, given as +period_ns like the sign-off bench runs
  real clk_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      $fatal(1, "no clk period: give +period_ns");
    end
    $display("clk period %0.3f ns, cfg_clk period %0.3f ns", clk_period_ns, CFG_PERIOD_NS);
    clk = 1'b0;
    forever #(clk_period_ns / 2) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  real reset_ns;
  bit watching;
  bit in_reset;
  int failures;
  int samples;
  int ack_samples;
  int sol_samples;
  longint clk_edges;
  longint release_edge;
  longint ready_edge;

  // Failures
  function automatic void fail(string message);
    failures++;
    if (failures <= ERRORS_SHOWN) begin
      $error("%0t ps: %s", $realtime, message);
    end
  endfunction

  // Sample the outputs a little after every edge of either clock
  function automatic void check_outputs(string edge_name);
    samples++;
    if ($isunknown({band_ready, core_ready, sol_valid, csr_ack})) begin
      fail($sformatf("after %s: band_ready %b core_ready %b sol_valid %b csr_ack %b",
                     edge_name, band_ready, core_ready, sol_valid, csr_ack));
    end else if (in_reset && (band_ready || core_ready || sol_valid || csr_ack)) begin
      fail($sformatf("after %s: a control output is high while both resets are held", edge_name));
    end
    if (csr_ack === 1'b1) begin
      ack_samples++;
      if ($isunknown(csr_rdata)) begin
        fail($sformatf("after %s: csr_rdata is %h while csr_ack is high", edge_name, csr_rdata));
      end
    end
    if (sol_valid === 1'b1) begin
      sol_samples++;
      if ($isunknown(sol_data)) begin
        fail($sformatf("after %s: sol_data has unknown bits while sol_valid is high", edge_name));
      end
    end
  endfunction

  always @(posedge clk) begin
    clk_edges++;
    if (watching) begin
      #0.010;
      check_outputs("a rising clk edge");
    end
  end

  always @(negedge clk) begin
    if (watching) begin
      #0.010;
      check_outputs("a falling clk edge");
    end
  end

  always @(cfg_clk) begin
    if (watching) begin
      #0.010;
      check_outputs("a cfg_clk edge");
    end
  end

  // Register port host, four-phase on cfg_clk
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge cfg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    do @(negedge cfg_clk); while (csr_ack !== 1'b1);
    read_data = csr_rdata;
    csr_req = 1'b0;
    do @(negedge cfg_clk); while (csr_ack !== 1'b0);
  endtask

  task automatic csr_read(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    csr_access(1'b0, address, 32'h0, value);
    if (value !== expected) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, value, expected));
    end else begin
      $display("%0t ps: %s read 0x%08h", $realtime, name, value);
    end
  endtask

  task automatic csr_set(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  // Band source, whose beat is taken at the rising edge after a falling edge that sees ready high
  function automatic logic [127:0] band_beat(int beat);
    logic [127:0] data;
    for (int sample = 0; sample < 12; sample++) begin
      data[10 * sample +: 10] = 10'($urandom_range(0, 1023));
    end
    data[127:120] = '0;
    if (beat == 0) begin
      data[120] = 1'b1;      // SEG_FIRST
      data[123:121] = 3'd0;  // SEAM, disabled
      data[124] = 1'b1;      // SEAM_FIRST
      data[125] = 1'b1;      // FRAME_LAST
    end
    return data;
  endfunction

  task automatic send_band();
    int beat;
    bit taken;
    beat = 0;
    @(negedge clk);
    band_data = band_beat(0);
    band_valid = 1'b1;
    while (beat < SEGMENT_BEATS) begin
      taken = band_ready === 1'b1;
      @(negedge clk);
      if (taken) begin
        beat++;
        if (beat < SEGMENT_BEATS) begin
          band_data = band_beat(beat);
        end
      end
    end
    band_valid = 1'b0;
    band_data = '0;
    $display("%0t ps: band segment of %0d beats taken", $realtime, SEGMENT_BEATS);
  endtask

  task automatic send_core();
    bit taken;
    @(negedge clk);
    core_data = '0;
    core_data[47:0] = CORE_SUM;
    core_data[60] = 1'b1;  // FRAME_LAST, index 0, class 0
    core_valid = 1'b1;
    do begin
      taken = core_ready === 1'b1;
      @(negedge clk);
    end while (!taken);
    core_valid = 1'b0;
    core_data = '0;
    $display("%0t ps: core sum beat taken", $realtime);
  endtask

  // Solver sink, which checks every word against the single core sum
  task automatic take_frame();
    int word;
    logic [255:0] expected;
    word = 0;
    sol_ready = 1'b1;
    while (word < FRAME_WORDS) begin
      @(negedge clk);
      if (sol_valid === 1'b1) begin
        expected = '0;
        expected[244:240] = 5'(word / WORDS);
        expected[249:245] = 5'(word % WORDS);
        expected[250] = word == FRAME_WORDS - 1;
        if (word == 0) begin
          expected[47:0] = CORE_SUM;
        end
        if (word == 0) begin
          $display("%0t ps: first solver word offered", $realtime);
        end
        if (sol_data !== expected) begin
          fail($sformatf("solver word %0d is %h, expected %h", word, sol_data, expected));
        end
        word++;
      end
    end
    @(negedge clk);
    sol_ready = 1'b0;
    $display("%0t ps: %0d solver words taken", $realtime, FRAME_WORDS);
  endtask

  initial begin
    #(TIMEOUT_NS);
    fail("timed out");
    $display("FOURSTATE FAIL: timed out, %0d failures", failures);
    $finish;
  end

  initial begin
    failures = 0;
    samples = 0;
    ack_samples = 0;
    sol_samples = 0;
    clk_edges = 0;
    ready_edge = -1;
    watching = 0;
    in_reset = 0;
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = RESET_NS;

    // Idle ports, every register still unknown
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    band_valid = 1'b0;
    band_data = '0;
    core_valid = 1'b0;
    core_data = '0;
    sol_ready = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;

    // Pulse both resets together
    #(RESET_START_NS);
    watching = 1;
    if (reset_ns > 0.0) begin
      $display("%0t ps: both resets low for %0.1f ns", $realtime, reset_ns);
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      #0.010;
      in_reset = 1;
      #(reset_ns - 0.020);
      in_reset = 0;
      #0.010;
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end else begin
      $display("%0t ps: no reset", $realtime);
    end
    release_edge = clk_edges;

    // Read ID at once, so that the access waits out the clearing
    csr_read(REG_ID, ID_VALUE, "ID");

    // Start the ports as the host does after a reset, at bring-up
    csr_set(REG_ERRORS, 32'h10);
    csr_set(REG_PICTURE, {3'd0, 13'd64, 3'd0, 13'd64});
    csr_set(REG_CTU, 32'd0);
    csr_set(REG_CONTROL, 32'd1);
    csr_set(REG_CONTROL, 32'd6);
    @(negedge clk);
    if (band_ready === 1'b1 && core_ready === 1'b1) begin
      ready_edge = clk_edges - release_edge;
      $display("%0t ps: band_ready and core_ready high after the start write, clk edge %0d after the release",
               $realtime, ready_edge);
    end else begin
      fail($sformatf("band_ready %b and core_ready %b after the start write", band_ready, core_ready));
    end

    // Run one frame when the ports came up
    if (ready_edge >= 0) begin
      fork
        send_band();
        send_core();
        take_frame();
      join
      csr_read(REG_FRAME_COUNT, 32'd1, "FRAME_COUNT");
    end

    repeat (TAIL_CYCLES) @(posedge clk);
    watching = 0;

    $display("%0d output samples, %0d with csr_ack high, %0d with sol_valid high", samples, ack_samples, sol_samples);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
