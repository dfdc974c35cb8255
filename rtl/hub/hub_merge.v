// Shared read slots of the egress ports

module hub_merge #(
  parameter DEPTH = 16,
  parameter INDEX_WIDTH = 4
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire [3:0]             inflight_request,
  input  wire [3:0]             inflight_bypass,
  input  wire [19:0]            head_id,
  output wire [3:0]             inflight_grant,
  input  wire [3:0]             sync_request,
  output wire [3:0]             sync_grant,

  output wire                   release_valid,
  output reg  [INDEX_WIDTH-1:0] release_id,
  output reg  [DEPTH-1:0]       read_select,
  output reg                    read_bypass
);

  // Choose one in-flight message per cycle
  hub_arbiter u_inflight_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (inflight_request),
    .advance (|inflight_request),
    .grant   (inflight_grant)
  );

  // Choose one sync per cycle
  hub_arbiter u_sync_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (sync_request),
    .advance (|sync_request),
    .grant   (sync_grant)
  );

  // Free the chosen entry and read it in the next cycle
  // The read select is decoded ahead of its register, so that the wide read
  // multiplexer of the next cycle starts from flops.
  reg bypass_next;

  always @* begin : loop_1
    integer port;

    release_id = {INDEX_WIDTH{1'b0}};
    bypass_next = 1'b0;
    for (port = 0; port < 4; port = port + 1) begin
      if (inflight_grant[port]) begin
        release_id = head_id[port * 5 +: INDEX_WIDTH];
        bypass_next = inflight_bypass[port];
      end
    end
  end

  assign release_valid = |inflight_grant;

  always @(posedge clk) begin
    read_select <= {{(DEPTH-1){1'b0}}, 1'b1} << release_id;
    read_bypass <= bypass_next;
  end

endmodule
