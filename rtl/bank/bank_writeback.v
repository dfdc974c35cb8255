// Write-back, eviction shadow and response

`include "hub_defines.vh"

module bank_writeback (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire [2:0]   bank_id,

  input  wire         valid7,
  input  wire [2:0]   op7,
  input  wire         clear_epoch7,
  input  wire [15:0]  vmid7,
  input  wire [15:0]  asid7,
  input  wire [6:0]   set7,

  input  wire [3:0]   way7,
  input  wire         tag_write7,
  input  wire         bitmap_write7,
  input  wire [56:0]  bitmap7,
  input  wire         hit7,
  input  wire         evict7,
  input  wire         error7,
  input  wire [56:0]  payload7,
  input  wire [21:0]  victim_tag7,

  input  wire [2:0]   inject_pending,
  output wire [2:0]   inject_applied,
  input  wire [5:0]   inject_bit,

  output wire [6:0]   write_address,
  output wire [1:0]   tag_write_enable,
  output wire [63:0]  tag_write_data,
  output wire [63:0]  tag_write_mask,
  output wire [3:0]   bitmap_write_enable,
  output wire [63:0]  bitmap_write_data,

  output reg          rsp_valid,
  output wire [95:0]  rsp_data
);

  wire        odd_way;
  wire [21:0] tag7;
  wire [22:0] tag_word;
  wire [22:0] tag_half;
  wire [63:0] bitmap_word;

  reg         epoch;
  reg  [56:0] shadow0;
  reg  [56:0] shadow1;
  wire        shadow_clock0;
  wire        shadow_clock1;
  wire        shadow_load0;
  wire        shadow_load1;
  wire        shadow_add;
  wire        epoch_clear;

  wire        is_fill;
  wire        is_inv;
  wire        is_switch;
  reg  [2:0]  kind;
  wire [56:0] targets;
  wire        broadcast;
  wire [55:0] bitmap_field;
  wire [15:0] vmid_field;
  wire [15:0] asid_field;
  reg  [2:0]  response_kind;
  reg         response_shadow;
  reg  [91:0] response_fields;
  wire        response_clock;

  // Write only the installed half of the tag word, so that the other way's
  // tag in the same word is never rewritten from an older copy
  assign write_address = set7;
  assign odd_way = way7[1] || way7[3];
  assign tag7 = {vmid7, asid7[15:10]};
  // The parity bit still carries the release 1.1 error of position 0
  assign tag_word = {(^tag7) ^ inject_applied[0], tag7};

  assign tag_write_enable[0] = tag_write7 && (way7[0] || way7[1]);
  assign tag_write_enable[1] = tag_write7 && (way7[2] || way7[3]);
  assign tag_write_data = {18'd0, tag_half, tag_half};
  assign tag_write_mask = odd_way ? {{18{1'b1}}, {23{1'b1}}, 23'd0} : {{18{1'b1}}, 23'd0, {23{1'b1}}};

  // Encode the bitmap and apply a pending injected error to the memory copy
  bank_ecc_encode u_encode (
    .data (bitmap7),
    .word (bitmap_word)
  );

  assign inject_applied[0] = tag_write7 && inject_pending[0];
  assign inject_applied[1] = bitmap_write7 && inject_pending[1];
  assign inject_applied[2] = bitmap_write7 && !inject_pending[1] && inject_pending[2];

  assign bitmap_write_enable = {4{bitmap_write7}} & way7;

  bank_inject u_inject (
    .position   (inject_bit),
    .applied    (inject_applied),
    .tag_in     (tag_word),
    .bitmap_in  (bitmap_word),
    .tag_out    (tag_half),
    .bitmap_out (bitmap_write_data)
  );

  // Decode the operation
  assign is_fill = op7 == `BANK_FILL;
  assign is_inv = op7 == `BANK_INV_PAGE || op7 == `BANK_INV_ASID;
  assign is_switch = op7 == `BANK_SWITCH;
  assign epoch_clear = valid7 && op7 == `BANK_CLEAR;

  // Add evicted and cleared agents to the open epoch's vector
  assign shadow_add = valid7 && (evict7 || (op7 == `BANK_INV_ASID && hit7)) && (|payload7);
  assign shadow_load0 = !rst_n || (shadow_add && !epoch) || (epoch_clear && !clear_epoch7);
  assign shadow_load1 = !rst_n || (shadow_add && epoch) || (epoch_clear && clear_epoch7);

  clock_gate u_shadow_gate0 (
    .clk       (clk),
    .enable    (shadow_load0),
    .test_mode (test_mode),
    .gated_clk (shadow_clock0)
  );

  clock_gate u_shadow_gate1 (
    .clk       (clk),
    .enable    (shadow_load1),
    .test_mode (test_mode),
    .gated_clk (shadow_clock1)
  );

  always @(posedge shadow_clock0) begin
    if (!rst_n || (epoch_clear && !clear_epoch7)) begin
      shadow0 <= 57'd0;
    end else if (shadow_add && !epoch) begin
      shadow0 <= shadow0 | payload7;
    end
  end

  always @(posedge shadow_clock1) begin
    if (!rst_n || (epoch_clear && clear_epoch7)) begin
      shadow1 <= 57'd0;
    end else if (shadow_add && epoch) begin
      shadow1 <= shadow1 | payload7;
    end
  end

  // Switch the open epoch
  always @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (valid7 && is_switch) begin
      epoch <= !epoch;
    end
  end

  // Assemble the response
  always @* begin
    case (op7)
      `BANK_FILL:     kind = evict7 ? `RSP_EVICT : `RSP_FILL_DONE;
      `BANK_INV_PAGE: kind = `RSP_TARGETS;
      `BANK_INV_ASID: kind = `RSP_TARGETS;
      `BANK_SWITCH:   kind = `RSP_SWITCH_DONE;
      `BANK_CLEAR:    kind = `RSP_CLEAR_DONE;
      default:        kind = `RSP_FLUSH_DONE;
    endcase
  end

  assign targets = is_inv ? (payload7 | shadow0 | shadow1) : is_fill ? payload7 : 57'd0;
  assign broadcast = ((is_inv || is_fill) && error7) || targets[56];
  assign bitmap_field = broadcast ? {56{1'b1}} : targets[55:0];
  assign vmid_field = evict7 ? victim_tag7[21:6] : vmid7;
  assign asid_field = evict7 ? {victim_tag7[5:0], set7, bank_id} : asid7;

  // Bank output register
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= valid7;
    end
  end

  // Clear the kind in cycles without a response
  always @(posedge clk) begin
    response_kind <= {3{valid7}} & kind;
    response_shadow <= shadow_add;
  end

  // Hold the other fields between responses
  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (valid7),
    .test_mode (test_mode),
    .gated_clk (response_clock)
  );

  always @(posedge response_clock) begin
    response_fields[`BRSP_EPOCH] <= epoch;
    response_fields[`BRSP_ERROR] <= (is_inv || is_fill) && error7;
    response_fields[`BRSP_HIT] <= (is_inv || is_fill) && hit7;
    response_fields[`BRSP_VMID] <= vmid_field;
    response_fields[`BRSP_ASID] <= asid_field;
    response_fields[`BRSP_BITMAP] <= bitmap_field;
    response_fields[`BRSP_BROADCAST] <= broadcast;
  end

  assign rsp_data = {response_kind, response_shadow, response_fields};

endmodule
