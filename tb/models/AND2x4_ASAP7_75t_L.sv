// Behavioural model of the kit's AND2x4 cell for simulation.
module AND2x4_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
