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
