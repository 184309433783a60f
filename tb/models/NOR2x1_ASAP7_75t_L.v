// Simulation model of the kit's two-input NOR, written from its Liberty function
module NOR2x1_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = ~(A | B);

endmodule
