// Fill acknowledgment slots of one port

module hub_fill #(
  parameter SLOTS = 10
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_mode,

  input  wire             alloc_valid,
  input  wire [5:0]       alloc_agent,
  input  wire [7:0]       alloc_tag,
  output reg              free_any,
  output reg  [3:0]       free_index,

  input  wire             capture_valid,
  input  wire [3:0]       capture_slot,
  input  wire             capture_evict,
  input  wire             capture_evict_empty,
  input  wire [3:0]       capture_evict_index,
  output reg  [SLOTS-1:0] done,
  output wire [SLOTS-1:0] evict,

  input  wire             release_valid,
  input  wire [3:0]       release_slot,

  input  wire [3:0]       read_slot,
  output wire [5:0]       read_agent,
  output wire [7:0]       read_tag,
  output wire             read_evict,
  output wire             read_evict_empty,
  output wire [3:0]       read_evict_index
);

  reg  [SLOTS-1:0]    busy;
  wire [SLOTS*14-1:0] requester_bus;
  wire [SLOTS*4-1:0]  evict_index_bus;
  wire [SLOTS-1:0]    evict_empty;

  // Find the lowest free slot
  always @* begin : loop_1
    integer slot;

    free_index = 4'd0;
    for (slot = SLOTS - 1; slot >= 0; slot = slot - 1) begin
      if (!busy[slot]) begin
        free_index = slot[3:0];
      end
    end
  end

  // Keep the free flag in a register for the steering
  // Taking a slot needs a second free one for the next cycle, so the late
  // issue only selects between two flags.
  reg free_two;

  always @* begin : loop_2
    integer slot;

    free_two = 1'b0;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      if (!busy[slot] && (slot[3:0] != free_index)) begin
        free_two = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_any <= 1'b1;
    end else begin
      free_any <= release_valid | (alloc_valid ? free_two : ~&busy);
    end
  end

  // Take a slot at issue and give it back when the acknowledgment is chosen
  wire [SLOTS-1:0] alloc_select = alloc_valid ? ({{(SLOTS-1){1'b0}}, 1'b1} << free_index) : {SLOTS{1'b0}};
  wire [SLOTS-1:0] release_select = release_valid ? ({{(SLOTS-1){1'b0}}, 1'b1} << release_slot) : {SLOTS{1'b0}};
  wire [SLOTS-1:0] capture_select = capture_valid ? ({{(SLOTS-1){1'b0}}, 1'b1} << capture_slot) : {SLOTS{1'b0}};

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= {SLOTS{1'b0}};
      done <= {SLOTS{1'b0}};
    end else begin
      busy <= (busy | alloc_select) & ~release_select;
      done <= (done | capture_select) & ~alloc_select;
    end
  end

  // Record the requester at issue and the outcome at capture
  // A slot's gate opens while it is the free slot that the next issue would
  // take, so the late issue stays out of the enable.
  genvar slot_index;
  generate
    for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin : g_slot
      wire       slot_clock;
      reg [13:0] requester;
      reg        evict_bit;
      reg        empty_bit;
      reg [3:0]  evict_index;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (free_index == slot_index || capture_select[slot_index]),
        .test_mode (test_mode),
        .gated_clk (slot_clock)
      );

      always @(posedge slot_clock) begin
        if (alloc_select[slot_index]) begin
          requester <= {alloc_agent, alloc_tag};
        end
        if (capture_select[slot_index]) begin
          evict_bit <= capture_evict;
          empty_bit <= capture_evict_empty;
          evict_index <= capture_evict_index;
        end
      end

      assign requester_bus[slot_index * 14 +: 14] = requester;
      assign evict[slot_index] = evict_bit;
      assign evict_empty[slot_index] = empty_bit;
      assign evict_index_bus[slot_index * 4 +: 4] = evict_index;
    end
  endgenerate

  // Read the slot chosen for the egress
  reg [13:0] read_requester;
  reg        read_evict_bit;
  reg        read_empty_bit;
  reg [3:0]  read_index;

  always @* begin : loop_4
    integer slot;

    read_requester = 14'd0;
    read_evict_bit = 1'b0;
    read_empty_bit = 1'b0;
    read_index = 4'd0;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      if (read_slot == slot[3:0]) begin
        read_requester = requester_bus[slot * 14 +: 14];
        read_evict_bit = evict[slot];
        read_empty_bit = evict_empty[slot];
        read_index = evict_index_bus[slot * 4 +: 4];
      end
    end
  end

  assign read_agent = read_requester[13:8];
  assign read_tag = read_requester[7:0];
  assign read_evict = read_evict_bit;
  assign read_evict_empty = read_empty_bit;
  assign read_evict_index = read_index;

endmodule
