// Input port start and frame resynchronization

module alf_port_start (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic        no_seek,
  input  logic        band_frame_end,
  input  logic        band_offer_valid,
  input  logic [1:0]  band_offer_tag,
  input  logic        core_frame_end,
  input  logic        core_offer_valid,
  input  logic [1:0]  core_offer_tag,
  output logic        band_seek,
  output logic        band_run,
  output logic        core_seek,
  output logic        core_run,
  output logic        started,
  output logic        band_seeking,
  output logic        core_seeking,
  output logic [15:0] dropped
);

  typedef enum logic [1:0] {
    STOPPED,
    SEEKING,
    WAITING,
    RUNNING
  } port_state_t;

  port_state_t band_state;
  port_state_t core_state;
  logic        compare;
  logic        tags_equal;
  logic        band_behind;
  logic [15:0] band_dropped;
  logic [15:0] core_dropped;
  logic        dropped_clk;

  // Compare the tags once both ports stand at a frame start.
  // Equal tags start both ports. Otherwise the port whose frame is behind seeks the next frame end: the band port
  // when its tag is one less than the core port's, the core port in every other case, since the band port never
  // stands more than one frame behind or two ahead of the core port. No tag pair is an error here.
  assign compare = (band_state == WAITING) & (core_state == WAITING) & band_offer_valid & core_offer_valid;
  assign tags_equal = band_offer_tag == core_offer_tag;
  assign band_behind = 2'(band_offer_tag + 2'd1) == core_offer_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      band_state <= STOPPED;
      core_state <= STOPPED;
    end else begin
      case (band_state)
        STOPPED: if (start) band_state <= no_seek ? RUNNING : SEEKING;
        SEEKING: if (band_frame_end) band_state <= WAITING;
        WAITING: begin
          if (compare & tags_equal) begin
            band_state <= RUNNING;
          end else if (compare & band_behind) begin
            band_state <= SEEKING;
          end
        end
        default: band_state <= RUNNING;
      endcase

      case (core_state)
        STOPPED: if (start) core_state <= no_seek ? RUNNING : SEEKING;
        SEEKING: if (core_frame_end) core_state <= WAITING;
        WAITING: begin
          if (compare & tags_equal) begin
            core_state <= RUNNING;
          end else if (compare & ~band_behind) begin
            core_state <= SEEKING;
          end
        end
        default: core_state <= RUNNING;
      endcase
    end
  end

  // Frames discarded on each port, which can end only while that port seeks.
  // The frame ends come from the port pins, so the seek states open the gate.
  alf_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (reset | band_seek | core_seek),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (reset) begin
      band_dropped <= '0;
      core_dropped <= '0;
    end else begin
      if (band_frame_end) begin
        band_dropped <= band_dropped + 16'd1;
      end
      if (core_frame_end) begin
        core_dropped <= core_dropped + 16'd1;
      end
    end
  end

  assign dropped = (band_dropped > core_dropped) ? band_dropped : core_dropped;

  assign band_seek = band_state == SEEKING;
  assign band_run = band_state == RUNNING;
  assign core_seek = core_state == SEEKING;
  assign core_run = core_state == RUNNING;
  assign started = band_state != STOPPED;
  assign band_seeking = (band_state == SEEKING) | (band_state == WAITING);
  assign core_seeking = (core_state == SEEKING) | (core_state == WAITING);

endmodule
