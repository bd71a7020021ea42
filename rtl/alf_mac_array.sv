// Multiply array

module alf_mac_array #(
  parameter int COLUMNS = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [143:0] smp_operand,
  input  logic [10:0]  smp_target,
  input  logic [19:0]  smp_energy,
  input  logic         smp_block_first,
  input  logic         smp_block_last,
  input  logic [4:0]   smp_class,
  input  logic         smp_skip,
  input  logic         smp_frame_last,
  input  logic [1:0]   smp_frame_tag,
  output logic [1:0]   flush_valid,
  input  logic [1:0]   flush_ready,
  output logic [4:0]   flush_class,
  output logic [9:0]   flush_word,
  output logic [269:0] flush_data,
  output logic         flush_frame_done,
  output logic [1:0]   flush_frame_tag,
  output logic         array_busy
);

  localparam int PHASES = (90 + COLUMNS - 1) / COLUMNS;

  logic [12:0][11:0]                operand;
  logic [PHASES-1:0]                phase;
  logic                             sample_first;
  logic                             phase_valid;
  logic                             multiply_valid;
  logic                             accumulate_valid;
  logic                             stall;

  logic                             flush_full;
  logic                             flush_copy;
  logic [4:0]                       block_class;
  logic                             block_skip;
  logic                             block_frame_last;
  logic [1:0]                       block_frame_tag;
  logic [23:0]                      block_energy;
  logic [15:0]                      block_count;
  logic                             sequencer_busy;

  logic [COLUMNS-1:0][PHASES-1:0][26:0] column_partial;
  logic [89:0][26:0]                block_partial;

  alf_mac_sequencer #(
    .COLUMNS (COLUMNS)
  ) u_sequencer (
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
    .operand          (operand),
    .phase            (phase),
    .sample_first     (sample_first),
    .phase_valid      (phase_valid),
    .multiply_valid   (multiply_valid),
    .accumulate_valid (accumulate_valid),
    .stall            (stall),
    .flush_full       (flush_full),
    .flush_copy       (flush_copy),
    .block_class      (block_class),
    .block_skip       (block_skip),
    .block_frame_last (block_frame_last),
    .block_frame_tag  (block_frame_tag),
    .block_energy     (block_energy),
    .block_count      (block_count),
    .busy             (sequencer_busy)
  );

  // A column reads only the phases in which it forms one of the 90 products
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int USED = (90 - column + COLUMNS - 1) / COLUMNS;

    alf_mac_column #(
      .COLUMNS (COLUMNS),
      .INDEX   (column)
    ) u_column (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .operand          (operand),
      .phase            (phase[USED-1:0]),
      .sample_first     (sample_first),
      .phase_valid      (phase_valid),
      .multiply_valid   (multiply_valid),
      .accumulate_valid (accumulate_valid),
      .stall            (stall),
      .partial          (column_partial[column])
    );
  end

  // After a block's last accumulate the ring of each column holds phase
  // PHASES - 1 in entry 0 down to phase 0 in entry PHASES - 1
  for (genvar product = 0; product < 90; product++) begin : g_product
    assign block_partial[product] = column_partial[product % COLUMNS][PHASES - 1 - product / COLUMNS];
  end

  alf_flush u_flush (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .copy             (flush_copy),
    .block_partial    (block_partial),
    .block_energy     (block_energy),
    .block_count      (block_count),
    .block_class      (block_class),
    .block_skip       (block_skip),
    .block_frame_last (block_frame_last),
    .block_frame_tag  (block_frame_tag),
    .full             (flush_full),
    .flush_valid      (flush_valid),
    .flush_ready      (flush_ready),
    .flush_class      (flush_class),
    .flush_word       (flush_word),
    .flush_data       (flush_data),
    .flush_frame_done (flush_frame_done),
    .flush_frame_tag  (flush_frame_tag)
  );

  assign array_busy = sequencer_busy || flush_full;

endmodule
