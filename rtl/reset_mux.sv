// Test-mode bypass of a reset synchronizer, one kit cell so that synthesis adds no path around it.
module reset_mux (
  input  logic test_mode,
  input  logic rst_pin,                                    // active high, straight from the pin
  input  logic rst_synced,
  output logic rst
);

  logic functional;

  assign functional = ~test_mode;

  // A mux written in RTL was mapped with a redundant term that joins the raw pin to the synchronized
  // reset even with test_mode at 0, which the crossing check then reads as an unsynchronized reset.
  AO22x1_ASAP7_75t_L u_mux (
    .A1 (test_mode),
    .A2 (rst_pin),
    .B1 (functional),
    .B2 (rst_synced),
    .Y  (rst)
  );

endmodule
