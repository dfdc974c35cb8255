// Reset synchronizer wrapper

module reset_sync (
  input  wire clk,
  input  wire async_rst_n,
  input  wire test_mode,
  output wire sync_rst_n
);

  reg stage1;
  reg stage2;

  // Assert at once, release after two edges
  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Let the reset pin through untouched in test mode
  assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
