// Bank request and response stations

module hub_station (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        request_in_valid,
  input  wire [47:0] request_in_data,
  output reg         request_out_valid,
  output reg  [47:0] request_out_data,
  input  wire        response_in_valid,
  input  wire [95:0] response_in_data,
  output reg         response_out_valid,
  output reg  [95:0] response_out_data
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

  // Carry the data
  always @(posedge clk) begin
    request_out_data <= request_in_data;
    response_out_data <= response_in_data;
  end

endmodule
