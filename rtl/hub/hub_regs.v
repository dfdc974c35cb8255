// Top ring node and registers

module hub_regs (
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire       core_clk,
  input  wire       core_rst_n,

  input  wire       ring_in_valid,
  input  wire [7:0] ring_in_data,
  output wire       ring_out_valid,
  output wire [7:0] ring_out_data,

  input  wire [3:0] status,
  input  wire [7:0] inflight_count,
  input  wire [7:0] tracker_count,

  output reg        filter,
  output reg  [9:0] seed,
  output reg        flush_event,
  output reg  [7:0] generation
);

  localparam [7:0] ADDRESS_ID = 8'h00;
  localparam [7:0] ADDRESS_CONTROL = 8'h01;
  localparam [7:0] ADDRESS_SEED_LOW = 8'h02;
  localparam [7:0] ADDRESS_SEED_HIGH = 8'h03;
  localparam [7:0] ADDRESS_STATUS = 8'h04;
  localparam [7:0] ADDRESS_INFLIGHT = 8'h05;
  localparam [7:0] ADDRESS_TRACKER = 8'h06;
  localparam [7:0] NODE_ID = 8'h48;

  wire       reg_write;
  wire [7:0] reg_address;
  wire [7:0] reg_write_data;
  reg  [7:0] reg_read_data;

  reg  [7:0] ring_seed_low;
  reg  [1:0] ring_seed_high;
  reg        write_pending;
  reg  [9:0] write_word;
  wire       write_busy;
  wire       core_write;
  wire [9:0] core_word;
  wire       status_busy;
  wire       status_arrival;
  wire [20:0] status_word;
  reg  [20:0] ring_status;

  ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node           (4'd0),
    .take_broadcast (1'b0),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // Hold the ring copies of the writable registers
  wire write_known = (reg_address == ADDRESS_CONTROL) | (reg_address == ADDRESS_SEED_LOW) | (reg_address == ADDRESS_SEED_HIGH);

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_seed_low <= 8'd0;
      ring_seed_high <= 2'd0;
    end else if (reg_write) begin
      if (reg_address == ADDRESS_SEED_LOW) begin
        ring_seed_low <= reg_write_data;
      end
      if (reg_address == ADDRESS_SEED_HIGH) begin
        ring_seed_high <= reg_write_data[1:0];
      end
    end
  end

  // Send every write to the core as an event
  // A write that arrives while the crossing is still busy waits in this
  // register until the crossing is free.
  wire write_send = write_pending & ~write_busy;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_pending <= 1'b0;
    end else if (reg_write & write_known) begin
      write_pending <= 1'b1;
    end else if (write_send) begin
      write_pending <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (reg_write & write_known) begin
      write_word <= {reg_address[1:0], reg_write_data};
    end
  end

  // Bring the ring reset into the core domain
  wire ring_reset_core_n;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ring_reset_core (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_core_n)
  );

  // The ring reset resets both sides of the write crossing, and a core reset
  // neither. A write made during a core reset therefore crosses at once, and
  // the reset of the core copies below discards it, so it never waits for the
  // end of the reset.
  cdc_handshake #(
    .WIDTH (10)
  ) u_write_crossing (
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n),
    .src_valid (write_send),
    .src_data  (write_word),
    .src_busy  (write_busy),
    .dst_clk   (core_clk),
    .dst_rst_n (ring_reset_core_n),
    .dst_valid (core_write),
    .dst_data  (core_word)
  );

  // Apply the writes to the core copies
  // A write with FLUSH set leaves the core in broadcast mode whatever its
  // FILTER bit, because the flush empties the table.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      filter <= 1'b0;
      seed <= 10'd0;
      flush_event <= 1'b0;
    end else begin
      flush_event <= core_write & (core_word[9:8] == ADDRESS_CONTROL[1:0]) & core_word[1];
      if (core_write) begin
        if (core_word[9:8] == ADDRESS_CONTROL[1:0]) begin
          filter <= core_word[0] & ~core_word[1];
        end
        if (core_word[9:8] == ADDRESS_SEED_LOW[1:0]) begin
          seed[7:0] <= core_word[7:0];
        end
        if (core_word[9:8] == ADDRESS_SEED_HIGH[1:0]) begin
          seed[9:8] <= core_word[1:0];
        end
      end
    end
  end

  // Advance the restart generation at the end of each core reset
  // No reset clears these flops, so that no combination of the two resets
  // gives a restart the generation of the one before. After power-on the
  // generation holds whatever value its flops take; the agents only echo it.
  reg core_reset_seen;

  always @(posedge core_clk) begin
    core_reset_seen <= core_rst_n;
  end

  wire core_reset_end = core_rst_n & ~core_reset_seen;

  always @(posedge core_clk) begin
    if (core_reset_end) begin
      generation <= generation + 8'd1;
    end
  end

  // Hold a settled flag low for 32 core cycles after a core reset
  // A core reset can be shorter than one ring cycle, so the flag stretches it
  // until the ring domain has seen it.
  reg [4:0] settle_count;
  reg       core_settled;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_count <= 5'd0;
      core_settled <= 1'b0;
    end else begin
      if (settle_count != 5'd31) begin
        settle_count <= settle_count + 5'd1;
      end
      core_settled <= (settle_count == 5'd31);
    end
  end

  wire core_settled_ring;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_settled_ring (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (core_settled),
    .data_out (core_settled_ring)
  );

  // Mirror the core state into the ring domain
  // The first word after a core reset waits for the settled flag. The reset
  // toggles the request back to zero, and the ring side must take that toggle
  // while nothing is held, or it captures a word launched on the same edge.
  cdc_handshake #(
    .WIDTH (21)
  ) u_status_crossing (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_valid (~status_busy & core_settled),
    .src_data  ({filter, status, inflight_count, tracker_count}),
    .src_busy  (status_busy),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_valid (status_arrival),
    .dst_data  (status_word)
  );

  // Keep the ring copies at 0 from a reset of either domain to the next refresh
  always @(posedge ring_clk) begin
    if (ring_rst_n & core_settled_ring) begin
      if (status_arrival) begin
        ring_status <= status_word;
      end
    end else begin
      ring_status <= 21'd0;
    end
  end

  // Answer reads
  always @* begin
    case (reg_address)
      ADDRESS_ID:        reg_read_data = NODE_ID;
      ADDRESS_CONTROL:   reg_read_data = {7'd0, ring_status[20]};
      ADDRESS_SEED_LOW:  reg_read_data = ring_seed_low;
      ADDRESS_SEED_HIGH: reg_read_data = {6'd0, ring_seed_high};
      ADDRESS_STATUS:    reg_read_data = {4'd0, ring_status[19:16]};
      ADDRESS_INFLIGHT:  reg_read_data = ring_status[15:8];
      ADDRESS_TRACKER:   reg_read_data = ring_status[7:0];
      default:           reg_read_data = 8'd0;
    endcase
  end

endmodule
