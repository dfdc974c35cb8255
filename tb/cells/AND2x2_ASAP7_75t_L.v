// Two-input AND, behavioural model for the testbench

module AND2x2_ASAP7_75t_L (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A & B;

endmodule
