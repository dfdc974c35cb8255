// Tag compare, parity, bitmap syndrome and older forwarding

module bank_check (
  input  wire         clk,
  input  wire         test_mode,

  input  wire         valid5,

  input  wire [21:0]  tag5,
  input  wire [2:1]   same_set5,
  input  wire [2:1]   same_context5,
  input  wire         flush_ahead5,

  input  wire [63:0]  tag_word0,
  input  wire [63:0]  tag_word1,
  input  wire [63:0]  bitmap_word0,
  input  wire [63:0]  bitmap_word1,
  input  wire [63:0]  bitmap_word2,
  input  wire [63:0]  bitmap_word3,

  input  wire [3:0]   array_valid,
  input  wire [3:0]   array_poison,
  input  wire [2:0]   array_plru,

  input  wire [3:0]   new_valid7,
  input  wire [3:0]   new_poison7,
  input  wire [2:0]   new_plru7,
  input  wire [3:0]   way7,
  input  wire         tag_write7,
  input  wire         bitmap_write7,
  input  wire [21:0]  tag7,
  input  wire [56:0]  bitmap7,
  input  wire [3:0]   way8,
  input  wire         tag_write8,
  input  wire         bitmap_write8,
  input  wire [21:0]  tag8,
  input  wire [56:0]  bitmap8,

  output reg  [3:0]   state_valid6,
  output reg  [3:0]   state_poison6,
  output reg  [2:0]   state_plru6,
  output reg  [3:0]   older_hit6,
  output reg  [3:0]   older_parity6,
  output reg  [87:0]  older_tag6,
  output reg  [227:0] older_bitmap6,
  output reg  [23:0]  older_syndrome6,
  output reg  [3:0]   older_single6,
  output reg  [3:0]   older_double6
);

  wire [22:0]  way_tag [0:3];
  wire [63:0]  bitmap_word [0:3];
  wire [3:0]   hit;
  wire [3:0]   parity;
  wire [87:0]  tag;
  wire [227:0] bitmap;
  wire [23:0]  syndrome;
  wire [3:0]   single;
  wire [3:0]   double;
  wire         unused_tag_bits;
  wire         stage6_clock;

  // Split the tag words into ways
  assign unused_tag_bits = &{1'b0, tag_word0[63:46], tag_word1[63:46]};
  assign way_tag[0] = tag_word0[22:0];
  assign way_tag[1] = tag_word0[45:23];
  assign way_tag[2] = tag_word1[22:0];
  assign way_tag[3] = tag_word1[45:23];

  assign bitmap_word[0] = bitmap_word0;
  assign bitmap_word[1] = bitmap_word1;
  assign bitmap_word[2] = bitmap_word2;
  assign bitmap_word[3] = bitmap_word3;

  // Take each way from the operations two and three ahead, else from the
  // memory. The operation one ahead is still deciding and is forwarded at
  // stage 7.
  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      wire       install2;
      wire       install3;
      wire       rewrite2;
      wire       rewrite3;
      wire       tag_from_sram;
      wire       bitmap_from_sram;
      wire [5:0] sram_syndrome;
      wire       sram_single;
      wire       sram_double;

      assign install2 = same_set5[1] && tag_write7 && way7[way];
      assign install3 = same_set5[2] && tag_write8 && way8[way];
      assign rewrite2 = same_set5[1] && bitmap_write7 && way7[way];
      assign rewrite3 = same_set5[2] && bitmap_write8 && way8[way];
      assign tag_from_sram = !(install2 || install3);
      assign bitmap_from_sram = !(rewrite2 || rewrite3);

      assign hit[way] = install2 ? same_context5[1] : install3 ? same_context5[2] : way_tag[way][21:0] == tag5;
      assign parity[way] = tag_from_sram && (^way_tag[way]);
      assign tag[22*way +: 22] = install2 ? tag7 : install3 ? tag8 : way_tag[way][21:0];

      bank_ecc_check u_check (
        .word     (bitmap_word[way]),
        .syndrome (sram_syndrome),
        .single   (sram_single),
        .double   (sram_double)
      );

      assign bitmap[57*way +: 57] = rewrite2 ? bitmap7 : rewrite3 ? bitmap8 : bitmap_word[way][56:0];
      assign syndrome[6*way +: 6] = {6{bitmap_from_sram}} & sram_syndrome;
      assign single[way] = bitmap_from_sram && sram_single;
      assign double[way] = bitmap_from_sram && sram_double;
    end
  endgenerate

  // Stage 6 register, held while the stage is empty
  clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (valid5),
    .test_mode (test_mode),
    .gated_clk (stage6_clock)
  );

  always @(posedge stage6_clock) begin
    older_hit6 <= hit;
    older_parity6 <= parity;
    older_tag6 <= tag;
    older_bitmap6 <= bitmap;
    older_syndrome6 <= syndrome;
    older_single6 <= single;
    older_double6 <= double;
  end

  // Take the set state from the operation two ahead, whose write lands at
  // this edge, else from the flops
  always @(posedge stage6_clock) begin
    if (same_set5[1]) begin
      state_valid6 <= new_valid7;
      state_poison6 <= new_poison7;
      state_plru6 <= new_plru7;
    end else if (flush_ahead5) begin
      state_valid6 <= 4'd0;
      state_poison6 <= 4'd0;
      state_plru6 <= array_plru;
    end else begin
      state_valid6 <= array_valid;
      state_poison6 <= array_poison;
      state_plru6 <= array_plru;
    end
  end

endmodule
