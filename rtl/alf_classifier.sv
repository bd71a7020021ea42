// Block classification

module alf_classifier (
  input  logic        clk,
  input  logic        reset,
  input  logic        line_valid,
  input  logic [3:0]  line_index,
  input  logic [99:0] line_samples,
  input  logic        horizontal,
  input  logic [1:0]  boundary,
  output logic        class_valid,
  output logic [4:0]  class_index,
  output logic [1:0]  transpose
);

  // Gradient kinds in line coordinates
  // A line is a window column for a vertical seam and a window row for a
  // horizontal one. Both diagonals pair the same samples in either case.
  localparam int ALONG = 0;
  localparam int ACROSS = 1;
  localparam int DIAGONAL0 = 2;
  localparam int DIAGONAL1 = 3;

  // Keep the last three lines
  logic [9:0] upper_line [10];
  logic [9:0] middle_line [10];
  logic [9:0] lower_line [10];

  always_ff @(posedge clk) begin
    if (line_valid) begin
      upper_line <= middle_line;
      middle_line <= lower_line;
      for (int p = 0; p < 10; p++) begin
        lower_line[p] <= line_samples[10*p +: 10];
      end
    end
  end

  // Controls of the middle line
  // The middle line is window line line_index - 1. Its positions p within 1
  // to 8 that have an even sum of line and position carry gradients, four
  // per line, at p = 2q + 1 + odd_start. Padding replaces the next or the
  // previous picture row, which is a line for a horizontal seam and a
  // position for a vertical one.
  logic centre_valid;
  logic centre_last;
  logic odd_start;
  logic pad_next_line [4];
  logic pad_previous_line [4];
  logic pad_next_position [4];
  logic pad_previous_position [4];
  logic counted [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= line_valid & (line_index >= 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      centre_last <= (line_index == 4'd9);
      odd_start <= line_index[0];
      for (int q = 0; q < 4; q++) begin
        logic [3:0] row;
        logic       pad_down;
        logic       pad_up;
        row = horizontal ? line_index - 4'd1 : 4'(2*q + 1) + {3'b000, line_index[0]};
        pad_down = boundary[0] & (row == 4'd6);
        pad_up = boundary[1] & (row == 4'd3);
        pad_next_line[q] <= horizontal & pad_down;
        pad_previous_line[q] <= horizontal & pad_up;
        pad_next_position[q] <= ~horizontal & pad_down;
        pad_previous_position[q] <= ~horizontal & pad_up;
        counted[q] <= ~((boundary[0] & (row > 4'd6)) | (boundary[1] & (row < 4'd3)));
      end
    end
  end

  // Neighbourhoods of the gradient positions
  logic [9:0]  centre [4];
  logic [10:0] pair_sum [4][4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [9:0] around [3][3];

      // Gather the 3x3 neighbourhood, indexed by line then position
      for (int d = 0; d < 3; d++) begin
        around[0][d] = odd_start ? upper_line[2*q + d + 1] : upper_line[2*q + d];
        around[1][d] = odd_start ? middle_line[2*q + d + 1] : middle_line[2*q + d];
        around[2][d] = odd_start ? lower_line[2*q + d + 1] : lower_line[2*q + d];
      end

      // Pad across the virtual boundary
      if (pad_next_line[q]) begin
        around[2] = around[1];
      end
      if (pad_previous_line[q]) begin
        around[0] = around[1];
      end
      for (int d = 0; d < 3; d++) begin
        if (pad_next_position[q]) begin
          around[d][2] = around[d][1];
        end
        if (pad_previous_position[q]) begin
          around[d][0] = around[d][1];
        end
      end

      centre[q] = around[1][1];
      pair_sum[q][ALONG] = {1'b0, around[1][0]} + {1'b0, around[1][2]};
      pair_sum[q][ACROSS] = {1'b0, around[0][1]} + {1'b0, around[2][1]};
      pair_sum[q][DIAGONAL0] = {1'b0, around[0][0]} + {1'b0, around[2][2]};
      pair_sum[q][DIAGONAL1] = {1'b0, around[0][2]} + {1'b0, around[2][0]};
    end
  end

  // Stage 1: centres and pair sums
  logic        stage1_valid;
  logic        stage1_last;
  logic [9:0]  stage1_centre [4];
  logic [10:0] stage1_sum [4][4];
  logic        stage1_counted [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= centre_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= centre_last;
    stage1_centre <= centre;
    stage1_sum <= pair_sum;
    stage1_counted <= counted;
  end

  // Stage 2: gradient magnitudes
  // A negative difference is stored inverted with a flag, and the flag adds
  // the missing one in the accumulator.
  logic        stage2_valid;
  logic        stage2_last;
  logic [10:0] stage2_magnitude [4][4];
  logic        stage2_negative [4][4];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_last <= stage1_last;
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) begin
        logic [11:0] difference;
        difference = {1'b0, stage1_centre[q], 1'b0} - {1'b0, stage1_sum[q][k]};
        if (!stage1_counted[q]) begin
          stage2_magnitude[q][k] <= 11'd0;
          stage2_negative[q][k] <= 1'b0;
        end else if (difference[11]) begin
          stage2_magnitude[q][k] <= ~difference[10:0];
          stage2_negative[q][k] <= 1'b1;
        end else begin
          stage2_magnitude[q][k] <= difference[10:0];
          stage2_negative[q][k] <= 1'b0;
        end
      end
    end
  end

  // Stage 3: gradient sums
  logic [15:0] gradient_sum [4];
  logic        sums_done;

  always_ff @(posedge clk) begin
    if (line_valid & (line_index == 4'd0)) begin
      for (int k = 0; k < 4; k++) begin
        gradient_sum[k] <= 16'd0;
      end
    end else if (stage2_valid) begin
      for (int k = 0; k < 4; k++) begin
        gradient_sum[k] <= gradient_sum[k]
                         + {5'd0, stage2_magnitude[0][k]} + {5'd0, stage2_magnitude[1][k]}
                         + {5'd0, stage2_magnitude[2][k]} + {5'd0, stage2_magnitude[3][k]}
                         + {15'd0, stage2_negative[0][k]} + {15'd0, stage2_negative[1][k]}
                         + {15'd0, stage2_negative[2][k]} + {15'd0, stage2_negative[3][k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= stage2_valid & stage2_last;
    end
  end

  // Decision stages
  // The gradient sums hold from the last line of a block to the first line
  // of the next, so the decision registers load in every cycle and only
  // their valid bits are delayed.
  logic [4:0] decision_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 5'd0;
    end else begin
      decision_valid <= {decision_valid[3:0], sums_done};
    end
  end

  // Decision 1: order the sums
  logic [15:0] sum_vertical;
  logic [15:0] sum_horizontal;
  logic [16:0] activity_sum;
  logic [15:0] hv_high;
  logic [15:0] hv_low;
  logic [15:0] diagonal_high;
  logic [15:0] diagonal_low;
  logic [1:0]  direction_hv;
  logic [1:0]  direction_diagonal;
  logic        scaled_activity;

  assign sum_vertical = horizontal ? gradient_sum[ACROSS] : gradient_sum[ALONG];
  assign sum_horizontal = horizontal ? gradient_sum[ALONG] : gradient_sum[ACROSS];

  always_ff @(posedge clk) begin
    activity_sum <= {1'b0, sum_vertical} + {1'b0, sum_horizontal};
    scaled_activity <= boundary != 2'b00;
    if (sum_vertical > sum_horizontal) begin
      hv_high <= sum_vertical;
      hv_low <= sum_horizontal;
      direction_hv <= 2'd1;
    end else begin
      hv_high <= sum_horizontal;
      hv_low <= sum_vertical;
      direction_hv <= 2'd3;
    end
    if (gradient_sum[DIAGONAL0] > gradient_sum[DIAGONAL1]) begin
      diagonal_high <= gradient_sum[DIAGONAL0];
      diagonal_low <= gradient_sum[DIAGONAL1];
      direction_diagonal <= 2'd0;
    end else begin
      diagonal_high <= gradient_sum[DIAGONAL1];
      diagonal_low <= gradient_sum[DIAGONAL0];
      direction_diagonal <= 2'd2;
    end
  end

  // Decision 2: activity class and partial products
  // d1 * hv0 and hv1 * d0 are formed as four 16x4 products each.
  logic [18:0] activity_triple;
  logic [10:0] activity_scaled;
  logic [3:0]  activity;
  logic [2:0]  activity_class;
  logic [19:0] slice_diagonal [4];
  logic [19:0] slice_hv [4];

  assign activity_triple = {2'b00, activity_sum} + {1'b0, activity_sum, 1'b0};
  assign activity_scaled = scaled_activity ? {1'b0, activity_triple[18:9]} : {2'b00, activity_sum[16:8]};
  assign activity = (activity_scaled > 11'd15) ? 4'd15 : activity_scaled[3:0];

  always_ff @(posedge clk) begin
    case (activity)
      4'd0:    activity_class <= 3'd0;
      4'd1:    activity_class <= 3'd1;
      4'd2,
      4'd3,
      4'd4,
      4'd5,
      4'd6:    activity_class <= 3'd2;
      4'd15:   activity_class <= 3'd4;
      default: activity_class <= 3'd3;
    endcase
    for (int k = 0; k < 4; k++) begin
      slice_diagonal[k] <= diagonal_high * hv_low[4*k +: 4];
      slice_hv[k] <= hv_high * diagonal_low[4*k +: 4];
    end
  end

  // Decision 3: full products
  logic [31:0] product_diagonal;
  logic [31:0] product_hv;

  always_ff @(posedge clk) begin
    product_diagonal <= {12'd0, slice_diagonal[0]} + {8'd0, slice_diagonal[1], 4'd0}
                      + {4'd0, slice_diagonal[2], 8'd0} + {slice_diagonal[3], 12'd0};
    product_hv <= {12'd0, slice_hv[0]} + {8'd0, slice_hv[1], 4'd0}
                + {4'd0, slice_hv[2], 8'd0} + {slice_hv[3], 12'd0};
  end

  // Decision 4: main and second direction
  logic [15:0] strong_high;
  logic [15:0] strong_low;
  logic [1:0]  direction_main;
  logic [1:0]  direction_second;

  always_ff @(posedge clk) begin
    if (product_diagonal > product_hv) begin
      strong_high <= diagonal_high;
      strong_low <= diagonal_low;
      direction_main <= direction_diagonal;
      direction_second <= direction_hv;
    end else begin
      strong_high <= hv_high;
      strong_low <= hv_low;
      direction_main <= direction_hv;
      direction_second <= direction_diagonal;
    end
  end

  // Decision 5: strength thresholds
  logic [19:0] low_times_nine;
  logic [16:0] high_times_two;
  logic [16:0] low_times_two;
  logic [15:0] high_copy;

  always_ff @(posedge clk) begin
    low_times_nine <= {1'b0, strong_low, 3'd0} + {4'd0, strong_low};
    high_times_two <= {strong_high, 1'b0};
    low_times_two <= {strong_low, 1'b0};
    high_copy <= strong_high;
  end

  // Decision 6: class and transpose index
  logic [1:0] strength;
  logic [4:0] direction_offset;

  always_comb begin
    if ({3'd0, high_times_two} > low_times_nine) begin
      strength = 2'd2;
    end else if ({1'b0, high_copy} > low_times_two) begin
      strength = 2'd1;
    end else begin
      strength = 2'd0;
    end
    case ({direction_main[0], strength})
      3'b001:  direction_offset = 5'd5;
      3'b010:  direction_offset = 5'd10;
      3'b101:  direction_offset = 5'd15;
      3'b110:  direction_offset = 5'd20;
      default: direction_offset = 5'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= decision_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid[4]) begin
      class_index <= {2'b00, activity_class} + direction_offset;
      case ({direction_main, direction_second[1]})
        3'd1:    transpose <= 2'd1;
        3'd3:    transpose <= 2'd2;
        3'd4:    transpose <= 2'd2;
        3'd5:    transpose <= 2'd3;
        3'd6:    transpose <= 2'd1;
        3'd7:    transpose <= 2'd3;
        default: transpose <= 2'd0;
      endcase
    end
  end

endmodule
