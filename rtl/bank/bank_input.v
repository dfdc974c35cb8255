// Bank request pipeline and match precompute

`include "hub_defines.vh"

module bank_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        req_valid,
  input  wire [47:0] req_data,

  output wire        read_enable,
  output wire [6:0]  read_set,

  output reg         valid5,
  output wire [21:0] tag5,
  output reg  [6:0]  set5,

  output wire [2:1]  older_same_set5,
  output wire [2:1]  older_same_context5,
  output wire        older_flush5,

  output reg         valid6,
  output reg  [2:0]  op6,
  output reg  [5:0]  agent6,
  output reg         same_set6,
  output reg         same_context6,
  output reg         flush_ahead6,

  output reg         valid7,
  output reg  [2:0]  op7,
  output reg         clear_epoch7,
  output reg  [15:0] vmid7,
  output reg  [15:0] asid7,
  output reg  [6:0]  set7
);

  reg         valid4;
  reg  [47:0] request4;
  wire [2:0]  op4;
  wire [21:0] tag4;
  wire [6:0]  set4;
  wire        used4;
  wire        lookup4;

  reg  [2:0]  op5;
  reg  [5:0]  agent5;
  reg  [15:0] vmid5;
  reg  [15:0] asid5;
  reg  [2:0]  same_set5;
  reg  [2:0]  same_context5;
  reg  [1:0]  flush_ahead5;

  reg  [15:0] vmid6;
  reg  [15:0] asid6;
  reg  [6:0]  set6;
  wire [21:0] tag6;

  wire        lookup5;
  wire        lookup6;
  wire        lookup7;
  wire [2:0]  set_equal;
  wire [2:0]  tag_equal;
  wire [21:0] tag7;

  wire        stage5_clock;
  wire        stage6_clock;
  wire        stage7_clock;

  // Register the request at the port
  always @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= req_valid;
    end
  end

  always @(posedge clk) begin
    request4 <= req_data;
  end

  assign op4 = request4[`BREQ_OP];
  assign tag4 = {request4[`BREQ_VMID], request4[22:17]};
  assign set4 = request4[`BREQ_SET];
  assign used4 = op4 <= `BANK_FLUSH;
  assign lookup4 = op4 <= `BANK_INV_ASID;

  // Read the six memories for lookups
  assign read_enable = valid4 && lookup4;
  assign read_set = set4;

  // Compare set and context with the three older operations
  assign lookup5 = valid5 && op5 <= `BANK_INV_ASID;
  assign lookup6 = valid6 && op6 <= `BANK_INV_ASID;
  assign lookup7 = valid7 && op7 <= `BANK_INV_ASID;
  assign tag5 = {vmid5, asid5[15:10]};
  assign tag6 = {vmid6, asid6[15:10]};
  assign tag7 = {vmid7, asid7[15:10]};

  assign set_equal[0] = lookup5 && set4 == set5;
  assign set_equal[1] = lookup6 && set4 == set6;
  assign set_equal[2] = lookup7 && set4 == set7;
  assign tag_equal[0] = tag4 == tag5;
  assign tag_equal[1] = tag4 == tag6;
  assign tag_equal[2] = tag4 == tag7;

  // Stage 5, with the matches against two and three ahead used at stage 6
  assign older_same_set5 = same_set5[2:1];
  assign older_same_context5 = same_context5[2:1];
  assign older_flush5 = flush_ahead5[1];

  always @(posedge clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4 && used4;
    end
  end

  // Hold the operation fields of empty stages
  // No field of an empty stage is used, because every match and decision
  // is qualified by that stage's valid bit.
  clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (valid4),
    .test_mode (test_mode),
    .gated_clk (stage5_clock)
  );

  always @(posedge stage5_clock) begin
    op5 <= op4;
    agent5 <= request4[`BREQ_AGENT];
    vmid5 <= request4[`BREQ_VMID];
    asid5 <= request4[`BREQ_ASID];
    set5 <= set4;
  end

  always @(posedge clk) begin
    same_set5 <= {3{lookup4}} & set_equal;
    same_context5 <= {3{lookup4}} & set_equal & tag_equal;
    flush_ahead5[0] <= valid5 && op5 == `BANK_FLUSH;
    flush_ahead5[1] <= valid6 && op6 == `BANK_FLUSH;
  end

  // Stage 6
  always @(posedge clk) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (valid5),
    .test_mode (test_mode),
    .gated_clk (stage6_clock)
  );

  always @(posedge stage6_clock) begin
    op6 <= op5;
    agent6 <= agent5;
    vmid6 <= vmid5;
    asid6 <= asid5;
    set6 <= set5;
  end

  always @(posedge clk) begin
    same_set6 <= same_set5[0];
    same_context6 <= same_context5[0];
    flush_ahead6 <= flush_ahead5[0];
  end

  // Stage 7
  always @(posedge clk) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= valid6;
    end
  end

  clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (valid6),
    .test_mode (test_mode),
    .gated_clk (stage7_clock)
  );

  always @(posedge stage7_clock) begin
    op7 <= op6;
    clear_epoch7 <= agent6[0];
    vmid7 <= vmid6;
    asid7 <= asid6;
    set7 <= set6;
  end

endmodule
