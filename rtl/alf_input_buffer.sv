// Input buffer halves

module alf_input_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_enable,
  input  logic        write_half,
  input  logic [7:0]  write_address,
  input  logic [59:0] write_reconstructed,
  input  logic [59:0] write_original,
  input  logic        read_enable,
  input  logic        read_original_enable,
  input  logic        read_half,
  input  logic [7:0]  read_address,
  output logic [59:0] read_reconstructed,
  output logic [59:0] read_original
);

  logic [59:0] reconstructed_data [2];
  logic [59:0] original_data [2];
  logic        data_half;

  // Memories of both halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       writing;
    logic       reading;
    logic       reading_original;
    logic [7:0] address;

    assign writing = write_enable & (write_half == 1'(h));
    assign reading = read_enable & (read_half == 1'(h));
    assign reading_original = read_original_enable & (read_half == 1'(h));
    assign address = writing ? write_address : read_address;

    alf_sram_256x64 u_reconstructed (
      .clk        (clk),
      .enable     (writing | reading),
      .write      (writing),
      .address    (address),
      .write_data (write_reconstructed),
      .read_data  (reconstructed_data[h])
    );

    alf_sram_256x64 u_original (
      .clk        (clk),
      .enable     (writing | reading_original),
      .write      (writing),
      .address    (address),
      .write_data (write_original),
      .read_data  (original_data[h])
    );
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (reset) begin
      data_half <= 1'b0;
    end else begin
      data_half <= read_half;
    end
  end

  always_ff @(posedge clk) begin
    read_reconstructed <= reconstructed_data[data_half];
    read_original <= original_data[data_half];
  end

endmodule
