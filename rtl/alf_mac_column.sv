// Multiply array column

module alf_mac_column #(
  parameter  int COLUMNS = 18,
  parameter  int INDEX   = 0,
  localparam int PHASES  = (90 + COLUMNS - 1) / COLUMNS,
  localparam int USED    = (90 - INDEX + COLUMNS - 1) / COLUMNS
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [12:0][11:0]            operand,
  input  logic [USED-1:0]              phase,
  input  logic                         sample_first,
  input  logic                         phase_valid,
  input  logic                         multiply_valid,
  input  logic                         accumulate_valid,
  input  logic                         stall,
  output logic [PHASES-1:0][26:0]      partial
);

  // Multiplicand of product k: E[m] for the pairs, E[k - 78] for the target terms
  function automatic int multiplicand_index(int product);
    int remaining;
    remaining = product;
    if (product >= 90) begin
      return -1;
    end
    if (product >= 78) begin
      return product - 78;
    end
    for (int row = 0; row < 12; row++) begin
      if (remaining < 12 - row) begin
        return row;
      end
      remaining -= 12 - row;
    end
    return -1;
  endfunction

  // Multiplier of product k: E[n] for the pairs, T (operand 12) for the target terms
  function automatic int multiplier_index(int product);
    int remaining;
    remaining = product;
    if (product >= 90) begin
      return -1;
    end
    if (product >= 78) begin
      return 12;
    end
    for (int row = 0; row < 12; row++) begin
      if (remaining < 12 - row) begin
        return row + remaining;
      end
      remaining -= 12 - row;
    end
    return -1;
  endfunction

  // Sign extension of the six partial product rows, folded into one constant
  function automatic logic [26:0] sign_correction();
    logic [26:0] total;
    total = '0;
    for (int digit = 0; digit < 6; digit++) begin
      total = total - (27'd1 << (12 + 2 * digit));
    end
    return total;
  endfunction

  // Bitwise full adder on rows, carries moved up one place
  function automatic logic [26:0] adder_sum(logic [26:0] a, logic [26:0] b, logic [26:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [26:0] adder_carry(logic [26:0] a, logic [26:0] b, logic [26:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  localparam logic [26:0] SIGN_CORRECTION = sign_correction();

  logic                        select_clk;
  logic                        multiply_clk;
  logic                        accumulate_clk;

  logic [USED-1:0][11:0]       phase_multiplicand;
  logic [USED-1:0][11:0]       phase_multiplier;
  logic [11:0]                 multiplicand;
  logic [11:0]                 multiplier;
  logic [12:0]                 multiplier_pairs;
  logic [12:0]                 multiple_one;
  logic [12:0]                 multiple_two;
  logic [5:0][12:0]            magnitude;
  logic [5:0]                  negative;

  logic [5:0][12:0]            magnitude_q;
  logic [5:0]                  negative_q;
  logic                        first_q;

  logic [5:0][26:0]            product_row;
  logic [26:0]                 constant_row;
  logic [26:0]                 partial_row;
  logic [26:0]                 first_sum_low;
  logic [26:0]                 first_carry_low;
  logic [26:0]                 second_sum_low;
  logic [26:0]                 second_carry_low;
  logic [26:0]                 first_sum_high;
  logic [26:0]                 first_carry_high;
  logic [26:0]                 second_sum_high;
  logic [26:0]                 second_carry_high;
  logic [26:0]                 third_sum;
  logic [26:0]                 third_carry;
  logic [26:0]                 fourth_sum;
  logic [26:0]                 fourth_carry;

  logic [26:0]                 sum_q;
  logic [26:0]                 carry_q;

  logic [PHASES-1:0][26:0]     ring_q;

  // Stage clock gates, held by the stall and opened in reset
  alf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((phase_valid && !stall) || reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  alf_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((multiply_valid && !stall) || reset),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  alf_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      ((accumulate_valid && !stall) || reset),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // Select the operands of this column's product in the current phase. A
  // column whose last phase would form product 90 or above multiplies zeros
  // in that phase.
  for (genvar p = 0; p < USED; p++) begin : g_phase
    localparam int PRODUCT = p * COLUMNS + INDEX;
    localparam int FIRST = multiplicand_index(PRODUCT);
    localparam int SECOND = multiplier_index(PRODUCT);

    assign phase_multiplicand[p] = phase[p] ? operand[FIRST] : 12'd0;
    assign phase_multiplier[p] = phase[p] ? operand[SECOND] : 12'd0;
  end

  always_comb begin
    multiplicand = '0;
    multiplier = '0;
    for (int p = 0; p < USED; p++) begin
      multiplicand = multiplicand | phase_multiplicand[p];
      multiplier = multiplier | phase_multiplier[p];
    end
  end

  // Recode the multiplier in radix 4 and pick each digit's multiple of the
  // multiplicand. This stage takes the multiples, and not only the digits,
  // to balance its delay against the other two.
  assign multiplier_pairs = {multiplier, 1'b0};
  assign multiple_one = {multiplicand[11], multiplicand};
  assign multiple_two = {multiplicand, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      logic [2:0] pair;
      logic       one;
      logic       two;
      pair = multiplier_pairs[2 * digit +: 3];
      one = pair[1] ^ pair[0];
      two = (pair == 3'b011) || (pair == 3'b100);
      magnitude[digit] = ({13{one}} & multiple_one) | ({13{two}} & multiple_two);
      negative[digit] = pair[2];
    end
  end

  always_ff @(posedge select_clk) begin
    magnitude_q <= magnitude;
    negative_q <= negative;
  end

  always_ff @(posedge select_clk) begin
    if (reset) begin
      first_q <= 1'b0;
    end else begin
      first_q <= sample_first;
    end
  end

  // Invert the rows of negative digits, whose ones go in the constant row
  always_comb begin
    constant_row = SIGN_CORRECTION;
    for (int digit = 0; digit < 6; digit++) begin
      logic [12:0] row_bits;
      row_bits = magnitude_q[digit] ^ {13{negative_q[digit]}};
      product_row[digit] = 27'({!row_bits[12], row_bits[11:0]}) << (2 * digit);
      constant_row[2 * digit] = negative_q[digit];
    end
  end

  // The first product of each phase in a block starts from zero
  assign partial_row = first_q ? 27'd0 : ring_q[PHASES-2];

  // Compress eight rows to two with two levels of 4:2 compressors, each
  // built from two full adders
  assign first_sum_low = adder_sum(product_row[0], product_row[1], product_row[2]);
  assign first_carry_low = adder_carry(product_row[0], product_row[1], product_row[2]);
  assign second_sum_low = adder_sum(first_sum_low, first_carry_low, product_row[3]);
  assign second_carry_low = adder_carry(first_sum_low, first_carry_low, product_row[3]);

  assign first_sum_high = adder_sum(constant_row, partial_row, product_row[4]);
  assign first_carry_high = adder_carry(constant_row, partial_row, product_row[4]);
  assign second_sum_high = adder_sum(first_sum_high, first_carry_high, product_row[5]);
  assign second_carry_high = adder_carry(first_sum_high, first_carry_high, product_row[5]);

  assign third_sum = adder_sum(second_sum_low, second_carry_low, second_sum_high);
  assign third_carry = adder_carry(second_sum_low, second_carry_low, second_sum_high);
  assign fourth_sum = adder_sum(third_sum, third_carry, second_carry_high);
  assign fourth_carry = adder_carry(third_sum, third_carry, second_carry_high);

  always_ff @(posedge multiply_clk) begin
    sum_q <= fourth_sum;
    carry_q <= fourth_carry;
  end

  // Add the two rows into the head of the ring, which moves on by one phase
  always_ff @(posedge accumulate_clk) begin
    ring_q[0] <= sum_q + carry_q;
    for (int entry = 1; entry < PHASES; entry++) begin
      ring_q[entry] <= ring_q[entry-1];
    end
  end

  assign partial = ring_q;

endmodule
