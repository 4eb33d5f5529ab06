// Behavioural model of the kit's OR2x2 cell for simulation.
module OR2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule
