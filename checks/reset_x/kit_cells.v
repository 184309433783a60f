// Logic of the two kit cells that the reset synchronizer instantiates for its test bypass, for this four-state
// simulation of the RTL; written from the cells' functions, with no timing. Sign-off's own runs take the kit's cells.
module NOR2x1_ASAP7_75t_L (input A, input B, output Y);
  assign Y = ~(A | B);
endmodule

module AO21x1_ASAP7_75t_L (input A1, input A2, input B, output Y);
  assign Y = (A1 & A2) | B;
endmodule
