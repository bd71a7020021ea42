// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int CFG_CHAIN = 15;
  localparam int MAX_LENGTH = 4096;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // The pattern starts with a marker bit and a one-hot chain number, then runs on in random bits
  localparam int MARKER_BITS = 1 + CHAINS;
  localparam int PATTERN_MARGIN = 64;

  // A wrong output is matched against every input over this many bits to name its source
  localparam int MATCH_BITS = 64;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  wire band_ready;
  wire core_ready;
  wire sol_valid;
  wire [255:0] sol_data;
  wire csr_ack;
  wire [31:0] csr_rdata;

  halyard_alf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .band_valid (1'b0),
    .band_ready (band_ready),
    .band_data  (128'd0),
    .core_valid (1'b0),
    .core_ready (core_ready),
    .core_data  (64'd0),
    .sol_valid  (sol_valid),
    .sol_ready  (1'b0),
    .sol_data   (sol_data),
    .csr_req    (1'b0),
    .csr_ack    (csr_ack),
    .csr_write  (1'b0),
    .csr_addr   (8'd0),
    .csr_wdata  (32'd0),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks shift together at the shift mode period
  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  end

  always @(clk) cfg_clk = clk;

  int chain_length [CHAINS];
  int scan_flops;
  int longest;
  int pattern_length;
  int seed;
  int flush_length;
  int shifts;
  bit pattern [CHAINS][];
  logic seen [CHAINS][];
  logic inversion [CHAINS];
  int marker_seen [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic first_seen [CHAINS];
  logic first_expected [CHAINS];
  int failures;

  // Read the chain lengths, one "chain length" pair a line
  task automatic read_lengths();
    string file_name;
    int file;
    int chain;
    int length;
    int total;
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "can't open the chain lengths %s", file_name);
    end
    foreach (chain_length[i]) chain_length[i] = -1;
    while ($fscanf(file, "%d %d\n", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
        $fatal(1, "bad line in %s: chain %0d length %0d", file_name, chain, length);
      end
      chain_length[chain] = length;
    end
    $fclose(file);
    total = 0;
    longest = 0;
    foreach (chain_length[i]) begin
      if (chain_length[i] < 0) begin
        $fatal(1, "%s gives no length for chain %0d", file_name, i);
      end
      total += chain_length[i];
      if (chain_length[i] > longest) longest = chain_length[i];
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "no +scan_flops=N given");
    end
    $display("chains: %0d, %0d flip-flops on them, %0d scan flip-flops in the netlist, longest chain %0d",
             CHAINS, total, scan_flops, longest);
    if (total != scan_flops) begin
      $error("the chains hold %0d flip-flops but the netlist has %0d scan flip-flops", total, scan_flops);
      failures++;
    end
  endtask

  // Build each chain's pattern
  task automatic make_patterns();
    pattern_length = longest + PATTERN_MARGIN;
    foreach (pattern[i]) begin
      pattern[i] = new[pattern_length];
      pattern[i][0] = 1'b1;
      for (int bit_index = 1; bit_index < MARKER_BITS; bit_index++) begin
        pattern[i][bit_index] = (bit_index - 1 == i);
      end
      for (int bit_index = MARKER_BITS; bit_index < pattern_length; bit_index++) begin
        pattern[i][bit_index] = $urandom_range(0, 1);
      end
    end
  endtask

  // Name the input whose pattern a wrong output carries, and after how many shifts
  function automatic string source_of(int chain);
    int start;
    bit same;
    if ($isunknown(inversion[chain])) begin
      return "The output was unknown after the flush.";
    end
    if (marker_seen[chain] < 0) begin
      return "The output never left its flush value.";
    end
    start = marker_seen[chain] - 1;
    for (int source = 0; source < CHAINS; source++) begin
      same = 1;
      for (int bit_index = 0; bit_index < MATCH_BITS && start + bit_index < shifts; bit_index++) begin
        if (seen[chain][start + bit_index] !== (pattern[source][bit_index] ^ inversion[chain])) begin
          same = 0;
        end
      end
      if (same) begin
        return $sformatf("The output carries the pattern of scan_in[%0d] after %0d shifts.", source, marker_seen[chain]);
      end
    end
    return $sformatf("The output left its flush value after %0d shifts, in no input's pattern.", marker_seen[chain]);
  endfunction

  initial begin
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_lengths();
    make_patterns();

    // Hold test mode with both resets released, so that every register shifts
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_in = '0;

    // Flush zeros through every chain and learn its inversion
    // The flush lasts twice the longest chain, so that the output of two crossed chains still settles.
    flush_length = 2 * longest + 8;
    $display("flushing %0d zeros through every chain", flush_length);
    repeat (flush_length) begin
      @(negedge clk);
    end
    foreach (inversion[i]) begin
      inversion[i] = scan_out[i];
      if ($isunknown(scan_out[i])) begin
        $error("chain %0d: scan_out is %b after the flush, so the chain is cut or not driven", i, scan_out[i]);
        failures++;
      end else if (scan_out[i] != chain_length[i][0]) begin
        $error("chain %0d: the flush shows inversion %b, but %0d inverting stages give %b",
               i, scan_out[i], chain_length[i], chain_length[i][0]);
        failures++;
      end
    end

    // Shift the patterns and compare every output bit
    foreach (mismatches[i]) begin
      mismatches[i] = 0;
      marker_seen[i] = -1;
    end
    shifts = pattern_length + longest;
    foreach (seen[i]) seen[i] = new[shifts];
    $display("shifting %0d pattern bits into every chain", pattern_length);
    for (int shift = 0; shift < shifts; shift++) begin
      foreach (scan_in[i]) begin
        scan_in[i] = shift < pattern_length ? pattern[i][shift] : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);

      // Bit b of a chain of length L shows at scan_out after shift b + L - 1
      foreach (scan_out[i]) begin
        int bit_index;
        logic expected;
        bit_index = shift - chain_length[i] + 1;
        if (bit_index < 0 || bit_index >= pattern_length) begin
          expected = 1'b0;
        end else begin
          expected = pattern[i][bit_index];
        end
        expected = expected ^ chain_length[i][0];
        seen[i][shift] = scan_out[i];
        if (marker_seen[i] < 0 && scan_out[i] !== inversion[i]) begin
          marker_seen[i] = shift + 1;
        end
        if (scan_out[i] !== expected) begin
          if (mismatches[i] == 0) begin
            first_mismatch[i] = shift + 1;
            first_seen[i] = scan_out[i];
            first_expected[i] = expected;
          end
          mismatches[i]++;
        end
      end
      if ((shift + 1) % 500 == 0) begin
        $display("  %0d shifts", shift + 1);
      end
    end

    // Report each chain
    foreach (chain_length[i]) begin
      string clock_name;
      clock_name = i == CFG_CHAIN ? "cfg_clk" : "clk";
      if (mismatches[i] == 0) begin
        $display("chain %2d on %s: length %4d, inversion %b, pattern seen after %4d shifts",
                 i, clock_name, chain_length[i], inversion[i], marker_seen[i]);
      end else begin
        $error("chain %0d on %s, %0d flip-flops: %0d of %0d output bits wrong, the first after shift %0d (%b, expected %b). %s",
               i, clock_name, chain_length[i], mismatches[i], shifts, first_mismatch[i],
               first_seen[i], first_expected[i], source_of(i));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flip-flops", CHAINS, scan_flops);
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
