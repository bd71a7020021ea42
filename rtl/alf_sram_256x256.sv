// Accumulator memory wrapper

module alf_sram_256x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [239:0] write_data,
  output logic [239:0] read_data
);

  logic [255:0] read_word;

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({16'h0000, write_data}),
    .rd_out  (read_word)
  );

  assign read_data = read_word[239:0];

endmodule
