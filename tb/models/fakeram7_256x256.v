// Accumulator memory model

module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [255:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [255:0] mem [0:255];
  integer word;
  integer part;

  // Give every word its own random value when the run starts from a random state. The simulator's
  // random start gives all words of an array one value.
  initial begin
    if ($test$plusargs("verilator+rand+reset+2")) begin
      for (word = 0; word < 256; word = word + 1) begin
        for (part = 0; part < 8; part = part + 1) begin
          mem[word][32 * part +: 32] = $urandom;
        end
      end
    end
  end

  // Write the new word, and read the old one on the same edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
