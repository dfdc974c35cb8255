// Bitmap SEC-DED encoder

module bank_ecc_encode (
  input  wire [56:0] data,
  output wire [63:0] word
);

  `include "bank_ecc.vh"

  wire [5:0] check;
  wire       overall;

  // Form the Hamming check bits
  genvar bit_index;
  genvar check_index;
  generate
    for (check_index = 0; check_index < 6; check_index = check_index + 1) begin : g_check
      wire [56:0] covered;
      for (bit_index = 0; bit_index < 57; bit_index = bit_index + 1) begin : g_bit
        localparam [5:0] POSITION = ecc_position(bit_index);
        assign covered[bit_index] = POSITION[check_index] & data[bit_index];
      end
      assign check[check_index] = ^covered;
    end
  endgenerate

  // Make the whole word even
  assign overall = ^{check, data};

  assign word = {overall, check, data};

endmodule
