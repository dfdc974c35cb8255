// Bank request and response stations

`include "hub_defines.vh"

module hub_station (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        request_in_valid,
  input  wire [47:0] request_in_data,
  output reg         request_out_valid,
  output reg  [47:0] request_out_data,
  input  wire        response_in_valid,
  input  wire [95:0] response_in_data,
  output reg         response_out_valid,
  output reg  [95:0] response_out_data,
  output reg         response_out_empty,
  output reg         response_out_evict
);

  // Carry the valid bits under reset
  always @(posedge clk) begin
    if (!rst_n) begin
      request_out_valid <= 1'b0;
      response_out_valid <= 1'b0;
    end else begin
      request_out_valid <= request_in_valid;
      response_out_valid <= response_in_valid;
    end
  end

  // Carry the data of each transfer and hold it in between
  wire request_clock;
  wire response_clock;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_in_valid),
    .test_mode (test_mode),
    .gated_clk (request_clock)
  );

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_in_valid),
    .test_mode (test_mode),
    .gated_clk (response_clock)
  );

  always @(posedge request_clock) begin
    request_out_data <= request_in_data;
  end

  always @(posedge response_clock) begin
    response_out_data <= response_in_data;
  end

  // Flag an empty target bitmap and an eviction beside the bank
  // The capture takes the flags with the data, which keeps their decoding
  // off the long wire to the west logic.
  always @(posedge clk) begin
    response_out_empty <= (response_in_data[56:0] == 57'd0);
    response_out_evict <= (response_in_data[95:93] == `RSP_EVICT);
  end

endmodule
