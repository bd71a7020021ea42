// Frame end and drain control

module alf_frame_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       flush_frame_done,
  input  logic [1:0] flush_frame_tag,
  input  logic       core_last_taken,
  input  logic [1:0] core_last_tag,
  input  logic       flush_busy,
  input  logic       core_busy,
  input  logic       drain_finish,
  output logic       drain_start,
  output logic [1:0] band_tag,
  output logic       draining,
  output logic       drain_done,
  output logic       band_done,
  output logic       err_tag_mismatch
);

  logic       band_seen;
  logic       core_seen;
  logic       core_added;
  logic [1:0] core_tag;

  // Note the end markers of both sides
  always_ff @(posedge clk) begin
    if (reset) begin
      band_seen <= 1'b0;
      core_seen <= 1'b0;
    end else begin
      band_seen <= flush_frame_done | (band_seen & ~drain_finish);
      core_seen <= core_last_taken | (core_seen & ~drain_finish);
    end
  end

  always_ff @(posedge clk) begin
    if (flush_frame_done) begin
      band_tag <= flush_frame_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (core_last_taken) begin
      core_tag <= core_last_tag;
    end
  end

  // Mark each side done once its last request is written
  always_ff @(posedge clk) begin
    if (reset) begin
      band_done <= 1'b0;
      core_added <= 1'b0;
    end else if (drain_finish) begin
      band_done <= 1'b0;
      core_added <= 1'b0;
    end else begin
      if (band_seen & ~flush_busy) begin
        band_done <= 1'b1;
      end
      if (core_seen & ~core_busy) begin
        core_added <= 1'b1;
      end
    end
  end

  // Start and end the drain
  assign drain_start = band_done & core_added & ~draining;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      drain_done <= 1'b0;
      err_tag_mismatch <= 1'b0;
    end else begin
      draining <= drain_start | (draining & ~drain_finish);
      drain_done <= drain_finish;
      err_tag_mismatch <= drain_start & (band_tag != core_tag);
    end
  end

endmodule
