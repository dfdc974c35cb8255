// Inverter, behavioural model for the testbench

module INVx1_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
