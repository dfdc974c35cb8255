// Bitmap SEC-DED correction

module bank_ecc_correct (
  input  wire [56:0] data_in,
  input  wire [5:0]  syndrome,
  input  wire        single,
  input  wire        double,
  output wire [56:0] data_out
);

  `include "bank_ecc.vh"

  wire [56:0] flip;
  wire [56:0] corrected;

  // Flip the data bit that the syndrome names
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 57; bit_index = bit_index + 1) begin : g_flip
      localparam [5:0] POSITION = ecc_position(bit_index);
      assign flip[bit_index] = single && (syndrome == POSITION);
    end
  endgenerate

  assign corrected = data_in ^ flip;

  // Replace an uncorrectable word by the broadcast bit alone
  assign data_out = double ? {1'b1, 56'd0} : corrected;

endmodule
