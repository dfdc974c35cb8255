// Mesh egress port

`include "hub_defines.vh"

module hub_egress #(
  parameter INFLIGHT_DEPTH = 16,
  parameter FILL_SLOTS = 10,
  parameter [1:0] PORT = 2'd0,
  parameter SELECT_WIDTH = 16
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      test_mode,
  input  wire                      broadcast,
  input  wire [7:0]                generation,

  input  wire                      head_valid,
  input  wire [2:0]                head_kind,
  input  wire [4:0]                head_id,
  input  wire [SELECT_WIDTH-1:0]   head_select,
  output wire                      pop,

  input  wire [INFLIGHT_DEPTH-1:0] inflight_done,
  input  wire [INFLIGHT_DEPTH-1:0] inflight_empty,
  input  wire                      inv_capture_empty,
  input  wire [INFLIGHT_DEPTH-1:0] inv_arrive_select,
  output wire                      inflight_request,
  output wire                      inflight_bypass,
  input  wire                      inflight_grant,
  output wire                      sync_request,
  input  wire                      sync_grant,

  input  wire [FILL_SLOTS-1:0]     fill_done,
  input  wire [FILL_SLOTS-1:0]     fill_evict,
  input  wire [FILL_SLOTS-1:0]     fill_capture_select,
  input  wire                      fill_capture_evict,
  output wire                      fill_release_valid,
  output wire [3:0]                fill_release_slot,

  input  wire                      syncdone_ready,
  input  wire [5:0]                syncdone_agent,
  input  wire [7:0]                syncdone_tag,
  output wire                      syncdone_taken,

  input  wire [3:0]                read_op,
  input  wire [15:0]               read_vmid,
  input  wire [15:0]               read_asid,
  input  wire [35:0]               read_page,
  input  wire [55:0]               read_targets,
  input  wire                      read_all,

  output wire [3:0]                fill_read_slot,
  input  wire [5:0]                fill_read_agent,
  input  wire [7:0]                fill_read_tag,
  input  wire                      fill_read_evict,
  input  wire                      fill_read_evict_empty,
  input  wire [3:0]                fill_read_evict_index,
  input  wire [15:0]               evict_read_vmid,
  input  wire [15:0]               evict_read_asid,
  input  wire [55:0]               evict_read_targets,
  output wire                      evict_leave_valid,
  output wire [3:0]                evict_leave_index,

  output wire                      sync_send_valid,
  output wire [3:0]                sync_send_id,
  output wire [55:0]               sync_send_targets,
  output wire                      sync_send_empty,

  input  wire                      mesh_inv_credit,
  input  wire                      mesh_cpl_credit,
  output reg                       mesh_inv_valid,
  output reg  [127:0]              mesh_inv_data,
  output reg                       mesh_cpl_valid,
  output reg  [15:0]               mesh_cpl_data
);

  localparam [2:0] KIND_RESTART = 3'd0;
  localparam [2:0] KIND_INV = 3'd1;
  localparam [2:0] KIND_FILL = 3'd2;
  localparam [2:0] KIND_SYNC = 3'd3;
  localparam [2:0] KIND_HUB = 3'd4;
  localparam [3:0] HUB_ENTRY = 4'd12 + {2'b00, PORT};

  reg        inv_credit_in;
  reg        cpl_credit_in;
  reg [3:0]  inv_count;
  reg [3:0]  cpl_count;
  reg [55:0] accumulated;
  reg        accumulated_zero;
  reg        send_inv;
  reg        send_inv_bypass;
  reg        send_inv_stored_empty;
  reg        send_fill;
  reg [3:0]  send_fill_slot;
  reg        send_sync;
  reg [3:0]  send_sync_id;
  reg        send_restart;
  reg        send_syncdone;
  reg [5:0]  send_syncdone_agent;
  reg [7:0]  send_syncdone_tag;
  wire       syncdone_clock;
  wire       inv_data_clock;
  wire       cpl_data_clock;
  wire       accumulated_clock;

  // Register the credit inputs at the port
  always @(posedge clk) begin
    if (!rst_n) begin
      inv_credit_in <= 1'b0;
      cpl_credit_in <= 1'b0;
    end else begin
      inv_credit_in <= mesh_inv_credit;
      cpl_credit_in <= mesh_cpl_credit;
    end
  end

  wire inv_credit_any = (inv_count != 4'd0);
  wire cpl_credit_any = (cpl_count != 4'd0);

  // Check whether the head ticket can leave
  wire is_restart = (head_kind == KIND_RESTART);
  wire is_inv = (head_kind == KIND_INV);
  wire is_fill = (head_kind == KIND_FILL);
  wire is_sync = (head_kind == KIND_SYNC);
  wire is_hub = (head_kind == KIND_HUB);

  wire inv_done = |(inflight_done & head_select[INFLIGHT_DEPTH-1:0]);
  wire inv_stored_empty = |(inflight_empty & head_select[INFLIGHT_DEPTH-1:0]);
  wire inv_arrive = |(inv_arrive_select & head_select[INFLIGHT_DEPTH-1:0]);

  wire [3:0] fill_slot = head_id[3:0];
  wire fill_stored = |(fill_done & head_select[FILL_SLOTS-1:0]);
  wire fill_now = |(fill_capture_select & head_select[FILL_SLOTS-1:0]);
  wire fill_is_evict = fill_stored ? |(fill_evict & head_select[FILL_SLOTS-1:0]) : fill_capture_evict;

  // Send a sync done ahead of a fill acknowledgment
  assign syncdone_taken = syncdone_ready & cpl_credit_any;

  assign inflight_request = head_valid & is_inv & (inv_done | inv_arrive) & inv_credit_any;
  assign inflight_bypass = ~inv_done;
  assign sync_request = head_valid & (is_sync | is_hub) & inv_credit_any;

  wire fill_go = head_valid & is_fill & (fill_stored | fill_now) & cpl_credit_any & ~syncdone_ready
                 & (~fill_is_evict | inv_credit_any);
  wire restart_go = head_valid & is_restart & inv_credit_any;
  wire inv_go = inflight_grant;
  wire sync_go = sync_grant;

  assign pop = inv_go | fill_go | sync_go | restart_go;
  assign fill_release_valid = fill_go;
  assign fill_release_slot = fill_slot;

  // Hand the chosen message to the assembly stage
  always @(posedge clk) begin
    if (!rst_n) begin
      send_inv <= 1'b0;
      send_fill <= 1'b0;
      send_sync <= 1'b0;
      send_restart <= 1'b0;
      send_syncdone <= 1'b0;
    end else begin
      send_inv <= inv_go;
      send_fill <= fill_go;
      send_sync <= sync_go;
      send_restart <= restart_go;
      send_syncdone <= syncdone_taken;
    end
  end

  always @(posedge clk) begin
    send_inv_bypass <= ~inv_done;
    send_inv_stored_empty <= inv_stored_empty;
    send_fill_slot <= fill_slot;
    send_sync_id <= is_hub ? HUB_ENTRY : head_id[3:0];
  end

  clock_gate u_syncdone_gate (
    .clk       (clk),
    .enable    (syncdone_taken),
    .test_mode (test_mode),
    .gated_clk (syncdone_clock)
  );

  always @(posedge syncdone_clock) begin
    send_syncdone_agent <= syncdone_agent;
    send_syncdone_tag <= syncdone_tag;
  end

  // Assemble the invalidation channel message
  wire        evict_send = send_fill & fill_read_evict;
  wire        evict_empty = evict_send & fill_read_evict_empty;
  wire [55:0] inv_targets = (broadcast | read_all) ? {56{1'b1}} : read_targets;
  wire [55:0] sync_targets = broadcast ? {56{1'b1}} : accumulated;
  wire [55:0] targets = ({56{send_inv}} & inv_targets)
                        | ({56{evict_send}} & evict_read_targets)
                        | ({56{send_sync}} & sync_targets)
                        | {56{send_restart}};
  wire        message = send_inv | evict_send | send_sync | send_restart;

  // Find empty messages from flags rather than from the targets
  wire        inv_empty = send_inv & ~broadcast & (send_inv_bypass ? inv_capture_empty : send_inv_stored_empty);
  wire        sync_empty = send_sync & ~broadcast & accumulated_zero;
  wire        refund = evict_empty | inv_empty | sync_empty;

  wire [71:0] inv_head = {read_op, read_vmid, read_asid, read_page};
  wire [71:0] evict_head = {`OP_EVICT, evict_read_vmid, evict_read_asid, 36'd0};
  wire [71:0] sync_head = {`OP_SYNC, 32'd0, 32'd0, send_sync_id};
  wire [71:0] restart_head = {`OP_RESTART, 60'd0, generation};
  wire [71:0] message_head = ({72{send_inv}} & inv_head)
                             | ({72{evict_send}} & evict_head)
                             | ({72{send_sync}} & sync_head)
                             | ({72{send_restart}} & restart_head);

  assign fill_read_slot = send_fill_slot;
  assign evict_leave_valid = evict_send;
  assign evict_leave_index = fill_read_evict_index;
  assign sync_send_valid = send_sync;
  assign sync_send_id = send_sync_id;
  assign sync_send_targets = sync_targets;
  assign sync_send_empty = ~broadcast & accumulated_zero;

  // Load the egress registers
  always @(posedge clk) begin
    if (!rst_n) begin
      mesh_inv_valid <= 1'b0;
      mesh_cpl_valid <= 1'b0;
    end else begin
      mesh_inv_valid <= message & ~refund;
      mesh_cpl_valid <= send_fill | send_syncdone;
    end
  end

  // Load the message data only with a message
  clock_gate u_inv_data_gate (
    .clk       (clk),
    .enable    (send_inv || send_fill || send_sync || send_restart),
    .test_mode (test_mode),
    .gated_clk (inv_data_clock)
  );

  clock_gate u_cpl_data_gate (
    .clk       (clk),
    .enable    (send_fill || send_syncdone),
    .test_mode (test_mode),
    .gated_clk (cpl_data_clock)
  );

  always @(posedge inv_data_clock) begin
    mesh_inv_data <= {message_head, targets};
  end

  always @(posedge cpl_data_clock) begin
    if (send_syncdone) begin
      mesh_cpl_data <= {`CPL_SYNC_DONE, send_syncdone_agent, send_syncdone_tag};
    end else begin
      mesh_cpl_data <= {`CPL_FILL_ACK, fill_read_agent, fill_read_tag};
    end
  end

  // Accumulate the targets sent since the last sync
  clock_gate u_accumulated_gate (
    .clk       (clk),
    .enable    (!rst_n || send_sync || send_inv || send_fill),
    .test_mode (test_mode),
    .gated_clk (accumulated_clock)
  );

  always @(posedge accumulated_clock) begin
    if (!rst_n) begin
      accumulated <= 56'd0;
      accumulated_zero <= 1'b1;
    end else if (send_sync) begin
      accumulated <= 56'd0;
      accumulated_zero <= 1'b1;
    end else if (send_inv | evict_send) begin
      accumulated <= accumulated | targets;
      accumulated_zero <= accumulated_zero & (inv_empty | evict_empty);
    end
  end

  // Count the credits of both output channels
  wire inv_use = inv_go | sync_go | restart_go | (fill_go & fill_is_evict);
  wire cpl_use = fill_go | syncdone_taken;

  // Give back the credit of an empty message one cycle late
  // The empty flag of a far bank's response arrives late in the cycle, and the
  // counter only needs the credit back before it can run dry.
  reg refund_late;

  always @(posedge clk) begin
    if (!rst_n) begin
      refund_late <= 1'b0;
    end else begin
      refund_late <= refund;
    end
  end

  wire [3:0] inv_income = inv_count + {3'd0, inv_credit_in};
  wire [3:0] inv_kept = inv_income + {3'd0, refund_late};
  wire [3:0] inv_spent = inv_income - {3'd0, ~refund_late};
  wire [3:0] cpl_kept = cpl_count + {3'd0, cpl_credit_in};
  wire [3:0] cpl_spent = cpl_count - {3'd0, ~cpl_credit_in};

  always @(posedge clk) begin
    if (!rst_n) begin
      inv_count <= 4'd0;
      cpl_count <= 4'd0;
    end else begin
      inv_count <= inv_use ? inv_spent : inv_kept;
      cpl_count <= cpl_use ? cpl_spent : cpl_kept;
    end
  end

endmodule
