// Testbench of hoki_nda for the directed protocol, reset and test-mode cases.
module hoki_nda_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;

  `include "hoki_nda_bench.svh"

endmodule
