// Register bridge, register port side

module alf_csr_bridge_cfg (
  input  logic        cfg_clk,
  input  logic        reset,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        request_level,
  output logic        held_write,
  output logic [7:0]  held_address,
  output logic [31:0] held_write_data,
  input  logic        acknowledge_level,
  input  logic [31:0] held_read_data
);

  logic acknowledge_seen;
  logic request_q;
  logic ack_q;
  logic start;
  logic finish;

  alf_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .reset    (reset),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  // Start once the previous handshake has fully returned to idle
  assign start = csr_req & ~request_q & ~ack_q & ~acknowledge_seen;
  assign finish = request_q & acknowledge_seen;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (finish) begin
      request_q <= 1'b0;
    end
  end

  // Hold the access stable while the request level is high
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      held_write <= csr_write;
      held_address <= csr_addr;
      held_write_data <= csr_wdata;
    end
  end

  // Read data is stable while the other side holds its acknowledge
  always_ff @(posedge cfg_clk) begin
    if (finish) begin
      csr_rdata <= held_read_data;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      ack_q <= 1'b0;
    end else if (finish) begin
      ack_q <= 1'b1;
    end else if (~csr_req) begin
      ack_q <= 1'b0;
    end
  end

  assign request_level = request_q;
  assign csr_ack = ack_q;

endmodule
