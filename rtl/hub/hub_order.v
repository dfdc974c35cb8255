// Order queue of one port

module hub_order #(
  parameter DEPTH = 24,
  parameter SELECT_WIDTH = 16
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,

  input  wire       push,
  input  wire [2:0] push_kind,
  input  wire [4:0] push_id,
  input  wire       hub_push,
  output reg        space,

  output reg        head_valid,
  output reg  [2:0] head_kind,
  output reg  [4:0] head_id,
  output reg  [SELECT_WIDTH-1:0] head_select,
  input  wire       pop
);

  localparam STORE = DEPTH - 1;
  localparam [2:0] KIND_RESTART = 3'd0;
  localparam [2:0] KIND_HUB = 3'd4;
  localparam [4:0] LAST = STORE - 1;
  localparam [5:0] LIMIT = DEPTH;
  localparam [4:0] FULL = STORE;

  wire [8*STORE-1:0] store;
  reg [4:0] read_pointer;
  reg [4:0] write_pointer;
  reg [4:0] stored;
  reg [5:0] count;

  // Merge the two sources of tickets
  wire       push_any = push | hub_push;
  wire [7:0] push_word = hub_push ? {KIND_HUB, 5'd0} : {push_kind, push_id};

  // Move the oldest stored ticket into the head
  wire head_free = ~head_valid | pop;
  wire take = head_free & (stored != 5'd0);

  // Prepare the counts so that the late push and pop only select
  wire [5:0] count_up = count + 6'd1;
  wire [5:0] count_down = count - 6'd1;
  wire [4:0] stored_up = stored + 5'd1;
  wire [4:0] stored_down = stored - 5'd1;
  wire       space_up = (count_up < LIMIT);
  wire       space_same = (count < LIMIT);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      write_pointer <= 5'd0;
      stored <= 5'd0;
      count <= 6'd1;
      space <= 1'b1;
    end else begin
      if (take) begin
        read_pointer <= (read_pointer == LAST) ? 5'd0 : read_pointer + 5'd1;
      end
      if (push_any) begin
        write_pointer <= (write_pointer == LAST) ? 5'd0 : write_pointer + 5'd1;
      end
      if (push_any & ~take) begin
        stored <= stored_up;
      end else if (take & ~push_any) begin
        stored <= stored_down;
      end
      if (push_any & ~pop) begin
        count <= count_up;
        space <= space_up;
      end else if (pop & ~push_any) begin
        count <= count_down;
        space <= 1'b1;
      end else begin
        space <= space_same;
      end
    end
  end

  // Write the free slot every cycle so that the late push only moves the pointer
  // Four slots share a gate, which opens for the group that holds the free
  // slot.
  wire [STORE-1:0] write_select = {{(STORE-1){1'b0}}, 1'b1} << write_pointer;

  genvar group_index;
  genvar slot_index;
  generate
    for (group_index = 0; group_index < (STORE + 3) / 4; group_index = group_index + 1) begin : g_group
      wire group_clock;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (stored != FULL && write_pointer[4:2] == group_index),
        .test_mode (test_mode),
        .gated_clk (group_clock)
      );

      for (slot_index = 4 * group_index; slot_index < 4 * group_index + 4 && slot_index < STORE; slot_index = slot_index + 1) begin : g_slot
        reg [7:0] slot_word;

        always @(posedge group_clock) begin
          if (stored != FULL && write_select[slot_index]) begin
            slot_word <= push_word;
          end
        end

        assign store[slot_index * 8 +: 8] = slot_word;
      end
    end
  endgenerate

  // Read the oldest stored ticket
  reg [7:0] next_word;

  always @* begin : loop_1
    integer slot;

    next_word = 8'd0;
    for (slot = 0; slot < STORE; slot = slot + 1) begin
      if (read_pointer == slot[4:0]) begin
        next_word = store[slot * 8 +: 8];
      end
    end
  end

  // Start with the restart ticket after reset

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b1;
    end else if (head_free) begin
      head_valid <= take;
    end
  end

  // Clock the head's fields only while tickets are stored
  // An empty queue leaves the head invalid, so its fields need not load, and
  // the gate stays clear of the late pop.
  wire head_clock;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (!rst_n || stored != 5'd0),
    .test_mode (test_mode),
    .gated_clk (head_clock)
  );

  always @(posedge head_clock) begin
    if (!rst_n) begin
      head_kind <= KIND_RESTART;
      head_id <= 5'd0;
      head_select <= {SELECT_WIDTH{1'b0}};
    end else if (head_free) begin
      head_kind <= next_word[7:5];
      head_id <= next_word[4:0];
      head_select <= {{(SELECT_WIDTH-1){1'b0}}, 1'b1} << next_word[4:0];
    end
  end

endmodule
