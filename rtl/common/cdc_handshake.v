// Toggle handshake between clock domains

module cdc_handshake #(
  parameter WIDTH = 8
) (
  input  wire             src_clk,
  input  wire             src_rst_n,
  input  wire             src_valid,
  input  wire [WIDTH-1:0] src_data,
  output wire             src_busy,
  input  wire             dst_clk,
  input  wire             dst_rst_n,
  output reg              dst_valid,
  output reg  [WIDTH-1:0] dst_data
);

  reg             request;
  reg             hold_valid;
  reg [WIDTH-1:0] hold_data;
  wire            acknowledge_sync;
  wire            launch;

  reg             acknowledge;
  reg [1:0]       settle_count;
  wire            request_sync;
  wire            settled;
  wire            arrival;

  // Source side
  assign src_busy = request ^ acknowledge_sync;
  assign launch = src_valid && !src_busy;

  // A source reset toggles the request back to zero, which the destination
  // sees as a transfer. hold_valid is cleared with it so that the destination
  // only acknowledges that toggle and delivers nothing. Each reset here sits
  // in the else branch, so that an unknown reset level resets: a reset
  // released before the first clock edge starts unknown in a four-state
  // simulation, and the request toggle would then never become known.
  always @(posedge src_clk) begin
    if (src_rst_n) begin
      if (launch) begin
        request <= ~request;
        hold_valid <= 1'b1;
      end
    end else begin
      request <= 1'b0;
      hold_valid <= 1'b0;
    end
  end

  // Hold the data until the next transfer
  always @(posedge src_clk) begin
    if (launch) begin
      hold_data <= src_data;
    end
  end

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (src_clk),
    .rst_n    (src_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Destination side
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (dst_clk),
    .rst_n    (dst_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // After a destination reset the acknowledgment follows the request for
  // three cycles without a delivery, so that an old request level is not
  // taken for a new transfer.
  assign settled = settle_count == 2'd3;
  assign arrival = settled && (request_sync != acknowledge) && hold_valid;

  always @(posedge dst_clk) begin
    if (dst_rst_n) begin
      acknowledge <= request_sync;
      dst_valid <= arrival;
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
    end else begin
      acknowledge <= 1'b0;
      settle_count <= 2'd0;
      dst_valid <= 1'b0;
    end
  end

  // Capture the held data
  always @(posedge dst_clk) begin
    if (dst_rst_n) begin
      if (arrival) begin
        dst_data <= hold_data;
      end
    end else begin
      dst_data <= {WIDTH{1'b0}};
    end
  end

  // The held word must stay as launched from the first destination edge
  // that can sample the request toggle until the capture two edges later.
  // A change inside that window could be captured half old and half new.
  held_word_stable: assert property (@(posedge dst_clk) disable iff (!dst_rst_n || !src_rst_n)
    arrival |-> (hold_data == $past(hold_data, 1)) && (hold_data == $past(hold_data, 2)));

endmodule
