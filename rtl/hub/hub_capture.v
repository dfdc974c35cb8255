// Response capture and issue records

`include "hub_defines.vh"

module hub_capture #(
  parameter DEPTH = 16,
  parameter INDEX_WIDTH = 4,
  parameter FILL_SLOTS = 10
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   test_mode,

  input  wire [7:0]             response_valid,
  input  wire [767:0]           response_data,
  input  wire [7:0]             response_empty,
  input  wire [7:0]             response_evict,

  input  wire                   inv_lane_valid,
  input  wire [INDEX_WIDTH-1:0] inv_lane_id,
  input  wire [2:0]             inv_lane_bank,
  input  wire [1:0]             inv_lane_port,
  input  wire [3:0]             fill_lane_valid,
  input  wire [15:0]            fill_lane_slot,
  input  wire [11:0]            fill_lane_bank,

  output reg  [DEPTH-1:0]       inv_arrive_select,
  output wire                   inv_capture_valid,
  output wire [INDEX_WIDTH-1:0] inv_capture_id,
  output reg  [55:0]            inv_capture_targets,
  output wire                   inv_capture_empty,

  output wire [3:0]             fill_capture_valid,
  output wire [15:0]            fill_capture_slot,
  output reg  [4*FILL_SLOTS-1:0] fill_capture_select,
  output reg  [3:0]             fill_capture_evict,
  output reg  [3:0]             fill_capture_evict_empty,
  output reg  [63:0]            fill_capture_vmid,
  output reg  [63:0]            fill_capture_asid,
  output reg  [223:0]           fill_capture_targets,

  output reg  [3:0]             shadow_ports0,
  output reg  [3:0]             shadow_ports1,
  output reg  [7:0]             switch_answers,
  output reg  [7:0]             clear_answers,
  output reg  [7:0]             flush_answers
);

  localparam LAST = 8;

  reg [7:0]                         capture_valid;
  wire [767:0]                      capture_data;
  reg [7:0]                         capture_empty;
  reg [LAST:0]                      inv_line_valid;
  wire [(LAST+1)*INDEX_WIDTH-1:0]   inv_line_id;
  wire [(LAST+1)*3-1:0]             inv_line_bank;
  wire [(LAST+1)*2-1:0]             inv_line_port;
  reg [(LAST+1)*4-1:0]              fill_line_valid;
  wire [(LAST+1)*16-1:0]            fill_line_slot;
  wire [(LAST+1)*12-1:0]            fill_line_bank;

  // Capture the responses from the stations
  // The eviction kind of each port's fill is decoded on the way in because the
  // steering needs it early in the next cycle.
  always @(posedge clk) begin : loop_1
    integer port;

    if (!rst_n) begin
      capture_valid <= 8'd0;
      fill_capture_evict <= 4'd0;
    end else begin
      capture_valid <= response_valid;
      for (port = 0; port < 4; port = port + 1) begin
        fill_capture_evict[port] <= response_evict[fill_line_bank[(LAST-1)*12 + port * 3 +: 3]];
      end
    end
  end

  // Take each bank's data only with its response
  genvar bank_index;
  generate
    for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : g_bank
      wire       bank_clock;
      reg [95:0] bank_data;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (response_valid[bank_index]),
        .test_mode (test_mode),
        .gated_clk (bank_clock)
      );

      always @(posedge bank_clock) begin
        bank_data <= response_data[bank_index * 96 +: 96];
      end

      assign capture_data[bank_index * 96 +: 96] = bank_data;
    end
  endgenerate

  // Capture the empty flags of the target bitmaps
  // The egress returns the credit of an empty message from these flags, which
  // keeps the bitmap's 57-input test off its credit counter.
  always @(posedge clk) begin
    capture_empty <= response_empty;
  end

  // Delay the issue records to the capture edge
  always @(posedge clk) begin
    if (!rst_n) begin
      inv_line_valid <= {(LAST+1){1'b0}};
      fill_line_valid <= {(LAST+1)*4{1'b0}};
    end else begin
      inv_line_valid <= {inv_line_valid[LAST-1:0], inv_lane_valid};
      fill_line_valid <= {fill_line_valid[LAST*4-1:0], fill_lane_valid};
    end
  end

  // Carry the records' fields, each stage behind a gate from the valid bits
  // of the stage before
  // The first stage loads every cycle, because its valid bits are the late
  // issue decisions of the steering.
  reg [INDEX_WIDTH-1:0] inv_first_id;
  reg [2:0]             inv_first_bank;
  reg [1:0]             inv_first_port;
  reg [15:0]            fill_first_slot;
  reg [11:0]            fill_first_bank;

  always @(posedge clk) begin
    inv_first_id <= inv_lane_id;
    inv_first_bank <= inv_lane_bank;
    inv_first_port <= inv_lane_port;
    fill_first_slot <= fill_lane_slot;
    fill_first_bank <= fill_lane_bank;
  end

  assign inv_line_id[INDEX_WIDTH-1:0] = inv_first_id;
  assign inv_line_bank[2:0] = inv_first_bank;
  assign inv_line_port[1:0] = inv_first_port;
  assign fill_line_slot[15:0] = fill_first_slot;
  assign fill_line_bank[11:0] = fill_first_bank;

  genvar stage;
  generate
    for (stage = 1; stage <= LAST; stage = stage + 1) begin : g_stage
      wire                  inv_clock;
      wire                  fill_clock;
      reg [INDEX_WIDTH-1:0] inv_id;
      reg [2:0]             inv_bank;
      reg [1:0]             inv_port;
      reg [15:0]            fill_slot;
      reg [11:0]            fill_bank;

      clock_gate u_inv_gate (
        .clk       (clk),
        .enable    (inv_line_valid[stage - 1]),
        .test_mode (test_mode),
        .gated_clk (inv_clock)
      );

      always @(posedge inv_clock) begin
        inv_id <= inv_line_id[(stage - 1) * INDEX_WIDTH +: INDEX_WIDTH];
        inv_bank <= inv_line_bank[(stage - 1) * 3 +: 3];
        inv_port <= inv_line_port[(stage - 1) * 2 +: 2];
      end

      clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (|fill_line_valid[(stage - 1) * 4 +: 4]),
        .test_mode (test_mode),
        .gated_clk (fill_clock)
      );

      always @(posedge fill_clock) begin
        fill_slot <= fill_line_slot[(stage - 1) * 16 +: 16];
        fill_bank <= fill_line_bank[(stage - 1) * 12 +: 12];
      end

      assign inv_line_id[stage * INDEX_WIDTH +: INDEX_WIDTH] = inv_id;
      assign inv_line_bank[stage * 3 +: 3] = inv_bank;
      assign inv_line_port[stage * 2 +: 2] = inv_port;
      assign fill_line_slot[stage * 16 +: 16] = fill_slot;
      assign fill_line_bank[stage * 12 +: 12] = fill_bank;
    end
  endgenerate

  // Decode the arriving entry and the captured slots one stage ahead
  wire [INDEX_WIDTH-1:0] inv_early_id = inv_line_id[(LAST-2)*INDEX_WIDTH +: INDEX_WIDTH];

  always @(posedge clk) begin : loop_2
    integer port;

    if (!rst_n) begin
      inv_arrive_select <= {DEPTH{1'b0}};
      fill_capture_select <= {4*FILL_SLOTS{1'b0}};
    end else begin
      inv_arrive_select <= inv_line_valid[LAST-2] ? ({{(DEPTH-1){1'b0}}, 1'b1} << inv_early_id) : {DEPTH{1'b0}};
      for (port = 0; port < 4; port = port + 1) begin
        fill_capture_select[port * FILL_SLOTS +: FILL_SLOTS] <= fill_line_valid[(LAST-1)*4 + port] ?
          ({{(FILL_SLOTS-1){1'b0}}, 1'b1} << fill_line_slot[(LAST-1)*16 + port * 4 +: 4]) : {FILL_SLOTS{1'b0}};
      end
    end
  end

  assign inv_capture_valid = inv_line_valid[LAST];
  assign inv_capture_id = inv_line_id[LAST*INDEX_WIDTH +: INDEX_WIDTH];
  assign fill_capture_valid = fill_line_valid[LAST*4 +: 4];
  assign fill_capture_slot = fill_line_slot[LAST*16 +: 16];

  // Pick each record's response by its bank
  wire [2:0] inv_bank = inv_line_bank[LAST*3 +: 3];
  wire [1:0] inv_port = inv_line_port[LAST*2 +: 2];
  wire [11:0] fill_bank = fill_line_bank[LAST*12 +: 12];
  reg         fill_shadow;
  reg         fill_epoch;
  reg  [56:0] fill_bitmap;
  wire        inv_shadow = capture_data[inv_bank * 96 + 92];
  wire        inv_epoch = capture_data[inv_bank * 96 + 91];
  wire [56:0] inv_bitmap = capture_data[inv_bank * 96 +: 57];

  assign inv_capture_empty = capture_empty[inv_bank];

  always @* begin : loop_3
    integer port;

    inv_capture_targets = inv_bitmap[56:1] | {56{inv_bitmap[0]}};
    shadow_ports0 = 4'd0;
    shadow_ports1 = 4'd0;
    if (inv_capture_valid & inv_shadow) begin
      shadow_ports0[inv_port] = ~inv_epoch;
      shadow_ports1[inv_port] = inv_epoch;
    end
    for (port = 0; port < 4; port = port + 1) begin
      fill_shadow = capture_data[fill_bank[port * 3 +: 3] * 96 + 92];
      fill_epoch = capture_data[fill_bank[port * 3 +: 3] * 96 + 91];
      fill_bitmap = capture_data[fill_bank[port * 3 +: 3] * 96 +: 57];
      fill_capture_vmid[port * 16 +: 16] = capture_data[fill_bank[port * 3 +: 3] * 96 + 73 +: 16];
      fill_capture_asid[port * 16 +: 16] = capture_data[fill_bank[port * 3 +: 3] * 96 + 57 +: 16];
      fill_capture_targets[port * 56 +: 56] = fill_bitmap[56:1] | {56{fill_bitmap[0]}};
      fill_capture_evict_empty[port] = capture_empty[fill_bank[port * 3 +: 3]];
      if (fill_capture_valid[port] & fill_shadow) begin
        shadow_ports0[port] = shadow_ports0[port] | ~fill_epoch;
        shadow_ports1[port] = shadow_ports1[port] | fill_epoch;
      end
    end
  end

  // Collect the answers to the hub's own operations
  // They are registered once more, so that the epoch control's decisions do
  // not share a cycle with the wire from the capture registers. One cycle
  // more on an epoch close or a flush does not matter.
  always @(posedge clk) begin : loop_4
    integer bank;

    if (!rst_n) begin
      switch_answers <= 8'd0;
      clear_answers <= 8'd0;
      flush_answers <= 8'd0;
    end else begin
      for (bank = 0; bank < 8; bank = bank + 1) begin
        switch_answers[bank] <= capture_valid[bank] & (capture_data[bank * 96 + 93 +: 3] == `RSP_SWITCH_DONE);
        clear_answers[bank] <= capture_valid[bank] & (capture_data[bank * 96 + 93 +: 3] == `RSP_CLEAR_DONE);
        flush_answers[bank] <= capture_valid[bank] & (capture_data[bank * 96 + 93 +: 3] == `RSP_FLUSH_DONE);
      end
    end
  end

endmodule
