// Bitmap SEC-DED syndrome

module bank_ecc_check (
  input  wire [63:0] word,
  output wire [5:0]  syndrome,
  output wire        single,
  output wire        double
);

  wire [63:0] expected;
  wire        parity;
  wire        unused_expected;

  // Recompute the check bits from the data as read
  bank_ecc_encode u_encode (
    .data (word[56:0]),
    .word (expected)
  );

  assign unused_expected = &{1'b0, expected[63], expected[56:0]};
  assign syndrome = expected[62:57] ^ word[62:57];
  assign parity = ^word;

  // Classify: odd parity is one flipped bit, even parity with a syndrome is two
  assign single = parity;
  assign double = !parity && (syndrome != 6'd0);

endmodule
