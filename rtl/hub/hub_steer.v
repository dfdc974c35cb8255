// Steering to the banks

`include "hub_defines.vh"

module hub_steer #(
  parameter INDEX_WIDTH = 4
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   test_mode,

  input  wire [3:0]             head_valid,
  input  wire [3:0]             head_is_fill,
  input  wire [3:0]             head_is_page,
  input  wire [3:0]             head_is_asid,
  input  wire [3:0]             head_is_vmid,
  input  wire [3:0]             head_is_all,
  input  wire [3:0]             head_is_sync,
  input  wire [11:0]            head_bank,
  input  wire [31:0]            head_bank_select,
  input  wire [191:0]           head_request,
  input  wire [23:0]            head_agent,
  input  wire [63:0]            head_vmid,
  input  wire [63:0]            head_asid,
  input  wire [143:0]           head_page,
  input  wire [31:0]            head_tag,
  output reg  [3:0]             issue,

  input  wire [3:0]             order_space,
  input  wire [3:0]             order_hold,
  input  wire [3:0]             fill_free_any,
  input  wire [15:0]            fill_free_index,
  input  wire [3:0]             evict_room,
  input  wire [3:0]             fill_capture_valid,
  input  wire [3:0]             fill_capture_evict,
  input  wire                   inflight_free_any,
  input  wire [INDEX_WIDTH-1:0] inflight_free_index,
  input  wire                   tracker_free_any,
  input  wire [3:0]             tracker_free_index,

  input  wire                   switch_request,
  input  wire                   clear_request,
  input  wire                   clear_epoch,
  input  wire                   flush_request,
  output wire                   switch_issued,
  output wire                   clear_issued,
  output wire                   flush_issued,

  output reg  [7:0]             launch_valid,
  output wire [383:0]           launch_data,

  output wire [3:0]             push,
  output reg  [11:0]            push_kind,
  output reg  [19:0]            push_id,
  output wire [3:0]             fill_alloc,

  output wire                   inflight_wanted,
  output wire                   inflight_alloc,
  output reg  [3:0]             inflight_alloc_op,
  output reg  [15:0]            inflight_alloc_vmid,
  output reg  [15:0]            inflight_alloc_asid,
  output reg  [35:0]            inflight_alloc_page,
  output reg                    inflight_alloc_lookup,
  output wire                   inv_lane_valid,
  output reg  [2:0]             inv_lane_bank,
  output reg  [1:0]             inv_lane_port,
  output wire [3:0]             fill_lane_valid,

  output wire                   tracker_alloc,
  output reg  [5:0]             tracker_alloc_agent,
  output reg  [7:0]             tracker_alloc_tag
);

  localparam [2:0] KIND_INV = 3'd1;
  localparam [2:0] KIND_FILL = 3'd2;
  localparam [2:0] KIND_SYNC = 3'd3;

  genvar  b;

  // Check each head against its resources
  wire [3:0] wants_bank = head_is_fill | head_is_page | head_is_asid;
  wire [3:0] wants_inflight = head_is_page | head_is_asid | head_is_vmid | head_is_all;
  wire [3:0] fill_ok = fill_free_any & (evict_room | (fill_capture_valid & ~fill_capture_evict));
  wire [3:0] fill_check = ~head_is_fill | fill_ok;
  wire [3:0] sync_check = ~head_is_sync | {4{tracker_free_any}};
  wire [3:0] inflight_check = ~wants_inflight | {4{inflight_free_any}};
  wire [3:0] eligible = head_valid & order_space & ~order_hold & fill_check & sync_check & inflight_check;

  // Give the banks to the hub's own operations first
  wire hub_operation = switch_request | clear_request | flush_request;
  wire [2:0] hub_op = clear_request ? `BANK_CLEAR : (switch_request ? `BANK_SWITCH : `BANK_FLUSH);
  wire [47:0] hub_word = {hub_op, 5'b00000, clear_request & clear_epoch, 39'd0};

  assign clear_issued = clear_request;
  assign switch_issued = switch_request & ~clear_request;
  assign flush_issued = flush_request & ~clear_request & ~switch_request;

  // Arbitrate each bank over the ports
  reg  [31:0] bank_request;
  wire [31:0] bank_grant;
  reg  [7:0]  bank_advance;
  reg  [3:0]  bank_won;

  always @* begin : loop_1
    integer port;
    integer bank;

    for (bank = 0; bank < 8; bank = bank + 1) begin
      for (port = 0; port < 4; port = port + 1) begin
        bank_request[bank * 4 + port] = eligible[port] & wants_bank[port] & head_bank_select[port * 8 + bank] & ~hub_operation;
      end
    end
  end

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      hub_arbiter u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (bank_request[b * 4 +: 4]),
        .advance (bank_advance[b]),
        .grant   (bank_grant[b * 4 +: 4])
      );
    end
  endgenerate

  always @* begin : loop_2
    integer bank;

    bank_won = 4'd0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      bank_won = bank_won | bank_grant[bank * 4 +: 4];
    end
  end

  // Allow one new in-flight entry per cycle
  wire [3:0] inflight_request = eligible & wants_inflight & (~wants_bank | bank_won);
  wire [3:0] inflight_grant;

  hub_arbiter u_inflight_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (inflight_request),
    .advance (|inflight_request),
    .grant   (inflight_grant)
  );

  // Allow one new sync per cycle
  wire [3:0] sync_request = eligible & head_is_sync;
  wire [3:0] sync_grant;

  hub_arbiter u_sync_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (sync_request),
    .advance (|sync_request),
    .grant   (sync_grant)
  );

  // Issue the heads that won everything they need
  always @* begin : loop_3
    integer bank;

    issue = (head_is_fill & bank_won) | (wants_inflight & inflight_grant) | (head_is_sync & sync_grant);
    for (bank = 0; bank < 8; bank = bank + 1) begin
      bank_advance[bank] = |(bank_grant[bank * 4 +: 4] & issue);
    end
  end

  // Launch one request per bank
  reg [7:0]   launch_valid_next;
  reg [383:0] launch_data_next;

  always @* begin : loop_4
    integer port;
    integer bank;

    for (bank = 0; bank < 8; bank = bank + 1) begin
      launch_valid_next[bank] = hub_operation | bank_advance[bank];
      launch_data_next[bank * 48 +: 48] = hub_operation ? hub_word : 48'd0;
      for (port = 0; port < 4; port = port + 1) begin
        if (bank_grant[bank * 4 + port]) begin
          launch_data_next[bank * 48 +: 48] = launch_data_next[bank * 48 +: 48] | head_request[port * 48 +: 48];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 8'd0;
    end else begin
      launch_valid <= launch_valid_next;
    end
  end

  // Clock a bank's request data only while a head asks for that bank
  // The requests come before the arbitration, so the late issue stays out of
  // the enable.
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_launch
      wire       launch_clock;
      reg [47:0] bank_data;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (hub_operation || (|bank_request[b * 4 +: 4])),
        .test_mode (test_mode),
        .gated_clk (launch_clock)
      );

      always @(posedge launch_clock) begin
        bank_data <= launch_data_next[b * 48 +: 48];
      end

      assign launch_data[b * 48 +: 48] = bank_data;
    end
  endgenerate

  // Build the tickets
  assign push = issue;
  assign fill_alloc = issue & head_is_fill;
  assign fill_lane_valid = issue & head_is_fill;

  always @* begin : loop_5
    integer port;

    for (port = 0; port < 4; port = port + 1) begin
      if (head_is_fill[port]) begin
        push_kind[port * 3 +: 3] = KIND_FILL;
        push_id[port * 5 +: 5] = {1'b0, fill_free_index[port * 4 +: 4]};
      end else if (head_is_sync[port]) begin
        push_kind[port * 3 +: 3] = KIND_SYNC;
        push_id[port * 5 +: 5] = {1'b0, tracker_free_index};
      end else begin
        push_kind[port * 3 +: 3] = KIND_INV;
        push_id[port * 5 +: 5] = 5'd0;
        push_id[port * 5 +: INDEX_WIDTH] = inflight_free_index;
      end
    end
  end

  // Select the new in-flight entry and sync from the winners
  assign inflight_wanted = |(eligible & wants_inflight);
  assign inflight_alloc = |inflight_grant;
  assign inv_lane_valid = |(inflight_grant & (head_is_page | head_is_asid));
  assign tracker_alloc = |sync_grant;

  always @* begin : loop_6
    integer port;

    inflight_alloc_op = 4'd0;
    inflight_alloc_vmid = 16'd0;
    inflight_alloc_asid = 16'd0;
    inflight_alloc_page = 36'd0;
    inflight_alloc_lookup = 1'b0;
    inv_lane_bank = 3'd0;
    inv_lane_port = 2'd0;
    tracker_alloc_agent = 6'd0;
    tracker_alloc_tag = 8'd0;
    for (port = 0; port < 4; port = port + 1) begin
      if (inflight_grant[port]) begin
        inflight_alloc_op = {1'b0, head_is_vmid[port] | head_is_all[port], head_is_page[port] | head_is_asid[port], head_is_asid[port] | head_is_all[port]};
        inflight_alloc_vmid = head_vmid[port * 16 +: 16];
        inflight_alloc_asid = head_asid[port * 16 +: 16];
        inflight_alloc_page = head_page[port * 36 +: 36];
        inflight_alloc_lookup = head_is_page[port] | head_is_asid[port];
        inv_lane_bank = head_bank[port * 3 +: 3];
        inv_lane_port = port[1:0];
      end
      if (sync_grant[port]) begin
        tracker_alloc_agent = head_agent[port * 6 +: 6];
        tracker_alloc_tag = head_tag[port * 8 +: 8];
      end
    end
  end

endmodule
