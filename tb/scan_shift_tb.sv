// Scan shift testbenches of the netlists

`timescale 1ns / 1ps

// Bank alone
module bank_scan_tb;

  wire       shift_clk;
  wire       scan_en;
  wire       test_mode;
  wire [1:0] scan_in;
  wire [1:0] scan_out;

  scan_shifter #(.LEVEL("bank"), .CHAINS(2)) shifter (
    .shift_clk (shift_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Hold the resets released, since test mode bypasses their synchronizers
  bank dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1),
    .bank_id        (3'd0),
    .req_valid      (1'b0),
    .req_data       (48'd0),
    .rsp_valid      (),
    .rsp_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule

// Top with its eight banks
module hub_scan_tb;

  wire       shift_clk;
  wire       scan_en;
  wire       test_mode;
  wire [3:0] scan_in;
  wire [3:0] scan_out;

  scan_shifter #(.LEVEL("hub"), .CHAINS(4)) shifter (
    .shift_clk (shift_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  hub dut (
    .core_clk         (shift_clk),
    .core_rst_n       (1'b1),
    .ring_clk         (shift_clk),
    .ring_rst_n       (1'b1),
    .mesh0_req_valid  (1'b0),
    .mesh0_req_data   (96'd0),
    .mesh0_req_credit (),
    .mesh0_ack_credit (),
    .mesh0_inv_valid  (),
    .mesh0_inv_data   (),
    .mesh0_inv_credit (1'b0),
    .mesh0_cpl_valid  (),
    .mesh0_cpl_data   (),
    .mesh0_cpl_credit (1'b0),
    .mesh1_req_valid  (1'b0),
    .mesh1_req_data   (96'd0),
    .mesh1_req_credit (),
    .mesh1_ack_credit (),
    .mesh1_inv_valid  (),
    .mesh1_inv_data   (),
    .mesh1_inv_credit (1'b0),
    .mesh1_cpl_valid  (),
    .mesh1_cpl_data   (),
    .mesh1_cpl_credit (1'b0),
    .mesh2_req_valid  (1'b0),
    .mesh2_req_data   (96'd0),
    .mesh2_req_credit (),
    .mesh2_ack_credit (),
    .mesh2_inv_valid  (),
    .mesh2_inv_data   (),
    .mesh2_inv_credit (1'b0),
    .mesh2_cpl_valid  (),
    .mesh2_cpl_data   (),
    .mesh2_cpl_credit (1'b0),
    .mesh3_req_valid  (1'b0),
    .mesh3_req_data   (96'd0),
    .mesh3_req_credit (),
    .mesh3_ack_credit (),
    .mesh3_inv_valid  (),
    .mesh3_inv_data   (),
    .mesh3_inv_credit (1'b0),
    .mesh3_cpl_valid  (),
    .mesh3_cpl_data   (),
    .mesh3_cpl_credit (1'b0),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (),
    .ring_out_data    (),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
