// Sync tracker

module hub_tracker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         alloc_valid,
  input  wire [5:0]   alloc_agent,
  input  wire [7:0]   alloc_tag,
  output reg          free_any,
  output reg  [3:0]   free_index,
  input  wire [3:0]   hub_busy_set,

  input  wire [3:0]   sync_send_valid,
  input  wire [15:0]  sync_send_id,
  input  wire [223:0] sync_send_targets,
  input  wire [3:0]   sync_send_empty,

  input  wire [3:0]   ack_valid,
  input  wire [55:0]  restarted,
  input  wire [23:0]  ack_agent,
  input  wire [15:0]  ack_sync_id,

  output reg  [3:0]   syncdone_ready,
  output reg  [23:0]  syncdone_agent,
  output reg  [31:0]  syncdone_tag,
  input  wire [3:0]   syncdone_taken,
  output reg  [3:0]   hub_complete,

  output wire         restart_incomplete,
  output reg  [7:0]   count
);

  localparam ENTRIES = 16;
  localparam REQUESTERS = 12;

  genvar  e;
  genvar  p;

  reg [ENTRIES-1:0]    busy;
  wire [ENTRIES*56-1:0] pending;
  reg                  write_valid;
  reg [3:0]            write_index;
  reg [13:0]           write_requester;
  wire [255:0]         order_store;
  reg [15:0]           order_read;
  reg [15:0]           order_write;
  reg [19:0]           order_count;
  reg [ENTRIES-1:0]    complete_select;
  wire [ENTRIES*14-1:0] requester_bus;

  // Find the lowest free requester entry
  always @* begin : loop_1
    integer entry;

    free_index = 4'd0;
    for (entry = REQUESTERS - 1; entry >= 0; entry = entry - 1) begin
      if (!busy[entry]) begin
        free_index = entry[3:0];
      end
    end
  end

  // Stage the requester fields by one cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= alloc_valid;
    end
  end

  always @(posedge clk) begin
    write_index <= free_index;
    write_requester <= {alloc_agent, alloc_tag};
  end

  generate
    for (e = 0; e < REQUESTERS; e = e + 1) begin : g_entry
      wire       entry_clock;
      reg [13:0] requester;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_valid & (write_index == e)),
        .test_mode (test_mode),
        .gated_clk (entry_clock)
      );

      always @(posedge entry_clock) begin
        requester <= write_requester;
      end

      assign requester_bus[e * 14 +: 14] = requester;
    end
  endgenerate

  assign requester_bus[ENTRIES*14-1:REQUESTERS*14] = {(ENTRIES-REQUESTERS)*14{1'b0}};

  // Decode the acknowledgments of each port's own restarted agents
  reg [55:0] ack_select [0:3];

  always @* begin : loop_2
    integer port;
    integer agent;

    for (port = 0; port < 4; port = port + 1) begin
      ack_select[port] = 56'd0;
      for (agent = port * 14; agent < port * 14 + 14; agent = agent + 1) begin
        ack_select[port][agent] = ack_valid[port] & restarted[agent] & (ack_agent[port * 6 +: 6] == agent[5:0]);
      end
    end
  end

  assign restart_incomplete = ~&restarted;

  // Write the pending bitmap of the sync being sent
  reg        send_any;
  reg [3:0]  send_id;
  reg [55:0] send_targets;
  reg        send_empty;

  always @* begin : loop_3
    integer port;

    send_any = 1'b0;
    send_id = 4'd0;
    send_targets = 56'd0;
    send_empty = 1'b0;
    for (port = 0; port < 4; port = port + 1) begin
      if (sync_send_valid[port]) begin
        send_any = 1'b1;
        send_id = sync_send_id[port * 4 +: 4];
        send_targets = sync_send_targets[port * 56 +: 56];
        send_empty = sync_send_empty[port];
      end
    end
  end

  // Clear the acknowledged agents
  reg [ENTRIES*56-1:0] clear_bits;

  always @* begin : loop_4
    integer entry;
    integer port;

    clear_bits = {ENTRIES*56{1'b0}};
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      for (port = 0; port < 4; port = port + 1) begin
        clear_bits[entry * 56 +: 56] = clear_bits[entry * 56 +: 56]
                                       | (ack_select[port] & {56{ack_sync_id[port * 4 +: 4] == entry[3:0]}});
      end
    end
  end

  reg [ENTRIES*56-1:0] pending_next;
  reg [ENTRIES-1:0]    pending_load;
  reg [ENTRIES-1:0]    pending_empty;

  // Build each entry's next bitmap and flag the entries that may change
  always @* begin : loop_5
    integer entry;
    integer port;

    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      if (send_any & (send_id == entry[3:0])) begin
        pending_next[entry * 56 +: 56] = send_targets;
      end else begin
        pending_next[entry * 56 +: 56] = pending[entry * 56 +: 56] & ~clear_bits[entry * 56 +: 56];
      end
      pending_load[entry] = send_any & (send_id == entry[3:0]);
      for (port = 0; port < 4; port = port + 1) begin
        pending_load[entry] = pending_load[entry] | (ack_valid[port] & (ack_sync_id[port * 4 +: 4] == entry[3:0]));
      end
    end
  end

  // Clock each pending bitmap only when it may change
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_pending
      wire       pending_clock;
      reg [55:0] entry_pending;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || pending_load[e]),
        .test_mode (test_mode),
        .gated_clk (pending_clock)
      );

      always @(posedge pending_clock) begin
        if (!rst_n) begin
          entry_pending <= 56'd0;
        end else begin
          entry_pending <= pending_next[e * 56 +: 56];
        end
      end

      assign pending[e * 56 +: 56] = entry_pending;
    end
  endgenerate

  // Keep a flag per entry so that completion does not wait for the bitmap test
  always @(posedge clk) begin : loop_6
    integer entry;

    if (!rst_n) begin
      pending_empty <= {ENTRIES{1'b1}};
    end else begin
      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
        if (send_any & (send_id == entry[3:0])) begin
          pending_empty[entry] <= send_empty;
        end else begin
          pending_empty[entry] <= ((pending[entry * 56 +: 56] & ~clear_bits[entry * 56 +: 56]) == 56'd0);
        end
      end
    end
  end

  // Keep each port's syncs in the order they were sent, the oldest in a register
  reg [3:0]  head_valid;
  reg [15:0] head_id;
  reg [3:0]  head_done;
  reg [3:0]  pop;
  reg [3:0]  head_free;
  reg [3:0]  take;
  reg [3:0]  bypass;

  always @* begin : loop_7
    integer port;

    syncdone_ready = 4'd0;
    syncdone_agent = 24'd0;
    syncdone_tag = 32'd0;
    hub_complete = 4'd0;
    for (port = 0; port < 4; port = port + 1) begin
      head_done[port] = head_valid[port] & pending_empty[head_id[port * 4 +: 4]];
      hub_complete[port] = head_done[port] & (head_id[port * 4 +: 4] >= REQUESTERS);
      syncdone_ready[port] = head_done[port] & (head_id[port * 4 +: 4] < REQUESTERS);
      syncdone_agent[port * 6 +: 6] = requester_bus[head_id[port * 4 +: 4] * 14 + 8 +: 6];
      syncdone_tag[port * 8 +: 8] = requester_bus[head_id[port * 4 +: 4] * 14 +: 8];
    end
  end

  always @* begin : loop_8
    integer port;

    pop = hub_complete | (syncdone_ready & syncdone_taken);
    head_free = ~head_valid | pop;
    complete_select = {ENTRIES{1'b0}};
    for (port = 0; port < 4; port = port + 1) begin
      take[port] = head_free[port] & (order_count[port * 5 +: 5] != 5'd0);
      bypass[port] = head_free[port] & (order_count[port * 5 +: 5] == 5'd0) & sync_send_valid[port];
      if (pop[port]) begin
        complete_select[head_id[port * 4 +: 4]] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin : loop_9
    integer port;

    if (!rst_n) begin
      head_valid <= 4'd0;
      order_read <= 16'd0;
      order_write <= 16'd0;
      order_count <= 20'd0;
    end else begin
      for (port = 0; port < 4; port = port + 1) begin
        if (head_free[port]) begin
          head_valid[port] <= take[port] | bypass[port];
        end
        if (take[port]) begin
          order_read[port * 4 +: 4] <= order_read[port * 4 +: 4] + 4'd1;
        end
        if (sync_send_valid[port] & ~bypass[port]) begin
          order_write[port * 4 +: 4] <= order_write[port * 4 +: 4] + 4'd1;
        end
        if (sync_send_valid[port] & ~bypass[port] & ~take[port]) begin
          order_count[port * 5 +: 5] <= order_count[port * 5 +: 5] + 5'd1;
        end else if (take[port] & ~(sync_send_valid[port] & ~bypass[port])) begin
          order_count[port * 5 +: 5] <= order_count[port * 5 +: 5] - 5'd1;
        end
      end
    end
  end

  // Clock each port's store only in cycles that send a sync
  // Decode the write slot instead of indexing the store on the left. Synthesis
  // reads an indexed target as a shift by a negative amount, and the simulator
  // misplaces that write for every slot but the first.
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_store
      wire       store_clock;
      reg [63:0] port_store;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (sync_send_valid[p]),
        .test_mode (test_mode),
        .gated_clk (store_clock)
      );

      always @(posedge store_clock) begin : loop_store
        integer slot;

        for (slot = 0; slot < 16; slot = slot + 1) begin
          if (sync_send_valid[p] & ~bypass[p] & (order_write[p * 4 +: 4] == slot[3:0])) begin
            port_store[slot * 4 +: 4] <= sync_send_id[p * 4 +: 4];
          end
        end
      end

      assign order_store[p * 64 +: 64] = port_store;
    end
  endgenerate

  // Load each port's oldest sync
  always @(posedge clk) begin : loop_10
    integer port;

    for (port = 0; port < 4; port = port + 1) begin
      if (take[port]) begin
        head_id[port * 4 +: 4] <= order_store[port * 64 + order_read[port * 4 +: 4] * 4 +: 4];
      end else if (bypass[port]) begin
        head_id[port * 4 +: 4] <= sync_send_id[port * 4 +: 4];
      end
    end
  end

  // Take entries at issue and free them at completion
  wire [ENTRIES-1:0] alloc_select = alloc_valid ? ({{(ENTRIES-1){1'b0}}, 1'b1} << free_index) : {ENTRIES{1'b0}};

  // Keep the free flag in a register for the steering
  // Taking an entry needs a second free one for the next cycle, so the late
  // issue only selects between two flags.
  reg free_two;

  always @* begin : loop_11
    integer entry;

    free_two = 1'b0;
    for (entry = 0; entry < REQUESTERS; entry = entry + 1) begin
      if (!busy[entry] && (entry[3:0] != free_index)) begin
        free_two = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_any <= 1'b1;
    end else begin
      free_any <= (|complete_select[REQUESTERS-1:0]) | (alloc_valid ? free_two : ~&busy[REQUESTERS-1:0]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= {ENTRIES{1'b0}};
    end else begin
      busy <= (busy | alloc_select | {hub_busy_set, 12'd0}) & ~complete_select;
    end
  end

  // Count the entries in use
  reg [7:0] busy_total;

  always @* begin : loop_12
    integer entry;

    busy_total = 8'd0;
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      busy_total = busy_total + {7'd0, busy[entry]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else begin
      count <= busy_total;
    end
  end

endmodule
