// Decision loop and write-back records

`include "hub_defines.vh"

module bank_decide (
  input  wire         clk,
  input  wire         test_mode,

  input  wire         valid6,
  input  wire [2:0]   op6,
  input  wire [5:0]   agent6,
  input  wire         same_set6,
  input  wire         same_context6,
  input  wire         flush_ahead6,

  input  wire [3:0]   state_valid6,
  input  wire [3:0]   state_poison6,
  input  wire [2:0]   state_plru6,
  input  wire [3:0]   older_hit6,
  input  wire [3:0]   older_parity6,
  input  wire [87:0]  older_tag6,
  input  wire [227:0] older_bitmap6,
  input  wire [23:0]  older_syndrome6,
  input  wire [3:0]   older_single6,
  input  wire [3:0]   older_double6,

  input  wire [21:0]  tag7,

  output reg          state_write7,
  output reg  [3:0]   new_valid7,
  output reg  [3:0]   new_poison7,
  output reg  [2:0]   new_plru7,
  output reg  [3:0]   way7,
  output reg          tag_write7,
  output reg          bitmap_write7,
  output reg  [56:0]  bitmap7,
  output reg          hit7,
  output reg          evict7,
  output reg          error7,
  output reg  [56:0]  payload7,
  output reg  [21:0]  victim_tag7,
  output reg          corrected7,
  output reg          uncorrectable7,
  output reg  [3:0]   parity_new7,

  output reg  [3:0]   way8,
  output reg          tag_write8,
  output reg          bitmap_write8,
  output reg  [21:0]  tag8,
  output reg  [56:0]  bitmap8
);

  wire        is_fill;
  wire        is_inv_page;
  wire        is_inv_asid;
  wire        is_lookup;

  wire [3:0]  state_valid;
  wire [3:0]  state_poison;
  wire [2:0]  state_plru;

  wire [3:0]  way_hit;
  wire [3:0]  way_parity;
  wire [3:0]  way_single;
  wire [3:0]  way_double;
  wire [21:0] way_tag [0:3];
  wire [56:0] way_bitmap [0:3];

  wire [3:0]  poison_new;
  wire [3:0]  parity_new;
  wire [3:0]  hit_ways;
  wire [3:0]  free_ways;
  wire        hit_any;
  wire        free_any;
  wire        all_poisoned;
  wire [3:0]  hit_first;
  wire [3:0]  free_first;
  wire        left_usable;
  wire        right_usable;
  wire        victim_right;
  wire        victim_odd_left;
  wire        victim_odd_right;
  wire [3:0]  victim;
  wire [3:0]  chosen;
  wire        chosen_left;
  wire        record;
  wire        install;
  wire        evict;
  wire        used;
  wire [56:0] old_bitmap;
  wire [21:0] old_tag;
  wire        used_single;
  wire        used_double;
  wire [56:0] agent_bit;
  wire [56:0] fill_bitmap;
  wire        decision_clock;
  wire        record_clock;

  assign is_fill = valid6 && op6 == `BANK_FILL;
  assign is_inv_page = valid6 && op6 == `BANK_INV_PAGE;
  assign is_inv_asid = valid6 && op6 == `BANK_INV_ASID;
  assign is_lookup = is_fill || is_inv_page || is_inv_asid;

  // Take the newest state of the set: one ahead, a flush one ahead, then stage 6
  assign state_valid = same_set6 ? new_valid7 : flush_ahead6 ? 4'd0 : state_valid6;
  assign state_poison = same_set6 ? new_poison7 : flush_ahead6 ? 4'd0 : state_poison6;
  assign state_plru = same_set6 ? new_plru7 : state_plru6;

  // Forward each way from the operation one ahead if it wrote that way. A way
  // that it installed hits exactly when it had the same context, so no tag is
  // compared inside the loop.
  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      wire        install1;
      wire        rewrite1;
      wire [56:0] corrected;

      assign install1 = same_set6 && tag_write7 && way7[way];
      assign rewrite1 = same_set6 && bitmap_write7 && way7[way];

      assign way_hit[way] = install1 ? same_context6 : older_hit6[way];
      assign way_tag[way] = install1 ? tag7 : older_tag6[22*way +: 22];
      assign way_parity[way] = !install1 && older_parity6[way];

      bank_ecc_correct u_correct (
        .data_in  (older_bitmap6[57*way +: 57]),
        .syndrome (older_syndrome6[6*way +: 6]),
        .single   (older_single6[way]),
        .double   (older_double6[way]),
        .data_out (corrected)
      );

      assign way_bitmap[way] = rewrite1 ? bitmap7 : corrected;
      assign way_single[way] = !rewrite1 && older_single6[way];
      assign way_double[way] = !rewrite1 && older_double6[way];
    end
  endgenerate

  // Mark valid ways with bad parity as poisoned
  assign poison_new = state_poison | (way_parity & state_valid);
  assign parity_new = way_parity & state_valid & ~state_poison;

  assign hit_ways = way_hit & state_valid & ~poison_new & {4{is_lookup}};
  assign free_ways = ~state_valid & ~poison_new;
  assign hit_any = |hit_ways;
  assign free_any = |free_ways;
  assign all_poisoned = &poison_new;

  assign hit_first = hit_ways & ~{hit_ways[2:0], 1'b0} & ~{hit_ways[1:0], 2'b0} & ~{hit_ways[0], 3'b0};
  assign free_first = free_ways & ~{free_ways[2:0], 1'b0} & ~{free_ways[1:0], 2'b0} & ~{free_ways[0], 3'b0};

  // Follow the pseudo-LRU tree, stepping around poisoned ways
  assign left_usable = !(poison_new[0] && poison_new[1]);
  assign right_usable = !(poison_new[2] && poison_new[3]);
  assign victim_right = state_plru[0] ? right_usable : !left_usable;
  assign victim_odd_left = state_plru[1] ? !poison_new[1] : poison_new[0];
  assign victim_odd_right = state_plru[2] ? !poison_new[3] : poison_new[2];
  assign victim[0] = !victim_right && !victim_odd_left;
  assign victim[1] = !victim_right && victim_odd_left;
  assign victim[2] = victim_right && !victim_odd_right;
  assign victim[3] = victim_right && victim_odd_right;

  // Choose the way: hit, lowest free, then victim
  assign chosen = hit_any ? hit_first : !is_fill ? 4'd0 : free_any ? free_first : victim;
  assign record = is_fill && !all_poisoned;
  assign install = record && !hit_any;
  assign evict = install && !free_any;
  assign used = hit_any || evict;

  assign old_bitmap = ({57{chosen[0]}} & way_bitmap[0]) | ({57{chosen[1]}} & way_bitmap[1]) | ({57{chosen[2]}} & way_bitmap[2]) | ({57{chosen[3]}} & way_bitmap[3]);
  assign old_tag = ({22{chosen[0]}} & way_tag[0]) | ({22{chosen[1]}} & way_tag[1]) | ({22{chosen[2]}} & way_tag[2]) | ({22{chosen[3]}} & way_tag[3]);
  assign used_single = used && |(chosen & way_single);
  assign used_double = used && |(chosen & way_double);

  // Merge the reporting agent
  assign agent_bit = {1'b0, 56'd1 << agent6};
  assign fill_bitmap = hit_any ? (old_bitmap | agent_bit) : agent_bit;

  assign chosen_left = chosen[0] || chosen[1];

  // Decision register, also the write-back record one ahead
  always @(posedge clk) begin
    state_write7 <= is_lookup;
    way7 <= chosen;
    tag_write7 <= install;
    bitmap_write7 <= record || (is_inv_asid && hit_any) || (is_inv_page && (used_single || used_double));
    hit7 <= hit_any;
    evict7 <= evict;
    corrected7 <= used_single;
    uncorrectable7 <= used_double;
    parity_new7 <= {4{is_lookup}} & parity_new;
  end

  // Hold the decision's data while the stage is empty
  // The gate takes the stage's valid bit rather than the decision, so that
  // the enable does not close the loop.
  clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (valid6),
    .test_mode (test_mode),
    .gated_clk (decision_clock)
  );

  always @(posedge decision_clock) begin
    new_valid7 <= state_valid | ({4{install}} & chosen);
    new_poison7 <= poison_new;
    payload7 <= (is_fill ? evict : hit_any) ? old_bitmap : 57'd0;
    victim_tag7 <= old_tag;
  end

  always @(posedge decision_clock) begin
    if (is_fill) begin
      error7 <= all_poisoned || (evict && used_double);
    end else begin
      error7 <= (|poison_new) || used_double;
    end
  end

  always @(posedge decision_clock) begin
    if (is_fill) begin
      bitmap7 <= fill_bitmap;
    end else if (is_inv_page) begin
      bitmap7 <= old_bitmap;
    end else begin
      bitmap7 <= 57'd0;
    end
  end

  // Point the pseudo-LRU tree away from the way just recorded
  always @(posedge decision_clock) begin
    if (!record) begin
      new_plru7 <= state_plru;
    end else if (chosen_left) begin
      new_plru7 <= {state_plru[2], chosen[0], 1'b1};
    end else begin
      new_plru7 <= {chosen[2], state_plru[1], 1'b0};
    end
  end

  // Keep the record of the operation two ahead
  always @(posedge clk) begin
    way8 <= way7;
    tag_write8 <= tag_write7;
    bitmap_write8 <= bitmap_write7;
  end

  // Hold the record's tag and bitmap unless the operation wrote one
  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (tag_write7 || bitmap_write7),
    .test_mode (test_mode),
    .gated_clk (record_clock)
  );

  always @(posedge record_clock) begin
    tag8 <= tag7;
    bitmap8 <= bitmap7;
  end

endmodule
