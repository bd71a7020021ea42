// Reset synchronizer

module alf_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Retime once more, so that the logic behind sees a reset that changes only on a clock edge
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // Hold the reset off in test mode, where the chains set every register
  assign reset_out_n = stage3 | scan_mode;

endmodule
