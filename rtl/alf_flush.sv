// Block flush registers and lane word selects

module alf_flush (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                copy,
  input  logic [89:0][26:0]   block_partial,
  input  logic [23:0]         block_energy,
  input  logic [15:0]         block_count,
  input  logic [4:0]          block_class,
  input  logic                block_skip,
  input  logic                block_frame_last,
  input  logic [1:0]          block_frame_tag,
  output logic                full,

  output logic [1:0]          flush_valid,
  input  logic [1:0]          flush_ready,
  output logic [4:0]          flush_class,
  output logic [9:0]          flush_word,
  output logic [269:0]        flush_data,
  output logic                flush_frame_done,
  output logic [1:0]          flush_frame_tag
);

  // Lane 0 takes the ten even words, lane 1 the nine odd ones
  localparam logic [3:0] LAST_INDEX [2] = '{4'd9, 4'd8};

  logic                  flush_clk;

  logic [89:0][26:0]     partial_q;
  logic [23:0]           energy_q;
  logic [15:0]           count_q;
  logic [4:0]            class_q;
  logic                  frame_last_q;
  logic [1:0]            frame_tag_q;

  logic                  full_q;
  logic [1:0][3:0]       index_q;
  logic [1:0]            done_q;
  logic                  frame_done_q;

  logic [18:0][134:0]    word;
  logic [1:0][15:0][134:0] lane_word;
  logic [1:0]            take;
  logic [1:0]            lane_finished;
  logic                  free;

  // Copy the ring of every column
  alf_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (copy || reset),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    partial_q <= block_partial;
    energy_q <= block_energy;
    count_q <= block_count;
  end

  always_ff @(posedge flush_clk) begin
    if (reset) begin
      class_q <= '0;
      frame_last_q <= 1'b0;
      frame_tag_q <= '0;
    end else begin
      class_q <= block_class;
      frame_last_q <= block_frame_last;
      frame_tag_q <= block_frame_tag;
    end
  end

  // Arrange the accumulator words, sums and count in word 18
  always_comb begin
    for (int index = 0; index < 18; index++) begin
      for (int slot = 0; slot < 5; slot++) begin
        word[index][27 * slot +: 27] = partial_q[5 * index + slot];
      end
    end
    word[18] = {81'd0, 11'd0, count_q, 3'd0, energy_q};
  end

  // Give each lane a table of its own words, zero past the last
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < 16; index++) begin
        if (2 * index + lane < 19) begin
          lane_word[lane][index] = word[2 * index + lane];
        end else begin
          lane_word[lane][index] = '0;
        end
      end
    end
  end

  // Offer each lane's words in order
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign flush_valid[lane] = full_q && !done_q[lane];
    assign take[lane] = flush_valid[lane] && flush_ready[lane];
    assign lane_finished[lane] = done_q[lane] || (take[lane] && index_q[lane] == LAST_INDEX[lane]);
    assign flush_word[5 * lane +: 5] = {index_q[lane], 1'(lane)};
    assign flush_data[135 * lane +: 135] = lane_word[lane][index_q[lane]];

    always_ff @(posedge clk) begin
      if (reset) begin
        index_q[lane] <= '0;
        done_q[lane] <= 1'b0;
      end else if (copy) begin
        index_q[lane] <= '0;
        done_q[lane] <= block_skip;
      end else if (take[lane]) begin
        if (index_q[lane] == LAST_INDEX[lane]) begin
          done_q[lane] <= 1'b1;
        end else begin
          index_q[lane] <= index_q[lane] + 4'd1;
        end
      end
    end
  end

  // Free the registers once both lanes have taken their last word
  assign free = full_q && lane_finished[0] && lane_finished[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      full_q <= 1'b0;
      frame_done_q <= 1'b0;
    end else begin
      full_q <= copy || (full_q && !free);
      frame_done_q <= free && frame_last_q;
    end
  end

  assign full = full_q;
  assign flush_class = class_q;
  assign flush_frame_done = frame_done_q;
  assign flush_frame_tag = frame_tag_q;

endmodule
