// Reset synchronizer for one clock domain, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_synced;

  // Assertion goes through the flops too, so the whole domain enters reset on one edge.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (rst_synced)
  );

  reset_mux u_bypass (
    .test_mode  (test_mode),
    .rst_pin    (~rst_n),
    .rst_synced (rst_synced),
    .rst        (rst)
  );

endmodule
