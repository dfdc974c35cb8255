// Injected error at a chosen bit

(* keep_hierarchy *)
module bank_inject (
  input  wire [5:0]  position,
  input  wire [2:0]  applied,
  input  wire [22:0] tag_in,
  input  wire [63:0] bitmap_in,
  output wire [22:0] tag_out,
  output wire [63:0] bitmap_out
);

  wire [63:0] select;
  wire [21:0] tag_error;
  wire        parity_back;
  wire [63:0] bitmap_error;

  // Decode the position
  assign select = 64'd1 << position;

  // Flip tag bit n - 1 for positions 1 to 22
  // The parity bit comes in with the error of position 0 already applied.
  // For positions 1 to 22 that flip is taken back, so that only the tag bit
  // is wrong. Positions above 22 keep it, so a tag injection always gives a
  // parity error.
  assign tag_error = {22{applied[0]}} & select[22:1];
  assign parity_back = applied[0] && (|select[22:1]);
  assign tag_out = tag_in ^ {parity_back, tag_error};

  // Flip bit n, and for a double error bit n + 1 as well, wrapping from 63 to 0
  assign bitmap_error = ({64{applied[1] || applied[2]}} & select) |
                        ({64{applied[2]}} & {select[62:0], select[63]});
  assign bitmap_out = bitmap_in ^ bitmap_error;

endmodule
