// Self-checking top-level testbench of hoki_nda.
module hoki_nda_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;

  `include "hoki_nda_bench.svh"

endmodule
