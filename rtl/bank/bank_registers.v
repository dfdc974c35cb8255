// Bank ring node and registers

module bank_registers (
  input  wire       core_clk,
  input  wire       core_rst_n,
  input  wire       test_mode,
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire [2:0] bank_id,

  input  wire       ring_in_valid,
  input  wire [7:0] ring_in_data,
  output wire       ring_out_valid,
  output wire [7:0] ring_out_data,

  input  wire       corrected_event,
  input  wire       uncorrectable_event,
  input  wire [3:0] parity_events,
  input  wire [2:0] inject_applied,
  output reg  [2:0] inject_pending,
  output reg  [5:0] inject_bit
);

  localparam [7:0] ADDRESS_ID            = 8'h00;
  localparam [7:0] ADDRESS_CONTROL       = 8'h01;
  localparam [7:0] ADDRESS_INJECT        = 8'h02;
  localparam [7:0] ADDRESS_CORRECTED     = 8'h03;
  localparam [7:0] ADDRESS_UNCORRECTABLE = 8'h04;
  localparam [7:0] ADDRESS_PARITY        = 8'h05;
  localparam [7:0] ADDRESS_INJECT_BIT    = 8'h07;

  wire [3:0]  strap_node;

  wire        reg_write;
  wire [7:0]  reg_address;
  wire [7:0]  reg_write_data;
  reg  [7:0]  reg_read_data;
  reg         count_register;
  reg  [5:0]  inject_bit_register;

  reg         ring_reset_held_n;
  wire        ring_reset_core_n;
  wire        write_launch;
  wire        unused_write_busy;
  wire        unused_mirror_valid;
  wire        unused_write_data;
  wire        write_arrival;
  wire [10:0] write_event;

  wire        mirror_busy;
  wire [26:0] mirror_core;
  wire [26:0] mirror_ring;
  reg  [5:0]  core_settle_count;
  wire        core_running;
  wire        core_running_ring;
  wire        mirror_rst_n;

  reg         count_enable;
  reg  [7:0]  corrected_count;
  reg  [7:0]  uncorrectable_count;
  reg  [7:0]  parity_count;
  wire [2:0]  parity_sum;
  wire [8:0]  parity_total;
  wire        count_load;
  wire        count_clock;

  // Take the node address from the strap
  assign strap_node = {1'b0, bank_id} + 4'd1;

  ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node           (strap_node),
    .take_broadcast (1'b1),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // Ring copy of CONTROL, reset in the else branch as in the ring node
  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (reg_write && reg_address == ADDRESS_CONTROL) begin
        count_register <= reg_write_data[0];
      end
    end else begin
      count_register <= 1'b1;
    end
  end

  // Ring copy of INJECT_BIT
  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (reg_write && reg_address == ADDRESS_INJECT_BIT) begin
        inject_bit_register <= reg_write_data[5:0];
      end
    end else begin
      inject_bit_register <= 6'd0;
    end
  end

  // Read back registers and core state
  always @* begin
    case (reg_address)
      ADDRESS_ID:            reg_read_data = {5'b00010, bank_id};
      ADDRESS_CONTROL:       reg_read_data = {7'd0, count_register};
      ADDRESS_INJECT:        reg_read_data = {5'd0, mirror_ring[26:24]};
      ADDRESS_CORRECTED:     reg_read_data = mirror_ring[7:0];
      ADDRESS_UNCORRECTABLE: reg_read_data = mirror_ring[15:8];
      ADDRESS_PARITY:        reg_read_data = mirror_ring[23:16];
      ADDRESS_INJECT_BIT:    reg_read_data = {2'd0, inject_bit_register};
      default:               reg_read_data = 8'd0;
    endcase
  end

  // Bring the ring reset into the core domain
  // It is registered on the ring clock first, so that the crossing starts at a
  // flop of the partition and the port keeps the ring input budget.
  always @(posedge ring_clk) begin
    ring_reset_held_n <= ring_rst_n;
  end

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ring_reset_core (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (ring_reset_held_n),
    .data_out (ring_reset_core_n)
  );

  // Send writable registers to the core. The busy output is not needed,
  // because frames to one node are four ring cycles apart and the handshake
  // returns in three. The ring reset resets both sides of the crossing, and a
  // core reset neither: a core reset would clear the acknowledgment, and the
  // crossing would then stay busy and drop writes for up to two ring cycles
  // after the reset ends. A write made during a core reset crosses at once,
  // and the reset of the core copies discards it.
  assign write_launch = reg_write && ((reg_address >= ADDRESS_CONTROL && reg_address <= ADDRESS_PARITY) ||
                                      reg_address == ADDRESS_INJECT_BIT);

  cdc_handshake #(
    .WIDTH (11)
  ) u_write_crossing (
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n),
    .src_valid (write_launch),
    .src_data  ({reg_address[2:0], reg_write_data}),
    .src_busy  (unused_write_busy),
    .dst_clk   (core_clk),
    .dst_rst_n (ring_reset_core_n),
    .dst_valid (write_arrival),
    .dst_data  (write_event)
  );

  // Hold the core running flag low for 32 core cycles after a core reset.
  // That is longer than three ring cycles, so the ring side sees even the
  // shortest core reset, and has taken the request that was in flight
  // before the copy-back launches again.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_settle_count <= 6'd0;
    end else if (!core_settle_count[5]) begin
      core_settle_count <= core_settle_count + 6'd1;
    end
  end

  assign core_running = core_settle_count[5];

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_running_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_running),
    .data_out (core_running_ring)
  );

  // Mirror counters and pending injections to the ring without pause. A
  // reset of either domain holds the ring side of the crossing in reset, so
  // the ring copies read 0 until the first transfer after both resets.
  assign mirror_core = {inject_pending, parity_count, uncorrectable_count, corrected_count};
  assign mirror_rst_n = ring_rst_n && core_running_ring;

  cdc_handshake #(
    .WIDTH (27)
  ) u_mirror_crossing (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_valid (!mirror_busy && core_running),
    .src_data  (mirror_core),
    .src_busy  (mirror_busy),
    .dst_clk   (ring_clk),
    .dst_rst_n (mirror_rst_n),
    .dst_valid (unused_mirror_valid),
    .dst_data  (mirror_ring)
  );

  // Core copy of CONTROL
  assign unused_write_data = &{1'b0, write_event[7:6]};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_enable <= 1'b1;
    end else if (write_arrival && write_event[10:8] == ADDRESS_CONTROL[2:0]) begin
      count_enable <= write_event[0];
    end
  end

  // Hold injections until the write that carries them
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      inject_pending <= 3'd0;
    end else if (write_arrival && write_event[10:8] == ADDRESS_INJECT[2:0]) begin
      inject_pending <= write_event[2:0];
    end else begin
      inject_pending <= inject_pending & ~inject_applied;
    end
  end

  // Core copy of INJECT_BIT
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      inject_bit <= 6'd0;
    end else if (write_arrival && write_event[10:8] == ADDRESS_INJECT_BIT[2:0]) begin
      inject_bit <= write_event[5:0];
    end
  end

  // Count errors, saturating, cleared by any ring write
  // The counters are clocked only in cycles with an error, a ring write or
  // the reset. Without an error each counter keeps its value anyway.
  assign count_load = !core_rst_n || write_arrival || corrected_event || uncorrectable_event || (|parity_events);

  clock_gate u_count_gate (
    .clk       (core_clk),
    .enable    (count_load),
    .test_mode (test_mode),
    .gated_clk (count_clock)
  );

  assign parity_sum = {2'd0, parity_events[0]} + {2'd0, parity_events[1]} + {2'd0, parity_events[2]} + {2'd0, parity_events[3]};
  assign parity_total = {1'b0, parity_count} + {6'd0, parity_sum};

  always @(posedge count_clock) begin
    if (!core_rst_n) begin
      corrected_count <= 8'd0;
    end else if (write_arrival && write_event[10:8] == ADDRESS_CORRECTED[2:0]) begin
      corrected_count <= 8'd0;
    end else if (count_enable && corrected_event && corrected_count != 8'hff) begin
      corrected_count <= corrected_count + 8'd1;
    end
  end

  always @(posedge count_clock) begin
    if (!core_rst_n) begin
      uncorrectable_count <= 8'd0;
    end else if (write_arrival && write_event[10:8] == ADDRESS_UNCORRECTABLE[2:0]) begin
      uncorrectable_count <= 8'd0;
    end else if (count_enable && uncorrectable_event && uncorrectable_count != 8'hff) begin
      uncorrectable_count <= uncorrectable_count + 8'd1;
    end
  end

  always @(posedge count_clock) begin
    if (!core_rst_n) begin
      parity_count <= 8'd0;
    end else if (write_arrival && write_event[10:8] == ADDRESS_PARITY[2:0]) begin
      parity_count <= 8'd0;
    end else if (count_enable && parity_total[8]) begin
      parity_count <= 8'hff;
    end else if (count_enable) begin
      parity_count <= parity_total[7:0];
    end
  end

endmodule
