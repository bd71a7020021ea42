// Front end unit testbench

`timescale 1ns/1ps

module alf_front_end_tb;

  localparam int PHASES = 5;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_FRAMES = 8;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;
  logic         band_valid;
  logic         band_ready;
  logic [127:0] band_data;
  logic         port_enable;
  logic         port_seek;
  logic [12:0]  pic_width;
  logic [12:0]  pic_height;
  logic [1:0]   ctu_size;
  logic [77:0]  seam_position;
  logic [5:0]   seam_horizontal;
  logic [5:0]   seam_enable;
  logic         frame_resume;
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
  logic         band_beat_taken;
  logic         band_occupied;
  logic         band_last_taken;
  logic         err_band_framing;
  logic         err_band_seam;
  logic         band_frame_end;
  logic         band_offer_valid;
  logic [1:0]   band_offer_tag;

  always #0.421 clk = ~clk;

  alf_front_end #(.PHASES(PHASES)) dut (.*);

  // Cases from the generator
  logic [127:0] beats [MAX_BEATS];
  logic [11:0]  blocks [MAX_BLOCKS];
  logic [174:0] samples [MAX_BLOCKS * 16];
  logic [117:0] geometry [MAX_FRAMES];
  logic [31:0]  counts [6 + MAX_FRAMES];
  logic [127:0] writes [MAX_BEATS];
  logic [31:0]  starts [4 * MAX_FRAMES];
  int           write_total;
  int           beat_total;
  int           block_total;
  int           frame_total;
  int           failures = 0;
  int           idle_percent = 20;
  int           slow_consumer = 1;
  int           phases = PHASES;
  int           eager = 0;
  int           seek = 0;
  int           first_frame = 0;
  int           first_sample = 0;

  task automatic apply_geometry(input int frame);
    pic_width <= geometry[frame][12:0];
    pic_height <= geometry[frame][25:13];
    ctu_size <= geometry[frame][27:26];
    seam_position <= geometry[frame][105:28];
    seam_horizontal <= geometry[frame][111:106];
    seam_enable <= geometry[frame][117:112];
  endtask

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endfunction

  // Band source
  int beat_index;

  always @(posedge clk) begin
    if (reset) begin
      band_valid <= 1'b0;
      beat_index <= 0;
    end else begin
      automatic logic taken = band_valid & band_ready;
      automatic int next = beat_index + int'(taken);
      beat_index <= next;
      if (!band_valid || taken) begin
        if ((next < beat_total) && ($urandom_range(0, 99) >= idle_percent)) begin
          band_valid <= 1'b1;
          band_data <= beats[next];
        end else begin
          band_valid <= 1'b0;
        end
      end
    end
  end

  // Sample consumer and checks
  int  sample_index;
  int  since_ready;
  int  busy;
  int  frame_index;
  int  hold_wait;
  int  since_take;
  int  framing_seen;
  int  seam_seen;
  int  starved;
  int  stopped_for;
  logic inside_block;
  logic holding;
  logic check_last_after_resume;

  always @(posedge clk) begin
    if (reset) begin
      smp_ready <= 1'b0;
      frame_resume <= 1'b0;
      sample_index <= first_sample;
      since_ready <= 0;
      busy <= 0;
      frame_index <= first_frame;
      hold_wait <= 0;
      since_take <= 0;
      framing_seen <= 0;
      seam_seen <= 0;
      inside_block <= 1'b0;
      holding <= 1'b0;
      starved <= 0;
      stopped_for <= 0;
      check_last_after_resume <= 1'b0;
    end else begin
      framing_seen <= framing_seen + int'(err_band_framing);
      seam_seen <= seam_seen + int'(err_band_seam);
      frame_resume <= 1'b0;
      since_take <= since_take + 1;
      stopped_for <= (holding && !band_ready) ? stopped_for + 1 : 0;

      // Pace the ready as the multiply array does
      if (smp_ready) begin
        since_ready <= 0;
      end else begin
        since_ready <= since_ready + 1;
      end
      smp_ready <= !smp_ready && (since_ready >= phases - 2 + (slow_consumer ? $urandom_range(0, 3) : 0));

      // Or keep ready high while idle, as the sequencer does
      if (eager) begin
        if (smp_ready && smp_valid) begin
          busy <= phases - 1;
          smp_ready <= 1'b0;
        end else if (busy > 0) begin
          busy <= busy - 1;
          smp_ready <= (busy == 1);
        end else begin
          smp_ready <= 1'b1;
        end
      end

      if (smp_ready && !smp_valid && !holding && sample_index > first_sample && sample_index < 16 * block_total) begin
        starved <= starved + 1;
      end
      if (smp_ready && !smp_valid && inside_block) begin
        fail("sample missing inside a block");
      end
      if (holding && smp_valid) begin
        fail("sample offered before the frame resumed");
      end

      if ($isunknown({band_ready, band_beat_taken, band_occupied, band_last_taken, err_band_framing, err_band_seam,
                      band_frame_end, band_offer_valid, smp_valid, smp_block_first, smp_block_last, smp_class, smp_skip, smp_frame_last, smp_frame_tag})) begin
        fail("unknown control output after reset");
      end

      // Compare a taken sample
      if (smp_ready && smp_valid && $isunknown({smp_operand, smp_target, smp_energy})) begin
        fail("unknown sample data");
      end
      if (smp_ready && smp_valid) begin
        automatic int block = sample_index / 16;
        automatic int position = sample_index % 16;
        automatic logic [11:0] expect_block = blocks[block];
        automatic logic [174:0] expect_sample = samples[sample_index];
        since_take <= 0;
        if (sample_index >= 16 * block_total) begin
          fail("more samples than expected");
        end else begin
          if (smp_block_first != (position == 0) || smp_block_last != (position == 15)) begin
            fail($sformatf("block %0d sample %0d: first/last flags %b%b", block, position, smp_block_first, smp_block_last));
          end
          if (smp_skip != expect_block[8] || smp_frame_last != expect_block[7] || smp_frame_tag != expect_block[6:5]) begin
            fail($sformatf("block %0d: skip %b frame_last %b tag %0d, expected %b %b %0d", block, smp_skip,
                           smp_frame_last, smp_frame_tag, expect_block[8], expect_block[7], expect_block[6:5]));
          end
          if (expect_block[9]) begin
            if (smp_class != expect_block[4:0]) begin
              fail($sformatf("block %0d: class %0d, expected %0d", block, smp_class, expect_block[4:0]));
            end
            if ({smp_operand, smp_target, smp_energy} != expect_sample) begin
              fail($sformatf("block %0d sample %0d: operands %h target %h energy %h, expected %h", block, position,
                             smp_operand, smp_target, smp_energy, expect_sample));
            end
          end
        end
        inside_block <= !smp_block_last;
        sample_index <= sample_index + 1;
        if (smp_frame_last && smp_block_last) begin
          if (!band_last_taken) begin
            fail("frame's last block taken while band_last_taken is low");
          end
          holding <= 1'b1;
          hold_wait <= $urandom_range(300, 1200);
          frame_index <= frame_index + 1;
          $display("front end: frame %0d handed over at %0t", frame_index, $time);
        end
      end

      // Resume after the drain
      // Before the last frame, which has one segment, the drain waits until the band port stops in that segment or
      // takes the whole frame, and the port must stop after at most three of its beats.
      if (holding) begin
        if (hold_wait > 0) begin
          hold_wait <= hold_wait - 1;
        end else if (frame_index != frame_total - 1 || beat_index == beat_total || stopped_for > 64) begin
          if (beat_index - int'(counts[6 + frame_index - 1]) > 258) begin
            fail($sformatf("%0d beats of the next frame taken during the drain",
                           beat_index - int'(counts[6 + frame_index - 1])));
          end
          if (frame_index == frame_total - 1 && beat_index - int'(counts[6 + frame_index - 1]) > 3) begin
            fail($sformatf("%0d beats of the next frame's last segment taken during the drain",
                           beat_index - int'(counts[6 + frame_index - 1])));
          end
          $display("front end: frame resumed with %0d beats of the next frame taken",
                   beat_index - int'(counts[6 + frame_index - 1]));
          holding <= 1'b0;
          frame_resume <= 1'b1;
          check_last_after_resume <= (frame_index == frame_total - 1) && (beat_index == beat_total);
          if (frame_index < frame_total) begin
            apply_geometry(frame_index);
          end
        end
      end

      // At the drain end only beats of the next frame count as occupied
      if (frame_resume && band_occupied != (beat_index > int'(counts[6 + frame_index - 1]))) begin
        fail($sformatf("band_occupied %b at the drain end with %0d beats of the next frame taken", band_occupied,
                       beat_index - int'(counts[6 + frame_index - 1])));
      end

      // A whole one-segment frame arrived during the drain
      if (frame_resume && check_last_after_resume) begin
        check_last_after_resume <= 1'b0;
        if (!band_last_taken) begin
          fail("frame end marker of a segment taken during the drain was lost");
        end
      end

      if (since_take > 40000 || frame_index > frame_total) begin
        fail($sformatf("no sample for 40000 cycles after %0d of %0d", sample_index, 16 * block_total));
        $display("UNIT FAIL: %0d failures", failures);
        $finish;
      end
    end
  end

  // Every beat of a segment reaches the input buffer at its own address
  int write_index;

  always @(posedge clk) begin
    if (reset) begin
      write_index <= int'(starts[4 * first_frame + 1]);
    end else if (dut.write_enable) begin
      write_index <= write_index + 1;
      if (write_index >= write_total) begin
        fail("more buffer writes than beats");
      end else if ({dut.write_address, dut.write_original, dut.write_reconstructed} != writes[write_index]) begin
        fail($sformatf("buffer write %0d: address %0d, expected %0d or other data", write_index, dut.write_address,
                       writes[write_index][127:120]));
      end
    end
  end

  // Start the port after the clearing
  // A seek run must discard frame 0 and wait at frame 1's first beat. The
  // bench stands in for the core port there and accepts the offered tag.
  typedef enum int {STOPPED, SEEKING, WAITING, RUNNING} port_state_t;

  port_state_t port_state;
  int          start_wait;
  int          frame_ends;
  int          seek_end_beat;

  always @(posedge clk) begin
    if (reset) begin
      port_state <= STOPPED;
      port_enable <= 1'b0;
      port_seek <= 1'b0;
      start_wait <= 40;
      frame_ends <= 0;
    end else begin
      frame_ends <= frame_ends + int'(band_frame_end);
      if (band_frame_end && port_state != SEEKING) begin
        fail("band_frame_end while the port is not seeking");
      end
      if ((port_state == SEEKING || port_state == WAITING)
          && (band_beat_taken || band_occupied || dut.write_enable || err_band_framing || err_band_seam)) begin
        fail($sformatf("beat passed on while seeking or waiting: taken %b occupied %b write %b framing %b seam %b",
                       band_beat_taken, band_occupied, dut.write_enable, err_band_framing, err_band_seam));
      end

      case (port_state)
        STOPPED: begin
          if (start_wait > 0) begin
            start_wait <= start_wait - 1;
          end else if (seek) begin
            port_state <= SEEKING;
            port_seek <= 1'b1;
            $display("front end: port started, seeking");
          end else begin
            port_state <= RUNNING;
            port_enable <= 1'b1;
            $display("front end: port started, running");
          end
        end
        SEEKING: begin
          if (band_frame_end) begin
            if (beat_index != seek_end_beat) begin
              fail($sformatf("seek ended after %0d beats, expected %0d", beat_index, seek_end_beat));
            end
            port_state <= WAITING;
            port_seek <= 1'b0;
          end
        end
        WAITING: begin
          if (band_offer_valid) begin
            if (beat_index != seek_end_beat) begin
              fail($sformatf("%0d beats of the next frame taken before the port ran", beat_index - seek_end_beat));
            end
            if (band_offer_tag != beats[seek_end_beat][127:126]) begin
              fail($sformatf("offered tag %0d, expected %0d", band_offer_tag, beats[seek_end_beat][127:126]));
            end
            $display("front end: port waited at beat %0d, tag %0d, running", beat_index, band_offer_tag);
            port_state <= RUNNING;
            port_enable <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // Port enable during the accumulator clearing and while stopped or waiting
  always @(posedge clk) begin
    if (!port_enable && !port_seek && band_ready) begin
      fail("band_ready high while the port is disabled");
    end
  end

  initial begin
    string dir;
    if (!$value$plusargs("cases=%s", dir)) begin
      dir = "build/front_end/unit";
    end
    if ($value$plusargs("phases=%d", phases)) begin
      $display("front end: consumer ready every %0d cycles", phases);
    end
    if ($test$plusargs("eager")) begin
      eager = 1;
    end
    if ($test$plusargs("fast")) begin
      slow_consumer = 0;
      idle_percent = 0;
    end
    if ($test$plusargs("seek")) begin
      seek = 1;
      first_frame = 1;
    end
    $readmemh({dir, "/beats.hex"}, beats);
    $readmemh({dir, "/blocks.hex"}, blocks);
    $readmemh({dir, "/samples.hex"}, samples);
    $readmemh({dir, "/geometry.hex"}, geometry);
    $readmemh({dir, "/counts.hex"}, counts);
    $readmemh({dir, "/writes.hex"}, writes);
    $readmemh({dir, "/starts.hex"}, starts);
    beat_total = int'(counts[0]);
    block_total = int'(counts[1]);
    frame_total = int'(counts[2]);
    write_total = int'(counts[5]);
    seek_end_beat = (first_frame > 0) ? int'(counts[6 + first_frame - 1]) : 0;
    first_sample = 16 * int'(starts[4 * first_frame]);
    $display("front end: %0d beats, %0d blocks, %0d frames", beat_total, block_total, frame_total);

    apply_geometry(first_frame);
    repeat (5) @(posedge clk);
    reset <= 1'b0;

    wait (sample_index == 16 * block_total && frame_index == frame_total && !holding);
    repeat (100) @(posedge clk);
    if (band_last_taken || band_occupied) begin
      fail($sformatf("after the last frame: band_last_taken %b band_occupied %b", band_last_taken, band_occupied));
    end
    if (write_index != write_total) begin
      fail($sformatf("%0d buffer writes, expected %0d", write_index, write_total));
    end
    if (framing_seen != int'(counts[3] - starts[4 * first_frame + 2])
        || seam_seen != int'(counts[4] - starts[4 * first_frame + 3])) begin
      fail($sformatf("error pulses: framing %0d seam %0d, expected %0d %0d", framing_seen, seam_seen,
                     counts[3] - starts[4 * first_frame + 2], counts[4] - starts[4 * first_frame + 3]));
    end
    if (frame_ends != seek) begin
      fail($sformatf("%0d band_frame_end pulses, expected %0d", frame_ends, seek));
    end
    $display("front end: %0d samples checked at %0t, %0d ready cycles found no sample outside the frame holds",
             sample_index - first_sample, $time, starved);
    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
