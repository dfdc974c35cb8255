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
  // The select is built of kit cells. Synthesis mapped a plain mux into one
  // gate with a redundant term of the reset pin and the last stage, which
  // carried the raw reset to every register in functional mode.
  wire normal_mode;
  wire bypass;

  INVx1_ASAP7_75t_L u_normal (
    .A (test_mode),
    .Y (normal_mode)
  );

  AND2x2_ASAP7_75t_L u_bypass (
    .A (test_mode),
    .B (async_rst_n),
    .Y (bypass)
  );

  AO21x1_ASAP7_75t_L u_select (
    .A1 (normal_mode),
    .A2 (stage2),
    .B  (bypass),
    .Y  (sync_rst_n)
  );

endmodule
