// Reset pin rules of the interface

module reset_rules (
  input in_clk,
  input in_cfg_clk,
  input in_rst_n,
  input in_cfg_rst_n
);

  // The proof starts in the reset state, as after a long reset
  reg       clk_before = 1'b0;
  reg       cfg_clk_before = 1'b0;
  reg       rst_n_before = 1'b0;
  reg       cfg_rst_n_before = 1'b0;
  reg [1:0] rst_n_clk_edges = 2'd2;
  reg [1:0] rst_n_cfg_clk_edges = 2'd2;
  reg [1:0] cfg_rst_n_clk_edges = 2'd2;
  reg [1:0] cfg_rst_n_cfg_clk_edges = 2'd2;

  wire clk_rises = in_clk & ~clk_before;
  wire cfg_clk_rises = in_cfg_clk & ~cfg_clk_before;

  // Count the rising edges of each clock after a reset pin fell and while it stays low, up to two. An edge in
  // the step in which the pin falls is not counted, because a synchronizer may still take the old value then.
  always @($global_clock) begin
    clk_before <= in_clk;
    cfg_clk_before <= in_cfg_clk;
    rst_n_before <= in_rst_n;
    cfg_rst_n_before <= in_cfg_rst_n;

    if (in_rst_n || rst_n_before) begin
      rst_n_clk_edges <= 2'd0;
      rst_n_cfg_clk_edges <= 2'd0;
    end else begin
      if (clk_rises && rst_n_clk_edges != 2'd2) rst_n_clk_edges <= rst_n_clk_edges + 2'd1;
      if (cfg_clk_rises && rst_n_cfg_clk_edges != 2'd2) rst_n_cfg_clk_edges <= rst_n_cfg_clk_edges + 2'd1;
    end

    if (in_cfg_rst_n || cfg_rst_n_before) begin
      cfg_rst_n_clk_edges <= 2'd0;
      cfg_rst_n_cfg_clk_edges <= 2'd0;
    end else begin
      if (clk_rises && cfg_rst_n_clk_edges != 2'd2) cfg_rst_n_clk_edges <= cfg_rst_n_clk_edges + 2'd1;
      if (cfg_clk_rises && cfg_rst_n_cfg_clk_edges != 2'd2) cfg_rst_n_cfg_clk_edges <= cfg_rst_n_cfg_clk_edges + 2'd1;
    end
  end

  // Release each pin only after two rising edges of both clocks, the least that two cfg_clk periods with
  // both clocks running can give
  always @* begin
    if (in_rst_n && !rst_n_before) assume (rst_n_clk_edges == 2'd2 && rst_n_cfg_clk_edges == 2'd2);
    if (in_cfg_rst_n && !cfg_rst_n_before) assume (cfg_rst_n_clk_edges == 2'd2 && cfg_rst_n_cfg_clk_edges == 2'd2);
  end

endmodule
