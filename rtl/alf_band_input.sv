// Band port and segment framing

module alf_band_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         band_valid,
  output logic         band_ready,
  input  logic [127:0] band_data,
  input  logic         port_enable,
  input  logic         port_seek,
  input  logic         frame_resume,
  output logic         write_enable,
  output logic         write_half,
  output logic [7:0]   write_address,
  output logic [59:0]  write_reconstructed,
  output logic [59:0]  write_original,
  output logic         segment_ready,
  output logic         segment_half,
  output logic [2:0]   segment_seam,
  output logic [7:0]   segment_along_index,
  output logic         segment_frame_last,
  output logic [1:0]   segment_frame_tag,
  input  logic         segment_release,
  input  logic         segment_hold,
  output logic         band_beat_taken,
  output logic         band_occupied,
  output logic         band_last_taken,
  output logic         err_band_framing,
  output logic         seek_frame_end,
  output logic         offer_valid,
  output logic [1:0]   offer_tag
);

  // Port registers
  logic         port_valid;
  logic         port_ready;
  logic [127:0] port_data;
  logic         port_taken;
  logic         run_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= band_valid;
      port_ready <= band_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= band_data;
  end

  assign port_taken = port_valid & port_ready;
  assign run_taken = port_taken & ~port_seek;

  // Skid buffer
  logic [1:0]   skid_count;
  logic [127:0] skid_first;
  logic [127:0] skid_second;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_accept;
  logic         consume;
  logic         push;
  logic         pop;

  assign head_valid = (skid_count != 2'd0) | run_taken;
  assign head_data = (skid_count != 2'd0) ? skid_first : port_data;
  assign consume = head_valid & head_accept;
  assign pop = consume & (skid_count != 2'd0);
  assign push = run_taken & ~(consume & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // The first entry loads only on a pop or a beat taken into an empty
  // buffer, and the second only on a beat taken while the buffer holds one.
  // The second gate opens on that wider condition, which is shallower than
  // the exact one.
  logic skid_first_clk;
  logic skid_second_clk;

  alf_clock_gate u_skid_first_gate (
    .clk         (clk),
    .enable      (pop | (run_taken & (skid_count == 2'd0))),
    .test_enable (scan_en),
    .gated_clk   (skid_first_clk)
  );

  alf_clock_gate u_skid_second_gate (
    .clk         (clk),
    .enable      (run_taken & (skid_count != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (skid_second_clk)
  );

  always_ff @(posedge skid_first_clk) begin
    if (pop) begin
      skid_first <= (skid_count == 2'd2) ? skid_second : port_data;
    end else if (push & (skid_count == 2'd0)) begin
      skid_first <= port_data;
    end
  end

  always_ff @(posedge skid_second_clk) begin
    if (push & ((skid_count == 2'd2) | ((skid_count == 2'd1) & ~pop))) begin
      skid_second <= port_data;
    end
  end

  // Ready for the edge after next
  // A beat taken at the next edge reaches the skid buffer two edges later,
  // so count the beats already on their way, assuming nothing is consumed.
  logic [2:0] pending_beats;
  logic       ready_q;
  logic       last_segment_stop;

  assign pending_beats = {1'b0, skid_count} + {2'b00, run_taken} - {2'b00, consume} + {2'b00, ready_q};

  // Seek the end of a frame, discarding beats
  // Segments are counted from the port register, a cycle behind the pins, so
  // the frame's last beat is recognized by band_valid at the pin, and ready
  // falls at the edge that takes it.
  logic       seek_active;
  logic [8:0] seek_count;
  logic       seek_last;
  logic       seek_counted;
  logic [8:0] seek_count_next;
  logic       seek_last_next;
  logic       seek_segment_end;
  logic       seek_now_active;
  logic [8:0] seek_now_count;
  logic       seek_now_last;
  logic       seek_ready;

  assign seek_counted = port_data[120] | seek_active;
  assign seek_count_next = port_data[120] ? 9'd1 : seek_count + 9'd1;
  assign seek_last_next = port_data[120] ? port_data[125] : seek_last;
  assign seek_segment_end = port_taken & port_seek & seek_counted & (seek_count_next == 9'd256);
  assign seek_frame_end = seek_segment_end & seek_last_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      seek_active <= 1'b0;
      seek_count <= 9'd0;
      seek_last <= 1'b0;
    end else if (~port_seek) begin
      seek_active <= 1'b0;
    end else if (port_taken & seek_counted) begin
      seek_active <= ~seek_segment_end;
      seek_count <= seek_count_next;
      seek_last <= seek_last_next;
    end
  end

  assign seek_now_active = (port_taken & seek_counted) ? ~seek_segment_end : seek_active;
  assign seek_now_count = (port_taken & seek_counted) ? seek_count_next : seek_count;
  assign seek_now_last = (port_taken & seek_counted) ? seek_last_next : seek_last;
  assign seek_ready = ~seek_frame_end & ~(seek_now_active & seek_now_last & (seek_now_count == 9'd255) & band_valid & ready_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else if (port_seek) begin
      ready_q <= seek_ready;
    end else begin
      ready_q <= port_enable & ~last_segment_stop & (pending_beats <= 3'd1);
    end
  end

  // Beat offered at a frame start, read without taking it
  assign offer_valid = port_valid & ~port_ready;
  assign offer_tag = port_data[127:126];

  assign band_ready = ready_q;

  // Segment framing
  logic       in_segment;
  logic [7:0] beat_count;
  logic       fill_half;
  logic [1:0] half_full;
  logic       read_half;
  logic       head_first;
  logic       segment_start;
  logic       segment_beat;
  logic       segment_complete;
  logic [2:0] current_seam;
  logic       current_seam_first;
  logic       current_frame_last;
  logic [1:0] current_frame_tag;

  assign head_first = head_data[120];
  assign head_accept = ~head_first | in_segment | ~half_full[fill_half];
  assign segment_start = consume & head_first;
  assign segment_beat = consume & ~head_first & in_segment;
  assign segment_complete = segment_beat & (beat_count == 8'd255);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_segment <= 1'b0;
      beat_count <= 8'd0;
      fill_half <= 1'b0;
      err_band_framing <= 1'b0;
    end else begin
      err_band_framing <= consume & (head_first ? in_segment : ~in_segment);
      if (segment_start) begin
        in_segment <= 1'b1;
        beat_count <= 8'd1;
      end else if (segment_complete) begin
        in_segment <= 1'b0;
        beat_count <= 8'd0;
        fill_half <= ~fill_half;
      end else if (segment_beat) begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_seam <= 3'd0;
      current_seam_first <= 1'b0;
      current_frame_last <= 1'b0;
      current_frame_tag <= 2'd0;
    end else if (segment_start) begin
      current_seam <= head_data[123:121];
      current_seam_first <= head_data[124];
      current_frame_last <= head_data[125];
      current_frame_tag <= head_data[127:126];
    end
  end

  // Stop in the next frame's last segment while a frame waits for its drain.
  // Once the band end marker is taken, the port takes at most the first beats of the next frame's last segment, so
  // that a reset of clk alone never finds the band source more than two frames ahead of the core source or one
  // behind, and the ports can find one frame again by their tags.
  assign last_segment_stop = in_segment & current_frame_last & band_last_taken;

  // Buffer write register
  logic complete_q;
  logic complete_half_q;
  logic complete_frame_last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      complete_q <= 1'b0;
      complete_half_q <= 1'b0;
      complete_frame_last_q <= 1'b0;
    end else begin
      write_enable <= segment_start | segment_beat;
      complete_q <= segment_complete;
      complete_half_q <= fill_half;
      complete_frame_last_q <= current_frame_last;
    end
  end

  // Load the write register only with the write. The input buffer reads it
  // only while write_enable is set.
  logic write_clk;

  alf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (segment_start | segment_beat),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_half <= fill_half;
    write_address <= segment_start ? 8'd0 : beat_count;
    write_reconstructed <= head_data[59:0];
    write_original <= head_data[119:60];
  end

  // Along index per seam
  // The seam counts and the descriptors share one gate, open in reset and
  // while the last beat of a segment is awaited, which covers every
  // segment_complete.
  logic [7:0] seam_count [6];
  logic [7:0] along_index;
  logic       seam_valid;
  logic       segment_end_clk;

  alf_clock_gate u_segment_end_gate (
    .clk         (clk),
    .enable      (reset | (in_segment & (beat_count == 8'd255))),
    .test_enable (scan_en),
    .gated_clk   (segment_end_clk)
  );

  assign seam_valid = current_seam < 3'd6;

  always_comb begin
    along_index = 8'd0;
    for (int s = 0; s < 6; s++) begin
      if (current_seam == 3'(s)) begin
        along_index = seam_count[s];
      end
    end
    if (current_seam_first) begin
      along_index = 8'd0;
    end
  end

  always_ff @(posedge segment_end_clk) begin
    for (int s = 0; s < 6; s++) begin
      if (reset) begin
        seam_count[s] <= 8'd0;
      end else if (segment_complete & seam_valid & (current_seam == 3'(s))) begin
        seam_count[s] <= (along_index == 8'd255) ? 8'd255 : along_index + 8'd1;
      end
    end
  end

  // Segment descriptors
  logic [2:0] descriptor_seam [2];
  logic [7:0] descriptor_along_index [2];
  logic       descriptor_frame_last [2];
  logic [1:0] descriptor_frame_tag [2];

  always_ff @(posedge segment_end_clk) begin
    if (segment_complete) begin
      descriptor_seam[fill_half] <= current_seam;
      descriptor_along_index[fill_half] <= along_index;
      descriptor_frame_last[fill_half] <= current_frame_last;
      descriptor_frame_tag[fill_half] <= current_frame_tag;
    end
  end

  // Half state
  always_ff @(posedge clk) begin
    if (reset) begin
      half_full <= 2'b00;
      read_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (complete_q & (complete_half_q == 1'(h))) begin
          half_full[h] <= 1'b1;
        end else if (segment_release & (read_half == 1'(h))) begin
          half_full[h] <= 1'b0;
        end
      end
      if (segment_release) begin
        read_half <= ~read_half;
      end
    end
  end

  assign segment_ready = half_full[read_half];
  assign segment_half = read_half;
  assign segment_seam = descriptor_seam[read_half];
  assign segment_along_index = descriptor_along_index[read_half];
  assign segment_frame_last = descriptor_frame_last[read_half];
  assign segment_frame_tag = descriptor_frame_tag[read_half];

  // Frame end marker
  // A segment of the next frame can end with FRAME_LAST before the drain
  // ends, so hold it back until frame_resume.
  logic last_pending;
  logic last_arrived;

  assign last_arrived = complete_q & complete_frame_last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      band_last_taken <= 1'b0;
      last_pending <= 1'b0;
    end else if (frame_resume) begin
      band_last_taken <= last_pending | last_arrived;
      last_pending <= 1'b0;
    end else if (last_arrived) begin
      if (band_last_taken) begin
        last_pending <= 1'b1;
      end else begin
        band_last_taken <= 1'b1;
      end
    end
  end

  // Status
  // The half that is held for the frame end belongs to the finished frame,
  // so it does not count as occupied.
  assign band_beat_taken = run_taken;
  assign band_occupied = in_segment | complete_q | half_full[~read_half] | (half_full[read_half] & ~segment_hold)
                       | (skid_count != 2'd0) | run_taken;

endmodule
