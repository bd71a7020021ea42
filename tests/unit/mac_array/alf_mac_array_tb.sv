// Multiply array unit testbench

module alf_mac_array_tb #(
  parameter int COLUMNS = 18
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PHASES = (90 + COLUMNS - 1) / COLUMNS;
  localparam int BLOCKS = 400;
  localparam int WATCHDOG_CYCLES = 400000;

  // One block of samples and the flush words that it must give
  class block_record;
    int          serial;
    int          length;
    bit          skip;
    bit          frame_last;
    bit [1:0]    frame_tag;
    bit [4:0]    class_index;
    bit [143:0]  operand[$];
    bit [10:0]   target[$];
    bit [26:0]   expected[95];
    bit          complete;
  endclass

  logic         clk;
  logic         reset;
  logic         scan_en;
  logic         smp_valid;
  logic         smp_ready;
  logic [143:0] smp_operand;
  logic [10:0]  smp_target;
  logic [19:0]  smp_energy;
  logic         smp_block_first;
  logic         smp_block_last;
  logic [4:0]   smp_class;
  logic         smp_skip;
  logic         smp_frame_last;
  logic [1:0]   smp_frame_tag;
  logic [1:0]   flush_valid;
  logic [1:0]   flush_ready;
  logic [4:0]   flush_class;
  logic [9:0]   flush_word;
  logic [269:0] flush_data;
  logic         flush_frame_done;
  logic [1:0]   flush_frame_tag;
  logic         array_busy;

  alf_mac_array #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_operand      (smp_operand),
    .smp_target       (smp_target),
    .smp_energy       (smp_energy),
    .smp_block_first  (smp_block_first),
    .smp_block_last   (smp_block_last),
    .smp_class        (smp_class),
    .smp_skip         (smp_skip),
    .smp_frame_last   (smp_frame_last),
    .smp_frame_tag    (smp_frame_tag),
    .flush_valid      (flush_valid),
    .flush_ready      (flush_ready),
    .flush_class      (flush_class),
    .flush_word       (flush_word),
    .flush_data       (flush_data),
    .flush_frame_done (flush_frame_done),
    .flush_frame_tag  (flush_frame_tag),
    .array_busy       (array_busy)
  );

  string       test_name;
  int          seed;
  int          errors;
  longint      cycle;

  // Driver state
  block_record current_block;
  int          sample_index;
  int          gap;
  int          blocks_started;
  int          blocks_sent;
  int          resets_left;
  int          reset_cycles;
  longint      last_take;
  longint      ready_wait;
  int          stalls_seen;

  // Consumer state
  int          consumer_mode;
  int          consumer_left;
  int          lane_index[2];
  int          words_checked;
  int          blocks_checked;
  int          frames_checked;
  int          skips_checked;

  block_record flush_queue[$];
  block_record frame_queue[$];

  // Draw a value from low to high inclusive
  function automatic int draw(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Make a block and its expected sums, modulo 2^27
  function automatic block_record make_block(int serial);
    block_record block;
    int          kind;
    int          element[12];
    int          target;
    int          product;
    block = new();
    block.serial = serial;
    kind = draw(0, 99);
    if (kind < 60) begin
      block.length = 16;
    end else if (kind < 80) begin
      block.length = 1;
    end else begin
      block.length = draw(2, 15);
    end
    block.skip = draw(0, 9) == 0;
    block.frame_last = draw(0, 5) == 0;
    block.frame_tag = 2'(draw(0, 3));
    block.class_index = 5'(draw(0, 24));
    for (int slot = 0; slot < 95; slot++) begin
      block.expected[slot] = '0;
    end
    for (int sample = 0; sample < block.length; sample++) begin
      bit [143:0] packed_operand;
      bit         extreme;
      extreme = draw(0, 19) == 0;
      for (int index = 0; index < 12; index++) begin
        if (extreme) begin
          element[index] = draw(0, 1) == 1 ? 2046 : -2046;
        end else begin
          element[index] = draw(-2046, 2046);
        end
        packed_operand[12 * index +: 12] = 12'(element[index]);
      end
      target = extreme ? (draw(0, 1) == 1 ? 1023 : -1023) : draw(-1023, 1023);
      block.operand.push_back(packed_operand);
      block.target.push_back(11'(target));
      product = 0;
      for (int first = 0; first < 12; first++) begin
        for (int second = first; second < 12; second++) begin
          block.expected[product] += 27'(element[first] * element[second]);
          product++;
        end
      end
      for (int first = 0; first < 12; first++) begin
        block.expected[78 + first] += 27'(element[first] * target);
      end
      block.expected[90] += 27'(target * target);
      block.expected[91] += 27'd1;
    end
    return block;
  endfunction

  // Put one sample on the port
  task automatic present_sample(block_record block, int index);
    smp_valid <= 1'b1;
    smp_operand <= block.operand[index];
    smp_target <= block.target[index];
    smp_energy <= 20'(int'(signed'(block.target[index])) * int'(signed'(block.target[index])));
    smp_block_first <= index == 0;
    smp_block_last <= index == block.length - 1;
    smp_class <= block.class_index;
    smp_skip <= block.skip;
    smp_frame_last <= block.frame_last;
    smp_frame_tag <= block.frame_tag;
  endtask

  task automatic idle_port();
    smp_valid <= 1'b0;
    smp_operand <= {144{1'bx}};
    smp_target <= 'x;
    smp_energy <= 'x;
    smp_block_first <= 1'bx;
    smp_block_last <= 1'bx;
    smp_class <= 'x;
    smp_skip <= 1'bx;
    smp_frame_last <= 1'bx;
    smp_frame_tag <= 'x;
  endtask

  function automatic int draw_gap();
    int kind;
    kind = draw(0, 9);
    if (kind < 5) begin
      return 0;
    end else if (kind < 8) begin
      return draw(1, 8);
    end
    return draw(9, 200);
  endfunction

  // Choose how the lanes take words for a while
  task automatic next_consumer_mode();
    consumer_mode = draw(0, 4);
    consumer_left = consumer_mode == 3 ? draw(100, 400) : draw(20, 300);
  endtask

  function automatic logic [1:0] consumer_ready();
    case (consumer_mode)
      0: return 2'b11;
      1: return 2'(draw(0, 3));
      2: return {draw(0, 7) == 0, draw(0, 7) == 0};
      3: return 2'b00;
      default: return {1'b1, draw(0, 1) == 1};
    endcase
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    forever #0.421 clk = !clk;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("alf_mac_array_tb: test %s, seed %0d, %0d columns, %0d phases", test_name, seed, COLUMNS, PHASES);
    errors = 0;
    cycle = 0;
    blocks_started = 0;
    blocks_sent = 0;
    resets_left = test_name == "reset" ? 6 : 0;
    reset_cycles = 4;
    last_take = -1000;
    ready_wait = 0;
    stalls_seen = 0;
    words_checked = 0;
    blocks_checked = 0;
    frames_checked = 0;
    skips_checked = 0;
    lane_index[0] = 0;
    lane_index[1] = 0;
    current_block = null;
    gap = 3;
    scan_en = 1'b0;
    reset = 1'b1;
    flush_ready = 2'b00;
    idle_port();
    next_consumer_mode();
  end

  // Check a word taken by one lane against the oldest open block
  task automatic check_word(int lane);
    block_record block;
    int          word_index;
    if (flush_queue.size() == 0) begin
      $display("ERROR cycle %0d: lane %0d offers a word with no block expected", cycle, lane);
      errors++;
      return;
    end
    block = flush_queue[0];
    word_index = 2 * lane_index[lane] + lane;
    if (int'(flush_word[5 * lane +: 5]) != word_index) begin
      $display("ERROR cycle %0d: lane %0d word %0d, expected %0d", cycle, lane, flush_word[5 * lane +: 5], word_index);
      errors++;
    end
    if (flush_class != block.class_index) begin
      $display("ERROR cycle %0d: block %0d class %0d, expected %0d", cycle, block.serial, flush_class, block.class_index);
      errors++;
    end
    for (int slot = 0; slot < 5; slot++) begin
      bit [26:0] seen;
      seen = flush_data[135 * lane + 27 * slot +: 27];
      if (seen !== block.expected[5 * word_index + slot]) begin
        $display("ERROR cycle %0d: block %0d accumulator %0d is %0d, expected %0d", cycle, block.serial,
                 5 * word_index + slot, signed'(seen), signed'(block.expected[5 * word_index + slot]));
        errors++;
      end
    end
    words_checked++;
    lane_index[lane]++;
  endtask

  // Drive, take and check on every rising edge
  always @(posedge clk) begin
    cycle++;

    if (reset) begin
      if (smp_ready) begin
        $display("ERROR cycle %0d: ready during reset", cycle);
        errors++;
      end
      reset_cycles--;
      if (reset_cycles == 0) begin
        reset <= 1'b0;
      end
    end else begin
      // Control outputs are known once reset has acted
      if ($isunknown({smp_ready, flush_valid, flush_frame_done, array_busy})) begin
        $display("ERROR cycle %0d: unknown control output", cycle);
        errors++;
      end

      // Busy while a finished block waits for its words
      if (flush_queue.size() > 0 && !array_busy) begin
        $display("ERROR cycle %0d: not busy with block %0d open", cycle, flush_queue[0].serial);
        errors++;
      end

      // Samples
      if (smp_valid && smp_ready) begin
        if (cycle - last_take < PHASES) begin
          $display("ERROR cycle %0d: samples taken %0d cycles apart", cycle, cycle - last_take);
          errors++;
        end
        last_take = cycle;
        ready_wait = 0;
        sample_index++;
        if (sample_index == current_block.length) begin
          if (!current_block.skip) begin
            flush_queue.push_back(current_block);
          end
          if (current_block.frame_last) begin
            frame_queue.push_back(current_block);
          end
          blocks_sent++;
          current_block = null;
          gap = draw_gap();
        end
      end else if (smp_valid) begin
        ready_wait++;
        if (ready_wait == PHASES + 1) begin
          stalls_seen++;
        end
      end

      if (current_block == null && blocks_started < BLOCKS) begin
        if (gap == 0) begin
          current_block = make_block(blocks_started);
          blocks_started++;
          sample_index = 0;
        end else begin
          gap--;
        end
      end

      if (current_block != null) begin
        present_sample(current_block, sample_index);
      end else begin
        idle_port();
      end

      // Flush words
      for (int lane = 0; lane < 2; lane++) begin
        if (flush_valid[lane] && flush_ready[lane]) begin
          check_word(lane);
        end
      end
      if (flush_queue.size() > 0 && lane_index[0] == 10 && lane_index[1] == 9) begin
        flush_queue[0].complete = 1'b1;
        void'(flush_queue.pop_front());
        lane_index[0] = 0;
        lane_index[1] = 0;
        blocks_checked++;
      end

      // Frame ends, in block order
      if (flush_frame_done) begin
        if (frame_queue.size() == 0) begin
          $display("ERROR cycle %0d: frame done with no frame end expected", cycle);
          errors++;
        end else begin
          if (flush_frame_tag != frame_queue[0].frame_tag) begin
            $display("ERROR cycle %0d: frame tag %0d, expected %0d", cycle, flush_frame_tag, frame_queue[0].frame_tag);
            errors++;
          end
          if (!frame_queue[0].skip && !frame_queue[0].complete) begin
            $display("ERROR cycle %0d: frame done before block %0d was taken", cycle, frame_queue[0].serial);
            errors++;
          end
          if (frame_queue[0].skip) begin
            skips_checked++;
          end
          void'(frame_queue.pop_front());
          frames_checked++;
        end
      end

      // Consumer
      consumer_left--;
      if (consumer_left == 0) begin
        next_consumer_mode();
      end
      flush_ready <= consumer_ready();

      // Reset in mid-block, dropping everything in flight
      if (resets_left > 0 && current_block != null && sample_index > 3 && draw(0, 999) == 0) begin
        $display("alf_mac_array_tb: reset at cycle %0d in block %0d sample %0d", cycle, current_block.serial, sample_index);
        resets_left--;
        reset <= 1'b1;
        reset_cycles = draw(1, 3);
        flush_queue.delete();
        frame_queue.delete();
        lane_index[0] = 0;
        lane_index[1] = 0;
        current_block = null;
        ready_wait = 0;
        last_take = -1000;
        gap = draw_gap();
        idle_port();
      end

      // End of the run
      if (blocks_started == BLOCKS && current_block == null && flush_queue.size() == 0 && frame_queue.size() == 0
          && !array_busy) begin
        $display("alf_mac_array_tb: %0d blocks sent, %0d flushed, %0d words, %0d frame ends (%0d skipped), %0d stalls",
                 blocks_sent, blocks_checked, words_checked, frames_checked, skips_checked, stalls_seen);
        if (stalls_seen == 0) begin
          $display("ERROR: the run never stalled the array");
          errors++;
        end
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
      end
    end

    if (errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
    if (cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog at cycle %0d, %0d blocks sent, %0d open", cycle, blocks_sent, flush_queue.size());
      $finish;
    end
  end

endmodule
