// Register bridge, datapath clock side

module alf_csr_bridge_clk (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold_off,
  input  logic        request_level,
  input  logic        held_write,
  input  logic [7:0]  held_address,
  input  logic [31:0] held_write_data,
  output logic        acknowledge_level,
  output logic [31:0] held_read_data,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic request_seen;
  logic acknowledge_q;

  alf_sync u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // One access per request, held back while the accumulators are cleared
  assign access = request_seen & ~acknowledge_q & ~hold_off;
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_write_data = held_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_q <= 1'b0;
    end else if (access) begin
      acknowledge_q <= 1'b1;
    end else if (~request_seen) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      held_read_data <= access_read_data;
    end
  end

  assign acknowledge_level = acknowledge_q;

endmodule
