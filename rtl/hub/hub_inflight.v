// In-flight store of invalidations

module hub_inflight #(
  parameter DEPTH = 16,
  parameter INDEX_WIDTH = 4
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   test_mode,

  input  wire                   alloc_wanted,
  input  wire                   alloc_valid,
  input  wire [3:0]             alloc_op,
  input  wire [15:0]            alloc_vmid,
  input  wire [15:0]            alloc_asid,
  input  wire [35:0]            alloc_page,
  input  wire                   alloc_lookup,
  output reg                    free_any,
  output reg  [INDEX_WIDTH-1:0] free_index,

  input  wire                   capture_valid,
  input  wire [INDEX_WIDTH-1:0] capture_id,
  input  wire [55:0]            capture_targets,
  input  wire                   capture_empty,
  output reg  [DEPTH-1:0]       done,
  output reg  [DEPTH-1:0]       empty,

  input  wire                   release_valid,
  input  wire [INDEX_WIDTH-1:0] release_id,

  input  wire [DEPTH-1:0]       read_select,
  input  wire                   read_bypass,
  output wire [3:0]             read_op,
  output wire [15:0]            read_vmid,
  output wire [15:0]            read_asid,
  output wire [35:0]            read_page,
  output wire [55:0]            read_targets,
  output wire                   read_all,

  output reg  [7:0]             count
);

  genvar  e;

  reg [DEPTH-1:0]       busy;
  reg                   write_valid;
  reg [INDEX_WIDTH-1:0] write_index;
  reg                   write_lookup;
  reg [71:0]            write_word;
  wire                  write_clock;

  // Find the lowest free entry
  // Keep the free flag in a register. Taking an entry needs a second free one
  // for the next cycle, so the late issue only selects between two flags.
  reg free_two;

  always @* begin : loop_1
    integer entry;

    free_two = 1'b0;
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      if (!busy[entry] && (entry[INDEX_WIDTH-1:0] != free_index)) begin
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

  always @* begin : loop_2
    integer entry;

    free_index = {INDEX_WIDTH{1'b0}};
    for (entry = DEPTH - 1; entry >= 0; entry = entry - 1) begin
      if (!busy[entry]) begin
        free_index = entry[INDEX_WIDTH-1:0];
      end
    end
  end

  // Take entries at issue and give them back when their message is chosen
  wire [DEPTH-1:0] alloc_select = alloc_valid ? ({{(DEPTH-1){1'b0}}, 1'b1} << free_index) : {DEPTH{1'b0}};
  wire [DEPTH-1:0] release_select = release_valid ? ({{(DEPTH-1){1'b0}}, 1'b1} << release_id) : {DEPTH{1'b0}};

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= {DEPTH{1'b0}};
    end else begin
      busy <= (busy | alloc_select) & ~release_select;
    end
  end

  // Count the entries in use
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else begin
      count <= count_sum(busy);
    end
  end

  function [7:0] count_sum;
    input [DEPTH-1:0] bits;
    integer position;
    begin
      count_sum = 8'd0;
      for (position = 0; position < DEPTH; position = position + 1) begin
        count_sum = count_sum + {7'd0, bits[position]};
      end
    end
  endfunction

  // Stage the write of a new entry by one cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= alloc_valid;
    end
  end

  // Clock the staged fields only while a head asks for an entry
  // That request is known before the arbitration whose grant is the late
  // alloc_valid.
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (alloc_wanted),
    .test_mode (test_mode),
    .gated_clk (write_clock)
  );

  always @(posedge write_clock) begin
    write_index <= free_index;
    write_lookup <= alloc_lookup;
    write_word <= {alloc_op, alloc_vmid, alloc_asid, alloc_page};
  end

  // Mark the entries whose targets are known
  wire [DEPTH-1:0] write_select = write_valid ? ({{(DEPTH-1){1'b0}}, 1'b1} << write_index) : {DEPTH{1'b0}};
  wire [DEPTH-1:0] capture_select = capture_valid ? ({{(DEPTH-1){1'b0}}, 1'b1} << capture_id) : {DEPTH{1'b0}};

  always @(posedge clk) begin : loop_3
    integer entry;

    if (!rst_n) begin
      done <= {DEPTH{1'b0}};
    end else begin
      for (entry = 0; entry < DEPTH; entry = entry + 1) begin
        if (write_select[entry]) begin
          done[entry] <= ~write_lookup;
        end else if (capture_select[entry]) begin
          done[entry] <= 1'b1;
        end
      end
    end
  end

  // Flag the entries whose targets are empty
  // An entry without a lookup targets every agent, so it is never empty.
  always @(posedge clk) begin : loop_4
    integer entry;

    if (!rst_n) begin
      empty <= {DEPTH{1'b0}};
    end else begin
      for (entry = 0; entry < DEPTH; entry = entry + 1) begin
        if (write_select[entry]) begin
          empty[entry] <= 1'b0;
        end else if (capture_select[entry]) begin
          empty[entry] <= capture_empty;
        end
      end
    end
  end

  // Hold the entries behind clock gates
  wire [DEPTH*72-1:0] context_bus;
  wire [DEPTH*56-1:0] targets_bus;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire   context_clock;
      wire   targets_clock;
      reg [71:0] context_word;
      reg [55:0] targets_word;

      clock_gate u_context_gate (
        .clk       (clk),
        .enable    (write_select[e]),
        .test_mode (test_mode),
        .gated_clk (context_clock)
      );

      clock_gate u_targets_gate (
        .clk       (clk),
        .enable    (capture_select[e]),
        .test_mode (test_mode),
        .gated_clk (targets_clock)
      );

      always @(posedge context_clock) begin
        context_word <= write_word;
      end

      always @(posedge targets_clock) begin
        targets_word <= capture_targets;
      end

      assign context_bus[e * 72 +: 72] = context_word;
      assign targets_bus[e * 56 +: 56] = targets_word;
    end
  endgenerate

  // Read the entry chosen for the egress
  reg  [71:0]      read_context;
  reg  [55:0]      read_stored;

  always @* begin : loop_5
    integer entry;

    read_context = 72'd0;
    read_stored = 56'd0;
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      read_context = read_context | ({72{read_select[entry]}} & context_bus[entry * 72 +: 72]);
      read_stored = read_stored | ({56{read_select[entry]}} & targets_bus[entry * 56 +: 56]);
    end
  end

  assign read_op = read_context[71:68];
  assign read_vmid = read_context[67:52];
  assign read_asid = read_context[51:36];
  assign read_page = read_context[35:0];
  assign read_all = read_context[70];
  assign read_targets = read_bypass ? capture_targets : read_stored;

endmodule
