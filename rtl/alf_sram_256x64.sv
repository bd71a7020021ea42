// Input buffer memory wrapper

module alf_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [59:0] write_data,
  output logic [59:0] read_data
);

  logic [63:0] read_word;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({4'b0000, write_data}),
    .rd_out  (read_word)
  );

  assign read_data = read_word[59:0];

endmodule
