// Four-way round-robin arbiter

module hub_arbiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] request,
  input  wire       advance,
  output wire [3:0] grant
);

  reg  [1:0] start;
  wire [7:0] doubled;
  wire [3:0] rotated;
  wire [3:0] first;
  wire [7:0] restored;
  wire [1:0] granted_index;

  // Rotate the requests so that the favoured one is in bit 0
  assign doubled = {request, request};
  assign rotated = doubled[{1'b0, start} +: 4];

  // Keep the lowest request and rotate it back
  assign first = rotated & ~(rotated - 4'd1);
  assign restored = {first, first};
  assign grant = restored[{1'b0, 2'd0 - start} +: 4];

  // Favour the requester after the one served
  assign granted_index[0] = grant[1] | grant[3];
  assign granted_index[1] = grant[2] | grant[3];

  always @(posedge clk) begin
    if (!rst_n) begin
      start <= 2'd0;
    end else if (advance) begin
      start <= granted_index + 2'd1;
    end
  end

endmodule
