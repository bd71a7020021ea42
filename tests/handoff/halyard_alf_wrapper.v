// Halyard-ALF model wrapper

module halyard_alf_wrapper (
  input          clk,
  input          rst_n,
  input          cfg_clk,
  input          cfg_rst_n,
  input          band_valid,
  output         band_ready,
  input  [127:0] band_data,
  input          core_valid,
  output         core_ready,
  input  [63:0]  core_data,
  output         sol_valid,
  input          sol_ready,
  output [255:0] sol_data,
  input          csr_req,
  output         csr_ack,
  input          csr_write,
  input  [7:0]   csr_addr,
  input  [31:0]  csr_wdata,
  output [31:0]  csr_rdata,
  input          scan_en,
  input          scan_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  halyard_alf u_block (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .band_valid(band_valid),
    .band_ready(band_ready),
    .band_data(band_data),
    .core_valid(core_valid),
    .core_ready(core_ready),
    .core_data(core_data),
    .sol_valid(sol_valid),
    .sol_ready(sol_ready),
    .sol_data(sol_data),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
