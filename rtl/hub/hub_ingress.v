// Mesh ingress port

`include "hub_defines.vh"

module hub_ingress #(
  parameter [1:0] PORT = 2'd0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [9:0]  seed,
  input  wire [7:0]  generation,

  input  wire        mesh_req_valid,
  input  wire [95:0] mesh_req_data,
  output reg         mesh_req_credit,
  output reg         mesh_ack_credit,

  output reg         head_valid,
  output reg         head_is_fill,
  output reg         head_is_page,
  output reg         head_is_asid,
  output reg         head_is_vmid,
  output reg         head_is_all,
  output reg         head_is_sync,
  output reg  [2:0]  head_bank,
  output reg  [7:0]  head_bank_select,
  output wire [47:0] head_request,
  output reg  [5:0]  head_agent,
  output reg  [15:0] head_vmid,
  output reg  [15:0] head_asid,
  output reg  [35:0] head_page,
  output reg  [7:0]  head_tag,
  input  wire        issue,

  output reg         ack_valid,
  output reg  [5:0]  ack_agent,
  output reg  [3:0]  ack_sync_id,
  output reg  [13:0] restarted
);

  localparam [5:0] FIRST_AGENT = 6'd14 * {4'd0, PORT};

  reg        port_valid;
  reg [95:10] port_data;
  reg        ack_any;
  reg [1:0]  buffer_read;
  reg [1:0]  buffer_write;
  reg [1:0]  buffer_count;
  reg [2:0]  head_bank_op;
  reg [6:0]  head_set;
  reg [2:0]  request_owed;
  reg [2:0]  ack_owed;
  wire       port_clock;
  wire       ack_clock;
  wire       restart_clock;
  wire       head_clock;
  wire [257:0] buffer_bus;

  // Register the port
  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= mesh_req_valid;
    end
  end

  // Take the data only with a request
  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (mesh_req_valid),
    .test_mode (test_mode),
    .gated_clk (port_clock)
  );

  always @(posedge port_clock) begin
    port_data <= mesh_req_data[95:10];
  end

  // Split the classes and find reserved codes
  wire [3:0]  port_op = port_data[`REQ_OP];
  wire [5:0]  port_agent = port_data[`REQ_AGENT];
  wire        port_ack_class = port_op[3];
  wire        port_known = (port_op >= `OP_FILL) & (port_op <= `OP_SYNC);
  wire        port_ack = port_valid & port_ack_class;
  wire [85:0] port_raw = port_data[95:10];

  // Find the sender among the port's own agents
  reg [13:0] port_home;

  always @* begin : loop_1
    integer slot;

    for (slot = 0; slot < 14; slot = slot + 1) begin
      port_home[slot] = (port_agent == FIRST_AGENT + slot[5:0]);
    end
  end

  // Drop requests of foreign or unknown agents and of agents not yet restarted
  wire port_allowed = |(port_home & restarted);
  wire port_request = port_valid & ~port_ack_class & port_known & port_allowed;
  wire port_drop = port_valid & ~port_ack_class & ~(port_known & port_allowed);

  // Mark the agents whose restart acknowledgment of this generation arrived
  // The mark is made as the acknowledgment passes the port register, so that
  // a request behind it in the agent's order already counts.
  wire restart_current = port_ack & (port_op == `OP_RESTART_ACK) & (port_data[`REQ_TAG] == generation);

  clock_gate u_restart_gate (
    .clk       (clk),
    .enable    (!rst_n || restart_current),
    .test_mode (test_mode),
    .gated_clk (restart_clock)
  );

  always @(posedge restart_clock) begin
    if (!rst_n) begin
      restarted <= 14'd0;
    end else if (restart_current) begin
      restarted <= restarted | port_home;
    end
  end

  // Buffer acknowledgments for one cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_any <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      ack_any <= port_ack;
      ack_valid <= port_ack & (port_op == `OP_SYNC_ACK);
    end
  end

  clock_gate u_ack_gate (
    .clk       (clk),
    .enable    (port_ack),
    .test_mode (test_mode),
    .gated_clk (ack_clock)
  );

  always @(posedge ack_clock) begin
    ack_agent <= port_data[`REQ_AGENT];
    ack_sync_id <= port_data[13:10];
  end

  // Choose where the port register goes
  wire head_free = ~head_valid | issue;
  wire buffer_empty = (buffer_count == 2'd0);
  wire take_buffer = head_free & ~buffer_empty;
  wire take_port = head_free & buffer_empty & port_request;
  wire push_buffer = port_request & ~take_port;
  wire [1:0] buffer_read_next = (buffer_read == 2'd2) ? 2'd0 : buffer_read + 2'd1;
  wire [1:0] buffer_write_next = (buffer_write == 2'd2) ? 2'd0 : buffer_write + 2'd1;

  // Keep the buffer in arrival order
  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_read <= 2'd0;
      buffer_write <= 2'd0;
      buffer_count <= 2'd0;
    end else begin
      if (take_buffer) begin
        buffer_read <= buffer_read_next;
      end
      if (push_buffer) begin
        buffer_write <= buffer_write_next;
      end
      buffer_count <= buffer_count + {1'b0, push_buffer} - {1'b0, take_buffer};
    end
  end

  // Write the free entry in every cycle with a request, so that the late
  // issue only moves the pointer
  genvar entry;
  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : g_entry
      wire       entry_clock;
      reg [85:0] entry_data;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (port_valid && buffer_count != 2'd3 && buffer_write == entry),
        .test_mode (test_mode),
        .gated_clk (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry_data <= port_raw;
      end

      assign buffer_bus[entry * 86 +: 86] = entry_data;
    end
  endgenerate

  // Decode the next head and hash its context
  reg  [85:0] buffered;

  always @* begin
    case (buffer_read)
      2'd0:    buffered = buffer_bus[85:0];
      2'd1:    buffered = buffer_bus[171:86];
      default: buffered = buffer_bus[257:172];
    endcase
  end

  wire [85:0] source = buffer_empty ? port_raw : buffered;
  wire [3:0]  source_op = source[85:82];
  wire [15:0] source_vmid = source[75:60];
  wire [15:0] source_asid = source[59:44];
  wire [9:0]  source_index = source_asid[9:0] ^ source_vmid[9:0] ^ {4'b0000, source_vmid[15:10]} ^ seed;
  wire [2:0]  source_bank_op = (source_op == `OP_INV_PAGE) ? `BANK_INV_PAGE :
                               (source_op == `OP_INV_ASID) ? `BANK_INV_ASID : `BANK_FILL;

  // Load the decode register
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= take_buffer | take_port;
    end
  end

  // Clock the decode register only while a request waits
  // With the buffer empty and no request at the port, a free head would
  // load nothing valid, so the gate needs no issue from the steering.
  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (port_valid || !buffer_empty),
    .test_mode (test_mode),
    .gated_clk (head_clock)
  );

  always @(posedge head_clock) begin
    if (head_free) begin
      head_is_fill <= (source_op == `OP_FILL);
      head_is_page <= (source_op == `OP_INV_PAGE);
      head_is_asid <= (source_op == `OP_INV_ASID);
      head_is_vmid <= (source_op == `OP_INV_VMID);
      head_is_all <= (source_op == `OP_INV_ALL);
      head_is_sync <= (source_op == `OP_SYNC);
      head_bank <= source_index[2:0];
      head_bank_select <= 8'd1 << source_index[2:0];
      head_set <= source_index[9:3];
      head_bank_op <= source_bank_op;
      head_agent <= source[81:76];
      head_vmid <= source_vmid;
      head_asid <= source_asid;
      head_page <= source[43:8];
      head_tag <= source[7:0];
    end
  end

  assign head_request = {head_bank_op, head_agent, head_vmid, head_asid, head_set};

  // Return credits, the initial ones first
  wire [2:0] request_base = request_owed + {2'b00, port_drop};
  wire       request_base_any = (request_base != 3'd0);
  wire [2:0] request_left = request_base - {2'b00, request_base_any};
  wire [2:0] ack_total = ack_owed + {2'b00, ack_any};
  wire       ack_return = (ack_total != 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      request_owed <= 3'd4;
      ack_owed <= 3'd4;
      mesh_req_credit <= 1'b0;
      mesh_ack_credit <= 1'b0;
    end else begin
      request_owed <= issue ? request_base : request_left;
      ack_owed <= ack_total - {2'b00, ack_return};
      mesh_req_credit <= issue | request_base_any;
      mesh_ack_credit <= ack_return;
    end
  end

endmodule
