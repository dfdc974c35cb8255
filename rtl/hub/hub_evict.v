// Eviction buffer

module hub_evict #(
  parameter DEPTH = 36
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire [9:0]   seed,

  input  wire [3:0]   issue_fill,
  output reg  [3:0]   room,

  input  wire [3:0]   capture_valid,
  input  wire [3:0]   capture_evict,
  input  wire [63:0]  capture_vmid,
  input  wire [63:0]  capture_asid,
  input  wire [223:0] capture_targets,
  output reg  [15:0]  alloc_index,

  input  wire [3:0]   leave_valid,
  input  wire [15:0]  leave_index,

  input  wire [15:0]  read_index,
  output reg  [63:0]  read_vmid,
  output reg  [63:0]  read_asid,
  output reg  [223:0] read_targets
);

  localparam GROUP = DEPTH / 4;

  genvar  p;
  genvar  e;

  reg [DEPTH-1:0] busy;
  reg [15:0]      used;
  reg [DEPTH-1:0] alloc_select;
  reg [DEPTH-1:0] leave_select;
  reg [351:0]     write_word;
  wire [DEPTH*88-1:0] entry_bus;

  // Find the lowest free entry of each port's group
  always @* begin : loop_1
    integer port;
    integer slot;

    for (port = 0; port < 4; port = port + 1) begin
      alloc_index[port * 4 +: 4] = 4'd0;
      for (slot = GROUP - 1; slot >= 0; slot = slot - 1) begin
        if (!busy[port * GROUP + slot]) begin
          alloc_index[port * 4 +: 4] = slot[3:0];
        end
      end
    end
  end

  // Take an entry for an eviction and give it back when the eviction leaves
  always @* begin : loop_2
    integer port;
    integer slot;

    alloc_select = {DEPTH{1'b0}};
    leave_select = {DEPTH{1'b0}};
    for (port = 0; port < 4; port = port + 1) begin
      for (slot = 0; slot < GROUP; slot = slot + 1) begin
        alloc_select[port * GROUP + slot] = capture_valid[port] & capture_evict[port] & (alloc_index[port * 4 +: 4] == slot[3:0]);
        leave_select[port * GROUP + slot] = leave_valid[port] & (leave_index[port * 4 +: 4] == slot[3:0]);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= {DEPTH{1'b0}};
    end else begin
      busy <= (busy | alloc_select) & ~leave_select;
    end
  end

  // Count reservations and stored evictions per port
  // The count and room without the new fill are prepared first, so that the
  // late issue only selects between two results.
  reg [15:0] used_kept;
  reg [15:0] used_taken;
  reg [3:0]  room_kept;
  reg [3:0]  room_taken;

  always @* begin : loop_3
    integer port;

    for (port = 0; port < 4; port = port + 1) begin
      used_kept[port * 4 +: 4] = used[port * 4 +: 4]
                                 - {3'd0, capture_valid[port] & ~capture_evict[port]}
                                 - {3'd0, leave_valid[port]};
      used_taken[port * 4 +: 4] = used_kept[port * 4 +: 4] + 4'd1;
      room_kept[port] = ({28'd0, used_kept[port * 4 +: 4]} < GROUP);
      room_taken[port] = ({28'd0, used_taken[port * 4 +: 4]} < GROUP);
    end
  end

  always @(posedge clk) begin : loop_4
    integer port;

    if (!rst_n) begin
      used <= 16'd0;
      room <= 4'b1111;
    end else begin
      for (port = 0; port < 4; port = port + 1) begin
        if (issue_fill[port]) begin
          used[port * 4 +: 4] <= used_taken[port * 4 +: 4];
          room[port] <= room_taken[port];
        end else begin
          used[port * 4 +: 4] <= used_kept[port * 4 +: 4];
          room[port] <= room_kept[port];
        end
      end
    end
  end

  // Rebuild the victim's ASID from its table index
  always @* begin : loop_5
    integer port;

    for (port = 0; port < 4; port = port + 1) begin
      write_word[port * 88 +: 16] = capture_vmid[port * 16 +: 16];
      write_word[port * 88 + 16 +: 6] = capture_asid[port * 16 + 10 +: 6];
      write_word[port * 88 + 22 +: 10] = capture_asid[port * 16 +: 10] ^ capture_vmid[port * 16 +: 10]
                                         ^ {4'b0000, capture_vmid[port * 16 + 10 +: 6]} ^ seed;
      write_word[port * 88 + 32 +: 56] = capture_targets[port * 56 +: 56];
    end
  end

  // Hold the entries behind clock gates
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
      for (e = 0; e < GROUP; e = e + 1) begin : g_entry
        wire       entry_clock;
        reg [87:0] entry_word;

        clock_gate u_gate (
          .clk       (clk),
          .enable    (alloc_select[p * GROUP + e]),
          .test_mode (test_mode),
          .gated_clk (entry_clock)
        );

        always @(posedge entry_clock) begin
          entry_word <= write_word[p * 88 +: 88];
        end

        assign entry_bus[(p * GROUP + e) * 88 +: 88] = entry_word;
      end
    end
  endgenerate

  // Read each port's eviction for its egress
  reg [87:0] read_word;

  always @* begin : loop_6
    integer port;
    integer slot;

    for (port = 0; port < 4; port = port + 1) begin
      read_word = 88'd0;
      for (slot = 0; slot < GROUP; slot = slot + 1) begin
        if (read_index[port * 4 +: 4] == slot[3:0]) begin
          read_word = read_word | entry_bus[(port * GROUP + slot) * 88 +: 88];
        end
      end
      read_vmid[port * 16 +: 16] = read_word[15:0];
      read_asid[port * 16 +: 16] = {read_word[21:16], read_word[31:22]};
      read_targets[port * 56 +: 56] = read_word[87:32];
    end
  end

endmodule
