// Simulation model of the kit's AND-OR cell, written from its Liberty function
module AO21x1_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B,
  output Y
);

  assign Y = (A1 & A2) | B;

endmodule
